#!/usr/bin/env python3
"""Read the hand-off timing views back in OpenSTA.

Each level's timing model of each mode is compared, one input and one
output port at a time, with the same arcs timed on its netlist and
parasitics at the same corner: the top flat with its four slices, the slice
alone, as its model was written. The constraints of each mode are read back
on the top's netlist and parasitics with the slices as models.
"""

import argparse
import json
import re
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import flat_design  # noqa: E402

# the kit's names of the three corners for standard cells and SRAMs
CORNERS = {
    "slow": ("slow_1p08V_125C", "slow_1p08V_125C"),
    "typ": ("typ_1p20V_25C", "typ_1p20V_25C"),
    "fast": ("fast_1p32V_m40C", "fast_1p32V_m55C"),
}
# ports compared on each level in each mode, and the load at the output
# (the SDC's). In shift mode the functional inputs reach no register.
ARCS = {
    ("nlm_top", "func"): ("s_axis_tdata[0]", "m_axis_tdata[0]", 0.020),
    ("nlm_slice", "func"): ("col_data[0]", "part_wsum[0]", 0.010),
    ("nlm_top", "shift"): ("scan_in[8]", "scan_out[8]", 0.010),
    ("nlm_slice", "shift"): ("scan_in[0]", "scan_out[0]", 0.010),
}
MODE_CORNERS = {"func": ["slow", "typ", "fast"], "shift": ["slow", "fast"]}
SLICES = ["u_slice0", "u_slice1", "u_slice2", "u_slice3"]
# A model against its own netlist at one corner differs only by rounding
# and by the load table's interpolation.
TOLERANCE_NS = 0.010
RESULT = re.compile(r"^views_arcs: (\w+) (-?[0-9.]+)$", re.M)
SIGNOFF_CORNER = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}


def libraries(corner, srams=True):
    cells, macros = CORNERS[corner]
    files = [flat_design.FLOW_HOME / f"platforms/ihp-sg13g2/lib/sg13g2_stdcell_{cells}.lib"]
    if srams:
        files += [flat_design.PDK_ROOT / f"ihp-sg13g2/libs.ref/sg13g2_sram/lib/{sram}_{macros}.lib"
                  for sram in flat_design.SRAMS]
    return " ".join(str(flat_design.need(path, f"{corner} Liberty")) for path in files)


def write_wrapper(netlist, design, out):
    """A module that carries every port of the design on a port of its own name."""
    text = flat_design.need(netlist, f"{design} netlist").read_text()
    match = re.search(rf"^module {design} \(.*?\);\n(.*?)^endmodule", text, re.M | re.S)
    if not match:
        raise flat_design.Missing(f"{netlist} has no module {design}")
    ports = re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+);", match.group(1), re.M)
    if not ports:
        raise flat_design.Missing(f"{netlist}: module {design} declares no port")
    lines = [f"module {design}_wrapper ({', '.join(name for _, _, name in ports)});"]
    lines += [f"  {direction} {width or ''}{name};" for direction, width, name in ports]
    lines += [f"  {design} u_view ({', '.join(f'.{name}({name})' for _, _, name in ports)});", "endmodule", ""]
    out.write_text("\n".join(lines))
    return out


def arcs(work, threads, name, environment):
    """The arcs of one session, and for a netlist its parasitics: names that
    the netlist lacks, drivers without parasitics and those of them with a load."""
    log = work / f"{name}.log"
    text = flat_design.run_sta(flat_design.ROOT / "scripts/views_arcs.tcl", environment, log, threads, "views_arcs: done")
    values = {key: float(value) for key, value in RESULT.findall(text)}
    if set(values) != {"setup", "hold", "late_output", "early_output"}:
        raise flat_design.Missing(f"no arcs in {log}")
    annotation = None
    if environment["VIEWS_KIND"] == "netlist":
        found = re.search(r"^views_arcs: unannotated (\d+) loaded (\d+) ?(\S*)$", text, re.M)
        if not found:
            raise flat_design.Missing(f"no annotation count in {log}")
        unmatched = re.findall(r"^Warning \d+: .*(?:not found|no such).*$", text, re.M)
        example = found.group(3) or re.sub(r"^Warning \d+: \S+ line \d+, ", "", (unmatched[:1] or [""])[0])
        annotation = (len(unmatched), int(found.group(1)), int(found.group(2)), example)
    return values, annotation, log


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True, type=Path, help="hand-off folder, with nlm_top/ and nlm_slice/")
    parser.add_argument("--report", required=True, type=Path)
    parser.add_argument("--signoff", type=Path, default=Path("build/signoff/nlm_top"),
                        help="the top's sign-off folder, whose slack is listed beside the constraints' readback")
    parser.add_argument("--corners", nargs="+", default=list(CORNERS), choices=list(CORNERS))
    parser.add_argument("--modes", nargs="+", default=list(MODE_CORNERS), choices=list(MODE_CORNERS))
    parser.add_argument("--threads", type=int, default=3, help="sessions at once")
    args = parser.parse_args()
    work = args.views / "readback"
    work.mkdir(parents=True, exist_ok=True)
    top_views, slice_views = args.views / "nlm_top", args.views / "nlm_slice"
    failed = 0
    lines = []

    def item(ok, text):
        nonlocal failed
        line = ("PASS " if ok else "FAIL ") + text
        print(line, flush=True)
        lines.append(line)
        failed += not ok

    try:
        wrappers = {"nlm_top": write_wrapper(top_views / "nlm_top.v", "nlm_top", work / "nlm_top_wrapper.v"),
                    "nlm_slice": write_wrapper(slice_views / "nlm_slice.v", "nlm_slice", work / "nlm_slice_wrapper.v")}
        jobs = {}
        models = [(mode, corner) for mode in args.modes for corner in args.corners if corner in MODE_CORNERS[mode]]
        if not models:
            raise flat_design.Missing(f"no model of modes {args.modes} at corners {args.corners}")
        for mode, corner in models:
            for level, folder in (("nlm_top", top_views), ("nlm_slice", slice_views)):
                source, sink, load = ARCS[(level, mode)]
                common = {"VIEWS_DESIGN": level, "VIEWS_MODE": mode, "VIEWS_INPUT": source, "VIEWS_OUTPUT": sink,
                          "VIEWS_LOAD": load}
                netlist = dict(common, VIEWS_KIND="netlist", VIEWS_LIBS=libraries(corner, level == "nlm_top"),
                               VIEWS_SPEF=flat_design.need(folder / f"{level}_{corner}.spef", "parasitics"))
                if level == "nlm_top":
                    netlist.update(VIEWS_NETLISTS=f"{slice_views / 'nlm_slice.v'} {top_views / 'nlm_top.v'}",
                                   VIEWS_INSTANCES=" ".join(SLICES),
                                   VIEWS_INSTANCE_SPEF=flat_design.need(slice_views / f"nlm_slice_{corner}.spef", "parasitics"))
                else:
                    netlist.update(VIEWS_NETLISTS=str(slice_views / "nlm_slice.v"))
                name = f"{level}_{corner}.lib" if mode == "func" else f"{level}_{mode}_{corner}.lib"
                model = dict(common, VIEWS_KIND="model", VIEWS_LIBS=libraries(corner, False),
                             VIEWS_MODEL=flat_design.need(folder / name, "timing model"),
                             VIEWS_WRAPPER=wrappers[level])
                jobs[(level, mode, corner, "netlist")] = netlist
                jobs[(level, mode, corner, "model")] = model
        sdc_jobs = {}
        for mode in ("func", "shift"):
            for corner in ("slow", "fast"):
                sdc_jobs[(mode, corner)] = {
                    "VIEWS_LIBS": libraries(corner) + " " + str(flat_design.need(slice_views / f"nlm_slice_{corner}.lib", "model")),
                    "VIEWS_NETLIST": top_views / "nlm_top.v", "VIEWS_SPEF": top_views / f"nlm_top_{corner}.spef",
                    "VIEWS_SDC": flat_design.need(top_views / f"nlm_top_{mode}.sdc", "constraints")}

        with ThreadPoolExecutor(max_workers=args.threads) as pool:
            results = {key: pool.submit(arcs, work, 1, "_".join(key), environment) for key, environment in jobs.items()}
            constraints = {key: pool.submit(flat_design.run_sta, flat_design.ROOT / "scripts/views_sdc.tcl", environment,
                                            work / f"sdc_{'_'.join(key)}.log", 1, "views_sdc: done")
                           for key, environment in sdc_jobs.items()}
            results = {key: future.result() for key, future in results.items()}
            constraints = {key: future.result() for key, future in constraints.items()}
    except flat_design.Missing as error:
        item(False, f"views-readback cannot run: {error}")
        args.report.write_text("\n".join(lines) + "\n")
        return 1

    # timing models against their netlists
    table = [f"{'level':<10} {'mode':<6} {'corner':<6} {'arc':<34} {'model':>8} {'netlist':>8} {'diff':>7}"]
    for (level, mode, corner, kind), (values, annotation, log) in sorted(results.items()):
        if kind == "netlist":
            unmatched, unannotated, loaded, example = annotation
            item(unmatched == 0 and loaded == 0,
                 f"parasitics/{level}/{mode}/{corner}: {unmatched} names of the SPEF not in the netlist, {unannotated} "
                 f"drivers without parasitics of which {loaded} drive a load" + (f" ({example[:100]})" if example else ""))
    for level, mode in ARCS:
        source, sink, _ = ARCS[(level, mode)]
        for corner in [corner for model_mode, corner in models if model_mode == mode]:
            model = results[(level, mode, corner, "model")][0]
            netlist = results[(level, mode, corner, "netlist")][0]
            # the functional model keeps its old names in the verdict
            label = f"{level}/{corner}" if mode == "func" else f"{level}/{mode}/{corner}"
            for key, text in (("setup", f"setup {source}"), ("hold", f"hold {source}"),
                              ("late_output", f"clk_pix to {sink}, late")):
                difference = model[key] - netlist[key]
                table.append(f"{level:<10} {mode:<6} {corner:<6} {text:<34} {model[key]:8.3f} {netlist[key]:8.3f} "
                             f"{difference:+7.3f}")
                item(abs(difference) <= TOLERANCE_NS, f"model/{label}/{key}: {model[key]:.3f} ns in the model, "
                                                      f"{netlist[key]:.3f} ns on the netlist (at most {TOLERANCE_NS} apart)")
            table.append(f"{level:<10} {mode:<6} {corner:<6} {f'clk_pix to {sink}, early':<34} "
                         f"{model['early_output']:8.3f} {netlist['early_output']:8.3f} "
                         f"{model['early_output'] - netlist['early_output']:+7.3f}")

    # constraints on the hand-off netlist
    signoff = {}
    report_json = args.signoff / "report.json"
    if report_json.is_file():
        signoff = json.loads(report_json.read_text()).get("figures", {})
    table += ["", "worst slack with each mode's hand-off constraints, the top's netlist and parasitics and the slices' "
              "models, against the top's sign-off run", "",
              f"{'mode':<6} {'corner':<6} {'setup':>8} {'hold':>8}  {'sign-off':>17}  ports (setup/hold)"]
    for (mode, corner), text in sorted(constraints.items()):
        warnings = re.findall(r"^(?:Warning|Error).*$", text, re.M)
        found = re.search(r"^views_sdc: setup (\S+) hold (\S+)$", text, re.M)
        ports = re.findall(r"^views_sdc: port (\S+) (\S+) (\S+)$", text, re.M)
        if not found or len(ports) != 8:
            item(False, f"constraints/{mode}/{corner}: no slack in the session's log")
            continue
        setup, hold = (float(value) for value in found.groups())
        name = SIGNOFF_CORNER[corner]
        known = [signoff.get(f"{side}_slack_{mode}_{name}_ns") for side in ("setup", "hold")]
        known_text = f"{known[0]:.3f} / {known[1]:.3f}" if None not in known else "not reported"
        port_text = ", ".join(f"{group} {late}/{early}" for group, late, early in ports)
        table.append(f"{mode:<6} {corner:<6} {setup:8.3f} {hold:8.3f}  {known_text:>17}  {port_text}")
        item(not warnings, f"constraints/{mode}/{corner}: read with {len(warnings)} warnings"
                           + (f" ({warnings[0][:100]})" if warnings else ""))

    report = ["Hand-off timing views read back in OpenSTA", "",
              f"views: {args.views}", "times in ns; setup and hold are margins after the clock edge at the port, "
              "outputs are the change after it; netlist is the level's netlist and parasitics without derates, the "
              "top flat with its slices; the model gives one clock-to-output table, so its early output is the late one",
              "", *table, "", "Verdict", "", *lines]
    args.report.write_text("\n".join(report) + "\n")
    print("\n".join(table))
    print(f"views-readback: {'FAIL' if failed else 'PASS'} ({args.report})")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
