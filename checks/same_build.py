import argparse
import filecmp
import pathlib
import subprocess
import sys

# files of a level that must be equal byte for byte, and its layout
TEXT_FILES = {
    "bsc_slice": ["1_synth.v", "6_final.def", "6_final.v"],
    "bsc_top": ["1_synth.v", "6_final.def", "6_final.v"],
}
LAYOUT = "6_final.gds"


def compare_level(level, ours, theirs, threads):
    failures = 0
    for name in TEXT_FILES[level]:
        a = ours / level / name
        b = theirs / level / name
        if not a.is_file() or not b.is_file():
            print(f"FAIL  {level}/{name}: missing in {a if not a.is_file() else b}")
            failures += 1
        elif filecmp.cmp(a, b, shallow=False):
            print(f"pass  {level}/{name}: equal")
        else:
            print(f"FAIL  {level}/{name}: differs")
            failures += 1
    a = ours / level / LAYOUT
    b = theirs / level / LAYOUT
    if not a.is_file() or not b.is_file():
        print(f"FAIL  {level}/{LAYOUT}: missing in {a if not a.is_file() else b}")
        return failures + 1
    result = subprocess.run(["strmxor", "-u", f"--threads={threads}", str(a), str(b)],
                            capture_output=True, text=True)
    summary = [line for line in result.stdout.splitlines() if line.strip()]
    if result.returncode == 0 and any("No differences found" in line for line in summary):
        print(f"pass  {level}/{LAYOUT}: no XOR difference")
    else:
        print(f"FAIL  {level}/{LAYOUT}: XOR differs (exit {result.returncode})")
        for line in summary[-12:]:
            print(f"      {line}")
        failures += 1
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("ours", type=pathlib.Path, help="build folder of this checkout")
    parser.add_argument("theirs", type=pathlib.Path, help="build folder of the reference run")
    parser.add_argument("--levels", nargs="+", default=list(TEXT_FILES), choices=list(TEXT_FILES))
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()
    failures = sum(compare_level(level, args.ours, args.theirs, args.threads) for level in args.levels)
    if failures:
        print(f"builds differ: {failures} failures")
        sys.exit(1)
    print("builds equal")


if __name__ == "__main__":
    main()
