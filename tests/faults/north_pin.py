#!/usr/bin/env python3
import os
import re
import sys

# deliberate test bug: the first link pin is mirrored onto the north edge
path = sys.argv[1]
with open(path) as handle:
    text = handle.read()

die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
bottom = int(die.group(2))
top = int(die.group(4))
start = text.index("\nPINS ")
end = text.index("\nEND PINS", start)

for pin in re.finditer(r"^\s*-\s+((?:in|out)_\S+)\s[^;]*;", text[start:end], re.M):
    place = re.search(r"\+\s*(?:FIXED|PLACED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", pin.group(0))
    if place:
        break
else:
    sys.exit(f"no placed link pin in {path}")

y = int(place.group(2))
moved = pin.group(0)[:place.start(2)] + str(top + bottom - y) + pin.group(0)[place.end(2):]
offset = start + pin.start()
text = text[:offset] + moved + text[offset + len(pin.group(0)):]
with open(path + ".fault", "w") as handle:
    handle.write(text)
os.replace(path + ".fault", path)
print(f"{pin.group(1)} moved from y {y} to {top + bottom - y}")
