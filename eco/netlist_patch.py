#!/usr/bin/env python3
import argparse
import gzip
import hashlib
import json
import re
import sys
from collections import defaultdict

WIDTH = 4096
MASK = (1 << WIDTH) - 1

# scan flops and clock gates of the kit, by function
FLOPS = re.compile(r"^(DFFHQNx\d|SDFHx\d)_ASAP7_75t_[RL]$")
LATCHES = re.compile(r"^DLLx\d_ASAP7_75t_[RL]$")
GATES = re.compile(r"^ICGx\d_ASAP7_75t_[RL]$")
MACROS = re.compile(r"^fakeram")
HELD_LOW = ("scan_en", "scan_mode")


# Liberty: pin directions and output functions
def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            body = block_text(text, match.end() - 1)
            pins = {}
            for bus in re.finditer(r"\bbus\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                bus_body = block_text(body, bus.end() - 1)
                direction = re.search(r"direction\s*:\s*\"?(\w+)", bus_body)
                pins[bus.group(1)] = (direction.group(1) if direction else "", None)
            for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                pin_body = block_text(body, pin.end() - 1)
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]+)\"", pin_body)
                pins[pin.group(1)] = (direction.group(1) if direction else "",
                                      function.group(1) if function else None)
            cells[name] = pins
    return cells


def block_text(text, brace):
    depth = 0
    for index in range(brace, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[brace + 1:index]
    raise ValueError("unbalanced Liberty group")


def compile_function(expression):
    tokens = re.findall(r"[A-Za-z_]\w*|[!*+^()']|\S", expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        left = parse_xor()
        while peek() in ("+", "|"):
            take()
            left = ("or", left, parse_xor())
        return left

    def parse_xor():
        left = parse_and()
        while peek() == "^":
            take()
            left = ("xor", left, parse_and())
        return left

    def parse_and():
        left = parse_unary()
        while peek() in ("*", "&") or (peek() is not None and (peek() == "(" or peek() == "!" or re.match(r"\w", peek()))):
            if peek() in ("*", "&"):
                take()
            left = ("and", left, parse_unary())
        return left

    def parse_unary():
        token = take()
        if token == "!":
            node = ("not", parse_unary())
        elif token == "(":
            node = parse_or()
            if take() != ")":
                raise ValueError("unbalanced function " + expression)
        elif token in ("0", "1"):
            node = ("const", int(token))
        else:
            node = ("pin", token)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    tree = parse_or()
    if position != len(tokens):
        raise ValueError("cannot read function " + expression)
    return tree


def evaluate(tree, values):
    kind = tree[0]
    if kind == "pin":
        return values[tree[1]]
    if kind == "const":
        return MASK if tree[1] else 0
    if kind == "not":
        return ~evaluate(tree[1], values) & MASK
    left = evaluate(tree[1], values)
    right = evaluate(tree[2], values)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


# flat gate-level Verilog
IDENT = r"(?:\\\S+|[A-Za-z_][\w$]*)(?:\s*\[\d+\])?"


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return re.sub(r"\s+\[", "[", name)


class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        self.inputs = []
        self.outputs = []
        self.instances = {}
        self.aliases = {}
        body = text[text.index(";", text.index("module")) + 1:text.rindex("endmodule")]
        for statement in split_statements(body):
            statement = statement.strip()
            if not statement:
                continue
            head = re.match(r"(input|output|inout|wire)\b\s*(\[(\d+):(\d+)\])?\s*(.*)$", statement, re.S)
            if head:
                names = [clean(name) for name in head.group(5).split(",") if name.strip()]
                bits = []
                for name in names:
                    if head.group(2):
                        high, low = int(head.group(3)), int(head.group(4))
                        step = 1 if high >= low else -1
                        bits += [f"{name}[{i}]" for i in range(low, high + step, step)]
                    else:
                        bits.append(name)
                if head.group(1) == "input":
                    self.inputs += bits
                elif head.group(1) == "output":
                    self.outputs += bits
                continue
            assign = re.match(r"assign\s+(.+?)\s*=\s*(.+)$", statement, re.S)
            if assign:
                self.aliases[clean(assign.group(1))] = clean(assign.group(2))
                continue
            cell = re.match(r"(\w+)\s+(\\\S+|[\w$]+)\s*\((.*)\)$", statement, re.S)
            if not cell:
                raise ValueError("cannot read statement: " + statement[:120])
            pins = {}
            for pin in re.finditer(r"\.(\w+)\s*\(\s*(\{[^}]*\}|" + IDENT + r"|\d+'[bh][0-9a-fA-F]+)?\s*\)", cell.group(3)):
                connection = pin.group(2)
                if not connection:
                    continue
                if connection.startswith("{"):
                    bits = [clean(bit) for bit in split_concatenation(connection[1:-1])]
                    for index, bit in enumerate(reversed(bits)):
                        pins[f"{pin.group(1)}[{index}]"] = bit
                else:
                    pins[pin.group(1)] = clean(connection)
            self.instances[clean(cell.group(2))] = (cell.group(1), pins)


def split_concatenation(text):
    bits = []
    for part in re.findall(r"\\\S+|[^,\s]+", text):
        bits.append(part)
    return bits


def direction_of(library, master, pin):
    cell = library[master]
    if pin in cell:
        return cell[pin][0]
    return cell.get(pin.split("[")[0], ("", None))[0]


def split_statements(body):
    statement = []
    escaped = False
    for character in body:
        if escaped:
            statement.append(character)
            if character.isspace():
                escaped = False
            continue
        if character == "\\":
            escaped = True
            statement.append(character)
        elif character == ";":
            yield "".join(statement)
            statement = []
        else:
            statement.append(character)


def random_word(name):
    digest = b""
    counter = 0
    while len(digest) * 8 < WIDTH:
        digest += hashlib.sha256(f"{counter}:{name}".encode()).digest()
        counter += 1
    return int.from_bytes(digest, "little") & MASK


def register_key(name):
    return re.sub(r"\$_\w+$", "", name)


# Random values alone almost never make a wide register 0, all ones or nearly
# so, and a changed condition such as a count of 0 would pass unseen. In each
# pattern a bus is all 0 or all 1 (a quarter of the patterns each), sparse or
# dense (an eighth each, one bit in 16 set or clear), or random.
def biased_word(name):
    group = re.sub(r"\[\d+\]$", "", name)
    first = random_word("group-a:" + group)
    second = random_word("group-b:" + group)
    third = random_word("group-c:" + group)
    zeros = first & second
    ones = first & ~second & MASK
    sparse = ~first & second & third & MASK
    dense = ~first & second & ~third & MASK
    rare = MASK
    for index in range(4):
        rare &= random_word(f"bit-{index}:" + name)
    value = random_word(name) & ~(zeros | ones | sparse | dense) & MASK
    return value | ones | (sparse & rare) | (dense & ~rare & MASK)


class Model:
    """Signatures of every net of a netlist in functional mode."""

    def __init__(self, netlist, library):
        self.netlist = netlist
        self.library = library
        self.driver = {}
        self.loads = defaultdict(list)
        self.functions = {}
        for name, (master, pins) in netlist.instances.items():
            cell = library.get(master)
            if cell is None:
                raise ValueError(f"no Liberty cell {master} for {name}")
            for pin, net in pins.items():
                direction = direction_of(library, master, pin)
                if direction == "output":
                    self.driver[net] = (name, pin)
                elif direction == "input":
                    self.loads[net].append((name, pin))
        for alias, net in netlist.aliases.items():
            self.loads[net].append(("=", alias))
        self.values = {}
        for port in netlist.inputs:
            base = port.split("[")[0]
            self.values[port] = 0 if base in HELD_LOW else biased_word("port:" + port)
        self.values["1'b0"] = 0
        self.values["1'b1"] = MASK

    def kind(self, master):
        if FLOPS.match(master):
            return "flop"
        if LATCHES.match(master):
            return "latch"
        if GATES.match(master):
            return "gate"
        if MACROS.match(master):
            return "macro"
        return "logic"

    def value(self, net):
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if current in self.netlist.aliases and current not in self.driver:
                source = self.netlist.aliases[current]
                if source in self.values:
                    self.values[current] = self.values[source]
                    stack.pop()
                else:
                    stack.append(source)
                continue
            if current not in self.driver:
                raise ValueError("undriven net " + current)
            instance, pin = self.driver[current]
            master, pins = self.netlist.instances[instance]
            kind = self.kind(master)
            if kind == "flop":
                # every flop of the kit drives QN, the inverted state
                self.values[current] = ~biased_word("register:" + register_key(instance)) & MASK
            elif kind in ("latch", "gate", "macro"):
                self.values[current] = biased_word(f"{kind}:{register_key(instance)}/{pin}")
            else:
                missing = [net for input_pin, net in pins.items()
                           if direction_of(self.library, master, input_pin) == "input" and net not in self.values]
                if missing:
                    stack.extend(missing)
                    continue
                function = self.library[master][pin][1]
                if function is None:
                    raise ValueError(f"no function for {master}/{pin}")
                key = (master, pin)
                if key not in self.functions:
                    self.functions[key] = compile_function(function)
                inputs = {input_pin: self.values[net] for input_pin, net in pins.items()
                          if direction_of(self.library, master, input_pin) == "input"}
                self.values[current] = evaluate(self.functions[key], inputs)
            stack.pop()
        return self.values[net]

    def targets(self):
        """Every point whose function the layout must keep, with its net."""
        found = {}
        for name, (master, pins) in self.netlist.instances.items():
            kind = self.kind(master)
            key = register_key(name)
            if kind in ("flop", "latch"):
                found[(key, "D")] = pins.get("D")
            elif kind == "gate":
                found[(key, "ENA")] = pins.get("ENA")
            elif kind == "macro":
                for pin, net in pins.items():
                    if direction_of(self.library, master, pin) == "input":
                        found[(key, pin)] = net
        for port in self.netlist.outputs:
            if not port.startswith("scan_out"):
                found[("port", port)] = self.netlist.aliases.get(port, port)
        return found


def tcl_word(text):
    if re.fullmatch(r"[\w.\[\]$:/-]+", text):
        return "{" + text + "}"
    raise ValueError("name not fit for Tcl: " + text)


def write_tcl(path, edit):
    lines = ["# generated by eco/netlist_patch.py from the released and the patched netlists"]
    constants = [net for cell in edit["new_cells"].values() for net in cell["pins"].values()
                 if net in ("1'b0", "1'b1")] + [item["net"] for item in edit["reconnect"] if item["net"] in ("1'b0", "1'b1")]
    if constants:
        raise ValueError("the edit needs a tied input, which the layout stage does not make")
    lines.append("set eco_new_nets [list " + " ".join(tcl_word(net) for net in edit["new_nets"]) + "]")
    cells = []
    for name, cell in sorted(edit["new_cells"].items()):
        pins = " ".join(f"{pin} {tcl_word(net)}" for pin, net in sorted(cell["pins"].items()) if net)
        cells.append(f"  [list {tcl_word(name)} {cell['master']} [list {pins}]]")
    lines.append("set eco_new_cells [list \\\n" + " \\\n".join(cells) + "]")
    flops = [name for name, cell in sorted(edit["new_cells"].items()) if cell["flop"]]
    lines.append("set eco_new_flops [list " + " ".join(tcl_word(name) for name in flops) + "]")
    moves = [f"  [list {tcl_word(item['instance'])} {item['pin']} {tcl_word(item['net'])}]" for item in edit["reconnect"]]
    lines.append("set eco_reconnect [list \\\n" + " \\\n".join(moves) + "]")
    lines.append("set eco_removed [list " + " ".join(tcl_word(name) for name in edit["removed"]) + "]")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--released", required=True, help="netlist of the released layout")
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--prefix", default="eco1", help="prefix of new cell and net names")
    parser.add_argument("--edit", required=True, help="edit to write, as JSON")
    parser.add_argument("--tcl", help="the same edit as Tcl lists for the layout stage")
    arguments = parser.parse_args()

    library = read_liberty(arguments.liberty)
    released = Netlist(arguments.released)
    patched = Netlist(arguments.patched)
    old = Model(released, library)
    new = Model(patched, library)
    old_targets = old.targets()
    new_targets = new.targets()

    # released instance names by register name
    released_names = {register_key(name): name for name in released.instances}

    # Released nets are reused where their random simulation signature matches,
    # which is no proof of equal function, so the edit is shown right only by
    # the equivalence proof of the edited layout.
    by_signature = {}
    for net in list(old.driver) + released.inputs:
        if net in HELD_LOW:
            continue
        master = released.instances[old.driver[net][0]][0] if net in old.driver else ""
        if old.kind(master) == "gate" if master else False:
            continue
        signature = old.value(net)
        rank = (0 if net in released.inputs or (master and not master.startswith(("BUF", "HB"))) else 1,
                len(old.loads[net]))
        current = by_signature.get(signature)
        if current is None or rank < current[0]:
            by_signature[signature] = (rank, net)

    changed = []
    missing_old = []
    for key, net in sorted(new_targets.items()):
        if key not in old_targets:
            if key[0] == "port":
                sys.exit(f"port {key[1]} is not in the released netlist")
            changed.append(key)
            continue
        if new.value(net) != old.value(old_targets[key]):
            changed.append(key)
    for key in old_targets:
        # the layout's own scan cells have no counterpart in synthesis
        if key not in new_targets and not key[0].startswith("scan_"):
            missing_old.append(key)
    if missing_old:
        sys.exit("released points that the patched netlist lacks: " + ", ".join(f"{a}/{b}" for a, b in missing_old[:20]))
    for key in changed:
        if key[0] == "port":
            sys.exit(f"output port {key[1]} changes function; this edit keeps ports")

    new_cells = {}
    new_nets = []
    realized = {}
    inverters = {}
    counter = [0]

    def label(key):
        register = key[0]
        path, _, base = register.rpartition(".")
        base = re.sub(r"[^\w]+", "_", base).strip("_")
        return (path + "." if path else "") + arguments.prefix + "_" + base

    def fresh(stem):
        counter[0] += 1
        return f"{stem}_{counter[0]}"

    def realize(net, stem):
        """A released or new net that carries the patched netlist's net."""
        if net in realized:
            return realized[net]
        if net in ("1'b0", "1'b1"):
            realized[net] = net
            return net
        signature = new.value(net)
        if signature in by_signature:
            realized[net] = by_signature[signature][1]
            return realized[net]
        inverse = ~signature & MASK
        if inverse in by_signature:
            source = by_signature[inverse][1]
            if source not in inverters:
                name = fresh(stem + "_inv")
                output = name + "_y"
                new_cells[name] = {"master": "INVx1_ASAP7_75t_R", "pins": {"A": source, "Y": output}, "flop": False}
                new_nets.append(output)
                inverters[source] = output
            realized[net] = inverters[source]
            return realized[net]
        instance, pin = new.driver[net]
        master, pins = patched.instances[instance]
        kind = new.kind(master)
        if kind == "flop":
            register = register_key(instance)
            if register in released_names:
                raise ValueError(f"register {register} exists but its output does not match")
            # the synthesized name, which the equivalence proof pairs by
            name = instance
            output = label((register, "")) + "_q"
            realized[net] = output
            new_nets.append(output)
            scan_master = re.sub(r"^DFFHQNx\d", "SDFHx1", master)
            new_cells[name] = {"master": scan_master, "pins": {"QN": output, "CLK": None, "SE": None, "SI": None},
                               "flop": True, "register": register}
            new_cells[name]["pins"]["D"] = realize(pins["D"], label((register, "")))
            return output
        if kind != "logic":
            raise ValueError(f"cannot copy {kind} {instance}")
        name = fresh(stem)
        outputs = {p: n for p, n in pins.items() if direction_of(library, master, p) == "output"}
        cell = {"master": master, "pins": {}, "flop": False}
        new_cells[name] = cell
        for output_pin, output_net in outputs.items():
            wire = name + "_" + output_pin.lower()
            cell["pins"][output_pin] = wire
            new_nets.append(wire)
            realized[output_net] = wire
        for input_pin, input_net in pins.items():
            if direction_of(library, master, input_pin) == "input":
                cell["pins"][input_pin] = realize(input_net, stem)
        return realized[net]

    # A released gate whose function changes only through some of its inputs
    # keeps its place and gets those inputs rewired, when every load of its
    # output is a changed point that wants the same new function.
    new_of_old_load = {}
    for key in changed:
        register = key[0]
        if register in released_names:
            new_of_old_load[(released_names[register], key[1])] = new_targets[key]
    rewire = []

    def try_rewire(new_net, old_net):
        if new_net in realized or old_net not in old.driver or new_net not in new.driver:
            return False
        old_instance, old_pin = old.driver[old_net]
        new_instance, new_pin = new.driver[new_net]
        old_master, old_pins = released.instances[old_instance]
        new_master, new_pins = patched.instances[new_instance]
        if old_master != new_master or old.kind(old_master) != "logic" or old_pin != new_pin:
            return False
        outputs = [p for p in old_pins if direction_of(library, old_master, p) == "output"]
        if len(outputs) != 1 or old_net in released.outputs:
            return False
        if any(new_of_old_load.get(load) != new_net for load in old.loads[old_net]):
            return False
        realized[new_net] = old_net
        for input_pin, input_net in new_pins.items():
            if direction_of(library, new_master, input_pin) != "input":
                continue
            source = realize(input_net, label((register_key(old_instance), "")))
            if source != old_pins.get(input_pin):
                rewire.append({"instance": old_instance, "pin": input_pin, "net": source,
                               "old_net": old_pins.get(input_pin)})
        return True

    reconnect = []
    for key in changed:
        register, pin = key
        if register in released_names and try_rewire(new_targets[key], old_targets[key]):
            continue
        source = realize(new_targets[key], label(key))
        if register in released_names and source == old_targets[key]:
            continue
        if register in released_names:
            reconnect.append({"instance": released_names[register], "pin": pin, "net": source,
                              "old_net": old_targets[key]})
        elif register not in new_cells:
            # a new register whose output nothing reads yet
            realize_register = [n for n, (m, p) in patched.instances.items() if register_key(n) == register]
            realize(patched.instances[realize_register[0]][1]["QN"], label(key))

    # released gates left without loads, swept back from the reconnected pins
    load_count = {net: len(old.loads[net]) for net in old.loads}
    for cell in new_cells.values():
        for pin, net in cell["pins"].items():
            if net and direction_of(library, cell["master"], pin) == "input" and net in load_count:
                load_count[net] += 1
    removed = []
    reconnect += rewire
    work = [item["old_net"] for item in reconnect]
    for item in reconnect:
        load_count[item["old_net"]] -= 1
        if item["net"] in load_count:
            load_count[item["net"]] += 1
    while work:
        net = work.pop()
        if load_count.get(net, 0) > 0 or net not in old.driver or net in released.outputs:
            continue
        instance, _ = old.driver[net]
        master, pins = released.instances[instance]
        if old.kind(master) != "logic" or instance in removed:
            continue
        outputs = [n for p, n in pins.items() if direction_of(library, master, p) == "output"]
        if any(load_count.get(n, 0) > 0 for n in outputs):
            continue
        removed.append(instance)
        for pin, input_net in pins.items():
            if direction_of(library, master, pin) == "input":
                load_count[input_net] -= 1
                work.append(input_net)

    edit = {
        "changed_points": [f"{a}/{b}" for a, b in changed],
        "new_cells": new_cells,
        "new_nets": new_nets,
        "reconnect": reconnect,
        "removed": sorted(removed),
    }
    with open(arguments.edit, "w") as handle:
        json.dump(edit, handle, indent=1, sort_keys=True)
    if arguments.tcl:
        write_tcl(arguments.tcl, edit)
    flops = sum(1 for cell in new_cells.values() if cell["flop"])
    print(f"changed points {len(changed)}, new cells {len(new_cells)} ({flops} flops), "
          f"reconnected pins {len(reconnect)}, removed cells {len(removed)}")


if __name__ == "__main__":
    main()
