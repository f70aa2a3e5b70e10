#!/usr/bin/env python3
"""Share of each threshold flavour among the placed logic cells of a level and the blocks it instantiates.

Reads structural Verilog netlists written without physical-only cells (the views' netlists). Each instance
is either a cell of the ASAP7 library, whose flavour is the suffix of its name (_R, _L, _SL), or an
instance of a block named with --block, whose own netlist is counted once per instance. Any other instance,
a block without a netlist, or a netlist with no cell fails the check, as does an SLVT share above the
limit (specification, Targets: SLVT at most 32% of cells).
"""
import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\]]*)\s*\(")
CELL = re.compile(r"^.+_ASAP7_75t_(R|L|SL)$")
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}


def count(path, blocks):
    """Cells by flavour, and instances by block, of the one module in a netlist."""
    cells = {name: 0 for name in FLAVOURS.values()}
    instances = {}
    unknown = []
    modules = 0
    with open(path) as stream:
        for line in stream:
            if line.startswith("module "):
                modules += 1
            match = INSTANCE.match(line)
            if not match or match.group(1) in KEYWORDS:
                continue
            master = match.group(1)
            flavour = CELL.match(master)
            if flavour:
                cells[FLAVOURS[flavour.group(1)]] += 1
            elif master in blocks:
                instances[master] = instances.get(master, 0) + 1
            else:
                unknown.append(f"{master} {match.group(2)}")
    if modules != 1:
        raise ValueError(f"{path}: {modules} modules, expected one")
    if unknown:
        raise ValueError(f"{path}: {len(unknown)} instances of neither a cell nor a named block, first {unknown[0]}")
    if not sum(cells.values()):
        raise ValueError(f"{path}: no cell of the library")
    return cells, instances


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("top", help="the level's netlist")
    parser.add_argument("--block", action="append", default=[], metavar="NAME=NETLIST",
                        help="a block that the level instantiates, and its netlist")
    parser.add_argument("--max-slvt-pct", type=float, required=True)
    args = parser.parse_args()

    try:
        blocks = dict(entry.split("=", 1) for entry in args.block)
        top_cells, instances = count(args.top, blocks)
        totals = dict(top_cells)
        print(f"{args.top}: " + ", ".join(f"{name} {top_cells[name]}" for name in FLAVOURS.values()))
        for name, netlist in blocks.items():
            if name not in instances:
                raise ValueError(f"{args.top}: no instance of block {name}")
            block_cells, inner = count(netlist, {})
            print(f"{netlist}: " + ", ".join(f"{flavour} {block_cells[flavour]}" for flavour in FLAVOURS.values())
                  + f", {instances[name]} instances")
            for flavour, number in block_cells.items():
                totals[flavour] += number * instances[name]
    except (OSError, ValueError) as error:
        print(f"FAIL the check could not run: {error}")
        return 1

    total = sum(totals.values())
    for flavour in FLAVOURS.values():
        print(f"{flavour}: {totals[flavour]} of {total} cells, {100.0 * totals[flavour] / total:.3f}%")
    share = 100.0 * totals["SLVT"] / total
    if share > args.max_slvt_pct:
        print(f"FAIL SLVT share {share:.3f}% above {args.max_slvt_pct}%")
        return 1
    print(f"PASS SLVT share {share:.3f}% within {args.max_slvt_pct}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
