#!/usr/bin/env python3
import os
import re
import sys

# deliberate test bug: the first link pin slides three tracks along its edge
path = sys.argv[1]
tracks = 3
with open(path) as handle:
    text = handle.read()

die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
left, bottom, right, top = (int(value) for value in die.groups())
start = text.index("\nPINS ")
end = text.index("\nEND PINS", start)

for pin in re.finditer(r"^\s*-\s+((?:in|out)_\S+)\s[^;]*;", text[start:end], re.M):
    place = re.search(r"\+\s*(?:FIXED|PLACED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", pin.group(0))
    layer = re.search(r"\+\s*LAYER\s+(\S+)", pin.group(0))
    if place and layer:
        break
else:
    sys.exit(f"no placed link pin in {path}")

# a pin on the south or north edge moves along x, on the tracks that cross that edge
x, y = int(place.group(1)), int(place.group(2))
along_x = min(y - bottom, top - y) < min(x - left, right - x)
axis = "X" if along_x else "Y"
grid = re.search(rf"^TRACKS {axis} -?\d+ DO \d+ STEP (\d+) LAYER {re.escape(layer.group(1))} ;", text, re.M)
if not grid:
    sys.exit(f"no {axis} tracks of {layer.group(1)} in {path}")
step = tracks * int(grid.group(1))
group = 1 if along_x else 2
old = int(place.group(group))
limit = right if along_x else top
new = old + step if old + step < limit else old - step

moved = pin.group(0)[:place.start(group)] + str(new) + pin.group(0)[place.end(group):]
offset = start + pin.start()
text = text[:offset] + moved + text[offset + len(pin.group(0)):]
with open(path + ".fault", "w") as handle:
    handle.write(text)
os.replace(path + ".fault", path)
print(f"{pin.group(1)} moved along {axis.lower()} from {old} to {new}, {tracks} {layer.group(1)} tracks")
