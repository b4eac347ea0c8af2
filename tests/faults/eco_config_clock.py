#!/usr/bin/env python3
# deliberate test bug: one flop that the ECO adds is clocked from the
# configuration registers' gated clock leaf instead of a core_clk leaf
import re
import sys

path = sys.argv[1]
text = open(path).read()
gated = re.search(r"\\u_decoder\.cfg_rows\[0\]\S*\s+\(\.CLK\(([^)\s]+)\s*\)", text)
if not gated:
    sys.exit("no configuration register in " + path)
flop = re.search(r"(\\u_decoder\.stat_pass\[0\]\S*\s+\(\.CLK\()([^)\s]+)(\s*\))", text)
if not flop:
    sys.exit("no new flop u_decoder.stat_pass[0] in " + path)
text = text[:flop.start(2)] + gated.group(1) + text[flop.end(2):]
open(path, "w").write(text)
print(f"u_decoder.stat_pass[0] now clocked by {gated.group(1)}")
