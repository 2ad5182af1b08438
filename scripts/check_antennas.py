"""Summary and verdict of the strict antenna run on one layout.

The kit's antenna deck, in the run-time copy that mk/checks.mk writes, counts a
diode or a driver's diffusion on a net only from the metal layer that joins it
to the gate, and sums each layer's metal area over the gate area from Metal1
up. This script reads the deck's report database and its log:

- every marker of a cumulative metal rule (Ant.b_LAYER) is listed with the
  gate's ratio at the first layer that breaks the rule and at the top of the
  stack, and, given the layout's DEF and LEFs, the instance that holds the gate;
- a marker with a cumulative ratio over --stand fails the check, as does a
  marker of any other antenna rule (Ant.a, Ant.c, Ant.d, Ant.e, Ant.f, ...);
- a missing report or log, a log that does not reach the deck's last rule, an
  item that cannot be read or a ratio that is missing fails the check.

Usage: check_antennas.py --report R.lyrdb --log L.log [--def D.def --lef A.lef ...]
       [--stand 220] [--limit 200]
"""
import argparse
import bisect
import re
import sys
import xml.etree.ElementTree as ET

# the deck's cumulative ratio after each metal layer
STEPS = {
    "Metal1": "m1_ratio",
    "Metal2": "sum_m1_m2",
    "Metal3": "sum_m1_m3",
    "Metal4": "sum_m1_m4",
    "Metal5": "sum_m1_m5",
    "TopMetal1": "sum_m1_tm1",
    "TopMetal2": "sum_m1_tm2",
}
ORDER = list(STEPS)
# each metal layer's own ratio, whose sum is the cumulative ratio at the top
LAYER_RATIOS = ["m1_ratio", "m2_ratio", "m3_ratio", "m4_ratio", "m5_ratio", "tm1_ratio", "tm2_ratio"]
# the deck's last rule; its log line shows that the run reached the end
LAST_RULE = "Executing rule Ant.i"


def fail(message):
    print(message)
    print("FAIL")
    sys.exit(1)


def read_items(path):
    try:
        root = ET.parse(path).getroot()
    except (OSError, ET.ParseError) as error:
        fail(f"report {path} cannot be read: {error}")
    items = root.find("items")
    if items is None:
        fail(f"report {path} has no items section")
    result = []
    for item in items.findall("item"):
        category = (item.findtext("category") or "").strip().strip("'")
        polygon = None
        values = {}
        for value in item.iter("value"):
            text = (value.text or "").strip()
            match = re.match(r"^\[#(\w+)\] float: (\S+)$", text)
            if match:
                values[match.group(1)] = float(match.group(2))
            elif text.startswith("polygon: ") or text.startswith("box: "):
                polygon = text.split(": ", 1)[1]
            elif text.startswith("[#"):
                fail(f"report {path}: value '{text}' of a {category} item cannot be read")
        if not category or polygon is None:
            fail(f"report {path}: an item without a category or a shape")
        result.append((category, polygon, values))
    return result


def centre(polygon):
    points = re.findall(r"(-?[\d.]+),(-?[\d.]+)", polygon)
    if not points:
        fail(f"shape '{polygon}' cannot be read")
    xs = [float(x) for x, _ in points]
    ys = [float(y) for _, y in points]
    return (min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2


def read_sizes(lefs):
    sizes = {}
    for path in lefs:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_instances(def_path, sizes):
    """Placed instances of the DEF as (x0, y0, x1, y1, name, master), in um."""
    units = None
    instances = []
    text = open(def_path).read()
    match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not match:
        fail(f"DEF {def_path} has no UNITS")
    units = float(match.group(1))
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        fail(f"DEF {def_path} has no COMPONENTS section")
    for entry in section.group(1).split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", entry, re.S)
        if not match:
            continue
        name, master, x, y, orient = match.groups()
        if master not in sizes:
            fail(f"no LEF size for master {master} of {name}")
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        x0, y0 = int(x) / units, int(y) / units
        instances.append((x0, y0, x0 + width, y0 + height, name.replace("\\", ""), master))
    return instances


class Finder:
    """Smallest placed instance that contains a point."""

    def __init__(self, instances):
        self.instances = sorted(instances)
        self.starts = [entry[0] for entry in self.instances]
        self.widest = max((entry[2] - entry[0] for entry in self.instances), default=0.0)

    def find(self, x, y):
        best = None
        low = bisect.bisect_left(self.starts, x - self.widest)
        high = bisect.bisect_right(self.starts, x)
        for entry in self.instances[low:high]:
            x0, y0, x1, y1 = entry[:4]
            if x0 <= x <= x1 and y0 <= y <= y1:
                if best is None or (x1 - x0) * (y1 - y0) < (best[2] - best[0]) * (best[3] - best[1]):
                    best = entry
        return f"{best[4]} ({best[5]})" if best else "no instance"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True)
    parser.add_argument("--log", required=True)
    parser.add_argument("--def", dest="def_path")
    parser.add_argument("--lef", nargs="*", default=[])
    parser.add_argument("--limit", type=float, default=200.0)
    parser.add_argument("--stand", type=float, default=220.0)
    args = parser.parse_args()

    try:
        log = open(args.log).read()
    except OSError as error:
        fail(f"log {args.log} cannot be read: {error}")
    if LAST_RULE not in log:
        fail(f"log {args.log} does not reach the deck's last rule ('{LAST_RULE}')")
    items = read_items(args.report)
    finder = Finder(read_instances(args.def_path, read_sizes(args.lef))) if args.def_path else None

    gates = {}
    others = []
    for category, polygon, values in items:
        match = re.match(r"^Ant\.b_(\w+)$", category)
        if not match:
            others.append((category, polygon))
            continue
        layer = match.group(1)
        if layer not in STEPS:
            fail(f"category {category}: layer {layer} unknown")
        # each marker carries every layer's own ratio; the sums are the deck's
        missing = [name for name in LAYER_RATIOS if name not in values]
        if missing or STEPS[layer] not in values:
            fail(f"{category} at {polygon}: ratios {' '.join(missing or [STEPS[layer]])} missing")
        ratio = values[STEPS[layer]]
        top = sum(values[name] for name in LAYER_RATIOS)
        gate = gates.setdefault(polygon, {"first": layer, "ratio": ratio, "top": top})
        if ORDER.index(layer) < ORDER.index(gate["first"]):
            gate.update(first=layer, ratio=ratio)

    misses = 0
    print(f"strict antenna run: {len(items)} markers, {len(gates)} gates over the cumulative ratio {args.limit:g}, "
          f"{len(others)} markers of other rules; a ratio up to {args.stand:g} stands")
    for polygon, gate in sorted(gates.items(), key=lambda entry: -entry[1]["top"]):
        x, y = centre(polygon)
        where = finder.find(x, y) if finder else ""
        verdict = "MISS" if gate["top"] > args.stand else "stands"
        if verdict == "MISS":
            misses += 1
        print(f"  {verdict:6s} {gate['ratio']:7.1f} from {gate['first']:9s} {gate['top']:7.1f} at the top"
              f"  gate at ({x:.2f}, {y:.2f}) {where}")
    for category, polygon in others:
        x, y = centre(polygon)
        where = finder.find(x, y) if finder else ""
        print(f"  MISS   {category} at ({x:.2f}, {y:.2f}) {where}")
        misses += 1
    if misses:
        print(f"{misses} antenna misses")
        print("FAIL")
        sys.exit(1)
    print("PASS")


if __name__ == "__main__":
    main()
