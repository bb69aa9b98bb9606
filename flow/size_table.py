#!/usr/bin/env python3
"""Instances of the routed block by unit and by origin, as a reStructuredText table.

Usage: size_table.py --hier HIER.v --flat FLAT.v --def ROUTED.def [--run NAME]

HIER.v is a synthesis of the same RTL and settings that keeps the module hierarchy
(make size-table builds it), FLAT.v the flow's own netlist and ROUTED.def the
routed block. The output is printed and is pasted into the specification's sizing
record by hand, with the run that made it.
"""

import argparse
import collections
import re
import sys

CELL = re.compile(r"^\s*([A-Za-z0-9_]+_ASAP7_75t_[RLS]+)\s+(\S+)", re.M)
SEQUENTIAL = ("DFF", "SDF", "DHL", "DLL", "ICG", "ASYNC")

# origin of a cell that was added after synthesis, by the name that its tool gives
ADDED = [
    ("tap and end cap cells", re.compile(r"^(TAP_|PHY_EDGE_)")),
    ("clock tree", re.compile(r"^(clkbuf_|clkload|clk_root|clk_band|delaybuf_)")),
    ("scan enable tree and chain ends", re.compile(r"^(scan_enable_buffer_|scan_out_\d+_buffer|scan_in_\d+_buffer)")),
    ("hold buffers", re.compile(r"^hold\d")),
    ("port buffers", re.compile(r"^(input|output)\d")),
    ("slew, capacitance and setup repair", re.compile(r"^(place|rebuffer|wire|split|load_slew|max_|clone|gate_clone|sizeup|repair)")),
]


def units_of(path):
    """Cells and flops of each top-level instance in a hierarchical netlist."""
    cells = collections.Counter()
    flops = collections.Counter()
    text = open(path).read()
    for module in re.split(r"\nmodule ", text)[1:]:
        name = module.split("(")[0].strip()
        hierarchy = name.split("$")[1] if "$" in name else "bauska"
        parts = hierarchy.split(".")
        unit = parts[1] if len(parts) > 1 else "(top level)"
        body = module.split(");", 1)[1] if ");" in module else module
        for master, _ in CELL.findall(body):
            cells[unit] += 1
            if master.startswith(SEQUENTIAL):
                flops[unit] += 1
    return cells, flops


def flat_count(path):
    return len(CELL.findall(open(path).read()))


def routed_classes(path):
    """Routed instances by origin. Fill and decap cells are left out."""
    counts = collections.Counter()
    inside = False
    for line in open(path):
        if line.startswith("COMPONENTS"):
            inside = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        if not inside or not line.lstrip().startswith("- "):
            continue
        fields = line.split()
        name = fields[1].replace("\\", "")
        master = fields[2]
        if name.startswith("FILLER_") or master.startswith(("FILLER", "DECAP", "TAPCELL_ASAP7_75t_R_FILL")):
            continue
        if master.startswith("fakeram"):
            counts["macros"] += 1
            continue
        for origin, pattern in ADDED:
            if pattern.match(name):
                counts[origin] += 1
                break
        else:
            counts["synthesized logic"] += 1
    return counts


def table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        for cell in row[1:]:
            lines.append(f"     - {cell}")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--hier", required=True)
    parser.add_argument("--flat", required=True)
    parser.add_argument("--def", dest="routed", required=True)
    parser.add_argument("--run", default="(unnamed run)")
    args = parser.parse_args()

    cells, flops = units_of(args.hier)
    hier_total = sum(cells.values())
    if hier_total == 0:
        sys.exit("size_table: no cells in the hierarchical netlist")
    flat_total = flat_count(args.flat)
    routed = routed_classes(args.routed)
    if routed["synthesized logic"] == 0:
        sys.exit("size_table: no components read from the routed DEF")

    rows = []
    for unit, count in cells.most_common():
        share = count / hier_total
        rows.append([f"``{unit}``", f"{count:,}", f"{flops[unit]:,}", f"{100 * share:.1f}%"])
    rows.append(["total", f"{hier_total:,}", f"{sum(flops.values()):,}", "100%"])
    print(table(f"Synthesized cells by unit (hierarchical synthesis; the flat netlist has {flat_total:,})",
                ["unit", "cells", "flops and clock gates", "share"], rows))
    print()

    order = ["synthesized logic"] + [origin for origin, _ in ADDED] + ["macros"]
    total = sum(routed.values())
    rows = [[origin, f"{routed[origin]:,}", f"{100 * routed[origin] / total:.1f}%"] for origin in order]
    rows.append(["all instances", f"{total:,}", "100%"])
    logic = total - routed["tap and end cap cells"] - routed["macros"]
    rows.append(["placed cells (without taps, end caps and macros)", f"{logic:,}", f"{100 * logic / total:.1f}%"])
    print(table(f"Routed instances by origin, run {args.run} (fill and decap left out)",
                ["origin", "instances", "share"], rows))


if __name__ == "__main__":
    main()
