#!/usr/bin/env python3
"""Check that the top's GDS holds the layout of every slice and SRAM that
its database places, or write a copy of the GDS without one of them.

    views_gds.py check GDS MACROS
    views_gds.py drop GDS MACROS INSTANCE OUT

MACROS is the table that scripts/views_top.tcl writes from the database:
instance, master, orientation and bounding box in um, one line each.
"""

import argparse
import re
import sys

import klayout.db as db

TOP = "nlm_top"
# the SRAMs' GDS reaches 0.225 um past their LEF outline
TOLERANCE_UM = 1.0
# empty frame cells that the kit's SRAM layouts hold themselves, as the
# platform's GDS_ALLOW_EMPTY names them
KIT_EMPTY = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr"
                       r"|POWER_ramtap|TAP|TAP_LR)")
# DEF orientations as KLayout writes its transformations
ORIENTATIONS = {"R0": "r0", "R90": "r90", "R180": "r180", "R270": "r270",
                "MX": "m0", "MY": "m90", "MXR90": "m45", "MYR90": "m135"}


def read_macros(path):
    macros = []
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 7:
                raise ValueError(f"{path}: unreadable line {line.strip()[:80]}")
            name, master, orient = fields[:3]
            macros.append((name, master, orient, [float(value) for value in fields[3:]]))
    if not macros:
        raise ValueError(f"{path} lists no macro")
    return macros


def read_layout(path):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1 or tops[0].name != TOP:
        raise ValueError(f"{path}: top cells {[cell.name for cell in tops]}, not {TOP} alone")
    return layout, tops[0]


def placed(layout, top, masters):
    """References in the top cell to the masters, with their boxes in um."""
    found = []
    for inst in top.each_inst():
        if inst.cell.name in masters:
            box = inst.bbox()
            found.append((inst, inst.cell, [box.left * layout.dbu, box.bottom * layout.dbu,
                                            box.right * layout.dbu, box.top * layout.dbu]))
    return found


def matches(box, other):
    return all(abs(a - b) <= TOLERANCE_UM for a, b in zip(box, other))


def orientation(inst):
    return inst.trans.to_s().split()[0]


def check(args):
    failed = 0

    def item(ok, text):
        nonlocal failed
        print(("PASS " if ok else "FAIL ") + text, flush=True)
        failed += not ok

    try:
        macros = read_macros(args.macros)
        layout, top = read_layout(args.gds)
    except (OSError, RuntimeError, ValueError) as error:
        item(False, f"views-gds cannot run: {error}")
        return 1

    references = placed(layout, top, {master for _, master, _, _ in macros})
    for name, master, orient, box in macros:
        hits = [(inst, cell) for inst, cell, gds_box in references
                if cell.name == master and matches(box, gds_box) and orientation(inst) == ORIENTATIONS.get(orient)]
        if len(hits) != 1:
            item(False, f"gds/{name}: {len(hits)} references to {master} {orient} at ({box[0]:.2f}, {box[1]:.2f}) um")
            continue
        cell = hits[0][1]
        layers = sum(not cell.shapes(layer).is_empty() for layer in layout.layer_indexes())
        item(cell.child_cells() + layers > 0, f"gds/{name}: {master} {orient} at ({box[0]:.2f}, {box[1]:.2f}) um, "
                                               f"{cell.child_cells()} child cells, shapes on {layers} layers")
    empty = [cell.name for cell in layout.each_cell() if cell.is_empty() and not KIT_EMPTY.fullmatch(cell.name)]
    item(not empty, f"gds/cells: {layout.cells()} cells, {len(empty)} without layout"
                    + (f" ({', '.join(sorted(empty)[:3])})" if empty else ""))
    item(len(references) == len(macros),
         f"gds/references: {len(references)} slice and SRAM references in {TOP}, {len(macros)} placed in the database")
    print(f"views-gds: {'FAIL' if failed else 'PASS'} ({args.gds})")
    return 1 if failed else 0


def drop(args):
    macros = {name: (master, box) for name, master, _, box in read_macros(args.macros)}
    if args.instance not in macros:
        raise SystemExit(f"views-gds: {args.instance} is not in {args.macros}")
    master, box = macros[args.instance]
    layout, top = read_layout(args.gds)
    hits = [inst for inst, cell, gds_box in placed(layout, top, {master}) if matches(box, gds_box)]
    if len(hits) != 1:
        raise SystemExit(f"views-gds: {len(hits)} references to {master} for {args.instance}")
    hits[0].delete()
    layout.write(args.out)
    print(f"views-gds: {args.out} without the reference to {master} of {args.instance}")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    checking = commands.add_parser("check")
    checking.add_argument("gds")
    checking.add_argument("macros")
    dropping = commands.add_parser("drop")
    dropping.add_argument("gds")
    dropping.add_argument("macros")
    dropping.add_argument("instance")
    dropping.add_argument("out")
    args = parser.parse_args()
    return check(args) if args.command == "check" else drop(args)


if __name__ == "__main__":
    sys.exit(main())
