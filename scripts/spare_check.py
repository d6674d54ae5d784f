"""Spare cells of each level: the mix in every cluster, their ties, open
outputs and clock pins, and the distance from every register to the
nearest cluster. A level changed on its metal layers gives the change's
table of connections: the spares that it names are held to it, and every
other spare to the rules above. A level changed more than once gives the
tables of its changes in their order.

openroad -python -exit scripts/spare_check.py [--limit UM] [--report FILE] [--used LEVEL=TABLE ...] LEVEL=DATABASE,VARS ...
"""

import argparse
import math
import re
import shlex
import sys
from collections import Counter, defaultdict

import odb

PREFIX = "spare_"
TIE = "sg13g2_tielo"
TIE_FANOUT = 8
CLUSTER = re.compile(r"^spare_(c\d+)_")


class Missing(Exception):
    pass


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


def read_mix(path):
    settings = read_vars(path)
    if "NLM_SPARE_MIX" not in settings or "NLM_SPARE_CLOCK" not in settings:
        raise Missing(f"{path} sets no NLM_SPARE_MIX or NLM_SPARE_CLOCK")
    words = settings["NLM_SPARE_MIX"].split()
    if not words or len(words) % 2:
        raise Missing(f"NLM_SPARE_MIX in {path} is not pairs of master and count: {settings['NLM_SPARE_MIX']}")
    mix = {words[index]: int(words[index + 1]) for index in range(0, len(words), 2)}
    return mix, settings["NLM_SPARE_CLOCK"], settings.get("NLM_SPARE_NEAREST_CLOCK") == "1"


class Line(tuple):
    """A row's place: the rank of its table among the level's tables and its
    line. It prints as the line, with the table when there are several."""

    def __new__(cls, rank, number, path=None):
        line = super().__new__(cls, (rank, number))
        line.path = path
        return line

    def __str__(self):
        return f"{self[1]} of {self.path}" if self.path else str(self[1])


def read_table(path, rank=0, named=False):
    """(instance, pin) -> (net in the released design, net after the change,
    line), with '-' for no net."""
    rows = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if fields == ["instance", "pin", "from", "to"]:
                continue
            if len(fields) != 4 or not all(fields):
                raise Missing(f"{path} line {number} is not instance, pin, from and to: {line.strip()}")
            instance, pin, old, new = fields
            if (instance, pin) in rows:
                raise Missing(f"{path} line {number} names {instance}/{pin} a second time")
            rows[(instance, pin)] = (old, new, Line(rank, number, path if named else None))
    if not rows:
        raise Missing(f"{path} holds no connection")
    return rows


def read_tables(paths):
    """The rows of a level's tables, applied in order. A later row on a pin
    that an earlier row moved must start from the net that the earlier row
    left it on, and the two rows become one from the released design's net."""
    rows = {}
    for rank, path in enumerate(paths):
        for key, (old, new, number) in read_table(path, rank, len(paths) > 1).items():
            if key in rows:
                first, moved, earlier = rows[key]
                if old != moved:
                    raise Missing(f"line {number} takes {'/'.join(key)} from {old}, but line {earlier} left it on {moved}")
                old = first
            rows[key] = (old, new, number)
    return rows


def listed(names, limit=8):
    names = list(names)
    return ", ".join(names[:limit]) + (f" and {len(names) - limit} more" if len(names) > limit else "")


def pin_name(iterm):
    return iterm.getInst().getName(), iterm.getMTerm().getName()


def center(inst, dbu):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu


def area(master, dbu):
    return master.getWidth() * master.getHeight() / dbu / dbu


def is_cell(master):
    if master.isBlock() or not master.isCore() or master.getType() in ("CORE_SPACER", "CORE_WELLTAP"):
        return False
    if master.getName().startswith(("sg13g2_fill", "sg13g2_decap")):
        return False
    return any(pin.getSigType() not in ("POWER", "GROUND") for pin in master.getMTerms())


def is_flop(master):
    return master.findMTerm("CLK") is not None and master.findMTerm("Q") is not None


def signal_pins(inst, output):
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        if (iterm.isOutputSignal() if output else iterm.isInputSignal()):
            yield iterm


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def clock_source(net):
    """The port that a net is fed from through single-input cells and the
    clock pins of clock gates."""
    for _ in range(100):
        if net is None:
            return None
        bterms = [bterm for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
        if bterms:
            return bterms[0].getName()
        source = driver(net)
        if source is None or source.getInst().getName().startswith(PREFIX):
            return None
        through = source.getInst().findITerm("CLK")
        if through is None:
            inputs = list(signal_pins(source.getInst(), False))
            if len(inputs) != 1:
                return None
            through = inputs[0]
        net = through.getNet()
    return None


def check_level(level, database, mix, clock, nearest_clock, limit, items, report, table=None, table_path=None):
    def item(ok, text):
        items.append((ok, f"spares/{level}/{text}"))

    db = odb.dbDatabase.create()
    odb.read_db(db, database)
    chip = db.getChip()
    if chip is None or chip.getBlock().getName() != level:
        raise Missing(f"{database} does not hold {level}")
    block = chip.getBlock()
    dbu = block.getDefUnits()

    clusters = defaultdict(list)
    registers = []
    cell_area = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if is_cell(master):
            cell_area += area(master, dbu)
        name = inst.getName()
        if name.startswith(PREFIX):
            match = CLUSTER.match(name)
            clusters[match.group(1) if match else "?"].append(inst)
        elif master.isSequential() and not master.isBlock():
            registers.append(inst)
    if not clusters:
        item(False, f"counts: no cell named {PREFIX}* in {database}")
        return
    if not registers:
        raise Missing(f"no register in {database}")

    roots = []
    if nearest_clock:
        for inst in registers:
            pin = inst.findITerm("CLK")
            root = clock_source(pin.getNet()) if pin is not None else None
            if root is not None:
                roots.append((*center(inst, dbu), root))

    def nearest_root(inst):
        x, y = center(inst, dbu)
        return min(roots, key=lambda entry: math.hypot(entry[0] - x, entry[1] - y))[2] if roots else None

    # mix and ties
    wrong_mix = []
    bad_inputs = []
    bad_outputs = []
    bad_clocks = []
    unpowered = []
    ties_short = []
    flops = 0
    positions = {}
    spare_area = 0.0
    kinds = Counter()
    for name, cells in sorted(clusters.items()):
        counts = Counter(inst.getMaster().getName() for inst in cells if inst.getMaster().getName() != TIE)
        kinds.update(inst.getMaster().getName() for inst in cells)
        if name == "?" or counts != Counter(mix):
            wrong_mix.append(f"{name}: {dict(counts)}")
        ties = [inst for inst in cells if inst.getMaster().getName() == TIE]
        inputs = 0
        for inst in cells:
            master = inst.getMaster()
            spare_area += area(master, dbu)
            for iterm in inst.getITerms():
                if iterm.getSigType() in ("POWER", "GROUND") and iterm.getNet() is None:
                    unpowered.append(f"{inst.getName()}/{iterm.getMTerm().getName()}")
            if master.getName() == TIE:
                continue
            for iterm in signal_pins(inst, False):
                pin = f"{inst.getName()}/{iterm.getMTerm().getName()}"
                net = iterm.getNet()
                if table is not None and pin_name(iterm) in table:
                    continue
                if is_flop(master) and iterm.getMTerm().getName() == "CLK":
                    flops += 1
                    expected = nearest_root(inst) if nearest_clock else clock
                    if clock_source(net) != expected:
                        bad_clocks.append(f"{pin} on {clock_source(net)}, not {expected}")
                    continue
                inputs += 1
                source = driver(net) if net is not None else None
                if source is None or source.getInst() not in ties:
                    bad_inputs.append(pin)
            for iterm in signal_pins(inst, True):
                net = iterm.getNet()
                if table is not None and pin_name(iterm) in table:
                    continue
                if net is not None and (len(net.getITerms()) > 1 or len(net.getBTerms()) > 0):
                    bad_outputs.append(f"{inst.getName()}/{iterm.getMTerm().getName()}")
        for tie in ties:
            net = tie.findITerm("L_LO").getNet()
            loads = [] if net is None else [iterm for iterm in net.getITerms() if iterm.isInputSignal()
                                             and (table is None or pin_name(iterm) not in table)]
            if len(loads) > TIE_FANOUT or any(iterm.getInst() not in cells for iterm in loads) or net.getBTerms():
                bad_inputs.append(f"{tie.getName()} drives {len(loads)} pins, not all of its cluster")
        if inputs > TIE_FANOUT * len(ties):
            ties_short.append(f"{name}: {inputs} inputs on {len(ties)} ties")
        points = [center(inst, dbu) for inst in cells]
        x = sum(point[0] for point in points) / len(points)
        y = sum(point[1] for point in points) / len(points)
        spread = max(math.hypot(px - x, py - y) for px, py in points)
        positions[name] = (x, y, spread, len(cells), sum(area(inst.getMaster(), dbu) for inst in cells))

    item(not wrong_mix, f"counts: {len(clusters)} clusters of {sum(mix.values())} cells and their ties"
         + (f", {len(wrong_mix)} with another mix, such as {wrong_mix[0]}" if wrong_mix else ""))
    outside = " outside the change's table" if table is not None else ""
    off_ties = sorted({pin.split("/")[0] for pin in bad_inputs if "/" in pin})
    spares = f" ({len(off_ties)} spares: {listed(off_ties)})" if off_ties else ""
    item(not bad_inputs and not ties_short, f"ties: every input{outside} on a tie cell of its cluster, at most {TIE_FANOUT} a tie"
         + (f", {len(bad_inputs)} pins not, such as {bad_inputs[0]}{spares}" if bad_inputs else "")
         + (f", {ties_short[0]}" if ties_short else ""))
    item(not bad_outputs, f"outputs: every output{outside} open"
         + (f", {len(bad_outputs)} connected: {listed(bad_outputs)}" if bad_outputs else ""))
    item(not unpowered, "supplies: every supply pin on a net"
         + (f", {len(unpowered)} not, such as {unpowered[0]}" if unpowered else ""))
    item(flops > 0 and not bad_clocks, f"clock: {flops} spare flops clocked from "
         + ("the clock of the nearest register" if nearest_clock else clock)
         + (f", {len(bad_clocks)} not, such as {bad_clocks[0]}" if bad_clocks else ""))

    # connections of the change
    used = []
    if table is not None:
        used = sorted({name for name, _ in table if name.startswith(PREFIX)})
        left = {old for old, _, _ in table.values()}
        wrong = []
        for (name, pin), (_, new, number) in sorted(table.items(), key=lambda pair: pair[1][2]):
            row = f"line {number} ({name}/{pin})"
            inst = block.findInst(name)
            iterm = inst.findITerm(pin) if inst is not None else None
            if iterm is None or iterm.getSigType() in ("POWER", "GROUND"):
                wrong.append(f"{row}: no such signal pin")
                continue
            net = iterm.getNet()
            actual = net.getName() if net is not None else "-"
            if actual != new:
                wrong.append(f"{row}: on {actual}, not {new}")
                continue
            if net is None:
                continue
            drivers = ["/".join(pin_name(other)) for other in net.getITerms() if other.isOutputSignal()]
            drivers += [bterm.getName() for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
            loads = [other for other in net.getITerms() if other.isInputSignal()]
            loads += [bterm for bterm in net.getBTerms() if bterm.getIoType() == "OUTPUT"]
            if iterm.isOutputSignal() and drivers != ["/".join(pin_name(iterm))]:
                wrong.append(f"{row}: {new} driven by {listed(drivers) or 'nothing'}, not by this pin alone")
            elif iterm.isOutputSignal() and not loads:
                wrong.append(f"{row}: {new} drives nothing")
            elif len(drivers) != 1:
                wrong.append(f"{row}: {new} has {len(drivers)} drivers")

        # A net that a used spare drives and that no row leaves was open or
        # new in the released design, so the table must name all its pins.
        for name in used:
            inst = block.findInst(name)
            for iterm in signal_pins(inst, True) if inst is not None else []:
                net = iterm.getNet()
                if net is None or net.getName() in left:
                    continue
                extra = ["/".join(pin_name(other)) for other in net.getITerms() if pin_name(other) not in table]
                if extra:
                    wrong.append(f"{net.getName()} from {name}/{iterm.getMTerm().getName()} also reaches {listed(extra)}, "
                                 "which the table does not name")

        clusters_used = sorted({CLUSTER.match(name).group(1) for name in used if CLUSTER.match(name)})
        item(not wrong, f"used: {len(used)} spares in {', '.join(clusters_used) or 'no cluster'} on the {len(table)} connections "
             f"of {table_path}, each output the only driver of its net" + (f", {len(wrong)} not: {listed(wrong, 4)}" if wrong else ""))

    widest = max(positions.items(), key=lambda pair: pair[1][2])
    item(widest[1][2] <= 50.0, f"spread: every cell within {widest[1][2]:.1f} um of its cluster's centre ({widest[0]}), at most 50")

    # reach
    far = []
    worst = (0.0, None)
    for inst in registers:
        rx, ry = center(inst, dbu)
        distance = min(math.hypot(rx - x, ry - y) for x, y, *_ in positions.values())
        if distance > worst[0]:
            worst = (distance, inst.getName())
        if distance > limit:
            far.append(inst.getName())
    item(not far, f"reach: {len(registers)} registers, farthest {worst[0]:.1f} um from a cluster ({worst[1]}), at most {limit:g}"
         + (f", {len(far)} beyond" if far else ""))

    share = 100.0 * spare_area / cell_area
    report.append(f"{level}: {len(clusters)} clusters, {sum(kinds.values())} cells, {spare_area:.0f} um2, "
                  f"{share:.2f}% of {cell_area:.0f} um2 of cells, from {database}")
    report.append("")
    report.append(f"{'master':<20} {'count':>6}")
    for master, count in sorted(kinds.items()):
        report.append(f"{master:<20} {count:>6}")
    report.append("")
    report.append(f"{'cluster':<8} {'x um':>8} {'y um':>8} {'cells':>6} {'um2':>7} {'spread um':>10}")
    for name, (x, y, spread, count, cluster_area) in sorted(positions.items()):
        report.append(f"{name:<8} {x:>8.1f} {y:>8.1f} {count:>6} {cluster_area:>7.1f} {spread:>10.1f}")
    report.append("")
    if table is not None:
        masters = {inst.getName(): inst.getMaster().getName() for cells in clusters.values() for inst in cells}
        unused = sum(1 for name, master in masters.items() if master != TIE and name not in used)
        report.append(f"{level}: {len(used)} spares used by the change in {table_path}, {unused} still unused")
        report.append("")
        report.append(f"{'spare':<24} {'master':<16} pins and their nets after the change")
        for name in used:
            pins = [f"{pin} {new}" for (inst, pin), (_, new, _) in sorted(table.items(), key=lambda pair: pair[1][2])
                    if inst == name]
            report.append(f"{name:<24} {masters.get(name, '?'):<16} {', '.join(pins)}")
        report.append("")
    print(f"spares/{level}: {len(clusters)} clusters, {spare_area:.0f} um2, {share:.2f}% of the cell area")
    if table is not None:
        print(f"spares/{level}: {len(used)} used by the change: {listed(used)}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("levels", nargs="+", help="LEVEL=DATABASE,VARS")
    parser.add_argument("--limit", type=float, default=150.0, help="farthest a register may be from a cluster, um")
    parser.add_argument("--report", help="the count by type and cluster, and the cluster positions")
    parser.add_argument("--used", action="append", default=[], metavar="LEVEL=TABLE",
                        help="a change's table of connections (instance, pin, from, to) on that level, "
                             "once for each change in their order")
    args = parser.parse_args()

    items = []
    report = ["Spare cells by level, type and cluster, written by scripts/spare_check.py", ""]
    tables = defaultdict(list)
    for argument in args.used:
        level, _, path = argument.partition("=")
        tables[level].append(path)
    for level in sorted(set(tables) - {argument.partition("=")[0] for argument in args.levels}):
        items.append((False, f"spares/{level}: a table of used spares, {' and '.join(tables[level])}, but no database of {level}"))
    for argument in args.levels:
        level, _, paths = argument.partition("=")
        database, _, vars_path = paths.partition(",")
        try:
            mix, clock, nearest_clock = read_mix(vars_path)
            table = read_tables(tables[level]) if level in tables else None
            check_level(level, database, mix, clock, nearest_clock, args.limit, items, report, table,
                        " and ".join(tables[level]) if level in tables else None)
        except (Missing, OSError) as error:
            items.append((False, f"spares/{level}: {error}"))
    for ok, text in items:
        print(("PASS " if ok else "FAIL ") + text)
    failed = not items or not all(ok for ok, _ in items)
    if args.report and not failed:
        with open(args.report, "w") as handle:
            handle.write("\n".join(report))
    print(f"spares: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


sys.exit(main())
