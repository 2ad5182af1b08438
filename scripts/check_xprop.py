import argparse
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gate_netlist

parser = argparse.ArgumentParser()
parser.add_argument("--netlists", required=True, nargs="+", help="the top's final netlist and the tile's")
parser.add_argument("--work", required=True)
options = parser.parse_args()

controls = ["hit_ready", "trk_valid", "apb_ready", "apb_slverr"]
for tile in range(4):
    controls += [f"u_tile{tile}.down_out_valid[0]", f"u_tile{tile}.down_out_valid[1]", f"u_tile{tile}.up_out_valid"]


def run(command):
    try:
        return subprocess.run(command, capture_output=True, text=True, timeout=900)
    except (OSError, subprocess.TimeoutExpired) as error:
        fail(f"{command[0]}: {error}")


def fail(message):
    print(f"check_xprop: {message}")
    print("FAIL")
    sys.exit(1)


# netlists with late flip-flop outputs, as in the scan check
os.makedirs(options.work, exist_ok=True)
netlist = os.path.join(options.work, "netlist.v")
try:
    cells = gate_netlist.read_cells(gate_netlist.kit_liberty())
    with open(netlist, "w") as file:
        for path in options.netlists:
            for name, module in gate_netlist.read_netlist(path).items():
                text, count = gate_netlist.delay_flop_outputs(module, cells, 1)
                file.write(text + "\n")
                print(f"{name}: {len(module['instances'])} instances, {count} flip-flop outputs from {path}")
except (OSError, ValueError, KeyError) as error:
    fail(error)

bench = os.path.join(os.path.dirname(os.path.abspath(__file__)), "check_xprop_bench.v")
binary = os.path.join(options.work, "xprop.vvp")
result = run(["iverilog", "-g2012", "-o", binary, "-s", "check_xprop_bench", bench, netlist] + gate_netlist.kit_models())
if result.returncode != 0:
    fail("iverilog failed:\n" + result.stderr[-3000:])
result = run(["vvp", "-n", binary])
if result.returncode != 0 or "xprop done" not in result.stdout:
    fail("vvp failed:\n" + result.stdout[-2000:] + result.stderr[-2000:])

# every control output known in every checked cycle after reset
misses = 0
for index, name in enumerate(controls):
    found = re.search(rf"^control {index}: (\d+) cycles checked, (\d+) unknown$", result.stdout, re.M)
    if not found:
        fail(f"no result line for {name}")
    checked, unknown = map(int, found.groups())
    print(f"{name:26s} {checked} cycles checked, {unknown} unknown")
    if checked == 0 or unknown:
        misses += 1
transfers = re.search(r"^apb transfers (\d+)$", result.stdout, re.M)
print(f"APB read of ID during the checks: {'completed' if transfers and transfers.group(1) != '0' else 'not completed'}")
print(f"{len(controls)} control outputs, {misses} unknown after reset")
print("FAIL" if misses else "PASS")
sys.exit(1 if misses else 0)
