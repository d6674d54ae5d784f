#!/usr/bin/env python3
"""Clock report for chip integration: insertion delay and skew of clk_pix
and clk_ring per slice, per SRAM clock pin, for the top's own registers and
over both levels, timed flat on the routed databases in each mode.

Arrivals, skew and the credit for the common tree are those of the
project's clock report (scripts/clock_report.py), on the same network dumps.
"""

import argparse
import re
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import clock_report  # noqa: E402
import flat_design  # noqa: E402
from clock_report import insertion  # noqa: E402

MODES = {"func": "flow/nlm_top/func.sdc", "shift": "flow/nlm_top/shift.sdc"}
SESSIONS = [("func", "slow"), ("func", "typ"), ("func", "fast"), ("shift", "slow"), ("shift", "fast")]
CLOCKS = ["clk_pix", "clk_ring"]
# the typical corner is no sign-off corner of the flat checks; its SDC role
# is named in full
TYPICAL = {"name": "typ_1p20V_25C", "sram": "typ_1p20V_25C"}


def instances(netlist):
    """Slices and SRAMs that the top's netlist instantiates."""
    text = flat_design.need(netlist, "top netlist").read_text()
    slices = re.findall(r"^\s*nlm_slice\s+\\?(\S+)\s*\(", text, re.M)
    srams = re.findall(r"^\s*RM_IHPSG13_\w+\s+\\?(\S+)\s*\(", text, re.M)
    if not slices or not srams:
        raise flat_design.Missing(f"{netlist}: {len(slices)} slices and {len(srams)} SRAMs")
    return sorted(slices), sorted(srams)


def dump(top, slice_level, mode, corner, clock, work, threads):
    tree = work / f"{clock}_{mode}_{corner}.tsv"
    environment = flat_design.session_environment(top, slice_level, corner, mode, MODES[mode])
    if corner == "typ":
        environment["FLAT_ROLE"] = "typical"
    environment.update(CLOCK_PORT=clock, CLOCK_OUT=tree.resolve())
    flat_design.run_sta(flat_design.ROOT / "scripts/clock_tree.tcl", environment,
                        work / f"{clock}_{mode}_{corner}.log", threads, "clock_tree: ")
    return tree


def group_rows(root, pins, sinks, groups):
    """One row per group: sinks, entry, early, late, spread and skew."""
    everything = clock_report.subtree_summary(root, {pin.name for pin in sinks})
    rows = []
    for name, members in groups:
        early = min(insertion(pin, root)[1] for pin in members)
        late = max(insertion(pin, root)[0] for pin in members)
        if len(members) == 1:
            skew = clock_report.skew_against_all(members[0], pins, root, everything)
        else:
            skew, _ = clock_report.worst_skew(root, {pin.name for pin in members})
        entry = clock_report.entry_pin(pins, members) if name.startswith("u_slice") else None
        rows.append((name, len(members), insertion(entry, root)[0] if entry is not None else None, early, late,
                     late - early, skew))
    return rows


def analyse(clock, mode, corner, tree, slices, srams, report, verdict):
    root, pins = clock_report.read_tree(tree)
    sinks = [pin for pin in pins.values() if pin.kind in ("flop", "macro")]
    if not sinks:
        raise flat_design.Missing(f"{tree}: no clock sink")
    unclocked = [pin.name for pin in sinks if pin.late != pin.late or pin.early != pin.early]
    if unclocked:
        raise flat_design.Missing(f"{tree}: {len(unclocked)} sinks without arrival, such as {unclocked[0]}")
    for pin in sinks:
        pin.group = clock_report.group_of(pin)

    # every slice has registers on both clocks, and every SRAM a pixel clock pin
    found = {}
    for pin in sinks:
        found.setdefault(pin.group, []).append(pin)
    wanted = ["top"] + slices + (srams if clock == "clk_pix" else [])
    missing = [name for name in wanted if name not in found]
    label = f"{clock}/{mode}/{corner}"
    verdict.item(not missing, f"{label}: {len(sinks)} sinks, {len(found)} groups"
                              + (f", nothing reaches {', '.join(missing[:3])}" if missing else ""))

    order = [name for name in wanted if name in found] + sorted(set(found) - set(wanted))
    rows = group_rows(root, pins, sinks, [(name, found[name]) for name in order])
    worst = max(sinks, key=lambda pin: insertion(pin, root)[0])
    first = min(sinks, key=lambda pin: insertion(pin, root)[1])
    skew, pair = clock_report.worst_skew(root, {pin.name for pin in sinks})
    nominal = [sum(insertion(pin, root)) / 2 for pin in sinks]
    late = insertion(worst, root)[0]
    limits = ""
    if clock == "clk_pix":
        limits = (f"; specification's limits 4.6 and 0.6 ns: insertion {'within' if late <= 4.6 else 'OVER'}, "
                  f"skew {'within' if skew <= 0.6 else 'OVER'}")
    report += [f"{clock} {mode} {corner}: {len(sinks)} sinks, insertion {insertion(first, root)[1]:.3f} (early) to "
               f"{late:.3f} ns (late), mean {sum(nominal) / len(nominal):.3f} ns, skew {skew:.3f} ns{limits}",
               f"  latest {worst.name}, earliest {first.name}; skew between {pair[0]} and {pair[1]}", "",
               f"  {'group':<44} {'sinks':>6} {'entry':>7} {'early':>7} {'late':>7} {'spread':>7} {'skew':>7}"]
    for name, count, entry, early, late, spread, group_skew in rows:
        label_name = name if name != "top" else ("top registers" if clock == "clk_pix" else "top ring registers")
        entry_text = f"{entry:7.3f}" if entry is not None else f"{'':>7}"
        report.append(f"  {label_name:<44} {count:>6} {entry_text} {early:7.3f} {late:7.3f} {spread:7.3f} {group_skew:7.3f}")
    report.append(f"  {'both levels':<44} {len(sinks):>6} {'':>7} {insertion(first, root)[1]:7.3f} "
                  f"{insertion(worst, root)[0]:7.3f} {insertion(worst, root)[0] - insertion(first, root)[1]:7.3f} {skew:7.3f}")
    report.append("")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, help="sign-off folder or estimated views of nlm_top")
    parser.add_argument("--slice", required=True, help="sign-off folder or estimated views of nlm_slice")
    parser.add_argument("--work", required=True, type=Path, help="folder for the network dumps")
    parser.add_argument("--report", required=True, type=Path)
    parser.add_argument("--threads", type=int, default=3, help="sessions at once")
    parser.add_argument("--trees", type=Path, help="judge the dumps in this folder instead of timing again")
    args = parser.parse_args()
    args.work.mkdir(parents=True, exist_ok=True)
    verdict = clock_report.Verdict()
    report = ["Clock hand-off report: clk_pix and clk_ring from their ports to every register and SRAM clock pin, "
              "both levels timed flat", ""]

    try:
        top = flat_design.Level(args.top, "nlm_top")
        slice_level = flat_design.Level(args.slice, "nlm_slice")
        slices, srams = instances(top.netlist)
        report += [f"top: {top.origin}", f"slice: {slice_level.origin}",
                   "times in ns from the clock port, late and early with the sign-off derates of 5%; entry is the "
                   "first cell pin inside a slice; spread is the latest late less the earliest early arrival in the "
                   "group; skew is that spread less the derates on the tree common to the two sinks, within the "
                   "group, and for an SRAM against every other sink", ""]
        jobs = [(mode, corner, clock) for mode, corner in SESSIONS for clock in CLOCKS]
        if args.trees:
            trees = {job: flat_design.need(args.trees / f"{job[2]}_{job[0]}_{job[1]}.tsv", "network dump") for job in jobs}
        else:
            flat_design.CORNERS.setdefault("typ", TYPICAL)
            with ThreadPoolExecutor(max_workers=args.threads) as pool:
                futures = {job: pool.submit(dump, top, slice_level, *job, args.work, 1) for job in jobs}
                trees = {job: future.result() for job, future in futures.items()}
        for clock in CLOCKS:
            for mode, corner in SESSIONS:
                analyse(clock, mode, corner, trees[(mode, corner, clock)], slices, srams, report, verdict)
    except flat_design.Missing as error:
        verdict.item(False, f"clock-handoff cannot run: {error}")

    args.report.parent.mkdir(parents=True, exist_ok=True)
    args.report.write_text("\n".join(report + ["Verdict", ""] + verdict.lines) + "\n")
    print("\n".join(report))
    print(f"clock-handoff: {'FAIL' if verdict.failed else 'PASS'} ({args.report})")
    return 1 if verdict.failed else 0


if __name__ == "__main__":
    sys.exit(main())
