"""The top's sign-off DRC decks and the kit's antenna decks on the merged
GDS, in which the slices and the SRAMs are drawn, with a table of items per
deck and rule. Items that the kit's own GDS of an SRAM gives at the same
place are counted apart.

python3 scripts/merged_decks.py all --gds GDS --out DIR --decks SIGNOFF_DRC [--threads N] [--only NAME,...]
python3 scripts/merged_decks.py table --out DIR
python3 scripts/merged_decks.py fault --gds GDS --out FAULTY_GDS
"""

import argparse
import hashlib
import json
import os
import re
import shlex
import shutil
import subprocess
import sys
import threading
import time
from pathlib import Path

import klayout.db as kdb
import klayout.rdb as krdb

PDK = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2"
RULE_DECKS = PDK / "libs.tech/klayout/tech/drc/rule_decks"
SRAM_GDS = PDK / "libs.ref/sg13g2_sram/gds"
SRAM_PREFIX = "RM_IHPSG13_1P_"

ANTENNA_DECKS = ["antenna", "antenna_strict", "antenna_margin"]

# longest first, so that the slow maximal part starts at once
ORDER = ["extra0", "antenna_strict", "antenna_margin", "antenna", "extra4", "extra1", "extra3",
         "extra2", "front", "back", "extra5", "wells"]

ANTENNA_LIMIT = 200.0
ANTENNA_STANDS = 220.0
MARGIN_METAL = 100.0
MARGIN_VIA = 10.0


class Failed(Exception):
    pass


def file_digest(path, kind=hashlib.sha1):
    digest = kind()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# input

def prepare(gds, out):
    out.mkdir(parents=True, exist_ok=True)
    layout = kdb.Layout()
    layout.read(str(gds))
    tops = layout.top_cells()
    if len(tops) != 1:
        raise Failed(f"{gds} has {len(tops)} top cells")
    top = tops[0]

    # the kit's pin purpose is datatype 2; a flow that streams pins on 16 only
    # would leave the pin and off-grid rules nothing to read
    moved = {}
    for index in list(layout.layer_indexes()):
        info = layout.get_info(index)
        if info.datatype != 16:
            continue
        target = layout.find_layer(info.layer, 2)
        if target is not None and any(not c.shapes(target).is_empty() for c in layout.each_cell()):
            continue
        target = layout.layer(info.layer, 2)
        count = 0
        for cell in layout.each_cell():
            shapes = cell.shapes(index)
            count += shapes.size()
            cell.shapes(target).insert(shapes)
        moved[f"{info.layer}/16"] = count

    # a copy that decks of an earlier call may still be reading is kept
    digest = file_digest(gds)
    checked = out / "checked.gds"
    earlier = out / "input.json"
    if not (checked.exists() and earlier.exists() and json.loads(earlier.read_text())["sha1"] == digest
            and json.loads(earlier.read_text())["checked_sha1"] == file_digest(checked)):
        for stale in [*out.glob("*.json"), *out.glob("*.lyrdb"), *out.glob("reference/*")]:
            stale.unlink()
        if moved:
            layout.write(str(checked))
        else:
            shutil.copyfile(gds, checked)

    macros = []
    for instance in top.each_inst():
        cell = instance.cell
        kind = "sram" if cell.name.startswith(SRAM_PREFIX) and (SRAM_GDS / f"{cell.name}.gds").exists() else \
            "block" if any(True for _ in cell.each_inst()) and not cell.name.startswith(("sg13g2_", "VIA")) else None
        if kind is None:
            continue
        if instance.is_regular_array():
            raise Failed(f"{cell.name} is placed as an array")
        trans = instance.dcplx_trans
        macros.append({"kind": kind, "cell": cell.name, "trans": trans.to_s(), "box": box_list(trans * cell.dbbox())})
    srams = [macro for macro in macros if macro["kind"] == "sram"]

    facts = {"source": str(gds), "sha1": digest, "sha256": file_digest(gds, hashlib.sha256),
             "checked_sha1": file_digest(checked), "top": top.name, "dbu": layout.dbu,
             "pins_moved": moved, "macros": macros}
    (out / "input.json").write_text(json.dumps(facts, indent=1) + "\n")
    print(f"merged decks: {gds} (SHA-256 {facts['sha256'][:16]}), top cell {top.name}, "
          f"{len(srams)} SRAMs, {len(macros) - len(srams)} blocks, pins moved from datatype 16: {moved or 'none'}")
    return facts


def box_list(box):
    return [round(box.left, 4), round(box.bottom, 4), round(box.right, 4), round(box.top, 4)]


# decks

def signoff_command(decks, name):
    """The deck and the -rd options of the top's own sign-off run of it."""
    path = decks / f"{name}.log.cmd"
    if not path.exists():
        raise Failed(f"{path} is missing")
    words = shlex.split(path.read_text())
    words = words[words.index("klayout"):]
    deck = Path(words[words.index("-r") + 1])
    if (decks / deck.name).exists():
        deck = decks / deck.name
    options = {}
    for at, word in enumerate(words):
        if word == "-rd":
            key, value = words[at + 1].split("=", 1)
            options[key] = value
    return deck, options


def antenna_deck(out, name):
    """The kit's antenna deck as shipped, its copy without diode credit by
    the sed line of the sign-off help, and that copy with lower limits."""
    kit = RULE_DECKS / "antenna.drc"
    if name == "antenna":
        return kit
    folder = out / "decks"
    folder.mkdir(parents=True, exist_ok=True)
    deck = folder / "antenna_strict.drc"
    with open(deck, "w") as handle:
        subprocess.run(["sed", "-e", "s/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ \"d\" => diode, var =>/; "
                        "s/area(#{var})/area(d) > 0.16 ? 0 : &/",
                        "-e", f"s|^ *script_dir = .*|script_dir = '{RULE_DECKS}'|", str(kit)],
                       stdout=handle, check=True)
    text = deck.read_text()
    for edit in ["put('has_diode', 0)", '{ "d" => diode, var =>', "area(d) > 0.16 ? 0 : area(#{var})",
                 f"script_dir = '{RULE_DECKS}'"]:
        if edit not in text:
            raise Failed(f"the strict antenna deck lacks {edit!r}: the kit's deck has changed")
    if name == "antenna_strict":
        return deck

    # the margin copy reports every gate from half the limit, with its ratios
    margin = folder / "antenna_margin.drc"
    text, metal = re.subn(r"^ant_b_ratio = .*$", f"ant_b_ratio = {MARGIN_METAL}", text, flags=re.M)
    text, via = re.subn(r"^ant_d_ratio = .*$", f"ant_d_ratio = {MARGIN_VIA}", text, flags=re.M)
    if (metal, via) != (1, 1):
        raise Failed("the antenna deck's Ant.b or Ant.d limit was not found")
    margin.write_text(text)
    return margin


def deck_command(name, decks, out, gds, top, report):
    if name in ANTENNA_DECKS:
        deck = antenna_deck(out, name)
        options = {"input": "", "topcell": "", "report": "", "threads": "1"}
    else:
        deck, options = signoff_command(decks, name)
    options = dict(options, input=str(gds), report=str(report))
    for option in ("top_cell", "topcell"):
        if option in options:
            options[option] = top
    threads = int(options.get("threads", options.get("thr", "1")))
    command = ["klayout", "-b", "-r", str(deck)]
    for option, value in options.items():
        command += ["-rd", f"{option}={value}"]
    return command, threads


def run_deck(name, command, threads, log, report):
    report.unlink(missing_ok=True)
    start = time.time()
    with open(log, "w") as stdout, open(log.with_suffix(".time"), "w") as stderr:
        code = subprocess.run(["/usr/bin/time", "-v", *command], stdout=stdout, stderr=stderr).returncode
    seconds = round(time.time() - start)
    peak = re.search(r"Maximum resident set size \(kbytes\): (\d+)", log.with_suffix(".time").read_text())
    result = {"deck": name, "rc": code, "seconds": seconds, "threads": threads,
              "peak_gb": round(int(peak.group(1)) / 1e6, 1) if peak else None,
              "command": shlex.join(command)}
    log.with_suffix(".json").write_text(json.dumps(result, indent=1) + "\n")
    return result


# items

def read_items(path):
    """Every item of a report as (cell, rule, box in um, {property: value}).
    A deck in deep mode gives an item in the cell where it lies, in that
    cell's coordinates, once for all instances of the cell."""
    if not path.exists() or path.stat().st_size == 0:
        raise Failed(f"{path} was not written")
    database = krdb.ReportDatabase("")
    database.load(str(path))
    rules = [category.name() for category in database.each_category()]
    if not rules:
        raise Failed(f"{path} has no rule")
    items = []
    for item in database.each_item():
        rule = database.category_by_id(item.category_id()).name()
        cell = database.cell_by_id(item.cell_id()).name()
        box = kdb.DBox()
        values = {}
        for value in item.each_value():
            if value.is_float():
                values[database.tag_name(value.tag_id)] = value.float()
            elif value.is_string():
                continue
            else:
                for kind in ("polygon", "edge_pair", "edge", "box", "path"):
                    if getattr(value, f"is_{kind}")():
                        box += getattr(value, kind)().bbox()
                        break
        if box.empty():
            raise Failed(f"{path}: an item of {rule} has no place")
        items.append((cell, rule, box, values))
    return rules, items


def ratio_key(values):
    """An antenna item inside an SRAM is the kit's only if its ratios there
    equal those on the macro alone, since the top's wiring adds to them."""
    return tuple(sorted((name, round(value, 2)) for name, value in values.items()))


def inside(box, outline):
    left, bottom, right, top = outline
    return box.left >= left and box.bottom >= bottom and box.right <= right and box.top <= top


def key(rule, box):
    return (rule, round(box.left, 3), round(box.bottom, 3), round(box.right, 3), round(box.top, 3))


METAL_RATIO = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
               "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2"}
VIA_RATIO = {"Via1": "sum_v1", "Via2": "sum_v1_v2", "Via3": "sum_v1_v3", "Via4": "sum_v1_v4",
             "TopVia1": "sum_v1_tv1", "TopVia2": "sum_v1_tv2"}


def larger(first, second):
    return second if first is None else first if second is None else max(first, second)


def gate_ratios(values):
    """The largest cumulative metal and via ratios of one gate."""
    metal = max((values[name] for name in METAL_RATIO.values() if name in values), default=None)
    via = max((values[name] for name in VIA_RATIO.values() if name in values), default=None)
    return metal, via


# the whole set

def run_all(gds, out, decks, budget, only):
    facts = prepare(gds, out)
    names = [name for name in ORDER if not only or name in only]
    checked = out / "checked.gds"
    pending = []
    for name in names:
        command, threads = deck_command(name, decks, out, checked, facts["top"], out / f"{name}.lyrdb")
        if threads > budget:
            raise Failed(f"{name} takes {threads} threads, more than the {budget} given")
        done = out / f"{name}.json"
        if done.exists() and (out / f"{name}.lyrdb").exists():
            result = json.loads(done.read_text())
            if result["rc"] == 0 and result["command"] == shlex.join(command):
                print(f"merged decks: {name} ran on this input before, in {result['seconds']} s")
                continue
        pending.append((name, command, threads))
    listed = out / "decks.json"
    if listed.exists():
        names = [name for name in ORDER if name in names or name in json.loads(listed.read_text())["decks"]]
    listed.write_text(json.dumps({"decks": names, "threads": budget}, indent=1) + "\n")

    running = {}
    while pending or running:
        for worker, (name, threads) in list(running.items()):
            if not worker.is_alive():
                del running[worker]
                print(f"merged decks: {name} finished", flush=True)
        busy = sum(threads for _, threads in running.values())
        while pending and busy + pending[0][2] <= budget:
            name, command, threads = pending.pop(0)
            print(f"merged decks: {name} started on {threads} thread(s)", flush=True)
            worker = threading.Thread(target=run_deck, args=(name, command, threads, out / f"{name}.log",
                                                             out / f"{name}.lyrdb"))
            worker.start()
            running[worker] = (name, threads)
            busy += threads
        time.sleep(5)

    return table(out, decks)


def reference(out, decks, name, cell):
    """The same deck on the kit's own GDS of one SRAM, run once."""
    folder = out / "reference"
    folder.mkdir(exist_ok=True)
    report = folder / f"{name}_{cell}.lyrdb"
    done = folder / f"{name}_{cell}.json"
    if not (done.exists() and json.loads(done.read_text())["rc"] == 0 and report.exists()):
        command, threads = deck_command(name, decks, out, SRAM_GDS / f"{cell}.gds", cell, report)
        print(f"merged decks: {name} on the kit's {cell}", flush=True)
        run_deck(name, command, threads, folder / f"{name}_{cell}.log", report)
    result = json.loads(done.read_text())
    if result["rc"] != 0:
        raise Failed(f"{name} on the kit's {cell} ended with rc {result['rc']}")
    return read_items(report)[1], dict(result, deck=f"{name} on {cell}")


def table(out, decks):
    facts = json.loads((out / "input.json").read_text())
    listed = json.loads((out / "decks.json").read_text())
    names, budget = listed["decks"], listed["threads"]
    srams = [macro for macro in facts["macros"] if macro["kind"] == "sram"]
    blocks = [macro for macro in facts["macros"] if macro["kind"] == "block"]
    rows, runs, failures, notes = [], [], [], []

    for name in names:
        done = out / f"{name}.json"
        if not done.exists():
            failures.append(f"{name}: the deck did not run")
            continue
        result = json.loads(done.read_text())
        runs.append(result)
        if result["rc"] != 0:
            failures.append(f"{name}: the deck ended with rc {result['rc']} (see {name}.log)")
            continue
        try:
            rules, items = read_items(out / f"{name}.lyrdb")
        except Failed as error:
            failures.append(f"{name}: {error}")
            continue

        # an item of an SRAM is the kit's if the macro's own GDS gives it there
        top = facts["top"]
        cells = {m["cell"] for m in srams if any(cell == m["cell"] or cell == top and inside(box, m["box"])
                                                 for cell, _, box, _ in items)}
        kits = set()
        for cell in sorted(cells):
            try:
                own, run = reference(out, decks, name, cell)
                runs.append(run)
            except Failed as error:
                failures.append(f"{name}: {error}")
                continue
            for _, rule, box, values in own:
                kits.add((cell, key(rule, box), ratio_key(values)))
                for macro in srams:
                    if macro["cell"] == cell:
                        trans = kdb.DCplxTrans.from_s(macro["trans"])
                        kits.add((top, key(rule, trans * box), ratio_key(values)))

        counts = {}
        gates = {}
        block_cells = {m["cell"] for m in blocks}
        sram_cells = {m["cell"] for m in srams}
        for cell, rule, box, values in items:
            if (cell, key(rule, box), ratio_key(values)) in kits:
                where = "kit"
            elif cell in sram_cells or cell == top and any(inside(box, m["box"]) for m in srams):
                where = "sram"
            elif cell in block_cells:
                where = "block"
            elif cell == top and any(inside(box, m["box"]) for m in blocks):
                where = "inside"
            else:
                where = "top"
            place = f"({box.center().x:.2f}, {box.center().y:.2f})" + ("" if cell == top else f" in {cell}")
            entry = counts.setdefault(rule, {"kit": 0, "sram": 0, "block": 0, "inside": 0, "top": 0, "first": None})
            entry[where] += 1
            if where != "kit":
                entry["first"] = entry["first"] or place
                if rule.startswith(("Ant.b_", "Ant.d_")):
                    metal, via = gate_ratios(values)
                    known = gates.get((cell, key("", box)), (None, None, place, where))
                    gates[(cell, key("", box))] = (larger(known[0], metal), larger(known[1], via), place, where)

        judged = name != "antenna_margin"
        if not counts:
            rows.append((name, f"no item ({len(rules)} rule{'s' if len(rules) > 1 else ''})", 0, 0, 0, 0, 0, 0))
        for rule in rules:
            entry = counts.get(rule)
            if entry is None:
                continue
            project = entry["sram"] + entry["block"] + entry["inside"] + entry["top"]
            rows.append((name, rule, entry["kit"] + project, entry["kit"], entry["sram"], entry["block"],
                         entry["inside"], entry["top"]))
            if not project or not judged:
                continue
            if name == "antenna_strict" and rule.startswith(("Ant.b_", "Ant.d_")):
                continue
            failures.append(f"{name} {rule}: {project} item{'s' if project > 1 else ''} outside the kit's SRAMs, "
                            f"first at {entry['first']}")

        if name in ("antenna_strict", "antenna_margin"):
            notes += antenna_notes(name, gates, failures if name == "antenna_strict" else None)

    write_table(out, facts, rows, runs, notes, failures, budget)
    for line in failures:
        print(f"FAIL {line}")
    verdict = "FAIL" if failures else "PASS"
    ran = sum(1 for run in runs if run["deck"] in names)
    print(f"merged decks: {verdict} ({ran} of {len(names)} decks ran, table in {out / 'table.rst'})")
    return 1 if failures else 0


WHERE = {"kit": "the kit's SRAM", "sram": "in an SRAM", "block": "in the slice's cell",
         "inside": "inside a slice, on a net of the top", "top": "at the top"}


def antenna_notes(name, gates, failures):
    """Gate shapes at the deck's limits, those over the kit's limits and over
    what may stand, and the largest ratios. Of the strict deck a ratio up to
    10% over the kit's limit may stand."""
    notes = []
    listed = {"antenna_margin": (MARGIN_METAL, MARGIN_VIA)}.get(name, (ANTENNA_LIMIT, ANTENNA_LIMIT / 10))
    for index, (kind, limit) in enumerate([("metal", ANTENNA_LIMIT), ("via", ANTENNA_LIMIT / 10)]):
        ratios = sorted(((gate[index], gate[2], gate[3]) for gate in gates.values() if gate[index] is not None),
                        key=lambda gate: -gate[0])
        if not ratios:
            notes.append(f"{name}: no gate shape at a {kind} ratio of {listed[index]:g} or over")
            continue
        over = sum(1 for ratio, _, _ in ratios if ratio >= limit)
        stands = limit * ANTENNA_STANDS / ANTENNA_LIMIT
        beyond = [gate for gate in ratios if gate[0] > stands]
        notes.append(f"{name}: {len(ratios)} gate shapes at a {kind} ratio of {listed[index]:g} or over, "
                     f"{over} at {limit:g} or over, {len(beyond)} over {stands:g}")
        for group in WHERE:
            for ratio, place, where in [gate for gate in ratios if gate[2] == group][:3]:
                notes.append(f"{name}:   {kind} ratio {ratio:.1f} at {place}, {WHERE[where]}")
        if failures is not None and beyond:
            ratio, place, _ = beyond[0]
            failures.append(f"{name}: {len(beyond)} gate shapes over a {kind} ratio of {stands:g}, "
                            f"the largest {ratio:.1f} at {place}")
    return notes


def write_table(out, facts, rows, runs, notes, failures, budget):
    digest = f"SHA-256 {facts['sha256'][:16]}" if "sha256" in facts else f"SHA-1 {facts['sha1'][:8]}"
    lines = [f"Input: {facts['source']} ({digest}), top cell {facts['top']}",
             f"Pins moved from datatype 16 to 2: {facts['pins_moved'] or 'none'}",
             "An item that a deck in deep mode gives in the cell of a slice or an SRAM stands for every instance.", ""]
    width = max([len(r[1]) for r in rows] + [22])
    columns = [("deck", 15), ("rule", width), ("items", 7), ("kit's SRAMs", 11), ("other in SRAMs", 14),
               ("slice cell", 10), ("inside slices", 13), ("top", 7)]
    rule = " ".join("=" * size for _, size in columns)
    head = " ".join(f"{title:<{size}}" if at < 2 else f"{title:>{size}}" for at, (title, size) in enumerate(columns))
    lines += [rule, head.rstrip(), rule]
    for row in rows:
        lines.append(" ".join(f"{value:<{size}}" if at < 2 else f"{value:>{size},}"
                              for at, (value, (_, size)) in enumerate(zip(row, columns))))
    lines += [rule, ""]
    lines += [f"Runs, at most {budget} thread{'s' if budget > 1 else ''} at once:", ""]
    lines += [f"{r['deck']:<42} {r['threads']} thread(s) {r['seconds']:>6,} s  peak {r['peak_gb']} GB  rc {r['rc']}"
              for r in runs]
    lines += [""] + notes
    (out / "table.rst").write_text("\n".join(lines + [""] + [f"FAIL {line}" for line in failures]).rstrip() + "\n")
    print("\n".join(lines).rstrip())


# a Metal1 spacing fault

def fault(gds, out):
    """Two Metal1 squares 0.12 um apart (M1.b asks for 0.18) in a free place
    near the middle of the top cell, 0.3 um clear of any other Metal1."""
    layout = kdb.Layout()
    layout.read(str(gds))
    top = layout.top_cell()
    metal1 = layout.layer(8, 0)
    micron = int(round(1 / layout.dbu))
    centre = top.bbox().center()
    window = kdb.Box(centre.x - 25 * micron, centre.y - 25 * micron, centre.x + 25 * micron, centre.y + 25 * micron)
    near = kdb.Region(top.begin_shapes_rec_touching(metal1, window))
    free = (kdb.Region(window) - near.sized(int(0.3 * micron))).sized(-micron)
    if free.is_empty():
        raise Failed(f"no place without Metal1 near the middle of {gds}")
    spot = next(free.each()).bbox().center()
    side, gap = micron // 2, int(round(0.12 / layout.dbu))
    left = kdb.Box(spot.x - gap // 2 - side, spot.y - side // 2, spot.x - gap // 2, spot.y + side // 2)
    top.shapes(metal1).insert(left)
    top.shapes(metal1).insert(left.moved(side + gap, 0))
    layout.write(str(out))
    place = f"({spot.x * layout.dbu:.2f}, {spot.y * layout.dbu:.2f})"
    print(f"merged decks: Metal1 squares 0.12 um apart at {place} in {out}")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("step", choices=["all", "table", "fault"])
    parser.add_argument("--gds", type=Path)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--decks", type=Path, default=Path("build/signoff/nlm_top/drc"))
    parser.add_argument("--threads", type=int, default=6)
    parser.add_argument("--only", default="")
    args = parser.parse_args()
    try:
        if args.step == "all":
            only = [name for name in args.only.replace(",", " ").split() if name]
            unknown = set(only) - set(ORDER)
            if unknown:
                raise Failed(f"no deck named {', '.join(sorted(unknown))}")
            return run_all(args.gds.resolve(), args.out.resolve(), args.decks.resolve(), args.threads, only)
        if args.step == "table":
            return table(args.out.resolve(), args.decks.resolve())
        return fault(args.gds, args.out)
    except Failed as error:
        print(f"FAIL merged decks: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
