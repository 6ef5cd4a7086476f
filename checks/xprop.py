#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys

import models

# handshake outputs must be known from the reset edge at which the interface
# specification (Resets) stops transfers. Side outputs such as section_last
# only count with their valid, so they are held to the edges after the reset.
levels = {
    "bsc_slice": {
        "design": "designs/bsc_slice.json",
        "reset": 4,
        "outputs": {"in_ready": 3, "section_valid": 3, "section_last": None},
    },
    "bsc_top": {
        "design": "design.json",
        "reset": 8,
        "outputs": {"lane_ready": 2, "egress_valid": 7, "egress_first": None, "egress_last": None,
                    "egress_keep": None, "egress_slice": None},
    },
}

# the K = 24 derivative keeps its release's resets and ports
levels["bsc_slice_k24"] = dict(levels["bsc_slice"], design="designs/bsc_slice_k24.json")
levels["bsc_top_k24"] = dict(levels["bsc_top"], design="designs/bsc_top_k24.json")

parser = argparse.ArgumentParser(description="four-state reset simulation from an all-X start")
parser.add_argument("--level", required=True, choices=sorted(levels))
parser.add_argument("--netlist", action="append", default=[], help="netlists to simulate instead of the RTL")
parser.add_argument("--rtl", action="append", default=[], help="RTL files to use instead of the design's")
parser.add_argument("--out", required=True)
parser.add_argument("--cycles", type=int, default=200, help="cycles checked after the reset")
arguments = parser.parse_args()

level = levels[arguments.level]
with open(level["design"]) as handle:
    design = json.load(handle)
if design["top"] != arguments.level:
    print(f"FAIL  {level['design']} describes {design['top']}, not {arguments.level}")
    sys.exit(1)
rtl = arguments.rtl or design["files"]
missing = [path for path in rtl + arguments.netlist if not os.path.isfile(path)]
if missing:
    print(f"FAIL  missing {' '.join(missing)}")
    sys.exit(1)
with open(rtl[-1]) as handle:
    header = handle.read().split(");")[0]
ports = re.findall(r"\b(input|output)\s+logic\s*(\[[^\]]+\])?\s*(\w+)", header)
if not ports:
    print(f"FAIL  no ports found in {rtl[-1]}")
    sys.exit(1)
missing = set(level["outputs"]) - {name for direction, width, name in ports}
if missing:
    print(f"FAIL  {rtl[-1]} has no port {sorted(missing)}")
    sys.exit(1)

# idle inputs, every valid low and every ready high
os.makedirs(arguments.out, exist_ok=True)
declarations = []
for direction, width, name in ports:
    if name in ("clk", "rst_n"):
        continue
    if direction == "input":
        value = "'1" if name.endswith("_ready") else "'0"
        declarations.append(f"  logic {width} {name} = {value};")
    else:
        declarations.append(f"  wire {width} {name};")
checks = []
for name, first in level["outputs"].items():
    first = first or level["reset"] + 1
    checks.append(f"""      if (step >= {first} && ^{name} === 1'bx) begin
        $display("X at %0s edge %0d: {name} = %b", step > {level['reset']} ? "after-reset" : "reset",
                 step > {level['reset']} ? step - {level['reset']} : step, {name});
        misses = misses + 1;
      end""")
bench = os.path.join(arguments.out, "xprop_tb.sv")
with open(bench, "w") as handle:
    handle.write(f"""`timescale 1ns/1ps
module xprop_tb;
  logic clk = 1'b0;
  logic rst_n = 1'b0;
{chr(10).join(declarations)}
  integer step;
  integer misses = 0;

  always #0.5 clk = ~clk;

  {arguments.level} dut (.*);

  // rising edge number step falls at step - 0.5 ns; each output is read
  // 0.2 ns before the edge that samples it
  initial begin
    for (step = 1; step <= {level['reset'] + arguments.cycles}; step = step + 1) begin
      #0.3;
{chr(10).join(checks)}
      #0.4;
      if (step == {level['reset']})
        rst_n = 1'b1;
      #0.3;
    end
    $display("XPROP checked %0d reset edges and %0d after, %0d unknown", {level['reset']}, {arguments.cycles}, misses);
    $finish;
  end
endmodule
""")

# netlists take the cell models, the RTL only the clock gate and fakerams
cells, *kit_models = models.write(os.path.join(arguments.out, "models"))
files = [cells] + kit_models + arguments.netlist if arguments.netlist else kit_models + rtl
binary = os.path.join(arguments.out, "xprop.vvp")
log = os.path.join(arguments.out, "xprop.log")
with open(log, "w") as handle:
    build = subprocess.run(["iverilog", "-g2012", "-o", binary, "-s", "xprop_tb", bench] + files,
                           stdout=handle, stderr=subprocess.STDOUT)
    if build.returncode:
        print(f"FAIL  iverilog build, see {log}")
        sys.exit(1)
    run = subprocess.run(["vvp", "-n", binary], capture_output=True, text=True, timeout=1800)
    handle.write(run.stdout + run.stderr)
lines = run.stdout.splitlines()
unknown = [line for line in lines if line.startswith("X at")]
summary = [line for line in lines if line.startswith("XPROP checked")]
source = "netlist " + " ".join(arguments.netlist) if arguments.netlist else "RTL"
for line in unknown[:20]:
    print(f"FAIL  {line}")
if len(unknown) > 20:
    print(f"FAIL  ... {len(unknown) - 20} more")
if run.returncode or not summary:
    print(f"FAIL  simulation did not finish, see {log}")
    sys.exit(1)
print(f"{arguments.level} {source}: {summary[0][6:]}; outputs " +
      ", ".join(f"{name} from reset edge {first}" if first else f"{name} after the reset"
                for name, first in level["outputs"].items()))
if unknown:
    print("xprop: failed")
    sys.exit(1)
print("xprop: passed")
