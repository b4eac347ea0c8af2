#!/usr/bin/env python3
import os
import re
import sys

# deliberate test bug: one RVT or LVT instance becomes its SLVT twin, a clock
# tree buffer where the file has one
path = sys.argv[1]
with open(path) as handle:
    text = handle.read()

if path.endswith(".def"):
    start = text.index("\nCOMPONENTS ")
    patterns = [r"^(\s*-\s+clkbuf\S*\s+\w+)_ASAP7_75t_[RL](\s)", r"^(\s*-\s+\S+\s+\w+)_ASAP7_75t_[RL](\s)"]
else:
    start = re.search(r"\bmodule\s+cqe\b", text).start()
    patterns = [r"^(\s*\w+)_ASAP7_75t_[RL](\s+\S+\s*\()"]

for pattern in patterns:
    match = re.compile(pattern, re.M).search(text, start)
    if match:
        break
else:
    sys.exit(f"no RVT or LVT instance in {path}")

text = text[:match.start()] + match.group(1) + "_ASAP7_75t_SL" + match.group(2) + text[match.end():]
with open(path + ".fault", "w") as handle:
    handle.write(text)
os.replace(path + ".fault", path)
print(f"{path}: {' '.join(match.group(0).split()[:3])} made SLVT")
