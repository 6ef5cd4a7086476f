#!/usr/bin/env python3
import argparse
import os
import random
import re
import subprocess
import sys

import models
import netlist

parser = argparse.ArgumentParser(description="shift a pattern through every scan chain of a netlist")
parser.add_argument("--top", required=True)
parser.add_argument("--netlist", action="append", required=True, help="the top's netlist first, then its blocks'")
parser.add_argument("--out", required=True)
parser.add_argument("--margin", type=int, default=64)
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--seed", type=int, default=1)
arguments = parser.parse_args()

model_files = models.write(os.path.join(arguments.out, "models"))
directions = models.pin_directions(model_files)
modules = netlist.read(arguments.netlist)
if arguments.top not in modules:
    print(f"FAIL  no module {arguments.top} in {' '.join(arguments.netlist)}")
    sys.exit(1)
top = modules[arguments.top]
for module in modules.values():
    directions.setdefault(module.name, module.ports)


def base(master):
    return re.sub(r"_ASAP7_75t_\w+$", "", master)


def is_flop(master):
    pins = directions.get(master, {})
    return "SI" in pins and ("QN" in pins or "Q" in pins)


# nets held by the shift mode, through buffers and inverters
def constants(module):
    value = {"1'b0": 0, "1'b1": 1}
    for port, level in (("scan_en", 1), ("test_mode", 1)):
        if port in module.ports:
            value[module.find(port)] = level
    changed = True
    while changed:
        changed = False
        for master, name, pins in module.instances:
            kind = base(master)
            output = None
            if kind.startswith("TIEHI"):
                output, level = pins.get("H"), 1
            elif kind.startswith("TIELO"):
                output, level = pins.get("L"), 0
            elif kind.startswith(("BUF", "HB", "INV")) and pins.get("A"):
                source = module.find(pins["A"][0])
                if source in value:
                    output = pins.get("Y")
                    level = value[source] ^ kind.startswith("INV")
            if output:
                net = module.find(output[0])
                if net not in value:
                    value[net] = level
                    changed = True
    return value


def build(module):
    loads = {}
    for index, (master, name, pins) in enumerate(module.instances):
        for pin, bits in pins.items():
            pin_directions = directions.get(master)
            if pin_directions is None:
                raise SystemExit(f"no model for {master} ({name})")
            if pin_directions.get(pin) != "input":
                continue
            names = modules[master].bits(pin) if master in modules else [pin]
            for bit_name, net in zip(names, bits):
                loads.setdefault(module.find(net), []).append((index, bit_name))
    outputs = {}
    for port, direction in module.ports.items():
        if direction == "output":
            for bit in module.bits(port):
                outputs.setdefault(module.find(bit), []).append(bit)
    return loads, outputs


def output_net(module, index, pin):
    master, name, pins = module.instances[index]
    if master in modules:
        port = pin.split("[")[0]
        position = modules[master].bits(port).index(pin)
        return module.find(pins[port][position])
    return module.find(pins[pin][0])


# everything a chain net reaches through buffers, inverters and gates held open by the mode
def reached(module, net, state):
    loads, outputs, value = state
    found = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        net, parity = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for bit in outputs.get(net, []):
            if bit.startswith("scan_out"):
                found.append(("port", bit, parity))
        for index, pin in loads.get(net, []):
            master, name, pins = module.instances[index]
            kind = base(master)
            if pin == "SI" and is_flop(master):
                found.append(("flop", index, parity))
            elif master in modules and pin.startswith("scan_in"):
                found.append(("block", index, pin, parity))
            elif kind.startswith(("BUF", "HB")):
                pending.append((output_net(module, index, "Y"), parity))
            elif kind.startswith("INV"):
                pending.append((output_net(module, index, "Y"), parity ^ 1))
            elif re.fullmatch(r"N?(AND|OR)2x\d+", kind):
                other = [module.find(bits[0]) for other_pin, bits in pins.items()
                         if other_pin != pin and directions[master].get(other_pin) == "input"]
                held = 1 if kind.startswith(("AND", "NAND")) else 0
                if len(other) == 1 and value.get(other[0]) == held:
                    pending.append((output_net(module, index, "Y"), parity ^ kind.startswith("N")))
    return found


traced = {}


def trace(name):
    """{scan_in bit: (flops, inversions, scan_out bit or error)} and the flops on no chain"""
    if name in traced:
        return traced[name]
    module = modules[name]
    loads, outputs = build(module)
    state = (loads, outputs, constants(module))
    chains = {}
    chained = set()
    for bit in module.bits("scan_in") if "scan_in" in module.ports else []:
        net = module.find(bit)
        flops = 0
        parity = 0
        result = None
        while result is None:
            found = reached(module, net, state)
            if len(found) != 1:
                result = f"{len(found)} successors after {flops} flops, at net {net}"
                break
            item = found[0]
            if item[0] == "port":
                result = item[1]
                parity ^= item[2]
            elif item[0] == "flop":
                index = item[1]
                if index in chained:
                    result = f"flop {module.instances[index][1]} on two chains or a loop"
                    break
                chained.add(index)
                flops += 1
                master = module.instances[index][0]
                pin = "QN" if "QN" in directions[master] else "Q"
                parity ^= item[2] ^ (pin == "QN")
                net = output_net(module, index, pin)
            else:
                index, pin = item[1], item[2]
                block_chains, _ = trace(module.instances[index][0])
                length, inversions, end = block_chains[pin]
                if not end.startswith("scan_out"):
                    result = f"block chain {module.instances[index][1]}/{pin} is broken"
                    break
                flops += length
                parity ^= item[3] ^ inversions
                net = output_net(module, index, end)
        chains[bit] = (flops, parity, result)
    unchained = [instance[1] for index, instance in enumerate(module.instances)
                 if is_flop(instance[0]) and index not in chained]
    traced[name] = (chains, unchained)
    return traced[name]


chains, unchained = trace(arguments.top)
failures = 0
if not chains:
    print(f"FAIL  {arguments.top} has no scan_in port")
    sys.exit(1)
for name, (module_chains, unchained) in traced.items():
    module = modules[name]
    spares = [instance[1] for instance in module.instances if is_flop(instance[0]) and instance[1].startswith("spare_")]
    loose = [flop for flop in unchained if flop.startswith("spare_")]
    print(f"{'FAIL' if loose or not spares else 'pass'}  {name}: {len(spares) - len(loose)} of {len(spares)} spare flops on chains")
    failures += bool(loose) or not spares
    if unchained:
        print(f"FAIL  {len(unchained)} scan flops of {name} on no chain, e.g. {unchained[0]}")
        failures += 1

# one random pattern per chain, longest chain plus margin
width = len(chains)
lengths = [length for length, parity, end in chains.values()]
cycles = max(lengths) + arguments.margin
random.seed(arguments.seed)
pattern = [random.getrandbits(width) for cycle in range(cycles)]
os.makedirs(arguments.out, exist_ok=True)
stimulus = os.path.abspath(os.path.join(arguments.out, "stimulus.hex"))
response = os.path.abspath(os.path.join(arguments.out, "response.hex"))
with open(stimulus, "w") as handle:
    handle.writelines(f"{word:x}\n" for word in pattern)

# shift mode at 10 ns, every other input low
connections = []
for port, direction in top.ports.items():
    if direction == "input":
        signal = {"clk": "clk", "scan_en": "1'b1", "test_mode": "1'b1", "scan_in": "scan_in"}.get(port, "'0")
        connections.append(f"    .{port}({signal})")
    elif port == "scan_out":
        connections.append(f"    .{port}(scan_out)")
bench = os.path.join(arguments.out, "scan_shift_tb.sv")
with open(bench, "w") as handle:
    handle.write(f"""`timescale 1ns/1ps
module scan_shift_tb;
  logic clk = 1'b0;
  logic [{width - 1}:0] scan_in = '0;
  wire [{width - 1}:0] scan_out;
  logic [{width - 1}:0] pattern [0:{cycles - 1}];
  integer file;
  integer cycle;

  always #5 clk = ~clk;

  {arguments.top} dut (
{(","+chr(10)).join(connections)}
  );

  initial begin
    $readmemh("{stimulus}", pattern);
    file = $fopen("{response}", "w");
    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin
      @(negedge clk);
      scan_in = pattern[cycle];
      @(posedge clk);
      #1;
      $fwrite(file, "%h\\n", scan_out);
    end
    $fclose(file);
    $finish;
  end
endmodule
""")

# cells without pins (taps, fill, decap) get empty modules
stubs = os.path.join(arguments.out, "physical.v")
with open(stubs, "w") as handle:
    for module in modules.values():
        for master in sorted({instance[0] for instance in module.instances}):
            if master not in directions:
                handle.write(f"module {master}; endmodule\n")
                directions[master] = {}

# an instance named like a net is not legal Verilog, and Verilator stops on it,
# so the simulation reads a copy with those instances renamed
netlists = []
for number, path in enumerate(arguments.netlist):
    with open(path) as handle:
        text = handle.read()
    names = {name for module in netlist.parse(text, {}).values()
             for master, name, pins in module.instances if name in module.nets}
    if names:
        print(f"FAIL  {path}: {len(names)} instances named like nets, e.g. {sorted(names)[0]}")
        failures += 1
        pattern_names = "|".join(re.escape(name) for name in sorted(names, key=len, reverse=True))
        text = re.sub(rf"^(\s*[\w$]+\s+)({pattern_names})(\s*\()", r"\1\2_instance\3", text, flags=re.M)
        path = os.path.join(arguments.out, f"renamed_{number}.v")
        with open(path, "w") as handle:
            handle.write(text)
    netlists.append(path)

build_folder = os.path.join(arguments.out, "obj")
command = ["verilator", "--binary", "--timing", "-j", str(arguments.threads), "--Mdir", build_folder,
           "--top-module", "scan_shift_tb", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN",
           "-o", "scan_shift", bench, stubs] + model_files + netlists
log = os.path.join(arguments.out, "verilator.log")
with open(log, "w") as handle:
    if subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT).returncode:
        print(f"FAIL  verilator build, see {log}")
        sys.exit(1)
    if subprocess.run([os.path.join(build_folder, "scan_shift")], stdout=handle, stderr=subprocess.STDOUT).returncode:
        print(f"FAIL  simulation, see {log}")
        sys.exit(1)
with open(response) as handle:
    words = [int(line, 16) if "x" not in line.lower() and "z" not in line.lower() else None for line in handle]
if len(words) != cycles:
    print(f"FAIL  {len(words)} of {cycles} cycles in the response")
    sys.exit(1)

# after edge t the chain's output shows the bit applied at edge t - length + 1
for position, bit in enumerate(sorted(chains, key=lambda name: int(name.split("[")[1][:-1]))):
    index = int(bit.split("[")[1][:-1])
    length, parity, end = chains[bit]
    expected_end = f"scan_out[{index}]"
    if end != expected_end:
        print(f"FAIL  chain {index}: {end}")
        failures += 1
        continue
    misses = 0
    checked = 0
    for cycle in range(length - 1, cycles):
        applied = (pattern[cycle - length + 1] >> index) & 1 if length else (pattern[cycle] >> index) & 1
        seen = None if words[cycle] is None else (words[cycle] >> index) & 1
        checked += 1
        if seen != applied ^ parity:
            misses += 1
    verdict = "PASS" if misses == 0 else "FAIL"
    failures += misses != 0
    print(f"{verdict}  chain {index}: {length} flops, {'inverting' if parity else 'not inverting'}, "
          f"{checked - misses} of {checked} bits right")

total = sum(lengths)
print(f"{len(chains)} chains, {total} flops, longest {max(lengths)}, {cycles} shift cycles at 10 ns")
if failures:
    print(f"scan shift: {failures} failed")
    sys.exit(1)
print("scan shift: passed")
