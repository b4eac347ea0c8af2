#!/usr/bin/env python3
import argparse
import os
import re
import sys
from collections import defaultdict, namedtuple

from vt_mix import find_top, flatten, read_verilog

KIT_LEFS = (
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "fakeram_256x64.lef",
    "fakeram7_256x32.lef",
    "fakeram7_128x64.lef",
)

Master = namedtuple("Master", "name kind width height")
Component = namedtuple("Component", "name master status x y orient")
Row = namedtuple("Row", "name site x y orient count step")
Layout = namedtuple("Layout", "path units die components rows blockages")

# DEF statements and sections
STATEMENTS = {"VERSION", "NAMESCASESENSITIVE", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "TECHNOLOGY", "UNITS",
              "HISTORY", "DIEAREA", "ROW", "TRACKS", "GCELLGRID", "COMPONENTMASKSHIFT"}
SECTIONS = {"PROPERTYDEFINITIONS", "VIAS", "STYLES", "NONDEFAULTRULES", "REGIONS", "COMPONENTS", "PINS",
            "PINPROPERTIES", "BLOCKAGES", "SLOTS", "FILLS", "SPECIALNETS", "NETS", "SCANCHAINS", "GROUPS",
            "BEGINEXT"}

# sources of the cells that the flow adds, by instance name
ADDED = (
    ("taps", re.compile(r"TAP_TAPCELL_ROW_\d+(_\d+)*")),
    ("row end caps", re.compile(r"PHY_EDGE_ROW_\d+(_\d+)*_(Left|Right)_\d+")),
    ("SRAM clock buffers", re.compile(r"clkbuf_sram_\d+")),
    ("clock tree", re.compile(r"(clkbuf|clkload|clkinv|delaybuf)_\w+")),
    ("hold buffers", re.compile(r"hold\d+")),
    ("port buffers", re.compile(r"(input|output)\d+")),
    ("repair buffers", re.compile(r"(rebuffer|split|wire|max_cap|max_length|load_slew|fanout|buffer)\d+")),
    ("repair logic", re.compile(r"(remap|clone|gate_clone)\d+")),
    ("scan chain buffers", re.compile(r"scan_(in|out)_buffer_\d+")),
    ("scan lockup latch", re.compile(r"scan_lockup_\d+")),
    ("ECO cells", re.compile(r"eco\w*")),
    ("top", re.compile(r"_\d+_")),
)
UNITS = ("top", "u_fabric_port", "u_decoder", "u_combine", "u_gather", "lane", "streamer", "u_witness", "u_reset")
OTHERS = ("clock gates", "scan swap", "scan flops", "scan lockup latch", "scan chain buffers", "clock tree",
          "SRAM clock buffers", "hold buffers", "port buffers", "repair buffers", "repair logic", "ECO cells",
          "tie cells", "taps", "row end caps")


class Unparsed(Exception):
    pass


def read_lefs(paths):
    """{name: Master} of the MACRO and SITE sections; a macro's kind is the first word of its CLASS."""
    masters = {}
    for path in paths:
        name = None
        kind = None
        size = None
        with open(path, encoding="utf-8", errors="replace") as handle:
            for number, line in enumerate(handle, 1):
                words = line.replace(";", " ; ").split()
                if not words:
                    continue
                if words[0] in ("MACRO", "SITE") and len(words) == 2:
                    name, kind, size = words[1], "SITE" if words[0] == "SITE" else None, None
                elif name and words[0] == "CLASS" and kind is None:
                    kind = words[1]
                elif name and words[0] == "SIZE":
                    if len(words) < 4 or words[2] != "BY":
                        raise Unparsed(f"{path} line {number}: {line.strip()}")
                    size = (float(words[1]), float(words[3]))
                elif name and words[0] == "END" and len(words) >= 2 and words[1] == name:
                    if size is None:
                        raise Unparsed(f"{path}: macro {name} has no SIZE")
                    masters[name] = Master(name, kind or "CORE", *size)
                    name = None
    if not masters:
        raise Unparsed(f"no macro in {', '.join(paths)}")
    return masters


def kit_lefs():
    home = os.environ.get("FLOW_HOME")
    if not home:
        raise Unparsed("FLOW_HOME is not set; give the LEFs with --lef")
    return [os.path.join(home, "platforms", "asap7", "lef", name) for name in KIT_LEFS]


def statements(handle):
    """(first line number, words) of each DEF statement, up to its semicolon."""
    words = []
    start = None
    for number, line in enumerate(handle, 1):
        if line.lstrip().startswith("#"):
            continue
        for word in line.split():
            if start is None:
                start = number
            # END of a section or of the design takes no semicolon
            if words == ["END"]:
                yield start, ["END", word]
                words = []
                start = None
            elif word == ";":
                yield start, words
                words = []
                start = None
            elif word.endswith(";") and not word.startswith('"'):
                words.append(word[:-1])
                yield start, words
                words = []
                start = None
            else:
                words.append(word)
    if words:
        raise Unparsed(f"statement at line {start} has no end")


def plain_name(name, divider="/"):
    """Escapes dropped and hierarchy joined by dots, as synthesis writes the names."""
    plain = []
    escaped = False
    for character in name:
        if escaped:
            plain.append(character)
            escaped = False
        elif character == "\\":
            escaped = True
        else:
            plain.append("." if character == divider else character)
    return "".join(plain)


def component(words, divider, where):
    if len(words) < 3 or words[0] != "-":
        raise Unparsed(f"{where}: {' '.join(words)[:120]}")
    status, x, y, orient = "UNPLACED", None, None, None
    index = 3
    while index < len(words):
        if words[index] == "+" and index + 1 < len(words) and words[index + 1] in ("PLACED", "FIXED", "COVER"):
            placement = words[index + 1:index + 7]
            if len(placement) < 6 or placement[1] != "(" or placement[4] != ")":
                raise Unparsed(f"{where}: {' '.join(words)[:120]}")
            status, x, y, orient = placement[0], int(placement[2]), int(placement[3]), placement[5]
            index += 7
        else:
            index += 1
    return Component(plain_name(words[1], divider), words[2], status, x, y, orient)


def rectangle(words, where):
    numbers = [word for word in words if word not in ("(", ")")]
    if len(numbers) != 4:
        raise Unparsed(f"{where}: {' '.join(words)[:120]}")
    x0, y0, x1, y1 = (int(number) for number in numbers)
    return min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)


def read_def(path):
    """The DEF's units, die, COMPONENTS, ROWs and placement blockages."""
    units = None
    die = None
    divider = "/"
    components = []
    rows = []
    blockages = []
    section = None
    expected = {}
    counted = defaultdict(int)
    with open(path, encoding="utf-8", errors="replace") as handle:
        for number, words in statements(handle):
            where = f"{path} line {number}"
            if not words:
                continue
            head = words[0]
            if section is None:
                if head in ("SPECIALNETS", "NETS") and "COMPONENTS" in expected:
                    break
                if head in SECTIONS:
                    section = head
                    if head in ("COMPONENTS", "BLOCKAGES"):
                        expected[head] = int(words[1])
                elif head == "END" and words[1:] == ["DESIGN"]:
                    break
                elif head not in STATEMENTS:
                    raise Unparsed(f"{where}: {' '.join(words)[:120]}")
                elif head == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                    units = int(words[3])
                elif head == "DIVIDERCHAR":
                    divider = words[1].strip('"')
                elif head == "DIEAREA":
                    die = rectangle(words[1:], where)
                elif head == "ROW":
                    if len(words) < 12 or words[6] != "DO" or words[8] != "BY" or words[10] != "STEP":
                        raise Unparsed(f"{where}: {' '.join(words)}")
                    columns, lines = int(words[7]), int(words[9])
                    if lines != 1:
                        raise Unparsed(f"{where}: row of {lines} lines")
                    rows.append(Row(words[1], words[2], int(words[3]), int(words[4]), words[5], columns,
                                    int(words[11])))
                continue
            if head == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            counted[section] += 1
            if section == "COMPONENTS":
                components.append(component(words, divider, where))
            elif section == "BLOCKAGES":
                if len(words) < 2 or words[0] != "-":
                    raise Unparsed(f"{where}: {' '.join(words)[:120]}")
                if words[1] != "PLACEMENT":
                    continue
                if "RECT" not in words or words.count("RECT") != 1 or "POLYGON" in words:
                    raise Unparsed(f"{where}: {' '.join(words)[:120]}")
                if "PARTIAL" in words or "SOFT" in words:
                    raise Unparsed(f"{where}: partial placement blockage")
                index = words.index("RECT")
                blockages.append(rectangle(words[index + 1:index + 9], where))
    if section is not None:
        raise Unparsed(f"{path}: {section} has no END")
    if units is None:
        raise Unparsed(f"{path}: no UNITS DISTANCE MICRONS")
    if "COMPONENTS" not in expected:
        raise Unparsed(f"{path}: no COMPONENTS section")
    for name, count in expected.items():
        if counted[name] != count:
            raise Unparsed(f"{path}: {name} holds {counted[name]}, its header says {count}")
    return Layout(path, units, die, components, rows, blockages)


def read_netlist(path, top):
    modules = read_verilog(path)
    leaves = flatten(modules, find_top(modules, top))
    return [Component(name, cell, "UNPLACED", None, None, None) for cell, name in leaves]


def unit_of(name):
    """Leading generate scopes and the first instance below them; lanes are summed."""
    parts = name.split(".")[:-1]
    for depth, part in enumerate(parts):
        if not part.startswith("g_"):
            scope = [re.sub(r"\[\d+\]$", "", step) for step in parts[:depth + 1]]
            if scope[0] == "g_lane" and len(scope) == 2:
                return scope[1].removeprefix("u_")
            return ".".join(scope)
    return None


def source_of(item, master):
    """Source of one standard cell: what added it, or the unit that synthesis wrote it for."""
    cell = master.name
    if cell.startswith(("TIEHI", "TIELO")):
        return "tie cells"
    if cell.startswith("ICG"):
        return "clock gates"
    if "." not in item.name:
        for source, pattern in ADDED:
            if pattern.fullmatch(item.name):
                return source
        raise Unparsed(f"instance {item.name} ({cell}) of no known source")
    unit = unit_of(item.name)
    if unit is None:
        raise Unparsed(f"instance {item.name} ({cell}) in no unit")
    return unit


def tally(items, masters, synthesized):
    """Cells and area by source, the macros and the fill apart."""
    cells = defaultdict(int)
    area = defaultdict(float)
    apart_cells = defaultdict(int)
    apart_area = defaultdict(float)
    unknown = sorted({item.master for item in items if item.master not in masters})
    if unknown:
        raise Unparsed(f"masters without a LEF size: {', '.join(unknown[:10])}")
    unmatched = []
    for item in items:
        master = masters[item.master]
        size = master.width * master.height
        if master.kind in ("BLOCK", "PAD", "RING", "COVER"):
            apart_cells["macros"] += 1
            apart_area["macros"] += size
            continue
        if item.master.startswith(("FILLER", "DECAP")):
            kind = "fill" if item.master.startswith("FILLER") else "decap"
            apart_cells[kind] += 1
            apart_area[kind] += size
            continue
        source = source_of(item, master)
        if not item.master.startswith("SDFH"):
            cells[source] += 1
            area[source] += size
            continue
        if synthesized is None:
            cells["scan flops"] += 1
            area["scan flops"] += size
            continue
        plain = synthesized.get(item.name)
        if plain is None:
            unmatched.append(item.name)
            continue
        plain_size = masters[plain].width * masters[plain].height
        cells[source] += 1
        area[source] += plain_size
        cells["scan swap"] += 1
        area["scan swap"] += size - plain_size
    if unmatched:
        raise Unparsed(f"{len(unmatched)} scan flops with no synthesized flop of their name, "
                       f"such as {', '.join(unmatched[:5])}")
    return cells, area, apart_cells, apart_area


def synthesized_flops(path, top, masters):
    flops = {}
    for item in read_netlist(path, top):
        if item.master.startswith(("DFF", "SDF")):
            if item.master not in masters:
                raise Unparsed(f"{path}: flop master {item.master} without a LEF size")
            flops[item.name] = item.master
    if not flops:
        raise Unparsed(f"{path}: no flop found")
    return flops


def table(header, rows, aligns):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        return "  ".join(str(field).ljust(width) if align == "<" else str(field).rjust(width)
                         for field, width, align in zip(row, widths, aligns)).rstrip()

    lines = [rule, line(header), rule]
    lines += [line(row) for row in rows[:-1]]
    lines += [rule, line(rows[-1]), rule]
    return "\n".join(lines)


def ordered(sources):
    first = [source for source in UNITS if source in sources]
    last = [source for source in OTHERS if source in sources]
    middle = sorted(source for source in sources if source not in first and source not in last)
    return first + middle + last


def report(path, cells, area, apart_cells, apart_area):
    total_cells = sum(count for source, count in cells.items() if source != "scan swap")
    total_area = sum(area.values())
    if total_area <= 0.0:
        raise Unparsed(f"{path}: no standard cell found")
    rows = []
    for source in ordered(cells):
        rows.append((source, cells[source], f"{area[source]:.1f}", f"{100.0 * area[source] / total_area:.1f}%"))
    rows.append(("cells", total_cells, f"{total_area:.1f}", "100.0%"))
    text = [path, "", table(("source", "cells", "area um2", "share"), rows, "<>>>")]
    apart = [(kind, apart_cells[kind], f"{apart_area[kind]:.1f}") for kind in ("macros", "fill", "decap")
             if apart_cells[kind]]
    if apart:
        apart.append(("all instances", total_cells + sum(apart_cells.values()),
                      f"{total_area + sum(apart_area.values()):.1f}"))
        text += ["", table(("apart", "cells", "area um2"), apart, "<>>")]
    return "\n".join(text) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Cell area by source, from a layout (DEF) or a gate netlist.")
    parser.add_argument("design", help="layout (.def), or gate netlist (.v) with --netlist")
    parser.add_argument("--netlist", action="store_true", help="read a synthesized netlist instead of a DEF")
    parser.add_argument("--synth", metavar="NETLIST",
                        help="synthesized netlist: scan flops count as their synthesized flop plus the swap")
    parser.add_argument("--top", help="top module of a netlist; default: the one that nothing instantiates")
    parser.add_argument("--lef", action="append", metavar="FILE",
                        help="LEF with cell and macro sizes (default: the kit's R and L cells and the macros)")
    parser.add_argument("--out", help="also write the table to this file")
    arguments = parser.parse_args()

    try:
        masters = read_lefs(arguments.lef or kit_lefs())
        if arguments.netlist:
            items = read_netlist(arguments.design, arguments.top)
        else:
            items = read_def(arguments.design).components
        if not items:
            raise Unparsed(f"{arguments.design}: no instance found")
        synthesized = None
        if arguments.synth:
            synthesized = synthesized_flops(arguments.synth, arguments.top, masters)
        text = report(arguments.design, *tally(items, masters, synthesized))
    except (OSError, ValueError, IndexError, KeyError, Unparsed) as error:
        print(f"cell_area: {error}", file=sys.stderr)
        return 2

    sys.stdout.write(text)
    if arguments.out:
        with open(arguments.out, "w", encoding="utf-8") as handle:
            handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
