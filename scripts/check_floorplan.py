"""Hold a placed level and its flow settings to the floorplan and scan targets.

Run with OpenROAD's Python: openroad -python -exit scripts/check_floorplan.py LEVEL DATABASE VARS
where VARS is the vars.sh that ORFS wrote for the level. The top's chains
run through the slices, so the top needs --slice with the slice's database.
"""

import argparse
import math
import re
import shlex
import sys
import tomllib
from pathlib import Path

import odb

ROOT = Path(__file__).resolve().parent.parent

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
        "outline_um": (2959.68, 1670.76),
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
        "chains": {"clk_pix": 9, "clk_ring": 1},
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


# hold repair puts delay cells on the scan paths of a routed level
def is_buffer(inst):
    return inst.getMaster().getName().startswith(("sg13g2_buf_", "sg13g2_dlygate"))


def is_scan_flop(inst):
    return inst.getMaster().findMTerm("SCD") is not None


# Spare flops stay off the chains and the enable until a change takes
# their data pin off the tie, and then they count like any other flop.
def is_flop(inst):
    master = inst.getMaster()
    if master.findMTerm("CLK") is None or master.findMTerm("D") is None:
        return False
    if not inst.getName().startswith("spare_"):
        return True
    data = inst.findITerm("D").getNet()
    return data is not None and not re.fullmatch(r"spare_c\d+_low_\d+", data.getName())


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
                    reached.append(("macro", iterm))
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


def pin_name(iterm):
    return f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}"


def trace(bterm, visited, passed, slice_chains):
    """One chain from its scan_in port. A chain that enters a slice goes on
    from the scan output that the slice's own chain ends at."""
    members = []
    through = []
    clocks = set()
    last = None
    ends = follow(bterm.getNet())
    while len(ends) == 1:
        kind, item = ends[0]
        if kind == "flop":
            if item.getName() in visited:
                break
            visited.add(item.getName())
            members.append(item)
            last = item
            clocks.add(clock_root(item.findITerm("CLK")))
            ends = follow(item.findITerm("Q").getNet())
        elif kind == "macro" and slice_chains is not None:
            own = slice_chains.get(item.getMTerm().getName())
            if own is None or pin_name(item) in passed:
                break
            passed.add(pin_name(item))
            through.append((item, own))
            last = None
            clocks.add(clock_root(item.getInst().findITerm(own["clock"])))
            out = item.getInst().findITerm(own["end"])
            if out is None or out.getNet() is None:
                return members, through, clocks, last, [("open", f"{item.getInst().getName()}/{own['end']}")]
            ends = follow(out.getNet())
        else:
            break
    return members, through, clocks, last, ends


def slice_chains_of(path):
    """{scan_in pin: its chain's end, clock and flops} in the slice's own database."""
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    chains = {}
    for bterm in sorted(block.getBTerms(), key=lambda term: term.getName()):
        if not re.fullmatch(r"scan_in(\[\d+\])?", bterm.getName()):
            continue
        members, _, clocks, last, ends = trace(bterm, set(), set(), None)
        name = bterm.getName()
        end = ends[0][1] if len(ends) == 1 and ends[0][0] == "port" else None
        ok = bool(members) and end == name.replace("scan_in", "scan_out") and len(clocks) == 1 and None not in clocks
        text = f"slice chain {name}: {len(members)} flops on {', '.join(sorted(c or '?' for c in clocks)) or 'no clock'}, "
        text += f"ends at {end or f'{len(ends)} ends'}"
        if ok and first_stage(last, next(iter(clocks))):
            ok = False
            text += f", last flop {last.getName()} is a synchroniser's first stage"
        check(ok, text)
        if ok:
            chains[name] = {"end": end, "clock": next(iter(clocks)), "flops": len(members)}
    return chains


def check_scan(block, targets, slice_chains=None):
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
    passed = set()
    per_clock = {}
    for bterm in sorted(block.getBTerms(), key=lambda term: term.getName()):
        if not re.fullmatch(r"scan_in(\[\d+\])?", bterm.getName()):
            continue
        name = bterm.getName()
        members, through, clocks, last, ends = trace(bterm, visited, passed, slice_chains)
        end = ends[0] if len(ends) == 1 else None
        ok = end is not None and end[0] in ("port", "macro") and len(clocks) <= 1
        if slice_chains is not None:
            # at the top every chain leaves by the scan output of its own number
            ok = ok and end[0] == "port" and end[1] == name.replace("scan_in", "scan_out") and None not in clocks
        count = len(members) + sum(own["flops"] for _, own in through)
        text = f"chain {name}: {count} flops on {', '.join(sorted(c or '?' for c in clocks)) or 'no clock'}"
        if through:
            parts = [f"{len(members)} at the top"] if members else []
            parts += [f"{own['flops']} in {iterm.getInst().getName()} from {iterm.getMTerm().getName()}" for iterm, own in through]
            text += f" ({', '.join(parts)})"
        if end is None:
            text += f", {len(ends)} ends"
        elif end[0] == "open":
            text += f", open at {end[1]}"
        elif end[0] == "macro":
            text += f", ends at {pin_name(end[1])}"
        elif end[0] == "port":
            text += f", ends at {end[1]}"
        else:
            text += ", 1 ends"
        if last is not None and first_stage(last, next(iter(clocks))):
            ok = False
            text += f", last flop {last.getName()} is a synchroniser's first stage"
        check(ok, text)
        for clock in clocks:
            per_clock[clock] = per_clock.get(clock, 0) + 1
    scan_flops = [inst for inst in flops if is_scan_flop(inst)]
    check(len(visited) == len(scan_flops), f"scan: {len(visited)} of {len(scan_flops)} scan flops on a chain")
    if slice_chains is not None:
        slices = [inst for inst in insts if inst.getMaster().getName() == "nlm_slice"]
        wanted = len(slices) * len(slice_chains)
        check(slices and len(passed) == wanted, f"scan: {len(passed)} of {wanted} slice chains on a chain of the top")
    for clock, count in targets["chains"].items():
        check(per_clock.get(clock, 0) == count, f"scan: {per_clock.get(clock, 0)} chains with flops on {clock}, target {count}")


def die_area_limit(level):
    path = ROOT / "signoff" / f"{level}.limits.toml"
    if not path.exists():
        return None
    goals = tomllib.loads(path.read_text()).get("goal", [])
    return next((goal.get("max") for goal in goals if goal.get("figure") == "die_area_um2"), None)


def outline_from_settings(db, block, settings):
    """The outline that the floorplan step sizes from the macros' LEF and the
    flow's margins, on the site grid: the row of slices sets the width, and
    the slices, spine, SRAM block and margins stacked set the height."""
    names = ("NLM_EDGE", "NLM_CHANNEL", "NLM_SPINE", "NLM_BAND", "NLM_SOUTH")
    missing = [name for name in names if name not in settings]
    if missing:
        return None, f"the flow's settings lack {', '.join(missing)}"
    edge, channel, spine, band, south = (float(settings[name]) for name in names)
    dbu = block.getDefUnits()
    rows = block.getRows()
    slice_master = db.findMaster("nlm_slice")
    sram = db.findMaster("RM_IHPSG13_1P_512x64_c2_bm_bist")
    if not rows or slice_master is None or sram is None:
        return None, "no rows, slice or SRAM master in the database"
    site = rows[0].getSite()
    site_width, site_height = site.getWidth() / dbu, site.getHeight() / dbu
    slice_width, slice_height = slice_master.getWidth() / dbu, slice_master.getHeight() / dbu
    sram_height = sram.getHeight() / dbu
    width = math.ceil((4 * slice_width + 3 * channel + 2 * edge) / site_width - 1e-9) * site_width
    height = math.ceil((edge + slice_height + spine + 2 * sram_height + band + south) / site_height - 1e-9) * site_height
    return (width, height), (f"slices {slice_width:.2f} x {slice_height:.2f}, channels {channel:g}, edges {edge:g}, "
                             f"spine {spine:g}, SRAMs {sram_height:.2f} high, band {band:g}, south margin {south:g}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=sorted(TARGETS))
    parser.add_argument("database")
    parser.add_argument("vars", help="the flow's variables, as ORFS writes them")
    parser.add_argument("--slice", help="the slice's database, whose chains the top's run through")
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
        want_w, want_h = targets["outline_um"]
        dbu = block.getDefUnits()
        check(die.dx() == round(want_w * dbu) and die.dy() == round(want_h * dbu),
              f"outline {width:.2f} x {height:.2f} um, frozen at {want_w:.2f} x {want_h:.2f}")
        limit = die_area_limit(args.level)
        check(limit is not None and width * height <= limit,
              f"die area {width * height:.0f} um2, limit {limit if limit is not None else 'not found'}")
        derived, basis = outline_from_settings(db, block, settings)
        same = derived is not None and all(round(a * dbu) == round(b * dbu) for a, b in zip(derived, (want_w, want_h)))
        check(same, (f"flow sizes the outline to {derived[0]:.2f} x {derived[1]:.2f} um ({basis})" if derived
                     else f"flow's outline cannot be derived: {basis}"))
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

    slice_chains = None
    if args.level == "nlm_top":
        if args.slice:
            print(f"nlm_slice: {args.slice}")
            slice_chains = slice_chains_of(args.slice)
        else:
            check(False, "scan: the top's chains run through the slices, and no slice database was given")
            slice_chains = {}
    check_scan(block, targets, slice_chains)

    print(f"check_floorplan {args.level}: " + ("FAIL" if failures else "pass"))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
