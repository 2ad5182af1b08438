import re
import sys

# Insertion and skew both take the late arrival of the rising edge at each register and
# SRAM clock pin, so the on-chip variation derates do not count as skew.
insertion_limit_ns = 4.6
skew_limit_ns = 0.7
misses = 0
for path in sys.argv[1:] or [None]:
    try:
        text = open(path).read()
    except (OSError, TypeError):
        print(f"report {path} is missing")
        misses += 1
        continue
    session = path.rsplit("/", 1)[-1].removesuffix(".rpt")
    clocks = re.findall(r"^clock (\S+) pins (\d+) macro_pins (\d+) late_max_ns (-?[\d.]+) late_min_ns (-?[\d.]+) "
                        r"early_min_ns (-?[\d.]+) early_max_ns (-?[\d.]+)$", text, re.M)
    parts = re.findall(r"^part (\S+) (\S+) pins (\d+) late_max_ns (-?[\d.]+) late_min_ns (-?[\d.]+)$", text, re.M)
    srams = re.findall(r"^sram (\S+) late_ns (-?[\d.]+) port_registers (\d+) mean_ns (-?[\d.]+) min_ns (-?[\d.]+) max_ns (-?[\d.]+)$", text, re.M)
    track = re.search(r"^trk_registers (\d+) ports (\d+) late_mean_ns (-?[\d.]+) late_min_ns (-?[\d.]+) late_max_ns (-?[\d.]+) "
                      r"early_min_ns (-?[\d.]+)$", text, re.M)
    parasitics = re.search(r"^parasitics (extracted|none)", text, re.M)
    if not clocks or len(parts) < 5 or len(srams) != 16 or not track or not parasitics or not re.search(r"^session done$", text, re.M):
        print(f"{session}: incomplete report {path}")
        misses += 1
        continue
    print(f"{session}{'' if parasitics.group(1) == 'extracted' else ' (no parasitics, a development run)'}")
    misses += parasitics.group(1) != "extracted"
    for clock, pins, macro_pins, late_max, late_min, early_min, early_max in clocks:
        insertion = float(late_max)
        skew = float(late_max) - float(late_min)
        verdict = "ok" if insertion <= insertion_limit_ns and skew <= skew_limit_ns else "MISS"
        misses += verdict == "MISS"
        print(f"  {verdict:5s}{clock}: {pins} clock pins ({macro_pins} of SRAMs), insertion {insertion:.3f} ns (at most {insertion_limit_ns}), "
              f"skew {skew:.3f} ns (at most {skew_limit_ns}); early arrivals {float(early_min):.3f} to {float(early_max):.3f} ns")
    for clock, part, pins, late_max, late_min in parts:
        print(f"       {clock} in {part}: {pins} clock pins, late arrival {float(late_min):.3f} to {float(late_max):.3f} ns")
    for pin, late, registers, mean, low, high in srams:
        print(f"       {pin}: {float(late):.3f} ns, {float(late) - float(mean):+.3f} ns from the mean of its {registers} port registers "
              f"({float(low):.3f} to {float(high):.3f} ns)")
    count, ports, mean, low, high, early = track.groups()
    print(f"       trk_ port registers: {count} for {ports} ports, latency {float(low):.3f} to {float(high):.3f} ns, mean {float(mean):.3f} ns late, "
          f"{float(early):.3f} ns earliest")
print("FAIL" if misses else "PASS")
sys.exit(1 if misses else 0)
