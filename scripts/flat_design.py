"""Inputs of the flat checks: each level's netlist and parasitics, the Liberty
files of a corner, and OpenSTA sessions on them.

A level's source is either a sign-off output folder (layout/final.v and
parasitics/CORNER.spef, from the database that its report.json names) or the
stem of views that scripts/estimated_views.tcl wrote from a database.
"""

import hashlib
import json
import os
import subprocess
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
PDK_ROOT = Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
SRAMS = ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_512x16_c2_bm_bist"]

# sign-off's corners, and the SRAM views that go with them
CORNERS = {
    "slow": {"name": "slow_1p08V_125C", "sram": "slow_1p08V_125C"},
    "fast": {"name": "fast_1p32V_m40C", "sram": "fast_1p32V_m55C"},
}


class Missing(Exception):
    """An input that a check needs is not there, so the check fails."""


def need(path, what):
    path = Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        raise Missing(f"{what}: {path} is missing")
    return path


def libraries(corner):
    names = CORNERS[corner]
    files = [FLOW_HOME / f"platforms/ihp-sg13g2/lib/sg13g2_stdcell_{names['name']}.lib"]
    files += [PDK_ROOT / f"ihp-sg13g2/libs.ref/sg13g2_sram/lib/{sram}_{names['sram']}.lib" for sram in SRAMS]
    return [need(path, f"{corner} Liberty") for path in files]


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


class Level:
    """One level's netlist and parasitics, and the database they came from."""

    def __init__(self, source, level):
        source = Path(source)
        self.level = level
        if source.is_dir():
            report = json.loads(need(source / "report.json", f"{level} sign-off report").read_text())
            if report.get("top") != level:
                raise Missing(f"{source} holds a sign-off run of {report.get('top')}, not {level}")
            databases = [path for path in report.get("inputs", {}) if path.endswith(".odb")]
            if len(databases) > 1:
                # a change on the metal layers also reads the released database for its frozen check
                config = need(ROOT / "signoff" / f"{report.get('name')}.toml", f"{level} sign-off configuration")
                layout = tomllib.loads(config.read_text()).get("files", {}).get("odb")
                databases = [path for path in databases if path == layout]
            if len(databases) != 1:
                raise Missing(f"{source}/report.json names {len(databases)} databases")
            database = databases[0]
            if not (ROOT / database).is_file() or sha256(ROOT / database) != report["inputs"][database]:
                raise Missing(f"{database} changed after the sign-off run in {source}")
            self.database = database
            self.origin = f"{database} by way of {source}"
            self.netlist = need(source / "layout/final.v", f"{level} final netlist")
            self._spef = lambda corner: source / "parasitics" / f"{CORNERS[corner]['name']}.spef"
        elif Path(f"{source}.v").is_file():
            self.netlist = need(f"{source}.v", f"{level} netlist")
            self.database = need(f"{source}.origin", f"{level} views' database").read_text().strip()
            self.origin = f"{self.database}, placement-estimated parasitics"
            self._spef = lambda corner: Path(f"{source}.spef")
        else:
            raise Missing(f"{level}: {source} is neither a sign-off output folder nor the stem of estimated views")

    def spef(self, corner):
        return need(self._spef(corner), f"{self.level} parasitics at {corner}")


def run_sta(script, environment, log, threads, marker):
    """Run OpenSTA on a Tcl file in the project's root; returns the log's text,
    which must hold the marker that the script prints when it is done."""
    env = dict(os.environ, FLAT_ROOT=str(ROOT), **{key: str(value) for key, value in environment.items()})
    command = ["sta", "-no_init", "-no_splash", "-exit", "-threads", str(threads), str(script)]
    with open(log, "w") as handle:
        result = subprocess.run(command, cwd=ROOT, env=env, stdout=handle, stderr=subprocess.STDOUT, timeout=3600)
    text = Path(log).read_text(errors="replace")
    if result.returncode != 0 or marker not in text:
        raise Missing(f"OpenSTA stopped before the end (exit {result.returncode}); see {log}")
    return text


def session_environment(top, slice_level, corner, mode, sdc):
    return {
        "FLAT_LIBS": " ".join(str(path) for path in libraries(corner)),
        "FLAT_TOP_NETLIST": top.netlist.resolve(),
        "FLAT_SLICE_NETLIST": slice_level.netlist.resolve(),
        "FLAT_TOP_SPEF": top.spef(corner).resolve(),
        "FLAT_SLICE_SPEF": slice_level.spef(corner).resolve(),
        "FLAT_SDC": sdc,
        "FLAT_MODE": mode,
        "FLAT_CORNER": CORNERS[corner]["name"],
        "FLAT_ROLE": corner,
    }
