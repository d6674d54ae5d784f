#!/usr/bin/env python3
"""List the hand-off views with their corner, source and digest, and the
databases and sign-off runs that they come from."""

import argparse
import hashlib
import json
import subprocess
import sys
from pathlib import Path

SPREAD = {"slow": "1.12", "typ": "1", "fast": "0.88"}


def entries():
    """(file, view, corner, source) of every hand-off file."""
    rows = [("nlm_top/nlm_top.gds", "layout", "-", "top's 6_final.gds, the slices' and SRAMs' layouts merged in"),
            ("nlm_top/nlm_top.lef", "abstract", "-",
             "write_abstract_lef on the top's 6_final.odb, obstructions on Metal1 to Metal5, antenna areas of "
             "each signal pin's net from the same database"),
            ("nlm_top/nlm_top.v", "netlist", "-",
             "write_verilog on the top's 6_final.odb, every cell with a signal pin, the slices as instances of nlm_slice")]
    for corner, spread in SPREAD.items():
        rows.append((f"nlm_top/nlm_top_{corner}.lib", "timing model", corner,
                     f"write_timing_model on the top's 6_final.odb with nlm_top_{corner}.spef, {corner} Liberty only, "
                     "func constraints without a driving cell on the clock ports, clock tree arcs from "
                     "report_clock_latency in the same session"))
        rows.append((f"nlm_top/nlm_top_{corner}.spef", "parasitics", corner,
                     f"top's 6_final.spef, capacitance scaled by {spread}"))
    for corner in ("slow", "fast"):
        rows.append((f"nlm_top/nlm_top_shift_{corner}.lib", "timing model, shift", corner,
                     f"as nlm_top_{corner}.lib, with the shift constraints"))
    for mode in ("func", "shift"):
        rows.append((f"nlm_top/nlm_top_{mode}.sdc", "constraints", "slow, fast",
                     f"write_sdc after flow/nlm_top/{mode}.sdc on the top's 6_final.odb and its slow and fast parasitics"))
    rows += [("nlm_slice/nlm_slice.lef", "abstract", "-", "views-slice: write_abstract_lef on the slice's 6_final.odb"),
             ("nlm_slice/nlm_slice.v", "netlist", "-", "views-slice: the slice's 6_final.v")]
    for corner, spread in SPREAD.items():
        rows.append((f"nlm_slice/nlm_slice_{corner}.lib", "timing model", corner,
                     f"views-slice: write_timing_model on the slice's 6_final.odb, {corner} Liberty only"))
        rows.append((f"nlm_slice/nlm_slice_{corner}.spef", "parasitics", corner,
                     f"views-slice: the slice's 6_final.spef, capacitance scaled by {spread}"))
    for corner in ("slow", "fast"):
        rows.append((f"nlm_slice/nlm_slice_shift_{corner}.lib", "timing model, shift", corner,
                     f"write_timing_model on the slice's 6_final.odb with nlm_slice_{corner}.spef, {corner} Liberty "
                     "only, the slice's shift constraints without a driving cell on the clock ports"))
    return rows


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def signoff_run(folder, database):
    """What the sign-off run in folder says of the database: its verdict, or
    why it does not stand for this database."""
    report = Path(folder) / "report.json"
    if not report.is_file():
        return f"no sign-off run in {folder}"
    data = json.loads(report.read_text())
    inputs = data.get("inputs", {})
    if inputs.get(str(database)) != sha256(database):
        return f"{folder} judged another database"
    return f"{folder}, {data.get('verdict')}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True, type=Path)
    parser.add_argument("--top", required=True, nargs=2, metavar=("DATABASE", "SIGNOFF"))
    parser.add_argument("--slice", required=True, nargs=2, metavar=("DATABASE", "SIGNOFF"))
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()

    missing = [name for name, *_ in entries() if not (args.views / name).is_file() or (args.views / name).stat().st_size == 0]
    for path in (args.top[0], args.slice[0]):
        if not Path(path).is_file():
            missing.append(path)
    if missing:
        print(f"views-manifest: FAIL, {len(missing)} files missing, such as {missing[0]}")
        return 1

    commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True).stdout.strip()
    changed = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], capture_output=True, text=True).stdout
    lines = ["Hand-off views of Tongatapu-NLM", "",
             f"checkout: {commit or 'unknown'}{', with local changes' if changed.strip() else ''}",
             f"top database: {args.top[0]}, sha256 {sha256(args.top[0])[:16]}, sign-off: {signoff_run(args.top[1], args.top[0])}",
             f"slice database: {args.slice[0]}, sha256 {sha256(args.slice[0])[:16]}, "
             f"sign-off: {signoff_run(args.slice[1], args.slice[0])}"]

    # the slice views that the top's sign-off run timed it with
    report = Path(args.top[1]) / "report.json"
    if report.is_file():
        inputs = json.loads(report.read_text()).get("inputs", {})
        read = [name for name, *_ in entries() if name.startswith("nlm_slice/") and
                any(Path(key).name == Path(name).name and value == sha256(args.views / name) for key, value in inputs.items())]
        lines.append(f"slice views read by the top's sign-off run: {', '.join(Path(name).name for name in read) or 'none'}")
    lines.append("")

    rows = [("file", "view", "corner", "sha256", "source")]
    rows += [(name, view, corner, sha256(args.views / name)[:16], source) for name, view, corner, source in entries()]
    widths = [max(len(row[column]) for row in rows) for column in range(4)]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row[:4], widths)) + "  " + row[4] for row in rows]
    args.out.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
