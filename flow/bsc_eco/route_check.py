import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

MARKER = re.compile(r"violation type: (.*)\s+srcs:(.*)\s+(?:comment:.*\s+)?bbox = \((.*?),(.*?)\) - \((.*?),(.*?)\) on Layer (\S+)")
# sign-off's first tile, 7 by 7 squares of the routing grid
TILE_UM = 17
MARGIN_UM = 2.0


def read_nets(path):
    with open(path) as handle:
        return [line.split("\t")[0] for line in handle if line.strip()]


def markers(args):
    import odb
    import openroad
    import wires

    openroad.set_thread_count(args.threads)
    # the session's own objects stay referenced until it ends
    session = openroad.Tech()
    design = openroad.Design(session)
    design.readDb(args.db)
    block = design.getBlock()
    tech = block.getTech()
    nets = read_nets(args.nets)

    # the area: the patch's pins and wires as routed, and a margin
    if args.box:
        with open(args.box) as handle:
            box = [int(value) for value in handle.read().split()]
    else:
        xs, ys = [], []
        for name in nets:
            net = block.findNet(name)
            if net is None or net.getWire() is None:
                sys.exit(f"route check: {name} is not routed in {args.db}")
            term_box = net.getTermBBox()
            xs += [term_box.xMin(), term_box.xMax()]
            ys += [term_box.yMin(), term_box.yMax()]
            for shape in wires.shapes(net.getWire(), tech):
                if len(shape) == 3:
                    xs.append(shape[1])
                    ys.append(shape[2])
                else:
                    xs += [shape[1], shape[3]]
                    ys += [shape[2], shape[4]]
        margin = block.micronsToDbu(MARGIN_UM)
        box = [min(xs) - margin, min(ys) - margin, max(xs) + margin, max(ys) + margin]
        with open(f"{args.out}.box", "w") as handle:
            handle.write(" ".join(map(str, box)) + "\n")

    # every net as sign-off's routing check prepares it: regular, without
    # guides, each segment, via and patch a path of its own
    block.setMaxRoutingLayer(tech.getRoutingLayerCount())
    paths = 0
    for net in block.getNets():
        net.setDoNotTouch(False)
        for guide in list(net.getGuides()):
            odb.dbGuide_destroy(guide)
        net.setWireType("ROUTED")
        paths += wires.split_wire(net, tech)
    grid = block.getGCellGrid()
    if grid is None:
        grid = odb.dbGCellGrid_create(block)
    die = block.getDieArea()
    step = int(TILE_UM * block.getDbUnitsPerMicron() / 7)
    grid.resetGrid()
    grid.addGridPatternX(die.xMin(), die.dx() // step, step)
    grid.addGridPatternY(die.yMin(), die.dy() // step, step)

    report = f"{args.out}.rpt"
    if os.path.exists(report):
        os.remove(report)
    design.evalTclString(f"drt::check_drc -box {{{' '.join(map(str, box))}}} -output_file {report} -marker_name eco")
    category = block.findMarkerCategory("eco")
    if not os.path.exists(report):
        sys.exit(f"route check: the rule check wrote no report {report}")
    count = category.getMarkerCount() if category is not None else 0
    found = MARKER.findall(open(report).read())
    if len(found) != count:
        sys.exit(f"route check: {count} markers, {len(found)} read from {report}")
    with open(f"{args.out}.tsv", "w") as handle:
        for rule, sources, x1, y1, x2, y2, layer in sorted(found):
            names = " ".join(sorted(sources.replace("net:", "").replace("\\", "").split()))
            handle.write("\t".join([rule.strip(), layer, names, *(value.strip() for value in (x1, y1, x2, y2))]) + "\n")
    print(f"route check: {count} markers in {' '.join(f'{value / block.getDbUnitsPerMicron():.3f}' for value in box)} um, "
          f"{paths} paths checked")


def compare(args):
    nets = {name.replace("\\", "") for name in read_nets(args.nets)}

    def rows(path):
        with open(path) as handle:
            return [tuple(line.rstrip("\n").split("\t")) for line in handle if line.strip()]

    frozen, patched = rows(args.frozen), rows(args.patched)
    new = sorted(set(patched) - set(frozen))
    on_patch = [row for row in patched if nets & set(row[2].split())]
    lines = [f"frozen markers: {len(frozen)}", f"patched markers: {len(patched)}",
             f"patched markers on a patch net: {len(on_patch)}", f"new markers: {len(new)}"]
    for rule, layer, names, x1, y1, x2, y2 in new:
        where = f"{(float(x1) + float(x2)) / 2:.3f} {(float(y1) + float(y2)) / 2:.3f}"
        lines.append(f"FAIL  {rule}/{layer}: {' and '.join(names.split())} at {where} um")
    lines.append(f"{'FAIL' if new else 'pass'}  {len(new)} markers that the frozen database does not have")
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if new else 0)


parser = argparse.ArgumentParser()
commands = parser.add_subparsers(required=True)
run = commands.add_parser("markers")
run.add_argument("--db", required=True)
run.add_argument("--nets", required=True)
run.add_argument("--out", required=True)
run.add_argument("--box")
run.add_argument("--threads", type=int, default=4)
run.set_defaults(command=markers)
against = commands.add_parser("compare")
against.add_argument("--frozen", required=True)
against.add_argument("--patched", required=True)
against.add_argument("--nets", required=True)
against.add_argument("--report", required=True)
against.set_defaults(command=compare)
args = parser.parse_args()
args.command(args)
