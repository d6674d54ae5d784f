"""Read the hand-off abstracts back and hold them to their databases and to
the specification's pin sides and layers, and write the top's pin map.

Run with OpenROAD's Python:
openroad -python -exit scripts/views_lef.py TECH_LEF --top LEF DATABASE --slice LEF DATABASE [--rst FILE]
"""

import argparse
import re
import sys
from pathlib import Path

import odb

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_floorplan import TARGETS  # noqa: E402

# layers that the abstracts must block over the whole outline, and those of
# their supply pins
OBSTRUCTED = {"nlm_top": ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"],
              "nlm_slice": ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]}
SIDE_ORDER = ["north", "east", "south", "west"]

failures = []


def check(ok, text):
    print(("PASS " if ok else "FAIL ") + text, flush=True)
    if not ok:
        failures.append(text)


def edge_of(box, width, height):
    sides = []
    if box[1] == 0:
        sides.append("south")
    if box[3] == height:
        sides.append("north")
    if box[0] == 0:
        sides.append("west")
    if box[2] == width:
        sides.append("east")
    return sides


def lef_pins(master):
    """{pin: (direction, use, [(layer, box)])} of a LEF macro, boxes in dbu."""
    pins = {}
    for mterm in master.getMTerms():
        shapes = [(box.getTechLayer().getName(), (box.xMin(), box.yMin(), box.xMax(), box.yMax()))
                  for mpin in mterm.getMPins() for box in mpin.getGeometry()]
        pins[mterm.getName()] = (mterm.getIoType(), mterm.getSigType(), sorted(shapes))
    return pins


def database_pins(block):
    pins = {}
    for bterm in block.getBTerms():
        shapes = [(box.getTechLayer().getName(), (box.xMin(), box.yMin(), box.xMax(), box.yMax()))
                  for bpin in bterm.getBPins() for box in bpin.getBoxes()]
        pins[bterm.getName()] = sorted(shapes)
    return pins


def check_level(level, lib, database):
    master = lib.findMaster(level)
    check(master is not None, f"{level}/lef: the abstract holds the macro {level}")
    if master is None:
        return None
    width, height = master.getWidth(), master.getHeight()
    dbu = lib.getDbUnitsPerMicron()

    db = odb.dbDatabase.create()
    odb.read_db(db, database)
    block = db.getChip().getBlock()
    die = block.getDieArea()
    check(block.getName() == level and (die.dx(), die.dy()) == (width, height),
          f"{level}/size: {width / dbu:.2f} x {height / dbu:.2f} um, database {block.getName()} "
          f"{die.dx() / dbu:.2f} x {die.dy() / dbu:.2f} um")

    # every port of the database with the same shapes
    pins = lef_pins(master)
    ports = database_pins(block)
    missing = sorted(set(ports) - set(pins))
    extra = sorted(set(pins) - set(ports))
    moved = sorted(name for name in set(ports) & set(pins)
                   if [(layer, box) for layer, box in ports[name]] != pins[name][2])
    check(not missing and not extra and not moved,
          f"{level}/pins: {len(pins)} pins against {len(ports)} ports, {len(missing)} missing, {len(extra)} extra, "
          f"{len(moved)} with other shapes" + (f" ({(missing + extra + moved)[0]})" if missing or extra or moved else ""))

    # sides of the signal pins
    targets = TARGETS[level]
    wrong = []
    for name, (direction, use, shapes) in sorted(pins.items()):
        if use in ("POWER", "GROUND"):
            continue
        want = next((side for pattern, side in targets["pin_sides"] if re.fullmatch(pattern, name)), None)
        sides = edge_of(shapes[0][1], width, height) if shapes else []
        if want not in sides:
            wrong.append(f"{name} on {'/'.join(sides) or 'no edge'}, not {want}")
    check(not wrong, f"{level}/sides: {len(wrong)} pins off their side" + (f" ({'; '.join(wrong[:3])})" if wrong else ""))
    if "clock_middle" in targets:
        name, tolerance = targets["clock_middle"]
        box = pins[name][2][0][1]
        offset = abs((box[0] + box[2]) / 2 - width / 2) / width
        check(offset <= tolerance, f"{level}/clock: {name} {offset:.2%} of the width from the middle of its edge "
                                   f"(at most {tolerance:.0%})")

    # supply pins and obstructions
    supplies = {layer for name, (_, use, shapes) in pins.items() if use in ("POWER", "GROUND") for layer, _ in shapes}
    check(supplies and supplies <= targets["supply_pin_layers"],
          f"{level}/supply: pins on {', '.join(sorted(supplies)) or 'nothing'}, "
          f"specification {', '.join(sorted(targets['supply_pin_layers']))}")
    blocked = {}
    for box in master.getObstructions():
        blocked.setdefault(box.getTechLayer().getName(), []).append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    want = OBSTRUCTED[level]
    full = [layer for layer in want if any(box[0] <= 0 and box[1] <= 0 and box[2] >= width and box[3] >= height
                                           for box in blocked.get(layer, []))]
    others = sorted(set(blocked) - set(want))
    if level == "nlm_top":
        check(full == want and not others,
              f"{level}/obstructions: {', '.join(sorted(blocked))}; over the whole outline on {', '.join(full) or 'none'}")
    else:
        # the slice's abstract as views-slice wrote it and the top was built on it
        check(set(want) <= set(blocked) and not others, f"{level}/obstructions: {', '.join(sorted(blocked))}")
    if level == "nlm_top":
        check_antenna(level, master, block)
    return master, pins, dbu


def layout_antenna(block):
    """{port: (layer, gate area, diffusion area)} from the cells on each port's net."""
    by_net = {}
    for inst in block.getInsts():
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is None:
                continue
            mterm = iterm.getMTerm()
            gate = diffusion = 0.0
            if mterm.getIoType() in ("INPUT", "INOUT") and mterm.hasDefaultAntennaModel():
                gate = max(area for area, _ in mterm.getDefaultAntennaModel().getGateArea())
            diffusion = sum(area for area, _ in mterm.getDiffArea())
            areas = by_net.setdefault(net.getName(), [0.0, 0.0])
            areas[0] += gate
            areas[1] += diffusion
    ports = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        layers = {box.getTechLayer().getName() for bpin in bterm.getBPins() for box in bpin.getBoxes()}
        net = bterm.getNet()
        ports[bterm.getName()] = (min(layers), *by_net.get(net.getName() if net else None, (0.0, 0.0)))
    return ports


def lef_antenna(mterm):
    """([(layer, gate area)], [(layer, diffusion area)]) of an abstract's pin."""
    gates = []
    if mterm.hasDefaultAntennaModel():
        gates = [(layer.getName(), area) for area, layer in mterm.getDefaultAntennaModel().getGateArea()]
    return gates, [(layer.getName(), area) for area, layer in mterm.getDiffArea()]


def check_antenna(level, master, block):
    # the abstract's values are the layout's to their 5 decimals
    tolerance = 0.00001
    layout = layout_antenna(block)
    wrong = []
    gated = diffused = 0
    for name, (layer, gate, diffusion) in sorted(layout.items()):
        mterm = master.findMTerm(name)
        if mterm is None:
            wrong.append(f"{name} missing")
            continue
        gates, diffusions = lef_antenna(mterm)
        for kind, want, have in (("gate", gate, gates), ("diffusion", diffusion, diffusions)):
            expected = [(layer, want)] if want > 0 else []
            if len(have) != len(expected) or any(got_layer != layer or abs(got - want) > tolerance
                                                 for got_layer, got in have):
                shown = ", ".join(f"{value:.5f} on {where}" for where, value in have) or "none"
                wrong.append(f"{name} {kind} {shown}, layout {want:.5f} on {layer}")
        gated += gate > 0
        diffused += diffusion > 0
    check(gated > 0 and diffused > 0 and not wrong,
          f"{level}/antenna: {len(layout)} signal pins, {gated} reach a gate and {diffused} a diffusion in the layout, "
          f"{len(wrong)} differ in the abstract" + (f" ({'; '.join(wrong[:3])})" if wrong else ""))


def write_rst(path, master, pins, dbu):
    width, height = master.getWidth(), master.getHeight()
    rows = {side: [] for side in SIDE_ORDER}
    for name, (direction, use, shapes) in pins.items():
        if use in ("POWER", "GROUND"):
            continue
        layer, box = shapes[0]
        side = edge_of(box, width, height)[0]
        x, y = (box[0] + box[2]) / 2 / dbu, (box[1] + box[3]) / 2 / dbu
        along = x if side in ("north", "south") else y
        rows[side].append((along, name, direction.lower().replace("input", "in").replace("output", "out"), layer, x, y))
    lines = []
    for side in SIDE_ORDER:
        lines += [f"{side.capitalize()} edge", "~" * len(f"{side} edge"), ""]
        table = [("Pin", "Dir", "Layer", "x (um)", "y (um)")]
        table += [(f"``{name}``", direction, layer, f"{x:.2f}", f"{y:.2f}")
                  for _, name, direction, layer, x, y in sorted(rows[side])]
        widths = [max(len(row[column]) for row in table) for column in range(5)]
        rule = "  ".join("=" * width for width in widths)
        lines.append(rule)
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(table[0], widths)).rstrip())
        lines.append(rule)
        lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in table[1:]]
        lines += [rule, ""]
    Path(path).write_text("\n".join(lines))
    print(f"views-lef: pin map in {path}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("tech_lef")
    parser.add_argument("--top", nargs=2, required=True, metavar=("LEF", "DATABASE"))
    parser.add_argument("--slice", nargs=2, required=True, metavar=("LEF", "DATABASE"))
    parser.add_argument("--rst", help="write the top's pin map as reStructuredText tables")
    args = parser.parse_args()

    for path in [args.tech_lef, *args.top, *args.slice]:
        if not Path(path).is_file():
            check(False, f"views-lef cannot run: {path} is missing")
            return 1
    db = odb.dbDatabase.create()
    odb.read_lef(db, args.tech_lef)
    top = check_level("nlm_top", odb.read_lef(db, args.top[0]), args.top[1])
    check_level("nlm_slice", odb.read_lef(db, args.slice[0]), args.slice[1])
    if args.rst and top:
        write_rst(args.rst, *top)
    print(f"views-lef: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
