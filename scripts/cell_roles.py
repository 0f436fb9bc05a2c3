#!/usr/bin/env python3
"""Cells of a routed top by role and by unit, with their area and power.

Usage: cell_roles.py --final FINAL.def --placed PLACED.def --synth SCAN.def
                     --lef CELLS.lef [--power instances.tsv] [--picture ROLES.txt]
                     [--name RUN] > table.rst

FINAL.def is the routed top, SCAN.def the stage before global placement
(synthesis cells with scan flops and the taps), PLACED.def the global
placement with its repairs. A cell's role follows from its name and the
stage at which it first stands:

  function logic     present before placement (synthesis's gates and flops)
  placement repair   first stands after timing-driven global placement:
                     buffers and sizes for slew, load and fanout
  design repair      repair of slew, load and fanout after placement
                     (load_slew, max_cap, wire, split names)
  setup repair       cells that setup repair wrote (remap, rebuffer, clone
                     and other names first seen after placement)
  hold buffers       repair of hold (hold names)
  port buffers       input, output and scan-out buffers
  ties               tie cells that are not spares
  antenna            partition-input diodes, antenna diodes and buffers
  clock tree         cells of the clock trees (clk names)
  spares             spare clusters

Fill, tap and decap cells are not counted; partitions and SRAMs are listed
apart. A cell's unit is that of its name (u_NAME.) or, for the others, the
unit most of its neighbours on nets of up to 16 pins have, over six rounds,
as the placement script assigns them. The power column sums sign-off's
per-instance power where given. With --picture the role of every counted
cell is written to a file for the picture script.
"""

import argparse
import collections
import re
import sys

ROLES = [
    "function logic", "placement repair", "design repair", "setup repair",
    "hold buffers", "port buffers", "ties", "antenna", "clock tree", "spares",
]
SKIP = re.compile(r"__(fill|tap|decap)")
UNIT = re.compile(r"^(u_[a-z_]+[0-9]*)\.")


def components(path):
    """name -> (master, x, y) of a DEF's components, names without escapes."""
    result = {}
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside:
                fields = line.split()
                if len(fields) >= 3 and fields[0] == "-":
                    name = fields[1].replace("\\", "")
                    x = y = None
                    if "(" in fields:
                        at = fields.index("(")
                        x, y = int(fields[at + 1]), int(fields[at + 2])
                    result[name] = (fields[2], x, y)
    if not result:
        sys.exit(f"cell_roles: no components in {path}")
    return result


def nets(path):
    """Lists of instance names on each signal net of a DEF."""
    result = []
    inside = False
    current = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("NETS"):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            stripped = line.strip()
            if stripped.startswith("- "):
                if current is not None:
                    result.append(current)
                current = []
                stripped = stripped[2:].split(None, 1)[1] if " " in stripped[2:] else ""
            if current is None or stripped.startswith("+") or stripped.startswith("NEW"):
                continue
            for inst in re.findall(r"\(\s*(\S+)\s+\S+\s*\)", stripped):
                if inst != "PIN":
                    current.append(inst.replace("\\", ""))
    if current is not None:
        result.append(current)
    if not result:
        sys.exit(f"cell_roles: no nets in {path}")
    return result


def areas(path):
    """Area in um2 of each macro of a LEF."""
    result = {}
    name = None
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) >= 2 and fields[0] == "MACRO":
                name = fields[1]
            elif name and len(fields) >= 4 and fields[0] == "SIZE":
                result[name] = float(fields[1]) * float(fields[3])
    return result


def role_of(name, master, synth, placed):
    if name.startswith("spare_"):
        return "spares"
    if name.startswith("clk") or master.endswith("__clkbuf_16") and name.endswith("_root"):
        return "clock tree"
    if name.startswith("hold"):
        return "hold buffers"
    if re.match(r"(input|output|scan_out_buffer)\d*", name):
        return "port buffers"
    if re.match(r"(pin_diode_|ANTENNA|antbuf|antload)", name):
        return "antenna"
    if master.endswith("__conb_1"):
        return "ties"
    if name in synth:
        return "function logic"
    if name in placed:
        return "placement repair"
    if re.match(r"(load_slew|max_cap|wire|split|max_fanout|max_length)", name):
        return "design repair"
    return "setup repair"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--final", required=True)
    parser.add_argument("--placed", required=True)
    parser.add_argument("--synth", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--power")
    parser.add_argument("--picture")
    parser.add_argument("--name", default="")
    parser.add_argument("--rounds", type=int, default=6)
    parser.add_argument("--fanout", type=int, default=16)
    args = parser.parse_args()

    final = components(args.final)
    synth = components(args.synth)
    placed = components(args.placed)
    area = areas(args.lef)

    counted = {}
    blocks = collections.Counter()
    for name, (master, _, _) in final.items():
        if SKIP.search(master):
            continue
        if not master.startswith("sky130_fd_sc_hd__"):
            blocks[master] += 1
            continue
        if master not in area:
            sys.exit(f"cell_roles: no area for {master}")
        counted[name] = role_of(name, master, synth, placed)

    unit = {name: (UNIT.match(name).group(1) if UNIT.match(name) else "") for name in counted}
    neighbours = collections.defaultdict(list)
    for pins in nets(args.final):
        members = [pin for pin in pins if pin in counted]
        if len(pins) > args.fanout:
            continue
        for a in members:
            for b in members:
                if a != b:
                    neighbours[a].append(b)
    open_names = sorted(name for name in counted if not unit[name])
    for _ in range(args.rounds):
        update = {}
        for name in open_names:
            votes = collections.Counter(unit[other] for other in neighbours[name] if unit[other])
            if votes:
                update[name] = sorted(votes.items(), key=lambda item: (-item[1], item[0]))[0][0]
        unit.update(update)
    for name in counted:
        if not unit[name]:
            unit[name] = "(none)"

    power = {}
    if args.power:
        with open(args.power) as handle:
            header = handle.readline().rstrip("\n").split("\t")
            if header[:2] != ["instance", "cell"] or "total_w" not in header:
                sys.exit(f"cell_roles: unexpected header in {args.power}")
            column = header.index("total_w")
            for line in handle:
                fields = line.rstrip("\n").split("\t")
                power[fields[0].replace("\\", "")] = float(fields[column])
        missing = [name for name in counted if name not in power]
        if missing:
            sys.exit(f"cell_roles: {len(missing)} cells without power, such as {missing[0]}")

    by_role = collections.defaultdict(lambda: [0, 0.0, 0.0])
    by_unit = collections.defaultdict(collections.Counter)
    for name, role in counted.items():
        entry = by_role[role]
        entry[0] += 1
        entry[1] += area[final[name][0]]
        entry[2] += power.get(name, 0.0) * 1000.0
        by_unit[unit[name]][role] += 1

    function_cells = sum(by_role[role][0] for role in ROLES if role != "spares")
    print(f"Cells of the routed top by role{' (' + args.name + ')' if args.name else ''}")
    print()
    print(f"Function cells (spares apart): {function_cells:,}; spare cells: {by_role['spares'][0]:,}; "
          f"partitions and SRAMs: {sum(blocks.values())}.")
    print()
    widths = (18, 8, 12, 10)
    rule = "  ".join("=" * w for w in widths)
    print(rule)
    print("  ".join(h.ljust(w) for h, w in zip(("role", "cells", "area um2", "power mW"), widths)))
    print(rule)
    for role in ROLES:
        cells, cell_area, cell_power = by_role[role]
        power_text = f"{cell_power:.3f}" if args.power else "-"
        print("  ".join((role.ljust(widths[0]), f"{cells:,}".rjust(widths[1]),
                         f"{cell_area:,.1f}".rjust(widths[2]), power_text.rjust(widths[3]))))
    total = [sum(by_role[r][i] for r in ROLES) for i in range(3)]
    print("  ".join(("all".ljust(widths[0]), f"{total[0]:,}".rjust(widths[1]),
                     f"{total[1]:,.1f}".rjust(widths[2]),
                     (f"{total[2]:.3f}" if args.power else "-").rjust(widths[3]))))
    print(rule)
    print()
    print("Cells by unit and role (unit by name, else by neighbours)")
    print()
    short = ["logic", "place", "design", "setup", "hold", "ports", "ties", "antenna", "clock", "spares"]
    unit_width = 14
    rule = "  ".join(["=" * unit_width] + ["=" * 7] * len(short))
    print(rule)
    print("  ".join(["unit".ljust(unit_width)] + [s.ljust(7) for s in short]))
    print(rule)
    for name in sorted(by_unit, key=lambda u: -sum(by_unit[u].values())):
        print("  ".join([name.ljust(unit_width)] + [str(by_unit[name][r]).rjust(7) for r in ROLES]))
    print(rule)

    if args.picture:
        with open(args.picture, "w") as handle:
            for name in sorted(counted):
                handle.write(f"{name}\t{ROLES.index(counted[name])}\n")


if __name__ == "__main__":
    main()
