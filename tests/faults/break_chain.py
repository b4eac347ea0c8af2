#!/usr/bin/env python3
import csv
import os
import re
import sys

# deliberate test bug: the SI pin of the middle flop of a core_clk chain is
# tied low, so the chain ends at the flop before it
netlist, chains, order = sys.argv[1:4]


def plain(name):
    return name.strip().lstrip("\\").replace("\\", "")


# middle chain among those on core_clk alone
with open(chains) as handle:
    core_chains = sorted(int(row["chain"]) for row in csv.DictReader(handle) if row["clock"] == "core_clk")
if not core_chains:
    sys.exit(f"no core_clk chain in {chains}")
chain = core_chains[len(core_chains) // 2]

with open(order) as handle:
    flops = sorted((int(row["position"]), plain(row["instance"]))
                   for row in csv.DictReader(handle) if int(row["chain"]) == chain)
position, flop = flops[len(flops) // 2]

with open(netlist) as handle:
    text = handle.read()
head = re.search(r"\s\\?" + re.escape(flop) + r"\s*\(", text)
if head is None:
    sys.exit(f"no instance {flop} in {netlist}")
end = text.index(";", head.end())
body, count = re.subn(r"\.SI\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)", ".SI(1'b0)", text[head.end():end])
if count != 1:
    sys.exit(f"{flop} has {count} SI pins")

with open(netlist + ".fault", "w") as handle:
    handle.write(text[:head.end()] + body + text[end:])
os.replace(netlist + ".fault", netlist)
print(f"chain {chain}: SI of {flop}, flop {position} of {len(flops)}, tied low")
