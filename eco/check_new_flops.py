#!/usr/bin/env python3
import argparse
import csv
import json
import re
import sys

sys.path.insert(0, __file__.rsplit("/", 1)[0])
from netlist_patch import Netlist, read_liberty, direction_of  # noqa: E402

CLOCK_CELLS = re.compile(r"^(BUF|CKINV|INV|HB)")
HOLD_BUFFERS = re.compile(r"^(BUF|HB)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="netlist of the ECO's layout")
    parser.add_argument("--edit", required=True, help="the edit, as the netlist comparison wrote it")
    parser.add_argument("--order", required=True, help="scan order of the ECO's layout")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--status", default="u_decoder.stat_", help="name prefix of the status register's flops")
    arguments = parser.parse_args()

    library = read_liberty(arguments.liberty)
    netlist = Netlist(arguments.netlist)
    with open(arguments.edit) as handle:
        edit = json.load(handle)
    new_flops = sorted(name for name, cell in edit["new_cells"].items() if cell["flop"])
    if not new_flops:
        sys.exit("ECO FLOP CHECK FAILED: the edit adds no flop")

    driver = {}
    sinks = {}
    for name, (master, pins) in netlist.instances.items():
        for pin, net in pins.items():
            direction = direction_of(library, master, pin) if master in library else ""
            if direction == "output":
                driver[net] = (name, pin)
            if pin == "CLK":
                sinks.setdefault(net, []).append(name)

    def source(net):
        """core_clk, fab_clk, or what stops the trace"""
        seen = set()
        while True:
            if net in netlist.inputs:
                return net
            if net in seen or net not in driver:
                return "undriven " + net
            seen.add(net)
            instance, _ = driver[net]
            master, pins = netlist.instances[instance]
            if not CLOCK_CELLS.match(master):
                return f"{master} {instance}"
            net = pins.get("A")

    def scan_driver(net):
        """the flop behind a scan input, through any hold buffers on the way"""
        seen = set()
        while net in driver and net not in seen:
            seen.add(net)
            instance, _ = driver[net]
            master, pins = netlist.instances[instance]
            if not HOLD_BUFFERS.match(master):
                return instance
            net = pins.get("A")
        return ""

    def ungated_core(instance):
        master, pins = netlist.instances.get(instance, ("", {}))
        return "CLK" in pins and source(pins["CLK"]) == "core_clk"

    order = {}
    with open(arguments.order) as handle:
        for row in csv.DictReader(handle):
            order.setdefault(int(row["chain"]), []).append(row["instance"].replace("\\", ""))
    place = {}
    for chain, members in order.items():
        for index, name in enumerate(members):
            place[name] = (chain, index)

    failures = []
    for name in new_flops:
        if name not in netlist.instances:
            failures.append(f"{name}: not in the netlist")
            continue
        master, pins = netlist.instances[name]
        if not master.startswith("SDFH"):
            failures.append(f"{name}: {master} is not a scan flop")
        clock = pins.get("CLK")
        origin = source(clock) if clock else "no clock"
        if origin != "core_clk":
            failures.append(f"{name}: clock {clock} comes from {origin}, not straight from core_clk")
        elif not any(sink.startswith(arguments.status) for sink in sinks.get(clock, [])):
            failures.append(f"{name}: leaf {clock} clocks no flop of the status register")
        if name not in place:
            failures.append(f"{name}: in no chain")
            continue
        chain, index = place[name]
        members = order[chain]
        if not 4 <= chain <= 15:
            failures.append(f"{name}: in chain {chain}, outside 4 to 15")
        if index == 0 or index + 1 >= len(members):
            failures.append(f"{name}: at an end of chain {chain}")
            continue
        before, after = members[index - 1], members[index + 1]
        for neighbour in (before, after):
            if not ungated_core(neighbour):
                failures.append(f"{name}: chain neighbour {neighbour} is not on an ungated core_clk leaf")
        si = pins.get("SI")
        if scan_driver(si) != before:
            failures.append(f"{name}: scan input {si} is not driven by {before}")
        after_si = netlist.instances.get(after, ("", {}))[1].get("SI")
        if scan_driver(after_si) != name:
            failures.append(f"{name}: does not drive the scan input of {after}")

    for failure in failures:
        print("FAIL " + failure)
    if failures:
        print(f"ECO FLOP CHECK FAILED: {len(failures)} findings on {len(new_flops)} new flops")
        sys.exit(1)
    print(f"ECO FLOP CHECK PASSED: {len(new_flops)} new flops on ungated core_clk status leaves, "
          f"chained between core_clk flops of chains 4 to 15")


if __name__ == "__main__":
    main()
