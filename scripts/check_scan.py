import argparse
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gate_netlist

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--chains", required=True, help="scan port bits to shift, such as 0-5 or 24-32")
parser.add_argument("--clocks", required=True, nargs="+")
parser.add_argument("--resets", default=[], nargs="+")
parser.add_argument("--black-box", default=[], nargs="+", metavar="NETLIST", help="netlists whose top modules stand as ports alone")
parser.add_argument("--work", required=True)
parser.add_argument("--compared", type=int, default=100)
options = parser.parse_args()


def run(command):
    try:
        return subprocess.run(command, capture_output=True, text=True, timeout=900)
    except (OSError, subprocess.TimeoutExpired) as error:
        fail(f"{command[0]}: {error}")


def fail(message):
    print(f"check_scan: {message}")
    print("FAIL")
    sys.exit(1)


first, _, last = options.chains.partition("-")
chains = list(range(int(first), int(last or first) + 1))
try:
    cells = gate_netlist.read_cells(gate_netlist.kit_liberty())
    modules = gate_netlist.read_netlist(options.netlist)
    boxes = [(name, module) for path in options.black_box for name, module in gate_netlist.read_netlist(path).items()]
except (OSError, ValueError, KeyError) as error:
    fail(error)
if options.top not in modules:
    fail(f"no module {options.top} in {options.netlist}")
top = modules[options.top]

# loads of every net, and buffers and inverters as one-input cells
loads = {}
for cell, name, pins in top["instances"]:
    for pin, net in pins.items():
        if cells.get(cell, {}).get("pins", {}).get(pin) == "input":
            loads.setdefault(net, []).append((cell, name, pin))
for target, source in top["assigns"]:
    loads.setdefault(source, []).append(("assign", target, "A"))
outputs = {name: pins for cell, name, pins in top["instances"]}


# output net and inversion of a buffer or inverter
def follow(cell, name):
    if cell == "assign":
        return name, 0
    function = cells.get(cell, {}).get("function", {})
    if cell in cells and not cells[cell]["flop"] and len(function) == 1:
        (output, logic), = function.items()
        inputs = [pin for pin, direction in cells[cell]["pins"].items() if direction == "input"]
        if len(inputs) == 1 and logic in (inputs[0], f"!{inputs[0]}", f"(!{inputs[0]})"):
            return outputs[name].get(output), int(logic != inputs[0])
    return None


# chains traced from scan_in through scan data inputs and flip-flop outputs to scan_out
table = []
for index in chains:
    net = f"scan_in[{index}]"
    length = 0
    parity = 0
    while True:
        stage = [(net, parity)]
        scan_inputs = []
        reached_out = None
        for current, inversion in stage:
            if current == f"scan_out[{index}]":
                reached_out = inversion
            for cell, name, pin in loads.get(current, []):
                if pin == "SCD" and cells.get(cell, {}).get("flop"):
                    scan_inputs.append((name, inversion))
                step = follow(cell, name)
                if step and step[0]:
                    stage.append((step[0], inversion ^ step[1]))
        if len(scan_inputs) > 1:
            fail(f"chain {index} forks after {length} flip-flops into {[s[0] for s in scan_inputs][:4]}")
        if scan_inputs:
            name, parity = scan_inputs[0]
            length += 1
            net = outputs[name].get("Q")
            if not net or length > 100000:
                fail(f"chain {index} stops at {name}")
            continue
        if reached_out is None:
            fail(f"chain {index} ends after {length} flip-flops without reaching scan_out[{index}]")
        parity = reached_out
        break
    if length == 0:
        fail(f"chain {index} holds no flip-flop")
    print(f"chain {index}: {length} flip-flops traced in the netlist{', inverted' if parity else ''}")
    table.append((index, length, parity))

# bench inputs: the netlist with late flip-flop outputs, stubs, the chain table and the instance
os.makedirs(options.work, exist_ok=True)
netlist = os.path.join(options.work, "netlist.v")
with open(netlist, "w") as file:
    for name, module in modules.items():
        file.write(gate_netlist.delay_flop_outputs(module, cells, 1)[0] + "\n")
    for name, module in boxes:
        file.write(gate_netlist.stub(name, module["ports"]))
width = len(gate_netlist.port_bits(top["ports"], "scan_in"))
with open(os.path.join(options.work, "scan_dut.vh"), "w") as file:
    file.write(f"localparam WIDTH = {width};\nlocalparam CHAINS = {len(table)};\n")
    file.write(f"localparam LONGEST = {max(t[1] for t in table)};\nlocalparam COMPARED = {options.compared};\n")
    file.write(f"reg [WIDTH-1:0] scan_in;\nwire [WIDTH-1:0] scan_out;\n")
    file.write("initial begin\n")
    for k, (index, length, parity) in enumerate(table):
        file.write(f"  chain_index[{k}] = {index};\n  chain_length[{k}] = {length};\n  chain_parity[{k}] = {parity};\n")
    file.write("end\n")
    connections = []
    for direction, msb, lsb, name in top["ports"]:
        if name in ("scan_in", "scan_out"):
            value = name
        elif name in options.clocks:
            value = "clock"
        elif name in options.resets or name in ("scan_en", "test_mode"):
            value = "1'b1"
        elif direction == "input":
            value = "'0"
        else:
            value = ""
        connections.append(f"    .{name}({value})")
    file.write(f"{options.top} dut (\n" + ",\n".join(connections) + ");\n")

bench = os.path.join(os.path.dirname(os.path.abspath(__file__)), "check_scan_bench.v")
binary = os.path.join(options.work, "scan.vvp")
compile_command = ["iverilog", "-g2012", "-o", binary, "-I", options.work, "-s", "check_scan_bench", bench, netlist] + gate_netlist.kit_models()
result = run(compile_command)
if result.returncode != 0:
    fail("iverilog failed:\n" + result.stderr[-3000:])
result = run(["vvp", "-n", binary])
print(result.stdout, end="")
if result.returncode != 0:
    fail("vvp failed:\n" + result.stderr[-3000:])

# every chain shifted its pattern out after exactly its traced length
misses = 0
for index, length, parity in table:
    found = re.search(rf"^shift chain {index}: (\d+) compared, (\d+) wrong, (\d+) unknown$", result.stdout, re.M)
    if not found:
        fail(f"no result line for chain {index}")
    compared, wrong, unknown = map(int, found.groups())
    if compared != options.compared or wrong or unknown:
        misses += 1
if "shift done" not in result.stdout:
    fail("the bench did not finish")
print(f"{len(table)} chains, {sum(t[1] for t in table)} flip-flops, {misses} chains wrong")
print("FAIL" if misses else "PASS")
sys.exit(1 if misses else 0)
