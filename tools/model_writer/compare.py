import re
import sys

# The timer's figures from the session log against the first point of the
# setup tables of pin a in each written model
log, folder = sys.argv[1], sys.argv[2]
timer = {}
for line in open(log):
    match = re.match(r"TIMER (\w+)\s+(rise|fall)\s+([-\d.]+) ps (\S+)", line)
    if match:
        timer[(match.group(1), match.group(2))] = (float(match.group(3)), match.group(4))
if len(timer) != 4:
    sys.exit(f"{log}: {len(timer)} timer figures, 4 expected")

worst = 0.0
for case in ("with_arc", "without_arc"):
    text = open(f"{folder}/{case}.lib").read()
    pin = re.search(r"pin\s*\(\s*\"?a\"?\s*\)(.*?)(?=\bpin\s*\(|\Z)", text, re.S)
    setup = re.search(r"timing_type\s*:\s*setup_rising;(.*?)fall_constraint.*?values\(\s*\"([-\d.]+)", pin.group(1), re.S) \
        if pin else None
    rise = re.search(r"rise_constraint.*?values\(\s*\"([-\d.]+)", setup.group(1), re.S) if setup else None
    if not rise:
        sys.exit(f"{folder}/{case}.lib: no setup table for pin a")
    for edge, model in (("rise", float(rise.group(1))), ("fall", float(setup.group(2)))):
        figure, register = timer[(case, edge)]
        worst = max(worst, abs(model - figure))
        print(f"{case:11s} {edge}  timer {figure:8.2f} ps ({register})  model {model:8.2f} ps  difference {model - figure:7.2f} ps")
print(f"worst difference {worst:.2f} ps")
sys.exit(1 if worst > 0.5 else 0)
