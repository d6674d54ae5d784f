"""Hold a placed level and its flow settings to the floorplan and scan targets.

Run with OpenROAD's Python: openroad -python -exit scripts/check_floorplan.py LEVEL DATABASE VARS
where VARS is the vars.sh that ORFS wrote for the level.
"""

import argparse
import re
import shlex
import sys

import odb

# the specification's targets
TARGETS = {
    "nlm_slice": {
        "utilisation_pct": (58.0, 2.0),
        "max_routing_layer": "Metal4",
        "supply_pin_layers": {"Metal5"},
        "pin_sides": [(r".*", "south")],
        "chains": {"clk_pix": 2, "clk_ring": 1},
    },
    "nlm_top": {
        "outline_um": ((2960.0, 1460.0), 0.03),
        "max_routing_layer": "Metal5",
        "supply_pin_layers": {"TopMetal1", "TopMetal2"},
        "pin_sides": [
            (r"s_axis_.*", "west"),
            (r"m_axis_.*", "east"),
            (r"(ring_.*|clk_ring|rst_ring_n)", "north"),
            (r"(clk_pix|rst_pix_n|scan_en|test_mode|scan_in.*|scan_out.*)", "south"),
        ],
        "clock_middle": ("clk_pix", 0.05),
        "sram_orient": "MX",
        "slices": ["u_slice0", "u_slice1", "u_slice2", "u_slice3"],
        "channel_um": 40.0,
        "chains": {"clk_pix": 1, "clk_ring": 1},
    },
}

failures = []


def check(condition, text):
    print(("ok   " if condition else "FAIL ") + text)
    if not condition:
        failures.append(text)


def read_vars(path):
    values = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("export "):
                words = shlex.split(line[len("export "):])
                if words and "=" in words[0]:
                    name, value = words[0].split("=", 1)
                    values[name] = value
    return values


def um(block, value):
    return value / block.getDefUnits()


def edge_of(box, die):
    sides = []
    if box.yMin() == die.yMin():
        sides.append("south")
    if box.yMax() == die.yMax():
        sides.append("north")
    if box.xMin() == die.xMin():
        sides.append("west")
    if box.xMax() == die.xMax():
        sides.append("east")
    return sides


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def loads(net):
    return [iterm for iterm in net.getITerms() if iterm.isInputSignal()]


def is_buffer(inst):
    return inst.getMaster().getName().startswith("sg13g2_buf_")


def is_scan_flop(inst):
    return inst.getMaster().findMTerm("SCD") is not None


# spare flops stay off the chains and the enable until a change uses them
def is_flop(inst):
    master = inst.getMaster()
    spare = inst.getName().startswith("spare_")
    return master.findMTerm("CLK") is not None and master.findMTerm("D") is not None and not spare


def clock_root(iterm):
    net = iterm.getNet()
    for _ in range(64):
        if net is None:
            return None
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return bterm.getName()
        source = driver(net)
        if source is None:
            return None
        inst = source.getInst()
        through = inst.findITerm("CLK")
        if through is None:
            inputs = [pin for pin in inst.getITerms() if pin.isInputSignal()]
            if len(inputs) != 1:
                return None
            through = inputs[0]
        net = through.getNet()
    return None


def follow(net):
    """The scan inputs and scan outputs that a chain net reaches, through buffers."""
    reached = []
    pending = [net]
    while pending:
        current = pending.pop()
        for bterm in current.getBTerms():
            if bterm.getIoType() == "OUTPUT" and bterm.getName().startswith("scan_out"):
                reached.append(("port", bterm.getName()))
        for iterm in loads(current):
            inst = iterm.getInst()
            name = iterm.getMTerm().getName()
            if inst.getMaster().isBlock():
                if name.startswith("scan_in"):
                    reached.append(("macro", f"{inst.getName()}/{name}"))
            elif is_buffer(inst):
                out = inst.findITerm("X").getNet()
                if out is not None:
                    pending.append(out)
            elif name == "SCD":
                reached.append(("flop", inst))
    return reached


def first_stage(flop, clock):
    net = flop.findITerm("D").getNet()
    if net is None or net.getBTerms():
        return True
    source = driver(net)
    if source is None:
        return True
    inst = source.getInst()
    if inst.getMaster().getName().startswith("sg13g2_tie"):
        return True
    return is_flop(inst) and clock_root(inst.findITerm("CLK")) != clock


def check_scan(block, targets):
    insts = block.getInsts()
    flops = [inst for inst in insts if is_flop(inst)]
    plain = [inst.getName() for inst in flops if not is_scan_flop(inst)]
    check(flops and not plain, f"scan: {len(flops)} flops, {len(plain)} without scan" + (f" ({plain[0]})" if plain else ""))

    enable = block.findBTerm("scan_en")
    enabled = set()
    if enable is not None:
        pending = [enable.getNet()]
        while pending:
            net = pending.pop()
            for iterm in loads(net):
                inst = iterm.getInst()
                if is_buffer(inst):
                    pending.append(inst.findITerm("X").getNet())
                elif iterm.getMTerm().getName() == "SCE":
                    enabled.add(inst.getName())
    missing = [inst.getName() for inst in flops if is_scan_flop(inst) and inst.getName() not in enabled]
    check(enable is not None and not missing, f"scan: every scan enable on scan_en ({len(missing)} not)")

    visited = set()
    per_clock = {}
    for bterm in sorted(block.getBTerms(), key=lambda term: term.getName()):
        if not re.fullmatch(r"scan_in(\[\d+\])?", bterm.getName()):
            continue
        name = bterm.getName()
        members = []
        clocks = set()
        ends = follow(bterm.getNet())
        while len(ends) == 1 and ends[0][0] == "flop":
            flop = ends[0][1]
            if flop.getName() in visited:
                break
            visited.add(flop.getName())
            members.append(flop)
            clocks.add(clock_root(flop.findITerm("CLK")))
            ends = follow(flop.findITerm("Q").getNet())
        end = ends[0] if len(ends) == 1 else None
        ok = end is not None and end[0] in ("port", "macro") and len(clocks) <= 1
        text = f"chain {name}: {len(members)} flops on {', '.join(sorted(c or '?' for c in clocks)) or 'no clock'}"
        text += f", ends at {end[1]}" if end is not None and end[0] != "flop" else f", {len(ends)} ends"
        if members and first_stage(members[-1], next(iter(clocks))):
            ok = False
            text += f", last flop {members[-1].getName()} is a synchroniser's first stage"
        check(ok, text)
        for clock in clocks:
            per_clock[clock] = per_clock.get(clock, 0) + 1
    scan_flops = [inst for inst in flops if is_scan_flop(inst)]
    check(len(visited) == len(scan_flops), f"scan: {len(visited)} of {len(scan_flops)} scan flops on a chain")
    for clock, count in targets["chains"].items():
        check(per_clock.get(clock, 0) == count, f"scan: {per_clock.get(clock, 0)} chains with flops on {clock}, target {count}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=sorted(TARGETS))
    parser.add_argument("database")
    parser.add_argument("vars", help="the flow's variables, as ORFS writes them")
    args = parser.parse_args()
    targets = TARGETS[args.level]

    settings = read_vars(args.vars)
    path = args.database
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    tech = db.getTech()
    die = block.getDieArea()
    core = block.getCoreArea()
    print(f"{args.level}: {path}")

    # outline and utilisation
    width, height = um(block, die.dx()), um(block, die.dy())
    if "outline_um" in targets:
        (want_w, want_h), tolerance = targets["outline_um"]
        check(abs(width - want_w) <= tolerance * want_w and abs(height - want_h) <= tolerance * want_h,
              f"outline {width:.1f} x {height:.1f} um, target {want_w:.0f} x {want_h:.0f} within {tolerance:.0%}")
    if "utilisation_pct" in targets:
        # The target holds for the routed level. At placement the clock tree
        # and the later repairs are still to come, so the cells without
        # buffers and ties are counted with the flow's allowance for them.
        want, tolerance = targets["utilisation_pct"]
        dbu2 = block.getDefUnits() ** 2
        core_cells = [inst.getMaster() for inst in block.getInsts() if inst.getMaster().isCore()]
        cells = sum(master.getWidth() * master.getHeight() for master in core_cells) / dbu2
        logic = sum(master.getWidth() * master.getHeight() for master in core_cells
                    if not master.getName().startswith(("sg13g2_buf_", "sg13g2_tie"))) / dbu2
        allowance = float(settings.get("NLM_REPAIR_ALLOWANCE", "0"))
        area = core.dx() * core.dy() / dbu2
        utilisation = 100.0 * logic * (1.0 + allowance) / area
        check(abs(utilisation - want) <= tolerance,
              f"utilisation {utilisation:.1f}% when routed ({logic:.0f} um2 without buffers and ties, "
              f"allowance {allowance:g}, of {area:.0f} um2), {100.0 * cells / area:.1f}% as placed, "
              f"target {want:.0f} +- {tolerance:.0f}")
        check(settings.get("NLM_UTILIZATION") == f"{want:g}",
              f"flow sizes the core for {settings.get('NLM_UTILIZATION')}%")

    # pins
    wrong = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        want = next((side for pattern, side in targets["pin_sides"] if re.fullmatch(pattern, name)), None)
        boxes = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
        if not boxes:
            wrong.append(f"{name} unplaced")
            continue
        sides = edge_of(boxes[0], die)
        if want not in sides:
            wrong.append(f"{name} on {'/'.join(sides) or 'no edge'}, not {want}")
    check(not wrong, f"pin sides: {len(wrong)} wrong" + (f" ({'; '.join(wrong[:3])})" if wrong else ""))
    if "clock_middle" in targets:
        name, tolerance = targets["clock_middle"]
        box = block.findBTerm(name).getBBox()
        offset = abs((box.xMin() + box.xMax()) / 2 - (die.xMin() + die.xMax()) / 2) / die.dx()
        check(offset <= tolerance, f"{name} {offset:.1%} of the width from the middle of the edge")

    # routing layers
    top = targets["max_routing_layer"]
    check(settings.get("MAX_ROUTING_LAYER") == top, f"flow routes signals up to {settings.get('MAX_ROUTING_LAYER')}, target {top}")
    top_level = tech.findLayer(top).getRoutingLevel()
    high = [bterm.getName() for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")
            for pin in bterm.getBPins() for box in pin.getBoxes() if box.getTechLayer().getRoutingLevel() > top_level]
    check(not high, f"no signal pin above {top}" + (f" ({high[0]})" if high else ""))
    supplies = {box.getTechLayer().getName() for bterm in block.getBTerms() if bterm.getSigType() in ("POWER", "GROUND")
                for pin in bterm.getBPins() for box in pin.getBoxes()}
    check(supplies and supplies <= targets["supply_pin_layers"],
          f"supply pins on {', '.join(sorted(supplies)) or 'nothing'}, target {', '.join(sorted(targets['supply_pin_layers']))}")

    # macros and keep-outs
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    if "sram_orient" in targets:
        srams = [inst for inst in macros if inst.getMaster().getName().startswith("RM_IHPSG13")]
        wrong = [inst.getName() for inst in srams if inst.getOrient() != targets["sram_orient"]]
        check(len(srams) == 8 and not wrong, f"{len(srams)} SRAMs, {len(wrong)} not in {targets['sram_orient']}")
        bare = [inst.getName() for inst in srams if inst.getHalo() is None and not any(
            blockage.getInstance() is not None and blockage.getInstance().getName() == inst.getName()
            for blockage in block.getBlockages())]
        check(not bare, f"every SRAM has a halo or a blockage of its own ({len(bare)} without)")
    if "slices" in targets:
        slices = [block.findInst(name) for name in targets["slices"]]
        check(all(slices), "four slices " + ", ".join(targets["slices"]))
        if all(slices):
            boxes = [inst.getBBox() for inst in slices]
            row = all(box.yMax() == boxes[0].yMax() for box in boxes) and boxes[0].yMax() >= core.yMax() - 50 * block.getDefUnits()
            check(row, "slices in a row along the north edge")
            gaps = [um(block, boxes[i + 1].xMin() - boxes[i].xMax()) for i in range(3)]
            check(all(abs(gap - targets["channel_um"]) < 0.5 for gap in gaps),
                  "channels " + ", ".join(f"{gap:.1f}" for gap in gaps) + f" um, target {targets['channel_um']:.0f}")
            hard = [blockage.getBBox() for blockage in block.getBlockages() if not blockage.isSoft()]
            open_channels = []
            for i in range(3):
                left, right = boxes[i].xMax(), boxes[i + 1].xMin()
                middle = (boxes[i].yMin() + boxes[i].yMax()) // 2
                if not any(box.xMin() <= left and box.xMax() >= right and box.yMin() <= middle <= box.yMax() for box in hard):
                    open_channels.append(f"{targets['slices'][i]}-{targets['slices'][i + 1]}")
            check(not open_channels, "channels between the slices kept free of cells" +
                  (f" (open: {', '.join(open_channels)})" if open_channels else ""))

    check_scan(block, targets)

    print(f"check_floorplan {args.level}: " + ("FAIL" if failures else "pass"))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
