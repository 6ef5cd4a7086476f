import argparse
import importlib.util
import json
import pathlib
import sys

K12_SOURCE = pathlib.Path("rtl")
OUT = pathlib.Path("build/k24_verify/bench_k12")
LEVELS = ("slice", "top")

# release 1.x's file for each renamed file of the derivative, and its renames
RENAMED = {
    "bsc_slice_k24.sv": ("bsc_slice.sv", [("module bsc_slice #(", "module bsc_slice_k24 #(", 1)]),
    "bsc_top_k24.sv": ("bsc_top.sv", [
        ("module bsc_top (", "module bsc_top_k24 (", 1),
        ("  bsc_slice u_slice_", "  bsc_slice_k24 u_slice_", 8),
    ]),
}
K12_DEFAULT = "  parameter int K = 12\n"

spec = importlib.util.spec_from_file_location("eco_bench", "eco/bench.py")
eco_bench = importlib.util.module_from_spec(spec)
spec.loader.exec_module(eco_bench)
BuildError = eco_bench.BuildError


def k12_copy(design, folder):
    """release 1.x's RTL under the derivative's module names, in design's file order"""
    rtl = []
    for name in design["files"]:
        target = pathlib.Path(name).name
        source, changes = RENAMED.get(target, (target, []))
        text = (K12_SOURCE / source).read_text()
        for old, new, count in changes:
            if text.count(old) != count:
                raise BuildError(f"{source}: {old!r} found {text.count(old)} times, not {count}")
            text = text.replace(old, new)
        if target == "bsc_slice_k24.sv" and K12_DEFAULT not in text:
            raise BuildError(f"{source} does not default to K = 12")
        path = folder / "rtl" / target
        path.parent.mkdir(parents=True, exist_ok=True)
        path.write_text(text)
        rtl.append(path)
    return rtl


def bench_level(level, models, jobs):
    design = eco_bench.read_design(f"designs/bsc_{level}_k24.json")
    folder = OUT / level
    try:
        program = eco_bench.build(folder, k12_copy(design, folder), design, models, jobs)
    except BuildError as error:
        print(f"{level}: error: {error}")
        return False
    print(f"bsc_{level}_k24 bench on release 1.x's K = 12 RTL")
    verdicts = []
    for plusargs in design["bench"]["plusargs"]:
        name = eco_bench.run_name(plusargs)
        log = folder / f"run.{name}.log"
        verdict = eco_bench.run(program, plusargs, log, eco_bench.period_of(design))
        reason = [line for line in log.read_text(errors="replace").splitlines() if "error cycle" in line or "BENCH FAIL" in line]
        verdicts.append(verdict)
        print(f"  {name:46} {verdict.upper():6} {reason[0] if reason else ''}")
    return all(verdict == "fail" for verdict in verdicts)


def k12(args):
    try:
        models = eco_bench.write_models(OUT / "models")
    except BuildError as error:
        print(f"error: {error}")
        return 1
    results = [bench_level(level, models, args.jobs) for level in LEVELS]
    if all(results):
        print("every run of both derivative benches ends in BENCH FAIL on the K = 12 design, as it must")
        return 0
    print("a derivative bench did not build, or a run did not end in BENCH FAIL on the K = 12 design")
    return 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("action", choices=["k12"])
    parser.add_argument("-j", "--jobs", type=int, default=4)
    return k12(parser.parse_args())


if __name__ == "__main__":
    sys.exit(main())
