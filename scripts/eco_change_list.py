#!/usr/bin/env python3
import argparse
import csv
import hashlib
import os
import sys

FILL_MASTERS = ("FILLER", "DECAP", "TAPCELL")
WIRING_STARTS = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
WIRING_OPTIONS = {"SHAPE", "MASK", "STYLE"}
SECTIONS = {
    "VIAS", "NONDEFAULTRULES", "REGIONS", "COMPONENTMASKSHIFT", "COMPONENTS", "PINS", "PINPROPERTIES",
    "BLOCKAGES", "SLOTS", "FILLS", "SPECIALNETS", "NETS", "SCANCHAINS", "GROUPS", "BEGINEXT",
    "PROPERTYDEFINITIONS", "STYLES",
}
KEPT_SECTIONS = {"COMPONENTS", "PINS", "SPECIALNETS", "NETS"}
CONNECTIONS_SHOWN = 8


class InputError(Exception):
    pass


def digest(items):
    return hashlib.blake2b("\n".join(items).encode(), digest_size=16).digest()


def is_fill(master):
    return master.startswith(FILL_MASTERS)


def unescape(name):
    return name.replace("\\", "")


class Layout:
    def __init__(self, path):
        self.path = path
        self.design = None
        self.units = None
        self.die = None
        self.components = {}
        self.pins = {}
        self.special = {}
        self.connections = {}
        self.wiring = {}
        self.declared = {}
        try:
            self.read()
        except OSError as error:
            raise InputError(str(error)) from None

    def read(self):
        section = None
        statement = []
        ended = False
        with open(self.path, buffering=1 << 20) as handle:
            for number, line in enumerate(handle, 1):
                if section is None:
                    words = line.split()
                    if not words or words[0].startswith("#"):
                        continue
                    keyword = words[0]
                    if keyword in SECTIONS:
                        section = keyword
                        if keyword in KEPT_SECTIONS:
                            if len(words) < 2 or not words[1].isdigit():
                                raise InputError(f"line {number}: cannot read the {keyword} count")
                            self.declared[keyword] = int(words[1])
                    elif keyword == "DESIGN" and len(words) >= 2:
                        self.design = words[1]
                    elif keyword == "UNITS" and len(words) >= 4:
                        self.units = int(words[3])
                    elif keyword == "DIEAREA":
                        self.die = " ".join(words[1:])
                    elif keyword == "END" and len(words) >= 2 and words[1] == "DESIGN":
                        ended = True
                        break
                    continue

                stripped = line.strip()
                if stripped == "END " + section:
                    if statement:
                        raise InputError(f"line {number}: unterminated statement before END {section}")
                    section = None
                    continue
                if section not in KEPT_SECTIONS:
                    continue
                words = line.split()
                if ";" not in words:
                    statement.extend(words)
                    continue
                while ";" in words:
                    cut = words.index(";")
                    statement.extend(words[:cut])
                    words = words[cut + 1:]
                    if statement:
                        self.take(section, statement, number)
                    statement = []
                statement.extend(words)

        if section is not None:
            raise InputError(f"the file ends inside {section}")
        if not ended:
            raise InputError("no END DESIGN, the file is truncated")
        if self.units is None:
            raise InputError("no UNITS DISTANCE MICRONS statement")
        for keyword, table in (("COMPONENTS", self.components), ("PINS", self.pins),
                               ("SPECIALNETS", self.special), ("NETS", self.wiring)):
            if keyword not in self.declared:
                raise InputError(f"no {keyword} section")
            if len(table) != self.declared[keyword]:
                raise InputError(f"{keyword} declares {self.declared[keyword]} entries, {len(table)} were read")
        if not self.components or not self.wiring:
            raise InputError("no components or no nets")

    def take(self, section, words, number):
        if words[0] != "-" or len(words) < 2:
            raise InputError(f"line {number}: cannot read a {section} statement beginning {' '.join(words[:4])!r}")
        name = words[1]
        if section == "COMPONENTS":
            self.components[name] = self.placement(words, number)
        elif section == "PINS":
            self.pins[name] = digest(words[2:])
        else:
            connections, wiring = split_net(words, number)
            if section == "SPECIALNETS":
                self.special[name] = digest(wiring)
            else:
                self.connections[name] = "\n".join(connections)
                self.wiring[name] = digest(wiring) if wiring else None

    def placement(self, words, number):
        if len(words) < 3 or words[2] == "+":
            raise InputError(f"line {number}: component {words[1]} has no master")
        master = words[2]
        for index in range(3, len(words) - 1):
            if words[index] != "+":
                continue
            status = words[index + 1]
            if status == "UNPLACED":
                return (master, status, None, None, "")
            if status in ("PLACED", "FIXED", "COVER"):
                try:
                    x, y = int(words[index + 3]), int(words[index + 4])
                    orient = words[index + 6]
                except (IndexError, ValueError):
                    raise InputError(f"line {number}: cannot read the location of {words[1]}") from None
                return (master, status, x, y, orient)
        raise InputError(f"line {number}: component {words[1]} has no placement status")

    def microns(self, value):
        return f"{value / self.units:.3f}"


def split_net(words, number):
    """Connections and canonical wiring statements of one net."""
    connections = []
    index = 2
    count = len(words)
    while index < count and words[index] == "(":
        try:
            close = words.index(")", index)
        except ValueError:
            raise InputError(f"line {number}: unclosed connection in net {words[1]}") from None
        connections.append(" ".join(words[index + 1:close]))
        index = close + 1
    connections.sort()

    # wiring statements are sorted, so the writer's order of NEW statements does not count
    statements = []
    current = None
    kind = None
    while index < count:
        word = words[index]
        if word == "+" and index + 1 < count:
            keyword = words[index + 1]
            if keyword in WIRING_STARTS:
                if current:
                    statements.append(" ".join(current))
                kind = keyword
                current = [kind]
                index += 2
                continue
            if current is not None and keyword in WIRING_OPTIONS:
                current.extend(words[index:index + 3])
                index += 3
                continue
            if current:
                statements.append(" ".join(current))
            current = None
            index += 2
            while index < count and words[index] != "+":
                index += 1
            continue
        if current is not None:
            if word == "NEW":
                statements.append(" ".join(current))
                current = [kind]
            else:
                current.append(word)
        index += 1
    if current:
        statements.append(" ".join(current))
    statements.sort()
    return connections, statements


def read_chains(chains_path, order_path):
    try:
        with open(chains_path, newline="") as handle:
            rows = list(csv.DictReader(handle))
        with open(order_path, newline="") as handle:
            order_rows = list(csv.DictReader(handle))
    except OSError as error:
        raise InputError(str(error)) from None
    for path, table, columns in ((chains_path, rows, ("chain", "clock", "flops")),
                                 (order_path, order_rows, ("chain", "position", "instance"))):
        if not table:
            raise InputError(f"{path}: no rows")
        missing = [column for column in columns if column not in table[0]]
        if missing:
            raise InputError(f"{path}: no column {', '.join(missing)}")

    chains = {}
    for row in rows:
        try:
            chains[int(row["chain"])] = {"clock": row["clock"], "flops": int(row["flops"]),
                                         "lockup": row.get("lockup") or ""}
        except (TypeError, ValueError):
            raise InputError(f"{chains_path}: cannot read row {row}") from None
    orders = {}
    for row in order_rows:
        try:
            chain, position = int(row["chain"]), int(row["position"])
        except (TypeError, ValueError):
            raise InputError(f"{order_path}: cannot read row {row}") from None
        if not row["instance"]:
            raise InputError(f"{order_path}: chain {chain} position {position} has no instance")
        orders.setdefault(chain, {})[position] = row["instance"]

    result = {}
    for chain in sorted(set(chains) | set(orders)):
        if chain not in chains or chain not in orders:
            raise InputError(f"chain {chain} is in only one of {chains_path} and {order_path}")
        positions = orders[chain]
        if sorted(positions) != list(range(len(positions))):
            raise InputError(f"{order_path}: positions of chain {chain} are not 0 to {len(positions) - 1}")
        if len(positions) != chains[chain]["flops"]:
            raise InputError(f"chain {chain}: {chains[chain]['flops']} flops in {chains_path}, "
                             f"{len(positions)} in {order_path}")
        result[chain] = dict(chains[chain], order=[positions[index] for index in range(len(positions))])
    return result


def simple_table(header, rows):
    rows = [[str(cell) if str(cell) != "" else "-" for cell in row] for row in rows]
    widths = [max(len(item) for item in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(f"{item:<{width}}" for item, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(f"{item:<{width}}" for item, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def section(title, lines, level="-"):
    return ["", title, level * len(title), ""] + lines


def table_or_none(header, rows):
    return simple_table(header, rows) if rows else ["None."]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--released-def", required=True)
    parser.add_argument("--eco-def", required=True)
    parser.add_argument("--released-chains", required=True)
    parser.add_argument("--eco-chains", required=True)
    parser.add_argument("--released-order", required=True)
    parser.add_argument("--eco-order", required=True)
    parser.add_argument("--touched", help="nets that the ECO rerouted, one a line")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    # a failed run must not leave an earlier list behind
    if os.path.exists(arguments.out):
        os.remove(arguments.out)

    try:
        released = Layout(arguments.released_def)
    except InputError as error:
        print(f"CHANGE LIST FAILED: {arguments.released_def}: {error}", file=sys.stderr)
        return 1
    try:
        eco = Layout(arguments.eco_def)
    except InputError as error:
        print(f"CHANGE LIST FAILED: {arguments.eco_def}: {error}", file=sys.stderr)
        return 1
    if released.units != eco.units:
        print(f"CHANGE LIST FAILED: database units differ ({released.units} and {eco.units})", file=sys.stderr)
        return 1
    try:
        released_chains = read_chains(arguments.released_chains, arguments.released_order)
        eco_chains = read_chains(arguments.eco_chains, arguments.eco_order)
    except InputError as error:
        print(f"CHANGE LIST FAILED: {error}", file=sys.stderr)
        return 1
    touched = None
    if arguments.touched:
        try:
            with open(arguments.touched) as handle:
                touched = {line.strip() for line in handle if line.strip()}
        except OSError as error:
            print(f"CHANGE LIST FAILED: {error}", file=sys.stderr)
            return 1

    # cells
    old_cells, new_cells = released.components, eco.components
    added = sorted(name for name in new_cells if name not in old_cells)
    removed = sorted(name for name in old_cells if name not in new_cells)
    common = [name for name in new_cells if name in old_cells]
    resized = sorted(name for name in common if old_cells[name][0] != new_cells[name][0])
    moved = sorted(name for name in common if old_cells[name][1:] != new_cells[name][1:])

    def location(layout, cell):
        _, status, x, y, orient = cell
        if x is None:
            return status
        place = f"({layout.microns(x)}, {layout.microns(y)}) {orient}"
        return place if status == "PLACED" else f"{place} {status}"

    def split(names, cells):
        logic = [name for name in names if not is_fill(cells[name][0])]
        fill = [name for name in names if is_fill(cells[name][0])]
        return logic, fill

    added_logic, added_fill = split(added, new_cells)
    removed_logic, removed_fill = split(removed, old_cells)
    resized_logic, resized_fill = split(resized, new_cells)
    moved_logic, moved_fill = split(moved, new_cells)

    # nets
    old_nets, new_nets = released.wiring, eco.wiring
    nets_added = sorted(name for name in new_nets if name not in old_nets)
    nets_removed = sorted(name for name in old_nets if name not in new_nets)
    rewired = sorted(name for name in new_nets if name in old_nets and new_nets[name] != old_nets[name])
    reconnected = sorted(name for name in new_nets
                         if name in old_nets and released.connections[name] != eco.connections[name])
    rerouted_in_def = {name: "rerouted" for name in rewired}
    rerouted_in_def.update({name: "added" for name in nets_added if new_nets[name] is not None})
    unrouted_added = [name for name in nets_added if new_nets[name] is None]
    reconnected_unrouted = [name for name in reconnected if name not in rerouted_in_def]

    touched_missing = []
    touched_same = []
    untouched_changes = []
    if touched is not None:
        by_plain = {}
        for name in new_nets:
            by_plain.setdefault(unescape(name), name)
        resolved = set()
        for name in sorted(touched):
            if name in new_nets:
                resolved.add(name)
            elif unescape(name) in by_plain:
                resolved.add(by_plain[unescape(name)])
            else:
                touched_missing.append(name)
        touched_same = sorted(name for name in resolved if name not in rerouted_in_def)
        untouched_changes = sorted(name for name in rerouted_in_def if name not in resolved)
        touched = resolved

    special_changed = sorted(name for name in set(released.special) | set(eco.special)
                             if released.special.get(name) != eco.special.get(name))
    pins_changed = sorted(name for name in set(released.pins) | set(eco.pins)
                          if released.pins.get(name) != eco.pins.get(name))

    # scan chains
    released_flops = {}
    for chain, data in released_chains.items():
        for instance in data["order"]:
            released_flops[instance] = chain
    chain_rows = []
    inserted_rows = []
    orders = []
    new_cell_plain = {unescape(name) for name in added}
    inserted_total = 0
    moved_between = 0
    for chain in sorted(set(released_chains) | set(eco_chains)):
        before = released_chains.get(chain)
        after = eco_chains.get(chain)
        old_order = before["order"] if before else []
        new_order = after["order"] if after else []
        if before and after and old_order == new_order and before["clock"] == after["clock"] \
                and before["lockup"] == after["lockup"]:
            continue
        old_set = set(old_order)
        new_set = set(new_order)
        inserted = [instance for instance in new_order if instance not in old_set]
        dropped = [instance for instance in old_order if instance not in new_set]
        kept = [instance for instance in new_order if instance in old_set] == \
            [instance for instance in old_order if instance in new_set]
        inserted_total += len(inserted)
        moved_between += sum(1 for instance in inserted if instance in released_flops)
        chain_rows.append((chain, after["clock"] if after else "removed", len(old_order), len(new_order),
                           len(inserted), len(dropped), "yes" if kept and not dropped else "no"))
        marks = {}
        for position, instance in enumerate(new_order):
            if instance in old_set:
                continue
            if instance in released_flops:
                origin = f"from chain {released_flops[instance]}"
            elif unescape(instance) in new_cell_plain:
                origin = "new cell"
            else:
                origin = "not added in the DEF"
            marks[position] = "inserted"
            previous = new_order[position - 1] if position > 0 else "scan input"
            following = new_order[position + 1] if position + 1 < len(new_order) else "scan output"
            inserted_rows.append((chain, position, instance, previous, following, origin))
        rows = [(position, instance, marks.get(position, "")) for position, instance in enumerate(new_order)]
        orders.append((chain, rows, dropped))

    # report
    lines = [
        "ECO change list",
        "===============",
        "",
        f"Released database: {released.path} (design {released.design}).",
        f"ECO database: {eco.path} (design {eco.design}).",
        "",
        "Fill and decap cells are those whose master begins with FILLER, DECAP or TAPCELL. Locations are "
        "in microns, at the cell origin.",
    ]
    summary_rows = [
        ("cells added", len(added_logic), len(added_fill), len(added)),
        ("cells removed", len(removed_logic), len(removed_fill), len(removed)),
        ("cells with a new master", len(resized_logic), len(resized_fill), len(resized)),
        ("cells moved", len(moved_logic), len(moved_fill), len(moved)),
    ]
    lines += section("Summary", simple_table(("change", "logic", "fill and decap", "total"), summary_rows))
    net_rows = [
        ("nets rerouted (DEF comparison)", len(rerouted_in_def)),
        ("nets added without routing", len(unrouted_added)),
        ("nets removed", len(nets_removed)),
        ("nets with changed connections", len(reconnected)),
        ("nets with changed connections and the released wiring", len(reconnected_unrouted)),
        ("special nets changed", len(special_changed)),
        ("pins changed", len(pins_changed)),
        ("die area changed", "yes" if released.die != eco.die else "no"),
        ("scan chains changed", len(chain_rows)),
        ("flops inserted in chains", inserted_total),
        ("of which from another released chain", moved_between),
    ]
    if touched is not None:
        net_rows[1:1] = [
            ("nets in the touched list", len(touched) + len(touched_missing)),
            ("touched nets missing from the ECO DEF", len(touched_missing)),
            ("touched nets with the released wiring", len(touched_same)),
            ("rerouted nets missing from the touched list", len(untouched_changes)),
        ]
    lines += [""] + simple_table(("item", "count"), net_rows)

    lines += section("Cells", [], "=")
    for title, names, cells, layout in (
            (f"Logic cells added ({len(added_logic)})", added_logic, new_cells, eco),
            (f"Fill and decap cells added ({len(added_fill)})", added_fill, new_cells, eco)):
        rows = [(name, cells[name][0], location(layout, cells[name])) for name in names]
        lines += section(title, table_or_none(("cell", "master", "location"), rows))
    for title, names in ((f"Logic cells removed ({len(removed_logic)})", removed_logic),
                         (f"Fill and decap cells removed ({len(removed_fill)})", removed_fill)):
        rows = [(name, old_cells[name][0]) for name in names]
        lines += section(title, table_or_none(("cell", "master"), rows))
    rows = [(name, old_cells[name][0], new_cells[name][0]) for name in resized]
    lines += section(f"Cells with a new master ({len(resized)})",
                     table_or_none(("cell", "released master", "ECO master"), rows))
    rows = [(name, new_cells[name][0], location(released, old_cells[name]), location(eco, new_cells[name]))
            for name in moved]
    lines += section(f"Cells moved ({len(moved)})",
                     table_or_none(("cell", "master", "released location", "ECO location"), rows))

    lines += section("Nets", [], "=")
    if touched is None:
        rows = [(name, state) for name, state in sorted(rerouted_in_def.items())]
        lines += section(f"Nets rerouted ({len(rows)})", table_or_none(("net", "change"), rows))
    else:
        rows = []
        for name in sorted(touched | set(rerouted_in_def)):
            in_list = "yes" if name in touched else "no"
            rows.append((name, rerouted_in_def.get(name, "released wiring"), in_list))
        rows += [(name, "not in the ECO DEF", "yes") for name in touched_missing]
        lines += section(f"Nets rerouted ({len(touched) + len(touched_missing)} touched, "
                         f"{len(rerouted_in_def)} in the DEF comparison)",
                         table_or_none(("net", "DEF comparison", "touched list"), rows))
    lines += section(f"Nets added without routing ({len(unrouted_added)})",
                     table_or_none(("net",), [(name,) for name in unrouted_added]))
    lines += section(f"Nets removed ({len(nets_removed)})",
                     table_or_none(("net",), [(name,) for name in nets_removed]))
    rows = []
    for name in reconnected:
        before = set(released.connections[name].split("\n")) - {""}
        after = set(eco.connections[name].split("\n")) - {""}
        changes = [f"+{pin}" for pin in sorted(after - before)] + [f"-{pin}" for pin in sorted(before - after)]
        shown = ", ".join(changes[:CONNECTIONS_SHOWN])
        if len(changes) > CONNECTIONS_SHOWN:
            shown += f" and {len(changes) - CONNECTIONS_SHOWN} more"
        rows.append((name, "yes" if name in rerouted_in_def else "no", len(after - before), len(before - after), shown))
    lines += section(f"Nets with changed connections ({len(reconnected)})",
                     table_or_none(("net", "rerouted", "added", "removed", "pins added (+) and removed (-)"), rows))
    lines += section(f"Special nets changed ({len(special_changed)})",
                     table_or_none(("net",), [(name,) for name in special_changed]))
    lines += section(f"Pins changed ({len(pins_changed)})",
                     table_or_none(("pin",), [(name,) for name in pins_changed]))

    lines += section("Scan chains", [], "=")
    lines += ["A chain keeps its released order when its flops, without the inserted ones, are the released "
              "chain in the released order."]
    lines += section(f"Changed chains ({len(chain_rows)})",
                     table_or_none(("chain", "clock", "released length", "ECO length", "inserted", "dropped",
                                    "released order kept"), chain_rows))
    lines += section(f"Inserted flops ({len(inserted_rows)})",
                     table_or_none(("chain", "position", "flop", "previous", "next", "origin"), inserted_rows))
    for chain, rows, dropped in orders:
        body = simple_table(("position", "instance", "mark"), rows) if rows else ["The chain is removed."]
        if dropped:
            body = [f"Flops dropped from the released chain ({len(dropped)}):", ""] + \
                [f"- {instance}" for instance in dropped] + [""] + body
        lines += section(f"Chain {chain} scan order", body)

    summary = (f"change list: cells added {len(added)} (logic {len(added_logic)}, fill {len(added_fill)}), "
               f"removed {len(removed)} (logic {len(removed_logic)}, fill {len(removed_fill)}), "
               f"new master {len(resized)}, moved {len(moved)}; "
               f"nets rerouted {len(rerouted_in_def)}, removed {len(nets_removed)}")
    if touched is not None:
        summary += (f", touched {len(touched) + len(touched_missing)} ({len(touched_missing)} missing, "
                    f"{len(touched_same)} with the released wiring, {len(untouched_changes)} rerouted but not listed)")
    summary += (f"; special nets changed {len(special_changed)}, pins changed {len(pins_changed)}; "
                f"chains changed {len(chain_rows)}, flops inserted {inserted_total} "
                f"({inserted_total - moved_between} new, {moved_between} from another chain)")
    lines += ["", summary]
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(summary)
    return 0


if __name__ == "__main__":
    sys.exit(main())
