#!/usr/bin/env python3
"""Faulty copies of real inputs, one for each of the project's own checks,
which must then fail. The database faults run in OpenROAD's Python:
openroad -python -exit tests/check_faults.py FAULT ARGUMENTS...
"""

import re
import sys
from pathlib import Path


def cut_chain(netlist, report, chain, out):
    """Ties low the scan input of the last flop of one chain in the report."""
    last = None
    for line in Path(report).read_text().splitlines()[1:]:
        fields = line.split()
        if fields and fields[0] == chain:
            last = fields[-1].replace("\\", "")
    if last is None:
        sys.exit(f"check_faults: chain {chain} is not in {report}")
    text = Path(netlist).read_text()
    start = re.search(r"\s\\?" + re.escape(last) + r"\s*\(", text)
    if start is None:
        sys.exit(f"check_faults: {last} is not in {netlist}")
    end = text.index(");", start.end())
    body, count = re.subn(r"\.SCD\([^()]*\)", ".SCD(1'b0)", text[start.end():end])
    if count != 1:
        sys.exit(f"check_faults: {last} has {count} scan inputs")
    Path(out).write_text(text[:start.end()] + body + text[end:])
    print(f"check_faults: chain {chain} cut at the scan input of {last}")


def no_reset(rtl, signal, out):
    """Drops the reset value of one register from an RTL file."""
    lines = Path(rtl).read_text().splitlines(keepends=True)
    kept = [line for line in lines if not re.fullmatch(rf"\s*{re.escape(signal)} <= 1'b0;\s*", line)]
    if len(lines) - len(kept) != 1:
        sys.exit(f"check_faults: {signal} has {len(lines) - len(kept)} reset lines in {rtl}")
    Path(out).write_text("".join(kept))
    print(f"check_faults: {signal} has no reset value in {out}")


def late_sink(tree, pattern, delay, out):
    """Makes the first clock sink whose name holds pattern later by delay ns."""
    rows = [line.rstrip("\n").split("\t") for line in Path(tree).read_text().splitlines()]
    for row in rows:
        if row[2] in ("flop", "macro") and pattern in row[0]:
            row[4:8] = [f"{float(value) + float(delay):.6f}" for value in row[4:8]]
            Path(out).write_text("".join("\t".join(row) + "\n" for row in rows))
            print(f"check_faults: {row[0]} arrives {delay} ns late")
            return
    sys.exit(f"check_faults: no sink like {pattern} in {tree}")


def clock_slew(sdc, limit, out):
    """A copy of the constraints with a slew limit on the clock paths."""
    text = Path(sdc).read_text()
    Path(out).write_text(text + f"\nset_max_transition {limit} -clock_path [all_clocks]\n")
    print(f"check_faults: {out} limits the clock slew to {limit} ns")


def heavy_net(spef, factor, out, endpoint):
    """Multiplies the capacitance of the first net that a cell output (X, Y
    or Q, so not a tie cell) drives into a flop's D pin of a top-level
    register of the block; writes that pin's name, through the SPEF's name
    map, to endpoint."""
    lines = Path(spef).read_text().splitlines(keepends=True)
    names = {}
    for line in lines:
        if line.startswith("*D_NET "):
            break
        match = re.match(r"(\*\d+) (\S+)$", line.strip())
        if match:
            names[match.group(1)] = match.group(2)
    start = None
    driven = False
    instance = None
    for index, line in enumerate(lines):
        if line.startswith("*D_NET "):
            start, driven, instance = index, False, None
        elif line.startswith("*END"):
            if start is not None and driven and instance:
                break
            start = None
        elif start is not None and re.match(r"\*I \S+:(X|Y|Q) O", line):
            driven = True
        match = re.match(r"\*I (\S+):D I ", line)
        if start is not None and match and instance is None:
            name = names.get(match.group(1), match.group(1)).replace("\\", "")
            if "/" not in name and "|" not in name:
                instance = name
    else:
        sys.exit(f"check_faults: no net from a cell output into a D pin in {spef}")
    name, total = lines[start].split()[1:3]
    lines[start] = f"*D_NET {name} {float(total) * factor:g}\n"
    index = start + 1
    section = None
    while not lines[index].startswith("*END"):
        if lines[index].startswith("*"):
            section = lines[index].split()[0]
        elif section == "*CAP" and lines[index].strip():
            fields = lines[index].split()
            fields[-1] = f"{float(fields[-1]) * factor:g}"
            lines[index] = " ".join(fields) + "\n"
        index += 1
    Path(out).write_text("".join(lines))
    Path(endpoint).write_text(f"{instance}/D\n")
    print(f"check_faults: net {names.get(name, name)} into {instance}/D carries {factor} times its capacitance")


def delay_cells(database, share, out):
    """Adds unconnected sg13g2_dlygate4sd3_1 cells, named as hold repair
    names its buffers, until they reach share percent of the cell area."""
    import odb

    db = odb.dbDatabase.create()
    odb.read_db(db, database)
    block = db.getChip().getBlock()
    master = db.findMaster("sg13g2_dlygate4sd3_1")
    dbu2 = block.getDefUnits() ** 2
    cells = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in block.getInsts()
                if inst.getMaster().isCore() and not inst.getMaster().getName().startswith(("sg13g2_fill", "sg13g2_decap"))) / dbu2
    size = master.getWidth() * master.getHeight() / dbu2
    count = int(cells * float(share) / 100 / (1 - float(share) / 100) / size) + 1
    for index in range(count):
        odb.dbInst_create(block, master, f"hold{900000 + index}")
    odb.write_db(db, out)
    print(f"check_faults: {count} delay cells added to {database}")


def move_slice(database, instance, offset, out):
    """Moves one slice west by offset um."""
    import odb

    db = odb.dbDatabase.create()
    odb.read_db(db, database)
    block = db.getChip().getBlock()
    inst = block.findInst(instance)
    if inst is None:
        sys.exit(f"check_faults: no {instance} in {database}")
    x, y = inst.getLocation()
    inst.setPlacementStatus("PLACED")
    inst.setLocation(x - int(float(offset) * block.getDefUnits()), y)
    inst.setPlacementStatus("FIRM")
    odb.write_db(db, out)
    print(f"check_faults: {instance} moved {offset} um west")


def drop_cluster(database, cluster, out):
    """Removes one cluster of spare cells and its tie nets."""
    import odb

    db = odb.dbDatabase.create()
    odb.read_db(db, database)
    block = db.getChip().getBlock()
    cells = [inst for inst in block.getInsts() if inst.getName().startswith(f"spare_{cluster}_")]
    if not cells:
        sys.exit(f"check_faults: no cluster {cluster} in {database}")
    nets = {iterm.getNet() for inst in cells for iterm in inst.getITerms()
            if iterm.getNet() is not None and iterm.getNet().getName().startswith(f"spare_{cluster}_")}
    for net in nets:
        net.setDoNotTouch(False)
    for inst in cells:
        inst.setDoNotTouch(False)
        odb.dbInst_destroy(inst)
    for net in nets:
        odb.dbNet_destroy(net)
    odb.write_db(db, out)
    print(f"check_faults: {len(cells)} cells of spare cluster {cluster} removed")


def open_pin(database, instance, pin, out):
    """Disconnects one pin of an instance from its net."""
    import odb

    db = odb.dbDatabase.create()
    odb.read_db(db, database)
    block = db.getChip().getBlock()
    inst = block.findInst(instance)
    iterm = inst.findITerm(pin) if inst is not None else None
    if iterm is None or iterm.getNet() is None:
        sys.exit(f"check_faults: {instance}/{pin} is not connected in {database}")
    net = iterm.getNet().getName()
    iterm.disconnect()
    odb.write_db(db, out)
    print(f"check_faults: {instance}/{pin} disconnected from {net}")


def taller_die(database, rows, out):
    """Raises the north edge of the die by whole rows."""
    import odb

    db = odb.dbDatabase.create()
    odb.read_db(db, database)
    block = db.getChip().getBlock()
    die = block.getDieArea()
    step = int(rows) * block.getRows()[0].getSite().getHeight()
    block.setDieArea(odb.Rect(die.xMin(), die.yMin(), die.xMax(), die.yMax() + step))
    odb.write_db(db, out)
    print(f"check_faults: die {step / block.getDefUnits():.2f} um taller")


def extra_shape(gds, cell, layer, out):
    """Adds a 1 um square beside one cell's layout on one layer (LAYER/DATATYPE)."""
    import klayout.db as db

    layout = db.Layout()
    layout.read(gds)
    if not layout.has_cell(cell):
        sys.exit(f"check_faults: no cell {cell} in {gds}")
    target = layout.cell(cell)
    number, datatype = (int(value) for value in layer.split("/"))
    box = target.bbox()
    size = int(round(1.0 / layout.dbu))
    target.shapes(layout.layer(number, datatype)).insert(db.Box(box.right + size, box.bottom, box.right + 2 * size, box.bottom + size))
    layout.write(out)
    print(f"check_faults: {cell} holds a square on {layer} beside its layout in {out}")


def wrong_net(table, out, row_out):
    """Moves the first spare input of a change's table onto the net of the
    next input row that names another net."""
    lines = Path(table).read_text().splitlines(keepends=True)
    rows = [(index, line.rstrip("\n").split("\t")) for index, line in enumerate(lines)
            if line.strip() and not line.startswith("#") and not line.startswith("instance\t")]
    inputs = [(index, fields) for index, fields in rows if len(fields) == 4 and fields[2] != "-"]
    spares = [(index, fields) for index, fields in inputs if fields[0].startswith("spare_")]
    if not spares:
        sys.exit(f"check_faults: no spare input in {table}")
    index, fields = spares[0]
    others = [other for _, other in inputs if other[3] != fields[3]]
    if not others:
        sys.exit(f"check_faults: no other net in {table}")
    instance, pin, old, new = fields
    lines[index] = "\t".join([instance, pin, old, others[0][3]]) + "\n"
    Path(out).write_text("".join(lines))
    Path(row_out).write_text(f"({instance}/{pin}): on {new}, not {others[0][3]}\n")
    print(f"check_faults: {instance}/{pin} put on {others[0][3]}, not {new}, in line {index + 1} of the table")


FAULTS = {
    "cut-chain": cut_chain,
    "no-reset": no_reset,
    "late-sink": late_sink,
    "clock-slew": clock_slew,
    "heavy-net": lambda spef, factor, out, endpoint: heavy_net(spef, float(factor), out, endpoint),
    "delay-cells": delay_cells,
    "move-slice": move_slice,
    "drop-cluster": drop_cluster,
    "open-pin": open_pin,
    "taller-die": taller_die,
    "extra-shape": extra_shape,
    "wrong-net": wrong_net,
}

if len(sys.argv) < 2 or sys.argv[1] not in FAULTS:
    sys.exit(f"check_faults: give one of {', '.join(FAULTS)}")
FAULTS[sys.argv[1]](*sys.argv[2:])
