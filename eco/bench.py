import argparse
import concurrent.futures
import json
import os
import pathlib
import shutil
import subprocess
import sys

FROZEN_DESIGN = pathlib.Path("design.json")
ECO_DESIGN = pathlib.Path("eco/design.json")
OUT = pathlib.Path("build/bsc_eco")
DECODE = "rtl/bsc_control_decode.sv"
RUN_SECONDS = 120

# the kit's clock gate as a latch, and its fakerams, which OR each write into
# the old word, corrected to a plain write
CLOCK_GATE = """module ICGx1_ASAP7_75t_R (input CLK, input ENA, input SE, output GCLK);
  logic enabled;
  always_latch
    if (!CLK)
      enabled = ENA | SE;
  assign GCLK = CLK & enabled;
endmodule
"""

RANGE_LINE = "assign in_range = control_word[15:12] < 4'd10 && control_word[11:6] < 6'd2 && control_word[5:0] < 6'd14;"
TIMING_LINE = "assign timing_packet = first_word && packet_type == TYPE_TIMING && in_range;"
ADVANCE = "end else if (symbol_take) begin\n        frame <= next_frame;"
LOAD = "if (timing_packet) begin\n        frame <= control_word[23:16];"

# each mutant is a list of (text, replacement) in the patched decode
MUTANTS = [
    ("subframe bound 9", [("control_word[15:12] < 4'd10", "control_word[15:12] < 4'd9")]),
    ("subframe bound 11", [("control_word[15:12] < 4'd10", "control_word[15:12] < 4'd11")]),
    ("slot bound 1", [("control_word[11:6] < 6'd2", "control_word[11:6] < 6'd1")]),
    ("slot bound 3", [("control_word[11:6] < 6'd2", "control_word[11:6] < 6'd3")]),
    ("symbol bound 13", [("control_word[5:0] < 6'd14", "control_word[5:0] < 6'd13")]),
    ("symbol bound 15", [("control_word[5:0] < 6'd14", "control_word[5:0] < 6'd15")]),
    ("no subframe term", [("control_word[15:12] < 4'd10 && ", "")]),
    ("no slot term", [(" && control_word[11:6] < 6'd2", "")]),
    ("no symbol term", [(" && control_word[5:0] < 6'd14", "")]),
    ("timing decode without range", [(TIMING_LINE, TIMING_LINE.replace(" && in_range", ""))]),
    ("range forced true", [(RANGE_LINE, "assign in_range = 1'b1;")]),
    # the wrong nets: the whole register enable, the data select alone, the
    # config decode and the packet state
    ("range on the advance too", [(ADVANCE, ADVANCE.replace("(symbol_take)", "(symbol_take && in_range)"))]),
    ("range on the select alone", [
        (TIMING_LINE, TIMING_LINE.replace(" && in_range", "")),
        (LOAD, LOAD.replace("(timing_packet)", "(timing_packet && in_range)")),
        (ADVANCE, ADVANCE.replace("(symbol_take)", "(timing_packet || symbol_take)")),
    ]),
    ("range on the config decode", [("packet_type == TYPE_CONFIG;", "packet_type == TYPE_CONFIG && in_range;")]),
    ("range on the packet state", [("if (control_valid) begin", "if (control_valid && in_range) begin")]),
]


class BuildError(Exception):
    pass


def read_design(path):
    with open(path) as handle:
        return json.load(handle)


def run_name(plusargs):
    return ",".join(word[1:] for word in plusargs.split())


def new_runs(eco, frozen):
    old = set(frozen["bench"]["plusargs"])
    return [entry for entry in eco["bench"]["plusargs"] if entry not in old]


def defines(design):
    table = design["bench"].get("defines") or {}
    return [f"-D{name}={value}" for name, value in table.items()]


def write_models(folder):
    folder.mkdir(parents=True, exist_ok=True)
    files = []
    platform = pathlib.Path(os.environ["FLOW_HOME"]) / "platforms" / "asap7" / "verilog"
    for name in ("fakeram_256x64", "fakeram_256x128"):
        text = (platform / f"{name}.v").read_text()
        fixed = text.replace("(wd_in) | (mem[addr_in])", "wd_in")
        if fixed == text:
            raise BuildError(f"{name}: write line not found")
        path = folder / f"{name}.v"
        path.write_text(fixed)
        files.append(path)
    path = folder / "clock_gate.sv"
    path.write_text(CLOCK_GATE)
    files.append(path)
    return files


def build(folder, rtl, design, models, jobs):
    """the bench of design around the files rtl, as signoff builds it; returns the program"""
    shutil.rmtree(folder / "obj", ignore_errors=True)
    folder.mkdir(parents=True, exist_ok=True)
    command = ["verilator", "--binary", "--timing", "--timescale", design["bench"].get("timescale", "1ns/1ps"),
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD",
               "--x-initial", "unique", "--x-assign", "unique", "--top-module", design["bench"]["top"],
               "-j", str(jobs), "--Mdir", str(folder / "obj"), "-o", "bench",
               "-MAKEFLAGS", "OPT_FAST=-O1 OPT_GLOBAL=-O1", *defines(design),
               *map(str, models), *map(str, rtl), *design["bench"]["files"]]
    log = folder / "build.log"
    with open(log, "w") as handle:
        handle.write(" ".join(command) + "\n")
        handle.flush()
        done = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
    program = folder / "obj" / "bench"
    if done.returncode or not program.is_file():
        raise BuildError(f"the bench does not build, see {log}")
    return program


def run(program, plusargs, log, period):
    """pass, fail (BENCH FAIL printed), hang or error (crash, no verdict)"""
    command = [str(program), "+verilator+seed+1", *plusargs.split(), f"+period_ns={period:g}"]
    with open(log, "w") as handle:
        handle.write(" ".join(command) + "\n")
        handle.flush()
        try:
            done = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=RUN_SECONDS)
        except subprocess.TimeoutExpired:
            return "hang"
    lines = log.read_text(errors="replace").splitlines()
    if any("BENCH FAIL" in line for line in lines):
        return "fail"
    if done.returncode == 0 and "BENCH PASS" in lines:
        return "pass"
    return "error"


def period_of(design):
    return design["clocks"][0]["period_ns"]


def bench_frozen(args):
    eco, frozen = read_design(ECO_DESIGN), read_design(FROZEN_DESIGN)
    folder = OUT / "bench_frozen"
    runs = new_runs(eco, frozen)
    if not runs:
        print("the patched bench has no new run")
        return 1
    try:
        program = build(folder, frozen["files"], eco, write_models(OUT / "models"), args.jobs)
    except BuildError as error:
        print(f"error: {error}")
        return 1
    print(f"patched bench on release 1.1's RTL ({len(frozen['files'])} files from {FROZEN_DESIGN})")
    results = []
    for plusargs in runs:
        name = run_name(plusargs)
        log = folder / f"run.{name}.log"
        verdict = run(program, plusargs, log, period_of(eco))
        lines = [line for line in log.read_text(errors="replace").splitlines() if "error cycle" in line]
        results.append(verdict)
        print(f"  {name:28} {verdict.upper():6} {lines[0] if lines else ''}")
    if all(verdict == "fail" for verdict in results):
        print("every new run fails on release 1.1's RTL with BENCH FAIL, as it must")
        return 0
    print("a new run did not end in BENCH FAIL on release 1.1's RTL")
    return 1


def mutate(text, changes):
    for old, new in changes:
        if text.count(old) != 1:
            raise BuildError(f"the text {old!r} is not found exactly once")
        text = text.replace(old, new)
    return text


def copy_rtl(source, folder, changes):
    rtl = []
    for name in source:
        path = folder / "rtl" / pathlib.Path(name).name
        path.parent.mkdir(parents=True, exist_ok=True)
        text = pathlib.Path(name).read_text()
        if name.endswith(DECODE):
            text = mutate(text, changes)
        path.write_text(text)
        rtl.append(path)
    return rtl


def try_mutant(number, name, changes, eco, models):
    folder = OUT / "mutants" / f"{number:02d}"
    shutil.rmtree(folder, ignore_errors=True)
    runs = eco["bench"]["plusargs"]
    # the range runs first, since they aim at the new logic
    runs = sorted(runs, key=lambda entry: "+test=range" not in entry)
    try:
        program = build(folder, copy_rtl(eco["files"], folder, changes), eco, models, 1)
    except BuildError as error:
        return number, name, "error", str(error)
    for plusargs in runs:
        verdict = run(program, plusargs, folder / f"run.{run_name(plusargs)}.log", period_of(eco))
        if verdict in ("fail", "hang"):
            return number, name, "caught", f"{run_name(plusargs)} ({verdict})"
        # a crash is not taken as a catch, so that a broken run is looked at
        if verdict == "error":
            return number, name, "error", f"{run_name(plusargs)} ended without a verdict"
    return number, name, "survived", f"{len(runs)} runs pass"


def mutants(args):
    eco = read_design(ECO_DESIGN)
    models = write_models(OUT / "models")
    jobs = [(0, "none", [])] + [(number, name, changes) for number, (name, changes) in enumerate(MUTANTS, 1)]
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda job: try_mutant(*job, eco, models), jobs))
    baseline = results.pop(0)
    print(f"{'':3} {'mutant of the patched decode':32} {'verdict':9} run")
    for number, name, verdict, text in results:
        print(f"{number:3} {name:32} {verdict:9} {text}")
    survivors = [result for result in results if result[2] != "caught"]
    if baseline[2] != "survived":
        print(f"the patched bench does not pass on the patched RTL unchanged: {baseline[3]}")
        return 1
    print(f"unchanged RTL: {baseline[3]}")
    print(f"{len(results) - len(survivors)} of {len(results)} mutants caught")
    return 1 if survivors else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("action", choices=["frozen", "mutants"])
    parser.add_argument("-j", "--jobs", type=int, default=4)
    args = parser.parse_args()
    return bench_frozen(args) if args.action == "frozen" else mutants(args)


if __name__ == "__main__":
    sys.exit(main())
