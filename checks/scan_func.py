#!/usr/bin/env python3
import argparse
import os
import random
import subprocess
import sys

import models
import netlist

parser = argparse.ArgumentParser(description="scan outputs of a netlist held constant in func while scan_in toggles")
parser.add_argument("--top", required=True)
parser.add_argument("--netlist", required=True, help="the top's netlist")
parser.add_argument("--block", action="append", default=[],
                    help="netlist of a block that stands free: every output of it unknown at all times")
parser.add_argument("--out", required=True)
parser.add_argument("--cycles", type=int, default=64)
parser.add_argument("--seed", type=int, default=1)
arguments = parser.parse_args()

missing = [path for path in [arguments.netlist] + arguments.block if not os.path.isfile(path)]
if missing:
    print(f"FAIL  missing {' '.join(missing)}")
    sys.exit(1)
modules = netlist.read([arguments.netlist])
if arguments.top not in modules:
    print(f"FAIL  no module {arguments.top} in {arguments.netlist}")
    sys.exit(1)
top = modules[arguments.top]
for port, direction in (("clk", "input"), ("scan_en", "input"), ("scan_in", "input"), ("scan_out", "output")):
    if top.ports.get(port) != direction:
        print(f"FAIL  {arguments.top} has no {direction} {port}")
        sys.exit(1)
width = len(top.bits("scan_out"))

# blocks: outputs driven unknown, inputs read by nothing
os.makedirs(arguments.out, exist_ok=True)
stubs = os.path.join(arguments.out, "blocks.v")
block_names = []
with open(stubs, "w") as handle:
    for path in arguments.block:
        for name, module in netlist.read([path]).items():
            if name == arguments.top or not any(kind == name for kind, _, _ in top.instances):
                continue
            block_names.append(name)
            declarations = []
            for port, direction in module.ports.items():
                bounds = f"[{module.ranges[port][0]}:{module.ranges[port][1]}] " if port in module.ranges else ""
                declarations.append(f"  {direction} {bounds}{port};")
                if direction == "output":
                    declarations.append(f"  assign {port} = 'x;")
            handle.write(f"module {name} ({', '.join(module.ports)});\n" + "\n".join(declarations) + "\nendmodule\n")
if arguments.block and not block_names:
    print(f"FAIL  no module of {' '.join(arguments.block)} is instantiated in {arguments.top}")
    sys.exit(1)

# cells without function: fill, taps and decap
model_files = models.write(os.path.join(arguments.out, "models"))
known = set(models.pin_directions(model_files)) | set(block_names) | set(modules)
physical = sorted({kind for kind, _, _ in top.instances if kind not in known})
unknown_cells = [kind for kind in physical if not kind.startswith(("FILLER", "TAPCELL", "DECAP"))]
if unknown_cells:
    print(f"FAIL  no model for {' '.join(unknown_cells[:10])}")
    sys.exit(1)
physical_file = os.path.join(arguments.out, "physical.v")
with open(physical_file, "w") as handle:
    for kind in physical:
        handle.write(f"module {kind}; endmodule\n")

# func: scan_en and test_mode low, clk running, scan_in random every cycle,
# every other input unknown
declarations = []
for port, direction in top.ports.items():
    bounds = f"[{top.ranges[port][0]}:{top.ranges[port][1]}] " if port in top.ranges else ""
    if direction == "output":
        declarations.append(f"  wire {bounds}{port};")
    elif port == "clk":
        declarations.append("  logic clk = 1'b0;")
    elif port in ("scan_en", "test_mode"):
        declarations.append(f"  logic {bounds}{port} = '0;")
    else:
        declarations.append(f"  logic {bounds}{port} = 'x;")
random.seed(arguments.seed)
bench = os.path.join(arguments.out, "scan_func_tb.sv")
with open(bench, "w") as handle:
    handle.write(f"""`timescale 1ns/1ps
module scan_func_tb;
{chr(10).join(declarations)}
  logic [{width - 1}:0] first;
  logic [{width - 1}:0] unknown = '0;
  logic [{width - 1}:0] changed = '0;
  integer cycle;
  integer toggles = 0;
  integer constant;
  integer bit_index;

  always #0.5 clk = ~clk;

  {arguments.top} dut (.*);

  initial begin
    scan_in = {len(top.bits('scan_in'))}'h{random.getrandbits(len(top.bits('scan_in'))):x};
    #0.2;
    first = scan_out;
    for (cycle = 0; cycle < {arguments.cycles}; cycle = cycle + 1) begin
      #0.3;
      scan_in = ~scan_in;
      toggles = toggles + 1;
      #0.2;
      for (bit_index = 0; bit_index < {width}; bit_index = bit_index + 1) begin
        if (scan_out[bit_index] !== 1'b0 && scan_out[bit_index] !== 1'b1)
          unknown[bit_index] = 1'b1;
        else if (scan_out[bit_index] !== first[bit_index])
          changed[bit_index] = 1'b1;
      end
      #0.5;
    end
    for (bit_index = 0; bit_index < {width}; bit_index = bit_index + 1) begin
      if (unknown[bit_index])
        $display("MISS scan_out[%0d] unknown in func", bit_index);
      else if (changed[bit_index])
        $display("MISS scan_out[%0d] changed in func", bit_index);
      else if (first[bit_index] !== 1'b0 && first[bit_index] !== 1'b1)
        $display("MISS scan_out[%0d] unknown in func", bit_index);
    end
    constant = 0;
    for (bit_index = 0; bit_index < {width}; bit_index = bit_index + 1)
      if (!unknown[bit_index] && !changed[bit_index] && (first[bit_index] === 1'b0 || first[bit_index] === 1'b1))
        constant = constant + 1;
    $display("SCANFUNC %0d cycles, %0d scan_in changes, %0d of {width} scan_out bits constant",
             {arguments.cycles}, toggles, constant);
    $finish;
  end
endmodule
""")

binary = os.path.join(arguments.out, "scan_func.vvp")
log = os.path.join(arguments.out, "scan_func.log")
with open(log, "w") as handle:
    build = subprocess.run(["iverilog", "-g2012", "-o", binary, "-s", "scan_func_tb", bench] + model_files +
                           [physical_file, stubs, arguments.netlist], stdout=handle, stderr=subprocess.STDOUT)
    if build.returncode:
        print(f"FAIL  iverilog build, see {log}")
        sys.exit(1)
    run = subprocess.run(["vvp", "-n", binary], capture_output=True, text=True, timeout=1800)
    handle.write(run.stdout + run.stderr)
lines = run.stdout.splitlines()
misses = [line for line in lines if line.startswith("MISS")]
summary = [line for line in lines if line.startswith("SCANFUNC")]
if run.returncode or not summary:
    print(f"FAIL  simulation did not finish, see {log}")
    sys.exit(1)
for line in misses:
    print(f"FAIL  {line[5:]}")
print(f"{arguments.top} {arguments.netlist}: {summary[0][9:]}, scan_en low, "
      f"free: {', '.join(block_names) if block_names else 'no block'} and every other input")
if misses:
    print("scan-func: failed")
    sys.exit(1)
print("scan-func: passed")
