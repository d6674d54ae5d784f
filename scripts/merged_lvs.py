"""LVS of a merged GDS, in which the slices and the SRAMs are drawn, by the
kit's KLayout deck against a reference netlist written from the routed
databases by OpenROAD's write_cdl.

python3 scripts/merged_lvs.py all --gds GDS --out DIR [--odb ODB] [--slice SLICE_ODB] [--threads N]
                                  [--fault "INSTANCE PIN PIN"]
"""

import argparse
import hashlib
import json
import os
import re
import shlex
import subprocess
import sys
import threading
import time
from pathlib import Path

import klayout.db as kdb

from merged_decks import Failed, file_digest

PDK = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2"
KIT_LVS = PDK / "libs.tech/klayout/tech/lvs/run_lvs.py"
STDCELL_CDL = PDK / "libs.ref/sg13g2_stdcell/cdl/sg13g2_stdcell.cdl"
SRAM_CDL = PDK / "libs.ref/sg13g2_sram/cdl"
SRAM_GDS = PDK / "libs.ref/sg13g2_sram/gds"
SRAM_PREFIX = "RM_IHPSG13_"

PYTHON = os.environ.get("PYTHON_EXE", sys.executable)


def run(command, log, cwd=None):
    start = time.time()
    with open(log, "w") as stdout, open(log.with_suffix(".time"), "w") as stderr:
        code = subprocess.run(["/usr/bin/time", "-v", *command], stdout=stdout, stderr=stderr, cwd=cwd).returncode
    peak = re.search(r"Maximum resident set size \(kbytes\): (\d+)", log.with_suffix(".time").read_text())
    return {"rc": code, "seconds": round(time.time() - start), "peak_gb": round(int(peak.group(1)) / 1e6, 1)
            if peak else None, "command": shlex.join(command)}


# reference netlist

def spice_blocks(text):
    """Subcircuit name and text of every .SUBCKT block of a CDL file."""
    blocks = {}
    for match in re.finditer(r"(?ims)^\.subckt\s+(\S+).*?^\.ends\b[^\n]*\n", text):
        blocks.setdefault(match.group(1), []).append(match.group(0))
    return blocks


def ports(block):
    header = re.match(r"(?is)\.subckt\s+\S+((?:[^\n]*\n\+)*[^\n]*)", block).group(1)
    return header.replace("\n+", " ").split()


def write_cdl(odb, masters, cdl, log, threads):
    script = cdl.with_suffix(".tcl")
    script.write_text(f"read_db {odb}\nwrite_cdl -include_fillers -masters {{{' '.join(str(m) for m in masters)}}} {cdl}\n")
    result = run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", str(threads), str(script)], log)
    if result["rc"] != 0 or not cdl.exists() or re.search(r"\[(ERROR|WARNING) ", log.read_text()):
        raise Failed(f"write_cdl of {odb} failed, see {log}")


def macros(odb, log, threads):
    """Instance and master of every block and SRAM that the database places."""
    script = log.with_suffix(".tcl")
    script.write_text("\n".join([
        f"read_db {odb}",
        "foreach inst [[ord::get_db_block] getInsts] {",
        "    set master [$inst getMaster]",
        "    if {[$master isBlock]} { puts \"macro [$inst getName] [$master getName]\" }",
        "}", ""]))
    result = run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", str(threads), str(script)], log)
    if result["rc"] != 0:
        raise Failed(f"{odb} could not be read, see {log}")
    return re.findall(r"^macro (\S+) (\S+)$", log.read_text(), flags=re.M)


def sram_header(cell, out):
    """The kit's port list of an SRAM, in the LEF's bus notation, so that
    write_cdl can map the database's pins onto it."""
    path = SRAM_CDL / f"{cell}.cdl"
    if not path.exists():
        raise Failed(f"the kit has no CDL of {cell} ({path})")
    blocks = spice_blocks(path.read_text())
    if cell not in blocks:
        raise Failed(f"{path} does not define {cell}")
    names = ports(blocks[cell][0])
    header = out / f"{cell}.ports.cdl"
    header.write_text(f".SUBCKT {cell} " + " ".join(n.replace("<", "[").replace(">", "]") for n in names)
                      + "\n.ENDS\n")
    return header


def clean_names(text, where):
    """The kit's netlist reader stops a name at a minus sign, which OpenROAD
    writes into names of the clock tree's nets and buffers. Every such name
    is changed to one with an underscore, and a clash fails."""
    words = set(re.findall(r"\S+", text))
    changed = {}
    for word in words:
        if "-" in word and not word.startswith(("*", ".", "+")):
            new = word.replace("-", "_")
            if new in words:
                raise Failed(f"{where}: {word} and {new} would become one net")
            changed[word] = new
    if not changed:
        return text, 0
    pattern = re.compile("|".join(re.escape(word) for word in sorted(changed, key=len, reverse=True)))
    return pattern.sub(lambda match: changed[match.group(0)], text), len(changed)


def reference(odb, slice_odb, out, threads):
    """The block's netlist with the slice's below it, and with it a
    reference that holds the kit's SRAM netlists at transistor level."""
    folder = out / "reference"
    folder.mkdir(parents=True, exist_ok=True)
    for stale in folder.glob("*"):
        stale.unlink()
    masters = [STDCELL_CDL]
    bodies = []

    # the slice's own netlist, if the block places it
    slice_cdl = folder / "nlm_slice.cdl"
    placed = macros(odb, folder / "macros.log", threads)
    cells = sorted({cell for _, cell in placed})
    srams = [cell for cell in cells if cell.startswith(SRAM_PREFIX)]
    blocks = [cell for cell in cells if not cell.startswith(SRAM_PREFIX)]
    for cell in blocks:
        if cell != "nlm_slice" or slice_odb is None:
            raise Failed(f"{odb} places {cell}, which has no database here")
        write_cdl(slice_odb, [STDCELL_CDL], slice_cdl, folder / "nlm_slice.log", threads)
        text = slice_cdl.read_text()
        header = folder / "nlm_slice.ports.cdl"
        header.write_text(spice_blocks(text)["nlm_slice"][0].split("\nX", 1)[0].rstrip() + "\n.ENDS\n")
        masters.append(header)
        bodies.append(text)

    for cell in srams:
        masters.append(sram_header(cell, folder))

    top = folder / "block.cdl"
    write_cdl(odb, masters, top, folder / "block.log", threads)
    bodies.append(top.read_text())

    netlist, renamed = clean_names("\n".join(bodies), str(odb))
    (folder / "netlist.cdl").write_text(netlist)
    library = STDCELL_CDL.read_text()

    # the kit's SRAM files share their leaf cells, which must be the same text
    transistor = {}
    for cell in srams:
        for name, texts in spice_blocks((SRAM_CDL / f"{cell}.cdl").read_text()).items():
            for text in texts:
                if transistor.setdefault(name, text) != text:
                    raise Failed(f"the kit's SRAM netlists define {name} in two ways")
    title = f"* reference of {odb}, written by scripts/merged_lvs.py\n"
    (folder / "transistor.cdl").write_text(title + library + "".join(transistor.values()) + netlist)
    facts = {"odb": str(odb), "odb_sha1": file_digest(odb), "slice_odb": str(slice_odb) if blocks else None,
             "srams": srams, "blocks": blocks, "macros": [list(m) for m in placed], "renamed": renamed,
             "instances": len(re.findall(r"(?m)^X", netlist))}
    (folder / "reference.json").write_text(json.dumps(facts, indent=1) + "\n")
    print(f"merged lvs: reference of {odb} with {facts['instances']} instances, SRAMs {', '.join(srams) or 'none'}, "
          f"blocks {', '.join(blocks) or 'none'}, {renamed} names with a minus sign changed")
    return facts


def fault(path, spec):
    """Two nets swapped at two pins of one instance of the judged reference."""
    instance, first, second = spec.split()
    text = path.read_text()
    escaped = instance.replace("[", "\\[").replace("]", "\\]")
    lines = text.split("\n")
    start = next((at for at, line in enumerate(lines) if line.split()[:1] == ["X" + escaped]), None)
    if start is None:
        raise Failed(f"no instance {instance} in {path}")
    end = start + 1
    while end < len(lines) and lines[end].startswith("+"):
        end += 1
    words = " ".join(line.lstrip("+") for line in lines[start:end]).split()
    cell = words[-1]
    names = ports(spice_blocks(text)[cell][0])
    nets = words[1:-1]
    at = [names.index(pin.replace("[", "<").replace("]", ">")) if cell.startswith(SRAM_PREFIX) else names.index(pin)
          for pin in (first, second)]
    if nets[at[0]] == nets[at[1]]:
        raise Failed(f"{first} and {second} of {instance} are on one net")
    nets[at[0]], nets[at[1]] = nets[at[1]], nets[at[0]]
    lines[start:end] = [" ".join([words[0], *nets, cell])]
    path.write_text("\n".join(lines))
    print(f"merged lvs: fault, nets {nets[at[1]]} and {nets[at[0]]} swapped at {first} and {second} "
          f"of {instance} ({cell}) in {path}")


# layout side

def extract(gds, top, cache, threads):
    """The kit's deck in deep mode on the whole GDS, once for each file."""
    folder = cache / file_digest(gds)[:16]
    folder.mkdir(parents=True, exist_ok=True)
    command = [PYTHON, str(KIT_LVS), f"--layout={gds}", "--net_only", f"--run_dir={folder}",
               f"--topcell={top}", "--run_mode=deep"]
    done = folder / "extract.json"
    netlist = folder / f"{gds.stem}_extracted.cir"
    if done.exists() and netlist.exists():
        result = json.loads(done.read_text())
        if result["rc"] == 0 and result["command"] == shlex.join(command):
            print(f"merged lvs: {gds} was extracted before, in {result['seconds']} s ({netlist})")
            return netlist, result
    done.unlink(missing_ok=True)
    print(f"merged lvs: extracting {gds} with the kit's deck", flush=True)
    result = run(command, folder / "extract.log")
    done.write_text(json.dumps(result, indent=1) + "\n")
    deck_log = folder / f"{gds.stem}.log"
    if result["rc"] != 0 or not netlist.exists() or not deck_log.exists():
        raise Failed(f"the kit's deck did not extract {gds} (rc {result['rc']}, see {folder / 'extract.log'})")
    if re.search(r"^ERROR|: ERROR", deck_log.read_text(), flags=re.M):
        raise Failed(f"the kit's deck logged an error extracting {gds} ({deck_log})")
    return netlist, result


def sram_reference(netlist, facts, out):
    """The judged reference: the SRAMs' circuits as the deck extracted them
    from this layout, with every SRAM instance of the block connected by the
    kit's port names to the pins that extraction found.

    An empty circuit would be the usual black box, but the deck's RF MOS
    step purges the layout netlist, which removes an empty SRAM with its
    instances, and the comparison then passes without them."""
    folder = out / "reference"
    blocks = {name: texts[0] for name, texts in spice_blocks(netlist.read_text()).items()}
    upper = {name.upper(): name for name in blocks}
    placed = {name: {upper[child] for child in children(block) if child in upper} for name, block in blocks.items()}
    boxes = [upper.get(cell.upper()) for cell in facts["srams"]]
    if None in boxes:
        raise Failed(f"the extracted netlist lacks a circuit of {', '.join(facts['srams'])}")
    inside, stack = [], list(boxes)
    while stack:
        name = stack.pop()
        if name not in inside:
            inside.append(name)
            stack += sorted(placed[name])
    library = STDCELL_CDL.read_text()
    netlist_text = (folder / "netlist.cdl").read_text()
    defined = {name.upper() for name in spice_blocks(library + netlist_text)}
    clash = sorted(name for name in inside if name.upper() in defined)
    if clash:
        raise Failed(f"extracted SRAM cells clash with the reference: {', '.join(clash)}")

    pins = {cell: ports(blocks[upper[cell.upper()]]) for cell in facts["srams"]}
    kit = {cell: ports(spice_blocks((SRAM_CDL / f"{cell}.cdl").read_text())[cell][0]) for cell in facts["srams"]}
    counts = {}
    for word in re.findall(r"\S+", netlist_text):
        counts[word] = counts.get(word, 0) + 1
    notes = []
    for cell in facts["srams"]:
        foreign = [pin for pin in pins[cell] if pin not in kit[cell]]
        if foreign:
            raise Failed(f"extraction gave {cell} pins that are no port of the kit's SRAM: {', '.join(foreign[:5])}")
        absent = [port for port in kit[cell] if port not in pins[cell]]
        if absent:
            notes.append(f"{cell}: {len(absent)} of the kit's {len(kit[cell])} ports reach nothing outside the "
                         f"macro in the layout ({', '.join(absent[:4])}{', ...' if len(absent) > 4 else ''})")

    def connect(match):
        words = match.group(0).replace("\n+", " ").split()
        cell = words[-1]
        if cell not in kit:
            return match.group(0)
        nets = dict(zip(kit[cell], words[1:-1]))
        for port in kit[cell]:
            if port not in pins[cell] and counts.get(nets[port], 0) > 1:
                raise Failed(f"{words[0][1:]}: the net {nets[port]} of the kit's port {port} reaches other "
                             f"cells, but the layout's {cell} has no such pin")
        return " ".join([words[0], *(nets[pin] for pin in pins[cell]), cell])

    judged = re.sub(r"(?m)^X[^\n]*(?:\n\+[^\n]*)*", connect, netlist_text)
    sram_text = "".join(blocks[name] for name in reversed(inside))
    path = folder / "judged.cdl"
    path.write_text(f"* judged reference of {facts['odb']}, SRAM circuits as extracted from {netlist}, "
                    "written by scripts/merged_lvs.py\n" + library + sram_text + judged)
    return path, len(inside), notes


def children(block):
    names = set()
    for statement in re.sub(r"\n\+", " ", block).split("\n"):
        if statement.startswith("X"):
            words = [word for word in statement.split() if "=" not in word]
            names.add(words[-1].upper())
    return names


# comparison

STATUS = {}
for status in ("Match", "MatchWithWarning", "Mismatch", "NoMatch", "Skipped", "None"):
    if hasattr(kdb.NetlistCrossReference, status):
        STATUS[getattr(kdb.NetlistCrossReference, status)] = status


def compare(layout_netlist, schematic, top, out, name, options):
    folder = out / name
    folder.mkdir(parents=True, exist_ok=True)
    for stale in folder.glob("*"):
        if stale.is_file():
            stale.unlink()
    command = [PYTHON, str(KIT_LVS), f"--layout_netlist={layout_netlist}", f"--netlist={schematic}",
               f"--run_dir={folder}", f"--topcell={top}", *options]
    result = run(command, folder / "run.log")
    reports = list(folder.glob("*.lvsdb"))
    deck_logs = [log for log in folder.glob("*.log") if log.name != "run.log" and not log.name.startswith("lvs_run_")]
    if result["rc"] != 0 or len(reports) != 1 or len(deck_logs) != 1:
        raise Failed(f"{name}: the kit's deck failed (rc {result['rc']}, see {folder / 'run.log'})")
    text = deck_logs[0].read_text()
    said = "match" if "Congratulations! Netlists match." in text else \
        "mismatch" if "Netlists don't match" in text else None
    if said is None:
        raise Failed(f"{name}: the deck's log {deck_logs[0]} gives no verdict")
    # the deck writes metal resistors under names that begin with a digit
    # and its reader skips them again, so such a line is counted and any
    # other skipped line fails
    ignored = {}
    for path, number in re.findall(r"Line ignored in (\S+), line (\d+)", (folder / "run.log").read_text()):
        line = Path(path).read_text().split("\n")[int(number) - 1]
        if not re.match(r"\d+\$\d+ .* res_\w+ ", line):
            raise Failed(f"{name}: the deck's reader skipped line {number} of {path}: {line[:80]}")
        ignored[Path(path).name] = ignored.get(Path(path).name, 0) + 1
    circuits = cross_reference(reports[0])
    clean = all(c["status"] == "Match" and not c["unmatched"] for c in circuits)
    if clean != (said == "match"):
        raise Failed(f"{name}: the deck says {said}, but its report has "
                     f"{'no' if clean else 'some'} unmatched circuit")
    result.update({"verdict": said, "circuits": circuits, "report": str(reports[0]), "ignored": ignored})
    (folder / "result.json").write_text(json.dumps(result, indent=1) + "\n")
    return result


def cross_reference(report):
    """Status of every circuit pair, and the nets, devices, instances and
    pins that did not match, with the first few names of each."""
    database = kdb.LayoutVsSchematic()
    database.read(str(report))
    xref = database.xref()
    if xref is None:
        raise Failed(f"{report} holds no comparison")
    circuits = []
    for pair in xref.each_circuit_pair():
        layout, schematic = pair.first(), pair.second()
        entry = {"layout": layout.name if layout else None, "schematic": schematic.name if schematic else None,
                 "status": STATUS.get(pair.status(), str(pair.status())), "matched": {}, "unmatched": {},
                 "first": {}}
        kinds = [("nets", xref.each_net_pair), ("devices", xref.each_device_pair),
                 ("instances", xref.each_subcircuit_pair), ("pins", xref.each_pin_pair)]
        entry["warnings"] = {}
        for kind, pairs in kinds:
            matched = unmatched = warned = 0
            first = []
            for item in pairs(pair):
                status = STATUS.get(item.status(), str(item.status()))
                if status in ("Match", "MatchWithWarning"):
                    matched += 1
                    warned += status == "MatchWithWarning"
                    continue
                unmatched += 1
                if len(first) < 4:
                    first.append(f"{label(item.first())}/{label(item.second())}")
            entry["matched"][kind] = matched
            if warned:
                entry["warnings"][kind] = warned
            if unmatched:
                entry["unmatched"][kind] = unmatched
                entry["first"][kind] = first
        circuits.append(entry)
    if not circuits:
        raise Failed(f"{report} holds no circuit")
    return circuits


def label(thing):
    if thing is None:
        return "-"
    for attribute in ("expanded_name", "name"):
        if hasattr(thing, attribute):
            value = getattr(thing, attribute)()
            if value:
                return value
    return "?"


# kit's SRAMs alone

def kit_alone(cell, cache):
    folder = cache / cell
    folder.mkdir(parents=True, exist_ok=True)
    gds, cdl = SRAM_GDS / f"{cell}.gds", SRAM_CDL / f"{cell}.cdl"
    command = [PYTHON, str(KIT_LVS), f"--layout={gds}", f"--netlist={cdl}", f"--run_dir={folder}",
               f"--topcell={cell}", "--run_mode=deep"]
    done = folder / "result.json"
    if done.exists():
        result = json.loads(done.read_text())
        if result["command"] == shlex.join(command):
            return result
    result = run(command, folder / "run.log")
    log = folder / f"{cell}.log"
    report = folder / f"{cell}.lvsdb"
    if result["rc"] != 0 or not log.exists() or not report.exists():
        raise Failed(f"the kit's deck failed on the kit's {cell} (rc {result['rc']}, see {folder / 'run.log'})")
    text = log.read_text()
    result["verdict"] = "match" if "Congratulations! Netlists match." in text else \
        "mismatch" if "Netlists don't match" in text else None
    if result["verdict"] is None:
        raise Failed(f"the deck's log {log} gives no verdict")
    result["circuits"] = cross_reference(report)
    done.write_text(json.dumps(result, indent=1) + "\n")
    return result


def failing(circuits):
    """Circuits that were compared and did not match."""
    return {c["layout"] or c["schematic"]: c for c in circuits
            if c["status"] not in ("Match", "Skipped") or (c["status"] != "Skipped" and c["unmatched"])}


# the whole run

def parallel(jobs, threads):
    """Run callables on at most `threads` threads; their results or errors by key."""
    results = {}
    pending = list(jobs.items())
    running = []

    def work(key, job):
        try:
            results[key] = job()
        except Failed as error:
            results[key] = error

    while pending or running:
        running = [worker for worker in running if worker.is_alive()]
        while pending and len(running) < threads:
            key, job = pending.pop(0)
            worker = threading.Thread(target=work, args=(key, job))
            worker.start()
            running.append(worker)
        time.sleep(2)
    return results


def run_all(gds, out, odb, slice_odb, threads, spec):
    out.mkdir(parents=True, exist_ok=True)
    (out / "summary").unlink(missing_ok=True)
    layout = kdb.Layout()
    layout.read(str(gds))
    tops = layout.top_cells()
    if len(tops) != 1:
        raise Failed(f"{gds} has {len(tops)} top cells")
    top = tops[0].name
    del layout
    if not odb.exists():
        raise Failed(f"{odb}, the database of {gds}, is missing")

    cache = out.parent / "cache"
    facts = reference(odb, slice_odb, out, threads)

    jobs = {"extract": lambda: extract(gds, top, cache / "extract", threads)}
    for cell in facts["srams"]:
        jobs[cell] = lambda cell=cell: kit_alone(cell, cache / "kit")
    done = parallel(jobs, threads)
    for key, value in done.items():
        if isinstance(value, Failed):
            raise value
    netlist, extraction = done["extract"]

    lines = [f"Layout: {gds} (SHA-256 {file_digest(gds, hashlib.sha256)[:16]}), top cell {top}",
             f"Database: {odb} (SHA-256 {file_digest(odb, hashlib.sha256)[:16]})",
             f"Extraction: kit's deck, deep mode, {extraction['seconds']} s, peak {extraction['peak_gb']} GB"]
    failures = []

    # kit's SRAMs alone, at transistor level
    kit_items = {}
    for cell in facts["srams"]:
        result = done[cell]
        bad = failing(result["circuits"])
        kit_items[cell] = set(bad)
        lines.append(f"Kit's {cell} alone against its CDL: {result['verdict']} ({result['seconds']} s)"
                     + (f", circuits not matching: {', '.join(sorted(bad))}" if bad else ""))

    # the merged layout with the SRAMs at transistor level
    if facts["srams"]:
        result = compare(netlist, out / "reference/transistor.cdl", top, out, "transistor", ["--run_mode=deep"])
        bad = failing(result["circuits"])
        skipped = sorted(c["layout"] or c["schematic"] for c in result["circuits"] if c["status"] == "Skipped")
        known = {name.upper() for items in kit_items.values() for name in items}
        matched = sum(1 for c in result["circuits"] if c["status"] == "Match" and not c["unmatched"])
        lines.append(f"SRAMs at transistor level: {result['verdict']}, {matched} circuits match, "
                     f"not matching {', '.join(sorted(bad)) or 'none'}, not compared {', '.join(skipped) or 'none'}")
        for name in sorted(name for name in bad if name.upper() not in known):
            failures.append(f"transistor level: {name} does not match, and it is not one of the kit's items "
                            f"({describe(bad[name])})")
        schematic, kept, notes = sram_reference(netlist, facts, out)
        lines.append(f"SRAMs judged at their pins: {kept} circuits of the SRAMs taken from the extracted netlist "
                     "into the reference, every instance connected by the kit's port names")
        lines += [f"  {note}" for note in notes]
    else:
        schematic = out / "reference/judged.cdl"
        schematic.write_text(f"* judged reference of {facts['odb']}, written by scripts/merged_lvs.py\n"
                             + STDCELL_CDL.read_text() + (out / "reference/netlist.cdl").read_text())
    if spec:
        fault(schematic, spec)

    # the judged comparison
    options = ["--run_mode=deep"]
    result = compare(netlist, schematic, top, out, "judged", options)
    lines.append("")
    lines.append(f"{'circuit':<36} {'status':<10} {'nets':>8} {'devices':>8} {'instances':>9} {'pins':>6}  unmatched")
    shown = {top.upper(), "NLM_SLICE", *(cell.upper() for cell in facts["srams"])}
    for circuit in sorted(result["circuits"], key=lambda c: (c["layout"] or c["schematic"]).upper() != top.upper()):
        name = circuit["layout"] or circuit["schematic"]
        if name.upper() not in shown and circuit["status"] == "Match" and not circuit["unmatched"]:
            continue
        counts = circuit["matched"]
        lines.append(f"{name:<36} {circuit['status']:<10} {counts.get('nets', 0):>8,} {counts.get('devices', 0):>8,} "
                     f"{counts.get('instances', 0):>9,} {counts.get('pins', 0):>6,}  {describe(circuit) or '-'}")
    others = [c for c in result["circuits"] if c["status"] == "Match" and not c["unmatched"]]
    total = {kind: sum(c["matched"].get(kind, 0) for c in result["circuits"]) for kind in ("nets", "devices", "instances")}
    missed = {kind: sum(c["unmatched"].get(kind, 0) for c in result["circuits"]) for kind in ("nets", "devices", "instances")}
    lines.append(f"{len(others)} of {len(result['circuits'])} circuits match; over all circuits "
                 + ", ".join(f"{total[kind]:,} {kind} matched and {missed[kind]:,} unmatched" for kind in total))
    warned = sum(c.get("warnings", {}).get("nets", 0) for c in result["circuits"])
    lines.append(f"{warned:,} of the matched nets were matched with a warning, where the comparer chose between "
                 "nets that the topology does not tell apart")
    for source, count in result["ignored"].items():
        lines.append(f"{count} metal resistor lines of {source} skipped by the deck's reader")
    lines.append(f"Comparison: run_lvs.py --layout_netlist --netlist {' '.join(options)} ({result['seconds']} s)")
    for circuit in result["circuits"]:
        if circuit["status"] != "Match" or circuit["unmatched"]:
            failures.append(f"{circuit['layout'] or circuit['schematic']}: {circuit['status']}, {describe(circuit)}")
    if result["verdict"] != "match" and not failures:
        failures.append("the deck reports a mismatch that its report does not show")

    verdict = "FAIL" if failures else "PASS"
    lines.append("")
    lines += [f"FAIL {line}" for line in failures]
    lines.append(f"merged lvs: {verdict} ({gds.name} of {odb.parent.parent.name}/{odb.parent.name})")
    (out / "summary").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


def describe(circuit):
    parts = []
    for kind, count in circuit["unmatched"].items():
        parts.append(f"{count} {kind} unmatched (first {', '.join(circuit['first'][kind])})")
    return "; ".join(parts)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("step", choices=["all"])
    parser.add_argument("--gds", type=Path, required=True)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--odb", type=Path)
    parser.add_argument("--slice", type=Path)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--fault", default="")
    args = parser.parse_args()
    odb = (args.odb or args.gds.with_name("6_final.odb")).resolve()
    try:
        return run_all(args.gds.resolve(), args.out.resolve(), odb, args.slice.resolve() if args.slice else None,
                       args.threads, args.fault)
    except Failed as error:
        args.out.mkdir(parents=True, exist_ok=True)
        (args.out / "summary").write_text(f"FAIL merged lvs: {error}\n")
        print(f"FAIL merged lvs: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
