#!/usr/bin/env python3
import argparse
import csv
import re
import subprocess
import sys
import time
from collections import defaultdict
from pathlib import Path

CHAINS = 16
BALANCE = 0.9
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
SYNC_STAGE = re.compile(r"(^|\.)u_sync[^.]*\.stage\[")


def plain(name):
    return name.strip().lstrip("\\").replace("\\", "")


def kind_of(master):
    if master.startswith("SDFH"):
        return "scan"
    if master.startswith("DLL"):
        return "latch"
    if re.match(r"(DFF|DHL)", master):
        return "flop"
    if re.match(r"(BUF|HB)", master):
        return "buffer"
    if re.match(r"(INV|CKINV)", master):
        return "inverter"
    if master.startswith("ICG"):
        return "gate"
    return "other"


class Netlist:
    def __init__(self, path):
        text = Path(path).read_text()
        head = re.search(r"\bmodule\s+cqe\s*\(", text)
        if head is None:
            sys.exit(f"no module cqe in {path}")
        body = text[head.end():text.index("endmodule", head.end())]
        self.master = {}
        self.pins = {}
        self.loads = defaultdict(list)
        self.driver = {}
        alias = {}

        for left, right in re.findall(r"\bassign\s+(\S+)\s*=\s*(\S+)\s*;", body):
            alias[plain(left)] = plain(right)

        instance = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.S | re.M)
        connection = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")
        for master, name, connections in instance.findall(body):
            if master in ("module", "input", "output", "wire", "assign", "inout"):
                continue
            name = plain(name)
            self.master[name] = master
            self.pins[name] = {}
            for pin, net in connection.findall(connections):
                net = plain(net)
                if not net or "'" in net:
                    continue
                self.pins[name][pin] = net
                if pin in OUTPUT_PINS or pin.startswith("rd_out"):
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

        self.inputs = set(re.findall(r"\binput\s+(?:\[[^]]*\]\s*)?(\w+)\s*;", body))
        self.clock_of = {}

        # a port written by an assign is read through the net it names
        self.port_of = defaultdict(list)
        for left, right in alias.items():
            self.port_of[right].append(left)

    def kind(self, name):
        return kind_of(self.master[name])

    # scan inputs and scan_out ports that a net reaches through buffers and
    # lockup latches
    def reach(self, net):
        found = []
        front = [(net, 0, ())]
        seen = set()
        while front:
            net, inversions, latches = front.pop()
            if net in seen:
                continue
            seen.add(net)
            for port in [net] + self.port_of.get(net, []):
                match = re.fullmatch(r"scan_out\[(\d+)\]", port)
                if match:
                    found.append(("out", int(match.group(1)), inversions, latches))
            for name, pin in self.loads.get(net, []):
                kind = self.kind(name)
                if kind == "scan" and pin == "SI":
                    found.append(("flop", name, inversions, latches))
                elif kind in ("buffer", "inverter") and pin == "A":
                    output = self.pins[name].get("Y")
                    if output:
                        front.append((output, inversions + (kind == "inverter"), latches))
                elif kind == "latch" and pin == "D":
                    output = self.pins[name].get("Q")
                    if output:
                        front.append((output, inversions, latches + (name,)))
        return found

    # clock port behind a clock pin, through buffers, inverters and clock gates
    def clock_port(self, net):
        path = []
        port = ""
        while net:
            if net in self.clock_of:
                port = self.clock_of[net]
                break
            path.append(net)
            if net in self.inputs:
                port = net
                break
            if net not in self.driver:
                break
            name, _ = self.driver[net]
            kind = self.kind(name)
            if kind in ("buffer", "inverter"):
                net = self.pins[name].get("A")
            elif kind == "gate":
                net = self.pins[name].get("CLK")
            else:
                break
        for step in path:
            self.clock_of[step] = port
        return port


# flops of a chain in shift order, its inversions, its lockup latches with the
# number of flops ahead of each, and what broke the trace
def trace(netlist, index):
    order = []
    inversions = 0
    lockups = []
    net = f"scan_in[{index}]"
    visited = set()
    while True:
        targets = netlist.reach(net)
        flops = [t for t in targets if t[0] == "flop"]
        outs = [t for t in targets if t[0] == "out"]
        if len(flops) == 1 and not outs:
            _, name, extra, latches = flops[0]
            if name in visited:
                return order, inversions, lockups, f"loops back to {name}"
            visited.add(name)
            lockups += [(latch, len(order)) for latch in latches]
            order.append(name)
            inversions += extra
            net = netlist.pins[name].get("QN")
            if not net:
                return order, inversions, lockups, f"{name} drives nothing"
        elif not flops and len(outs) == 1:
            _, port, extra, latches = outs[0]
            inversions += extra
            lockups += [(latch, len(order)) for latch in latches]
            if port != index:
                return order, inversions, lockups, f"ends at scan_out[{port}]"
            return order, inversions, lockups, ""
        elif not targets:
            return order, inversions, lockups, f"ends after {len(order)} flops at net {net}"
        else:
            return order, inversions, lockups, f"branches after {len(order)} flops at net {net}"


# A chain holds one clock's flops, or fab_clk flops, one lockup latch on
# fab_clk that opens while that clock is low, and then core_clk flops.
def chain_clock(netlist, flops, lockups):
    clocks = [netlist.clock_port(netlist.pins[name].get("CLK", "")) for name in flops]
    runs = [clock for position, clock in enumerate(clocks) if position == 0 or clocks[position - 1] != clock]
    if not lockups:
        if len(runs) == 1 and runs[0]:
            return runs[0], ""
        return None, f"flops on clocks {runs} without a lockup latch"
    if len(lockups) > 1:
        return None, f"{len(lockups)} lockup latches"
    latch, ahead = lockups[0]
    latch_clock = netlist.clock_port(netlist.pins[latch].get("CLK", ""))
    if runs != ["fab_clk", "core_clk"] or clocks[ahead - 1] != "fab_clk" or clocks[ahead] != "core_clk":
        return None, f"lockup latch {latch} after {ahead} flops, chain clocks {runs}"
    if latch_clock != "fab_clk":
        return None, f"lockup latch {latch} on clock '{latch_clock}', not on the launching fab_clk"
    return "fab_clk>core_clk", ""


def read_summary(path):
    rows = {}
    with open(path) as handle:
        for row in csv.DictReader(handle):
            rows[int(row["chain"])] = {
                "clock": row["clock"],
                "flops": int(row["flops"]),
                "first": plain(row["first"]),
                "last": plain(row["last"]),
            }
    return rows


def read_order(path):
    order = defaultdict(list)
    with open(path) as handle:
        for row in csv.DictReader(handle):
            order[int(row["chain"])].append((int(row["position"]), plain(row["instance"])))
    return {chain: [name for _, name in sorted(flops)] for chain, flops in order.items()}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="chain summary of the layout")
    parser.add_argument("--order", help="flop order of every chain, one row a flop")
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--bench", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", type=int, default=2)
    args = parser.parse_args()

    for path in (args.netlist, args.chains, args.order, args.bench, *args.models):
        if path and not Path(path).is_file():
            sys.exit(f"SCAN SHIFT FAIL: no file {path}")
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    faults = []
    lines = []

    # structure
    start = time.time()
    netlist = Netlist(args.netlist)
    summary = read_summary(args.chains)
    order = read_order(args.order) if args.order else {}
    if sorted(summary) != list(range(CHAINS)):
        faults.append(f"chain summary lists chains {sorted(summary)}")
    if args.order and sorted(order) != list(range(CHAINS)):
        faults.append(f"order file lists chains {sorted(order)}")

    chained = set()
    latched = set()
    traced = {}
    for index in range(CHAINS):
        flops, inversions, lockups, fault = trace(netlist, index)
        traced[index] = flops
        chained.update(flops)
        latched.update(latch for latch, _ in lockups)
        expected = summary.get(index)
        if fault:
            faults.append(f"chain {index}: {fault}")
        if inversions % 2:
            faults.append(f"chain {index}: {inversions} inverters between its flops")
        clock, problem = chain_clock(netlist, flops, lockups)
        if problem:
            faults.append(f"chain {index}: {problem}")
        if expected is None:
            continue
        if len(flops) != expected["flops"]:
            faults.append(f"chain {index}: {len(flops)} flops in the netlist, {expected['flops']} in the summary")
        if clock != expected["clock"]:
            faults.append(f"chain {index}: clock {clock} in the netlist, {expected['clock']} in the summary")
        if flops and (flops[0] != expected["first"] or flops[-1] != expected["last"]):
            faults.append(f"chain {index}: ends {flops[0]} and {flops[-1]} differ from the summary")
        if index in order and flops != order[index]:
            position = next((p for p, pair in enumerate(zip(flops, order[index])) if pair[0] != pair[1]),
                            min(len(flops), len(order[index])))
            faults.append(f"chain {index}: order differs from the order file at position {position}")

    scan_flops = [name for name in netlist.master if netlist.kind(name) == "scan"]
    plain_flops = [name for name in netlist.master if netlist.kind(name) == "flop"]
    unchained = [name for name in scan_flops if name not in chained]
    unscanned = [name for name in plain_flops if not SYNC_STAGE.search(name)]
    stray_latches = [name for name in netlist.master if netlist.kind(name) == "latch" and name not in latched]
    if stray_latches:
        faults.append(f"{len(stray_latches)} latches that are no chain's lockup latch, such as {stray_latches[0]}")
    if unchained:
        faults.append(f"{len(unchained)} scan flops on no chain, such as {unchained[0]}")
    if unscanned:
        faults.append(f"{len(unscanned)} flops without scan outside the synchronizers, such as {unscanned[0]}")
    lines.append(f"netlist {args.netlist}: {len(scan_flops)} scan flops, "
                 f"{len(plain_flops)} flops without scan, traced in {time.time() - start:.1f} s")

    # shift simulation, with the lengths of the summary
    lengths = [summary[i]["flops"] if i in summary else len(traced[i]) for i in range(CHAINS)]
    command = ["poppy", "sim", "--timescale", "1ns/1ps", "-nospecify", "--seed", "1",
               "--threads", str(args.threads), "--build-threads", str(args.threads),
               *args.models, args.netlist, args.bench, "--top", "scan_shift_tb"]
    command += [f"+length{i}={length}" for i, length in enumerate(lengths)]
    (work / "sim.cmd").write_text(" ".join(command) + "\n")
    start = time.time()
    with open(work / "sim.log", "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    simulated = time.time() - start
    log_text = (work / "sim.log").read_text()
    verdicts = dict(re.findall(r"^CHAIN (\d+) length \d+ (.*)$", log_text, re.M))
    passed = result.returncode == 0 and re.search(r"^SCAN SHIFT PASS", log_text, re.M)
    if not passed:
        faults.append(f"shift simulation failed (exit {result.returncode}), see {work / 'sim.log'}")
    lines.append(f"shift simulation: {simulated:.1f} s, exit {result.returncode}")

    # lengths and balance
    lines.append("")
    lines.append(f"{'chain':>5}  {'clock':<16}  {'flops':>5}  shift")
    for index in range(CHAINS):
        clock = summary.get(index, {}).get("clock", "?")
        lines.append(f"{index:>5}  {clock:<16}  {lengths[index]:>5}  {verdicts.get(str(index), 'no result')}")
    shortest = min(lengths)
    longest = max(lengths)
    balance = shortest / longest
    lines.append("")
    lines.append(f"balance: shortest {shortest}, longest {longest}, ratio {balance:.3f} (limit {BALANCE})")
    # a balance miss that the pending list names is reported and does not fail
    pending = Path("tb/pending")
    listed = pending.exists() and any(line.split()[:1] == ["chain_balance"] for line in pending.read_text().splitlines())
    if balance < BALANCE and listed:
        lines.append(f"LISTED chains differ by more than 10%: {shortest} to {longest} flops (pending row chain_balance)")
    elif balance < BALANCE:
        faults.append(f"chains differ by more than 10%: {shortest} to {longest} flops")
    elif listed:
        faults.append("chains are within 10%, but the pending list still names chain_balance")
    if not args.order:
        lines.append("note: no order file, so only the count, clock and end flops of each chain are compared")

    lines.append("")
    lines.extend(f"FAIL {fault}" for fault in faults)
    lines.append("SCAN SHIFT " + ("FAIL" if faults else "PASS"))
    report = "\n".join(lines) + "\n"
    (work / "report.txt").write_text(report)
    print(report, end="")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
