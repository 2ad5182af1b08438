import re
import sys

# worst setup and hold slack of each flat session (check_flat_timing.tcl), none negative
misses = 0
print(f"{'session':12s} {'setup ns':>9s} {'violating':>9s} {'hold ns':>9s} {'violating':>9s}")
for path in sys.argv[1:] or [None]:
    try:
        text = open(path).read()
    except (OSError, TypeError):
        print(f"report {path} is missing")
        misses += 1
        continue
    session = path.rsplit("/", 1)[-1].removesuffix(".rpt")
    slack = dict(re.findall(r"^(setup|hold) worst_slack_ns (-?[\d.]+) violating_endpoints \d+$", text, re.M))
    failing = dict(re.findall(r"^(setup|hold) worst_slack_ns -?[\d.]+ violating_endpoints (\d+)$", text, re.M))
    parasitics = re.search(r"^parasitics (extracted unannotated_drivers (\d+) partial_drivers (\d+) unconnected_drivers \d+|none)$", text, re.M)
    if len(slack) != 2 or not parasitics or not re.search(r"^session done$", text, re.M):
        print(f"{session:12s} incomplete report {path}")
        misses += 1
        continue
    if parasitics.group(1) == "none":
        note = "  no parasitics, a development run"
    elif int(parasitics.group(2)) or int(parasitics.group(3)):
        note = f"  {parasitics.group(2)} drivers without parasitics, {parasitics.group(3)} with part of them"
    else:
        note = ""
    print(f"{session:12s} {float(slack['setup']):9.3f} {int(failing['setup']):9d} {float(slack['hold']):9.3f} {int(failing['hold']):9d}{note}")
    if float(slack["setup"]) < 0 or float(slack["hold"]) < 0 or note:
        misses += 1
print("FAIL" if misses else "PASS")
sys.exit(1 if misses else 0)
