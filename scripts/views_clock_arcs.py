#!/usr/bin/env python3
"""Hold the clock tree arcs of the top's timing models to the clock hand-off
report: the earliest and latest arrival of each clock edge at a register or
SRAM clock pin of both levels, in the same mode and at the same corner."""

import argparse
import re
import sys
from pathlib import Path

CLOCKS = ["clk_pix", "clk_ring"]
MODELS = {"func": ["slow", "typ", "fast"], "shift": ["slow", "fast"]}
# The report's arrivals carry the sign-off derates, which the models leave
# to the chip.
DERATE = {"late": 1.05, "early": 0.95}
# The report's clock ports have the sign-off driver (sg13g2_buf_4) and its
# slices are timed flat, while the models start at an ideal port and take a
# slice's own tree from its model with an ideal slew at the slice's pin.
# Both make the report later, by up to 0.08 ns at slow, so a model arc may
# lie that much below the report's but never above it.
BELOW_NS = 0.10
ABOVE_NS = 0.002


def model_arcs(path):
    """{clock: {(bound, edge): ns}} of the clock tree arcs in a Liberty file."""
    arcs = {}
    pin = kind = edge = None
    for line in path.read_text().splitlines():
        if found := re.match(r'\s*pin\("([^"]+)"\)', line):
            pin, kind = found.group(1), None
        elif found := re.search(r"timing_type : (\w+);", line):
            kind = found.group(1)
        elif found := re.match(r"\s*cell_(rise|fall)\(", line):
            edge = found.group(1)
        elif kind in ("min_clock_tree_path", "max_clock_tree_path") and (found := re.match(r'\s*values\("([^"]*)"\);', line)):
            bound = kind[:3]
            if (bound, edge) in arcs.setdefault(pin, {}):
                raise ValueError(f"{path}: two {kind} {edge} arcs on {pin}")
            arcs[pin][(bound, edge)] = float(found.group(1))
    return arcs


def report_arrivals(tree):
    """{(bound, edge): ns} of the sinks in a network dump of the clock
    hand-off, without derates and counted from the port's own edge."""
    rows = [line.split("\t") for line in tree.read_text().splitlines() if line]
    if not rows or rows[0][1] != "":
        raise ValueError(f"{tree} does not start at the clock port")
    port = rows[0]
    sinks = [row for row in rows if row[2] in ("flop", "macro")]
    if not sinks:
        raise ValueError(f"{tree} has no register or SRAM clock pin")
    if any(row[3] != "0" for row in sinks):
        raise ValueError(f"{tree}: a sink is reached by the inverted clock")
    arrivals = {}
    for edge, late, early in (("rise", 4, 5), ("fall", 6, 7)):
        arrivals[("min", edge)] = min((float(row[early]) - float(port[early])) / DERATE["early"] for row in sinks)
        arrivals[("max", edge)] = max((float(row[late]) - float(port[late])) / DERATE["late"] for row in sinks)
    return arrivals, len(sinks)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True, type=Path, help="hand-off folder with nlm_top/")
    parser.add_argument("--trees", required=True, type=Path, help="network dumps of make clock-handoff")
    parser.add_argument("--corners", nargs="+", default=["slow", "typ", "fast"])
    args = parser.parse_args()
    failed = 0
    checked = 0

    for mode, corners in MODELS.items():
        for corner in [corner for corner in corners if corner in args.corners]:
            name = f"nlm_top_{corner}.lib" if mode == "func" else f"nlm_top_{mode}_{corner}.lib"
            lib = args.views / "nlm_top" / name
            try:
                if not lib.is_file():
                    raise ValueError(f"{lib} is missing")
                arcs = model_arcs(lib)
            except ValueError as error:
                print(f"FAIL clock-arcs/{mode}/{corner}: {error}")
                failed += 1
                continue
            for clock in CLOCKS:
                label = f"clock-arcs/{mode}/{corner}/{clock}"
                tree = args.trees / f"{clock}_{mode}_{corner}.tsv"
                try:
                    if not tree.is_file():
                        raise ValueError(f"{tree} is missing, run make clock-handoff first")
                    report, sinks = report_arrivals(tree)
                except ValueError as error:
                    print(f"FAIL {label}: {error}")
                    failed += 1
                    continue
                model = arcs.get(clock, {})
                if set(model) != set(report):
                    print(f"FAIL {label}: {lib.name} has {len(model)} of its 4 clock tree arcs")
                    failed += 1
                    continue
                worst = max(report, key=lambda key: max(model[key] - report[key] - ABOVE_NS,
                                                        report[key] - model[key] - BELOW_NS))
                ok = all(-BELOW_NS <= model[key] - report[key] <= ABOVE_NS for key in report)
                values = ", ".join(f"{bound} {edge} {model[(bound, edge)]:.3f}/{report[(bound, edge)]:.3f}"
                                   for bound, edge in sorted(report, key=lambda key: (key[1] != "rise", key[0] != "min")))
                print(f"{'PASS' if ok else 'FAIL'} {label}: model/report {values} ns over {sinks} sinks, "
                      f"worst {worst[0]} {worst[1]} {model[worst] - report[worst]:+.3f} ns "
                      f"(from {-BELOW_NS:+.2f} to {ABOVE_NS:+.3f})")
                failed += not ok
                checked += 1

    if not checked and not failed:
        print("FAIL clock-arcs: no model checked")
        failed += 1
    print(f"views-clock-arcs: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
