#!/usr/bin/env python3
import argparse
import os
import re
import sys
from collections import defaultdict

from cell_area import Unparsed, kit_lefs, read_def, read_lefs, table

REGIONS = ("south band", "streamer row, west end", "streamer row, east end", "streamer channels",
           "lane band", "witness row", "streamer macros and halos")


def setting_lines(path):
    lines = []
    with open(path, encoding="utf-8") as handle:
        for line in handle:
            included = re.match(r"\s*-?include\s+.*?([^/\s)]+\.mk)\s*$", line)
            if included:
                lines += setting_lines(os.path.join(os.path.dirname(path), included.group(1)))
            else:
                lines.append(line)
    return lines


def read_halo(path):
    values = {}
    for line in setting_lines(path):
        match = re.match(r"\s*(?:export\s+)?MACRO_ROWS_HALO_([XY])\s*[:?]?=\s*([0-9.]+)\s*$", line)
        if match:
            values[match.group(1)] = float(match.group(2))
    if set(values) != {"X", "Y"}:
        raise Unparsed(f"{path}: no MACRO_ROWS_HALO_X and _Y")
    return values["X"], values["Y"]


def outline(item, master, units):
    width = round(master.width * units)
    height = round(master.height * units)
    if item.orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return item.x, item.y, item.x + width, item.y + height


class Floorplan:
    """Tier limits from the placed macros, in database units."""

    def __init__(self, layout, masters, witness, streamer, halo):
        units = layout.units
        self.halo_x = round(halo[0] * units)
        self.halo_y = round(halo[1] * units)
        self.macros = []
        banks = []
        streamers = []
        for item in layout.components:
            master = masters[item.master]
            if master.kind != "BLOCK":
                continue
            if item.x is None:
                raise Unparsed(f"macro {item.name} is not placed")
            box = outline(item, master, units)
            self.macros.append(box)
            if item.master == witness:
                banks.append(box)
            elif item.master == streamer:
                streamers.append(box)
        if not banks or not streamers:
            raise Unparsed(f"{layout.path}: no {witness if not banks else streamer} macro placed")
        self.witness_bottom = min(box[1] for box in banks)
        self.streamer_bottom = min(box[1] for box in streamers)
        self.streamer_top = max(box[3] for box in streamers)
        streamers.sort()
        self.streamer_left = streamers[0][0]
        self.streamer_right = max(box[2] for box in streamers)
        self.channels = [(left[2], right[0]) for left, right in zip(streamers, streamers[1:]) if right[0] > left[2]]
        if not self.witness_bottom > self.streamer_top > self.streamer_bottom:
            raise Unparsed(f"{layout.path}: the witness row does not stand above the streamer row")

    def band(self, y):
        if y < self.streamer_bottom - self.halo_y:
            return "south band"
        if y < self.streamer_top + self.halo_y:
            return None
        if y < self.witness_bottom - self.halo_y:
            return "lane band"
        return "witness row"

    def limits(self):
        """(region, x0, x1) beside and between the streamer macros, west to east."""
        west = self.streamer_left - self.halo_x
        east = self.streamer_right + self.halo_x
        parts = [("streamer row, west end", None, west)]
        edge = west
        for left, right in self.channels:
            parts.append(("streamer macros and halos", edge, left))
            parts.append(("streamer channels", left, right))
            edge = right
        parts.append(("streamer macros and halos", edge, east))
        parts.append(("streamer row, east end", east, None))
        return parts

    def region(self, x, y):
        band = self.band(y)
        if band:
            return band
        for name, x0, x1 in self.limits():
            if (x0 is None or x >= x0) and (x1 is None or x < x1):
                return name
        raise Unparsed(f"point {x} {y} in no region")


def sites_between(row, x0, x1):
    """Sites of the row whose centre lies in [x0, x1)."""
    def first_at(x):
        if x is None:
            return None
        return -(-(2 * (x - row.x) - row.step) // (2 * row.step))
    low = first_at(x0)
    high = first_at(x1)
    low = 0 if low is None else min(max(low, 0), row.count)
    high = row.count if high is None else min(max(high, 0), row.count)
    return max(high - low, 0)


def free_sites(row, height, x0, x1, blocked):
    """Sites in [x0, x1) of the row, less those under blockages and macro halos."""
    total = sites_between(row, x0, x1)
    centre_y = row.y + height // 2
    spans = sorted((box[0], box[2]) for box in blocked if box[1] <= centre_y < box[3])
    merged = []
    for left, right in spans:
        if merged and left <= merged[-1][1]:
            merged[-1][1] = max(merged[-1][1], right)
        else:
            merged.append([left, right])
    for left, right in merged:
        if x0 is not None:
            left = max(left, x0)
        if x1 is not None:
            right = min(right, x1)
        if right > left:
            total -= sites_between(row, left, right)
    return total


def row_areas(layout, masters, plan):
    blocked = list(layout.blockages)
    blocked += [(x0 - plan.halo_x, y0 - plan.halo_y, x1 + plan.halo_x, y1 + plan.halo_y)
                for x0, y0, x1, y1 in plan.macros]
    areas = defaultdict(float)
    for row in layout.rows:
        site = masters.get(row.site)
        if site is None:
            raise Unparsed(f"row {row.name}: site {row.site} without a LEF size")
        height = round(site.height * layout.units)
        site_area = row.step * height / layout.units ** 2
        band = plan.band(row.y + height // 2)
        parts = [(band, None, None)] if band else plan.limits()
        for name, x0, x1 in parts:
            areas[name] += free_sites(row, height, x0, x1, blocked) * site_area
    return areas


def cell_areas(layout, masters, plan):
    cells = defaultdict(int)
    areas = defaultdict(float)
    for item in layout.components:
        master = masters.get(item.master)
        if master is None:
            raise Unparsed(f"master {item.master} without a LEF size")
        if master.kind == "BLOCK" or item.master.startswith(("FILLER", "DECAP")):
            continue
        if item.x is None:
            raise Unparsed(f"instance {item.name} is not placed")
        x0, y0, x1, y1 = outline(item, master, layout.units)
        name = plan.region((x0 + x1) // 2, (y0 + y1) // 2)
        cells[name] += 1
        areas[name] += master.width * master.height
    if not cells:
        raise Unparsed(f"{layout.path}: no standard cell placed")
    return cells, areas


def report(layout, rows, cells, areas):
    lines = []
    for name in REGIONS:
        if name == "streamer macros and halos" and not cells[name] and not rows[name]:
            continue
        density = f"{100.0 * areas[name] / rows[name]:.1f}%" if rows[name] else "-"
        lines.append((name, f"{rows[name]:.1f}", cells[name], f"{areas[name]:.1f}", density))
    row_total = sum(rows.values())
    area_total = sum(areas.values())
    lines.append(("total", f"{row_total:.1f}", sum(cells.values()), f"{area_total:.1f}",
                  f"{100.0 * area_total / row_total:.1f}%" if row_total else "-"))
    return f"{layout.path}\n\n" + table(("region", "rows um2", "cells", "cell area um2", "density"), lines,
                                        "<>>>>") + "\n"


def main():
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    parser = argparse.ArgumentParser(description="Placed density by floorplan region, from a placed DEF.")
    parser.add_argument("design", help="placed layout (.def)")
    parser.add_argument("--config", default=os.path.join(root, "flow", "config.mk"),
                        help="flow settings with the macro halos (default: flow/config.mk)")
    parser.add_argument("--witness", default="fakeram7_256x32", metavar="MASTER", help="witness bank macro")
    parser.add_argument("--streamer", default="fakeram_256x64", metavar="MASTER", help="streamer macro")
    parser.add_argument("--lef", action="append", metavar="FILE",
                        help="LEF with cell, site and macro sizes (default: the kit's R and L cells and the macros)")
    parser.add_argument("--out", help="also write the table to this file")
    parser.add_argument("--max", type=float, metavar="PERCENT", help="fail where a region's density is above this (default: CQE_REGION_DENSITY_MAX of the settings)")
    arguments = parser.parse_args()

    try:
        masters = read_lefs(arguments.lef or kit_lefs())
        layout = read_def(arguments.design)
        if not layout.rows:
            raise Unparsed(f"{arguments.design}: no ROW")
        plan = Floorplan(layout, masters, arguments.witness, arguments.streamer, read_halo(arguments.config))
        rows = row_areas(layout, masters, plan)
        cells, areas = cell_areas(layout, masters, plan)
        text = report(layout, rows, cells, areas)
    except (OSError, ValueError, IndexError, KeyError, Unparsed) as error:
        print(f"region_density: {error}", file=sys.stderr)
        return 2

    sys.stdout.write(text)
    if arguments.out:
        with open(arguments.out, "w", encoding="utf-8") as handle:
            handle.write(text)
    limit = arguments.max
    if limit is None:
        for line in setting_lines(arguments.config):
            match = re.match(r"\s*(?:export\s+)?CQE_REGION_DENSITY_MAX\s*[:?]?=\s*([0-9.]+)\s*$", line)
            if match:
                limit = float(match.group(1))
    if limit is not None:
        arguments.max = limit
        over = [name for name in REGIONS if rows[name] and 100.0 * areas[name] / rows[name] > arguments.max]
        for name in over:
            print(f"FAIL: {name} at {100.0 * areas[name] / rows[name]:.1f}%, above {arguments.max:g}%")
        if over:
            return 1
        print(f"ok: no region above {arguments.max:g}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
