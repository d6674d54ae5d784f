#!/usr/bin/env python3
"""Write the input stamp of one flow stage: the variables that it reads, and
the content hash of each file that they name and of the results that it
starts from.
"""

import argparse
import hashlib
import os
import shlex
import sys

import yaml


def file_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def read_vars(path):
    values = {}
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if not line.startswith("export "):
                continue
            words = shlex.split(line[len("export "):], posix=True)
            if not words or "=" not in words[0]:
                continue
            name, value = words[0].split("=", 1)
            values[name] = value
    return values


# lists of what the build folder already holds, not inputs
DERIVED = {"RESULTS_ODB", "RESULTS_DEF", "RESULTS_GDS", "RESULTS_OAS", "RESULTS_V"}

# Settings of the checks and views on a make command line reach the flow's
# variables too. They choose what a check reads, not what a stage builds.
CHOOSERS = {"TOP_DB", "SLICE_DB", "TOP_SIGNOFF", "SLICE_SIGNOFF", "TOP_CHAINS", "SLICE_CHAINS", "TOP_VARS",
            "TOP_SPARES", "checks_dir", "image_stage", "timing_stage", "top_stage", "top_parasitics"}
CHOOSER_PREFIXES = ("CHECK_", "VIEWS_")


def stage_variables(values, stage, yaml_path):
    with open(yaml_path) as handle:
        known = yaml.safe_load(handle)
    chosen = []
    for name in sorted(values):
        if name in DERIVED or name in CHOOSERS or name.startswith(CHOOSER_PREFIXES):
            continue
        stages = (known.get(name) or {}).get("stages")
        # variables that ORFS does not tie to a stage, and our own, count everywhere
        if not stages or "All stages" in stages or stage in stages:
            chosen.append(name)
    return chosen


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("vars", help="vars.sh written by the ORFS target 'vars'")
    parser.add_argument("stage", help="ORFS stage name: synth, floorplan, place, cts")
    parser.add_argument("--prev", nargs="*", default=[], help="results of the stage before")
    parser.add_argument("--files", nargs="*", default=[], help="further inputs")
    parser.add_argument("--build", required=True, help="the level's build folder, whose files are results")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    flow_home = os.environ.setdefault("FLOW_HOME", "/opt/orfs/flow")
    build = os.path.abspath(args.build) + os.sep
    values = read_vars(args.vars)
    if not values:
        sys.exit(f"stage_stamp: no variables in {args.vars}")

    lines = [f"stage {args.stage}"]
    for path in args.prev:
        if not os.path.isfile(path):
            sys.exit(f"stage_stamp: {path} is missing; run the stage before")
        lines.append(f"prev {file_digest(path)} {path}")

    # the RTL reaches the later stages only through the netlist
    sources = set(values.get("VERILOG_FILES", "").split())

    seen = set()
    for name in stage_variables(values, args.stage, os.path.join(flow_home, "scripts", "variables.yaml")):
        value = values[name]
        if args.stage != "synth" and sources & set(value.split()):
            continue
        lines.append(f"var {name}={value}")
        for word in os.path.expandvars(value).split():
            if os.path.abspath(word).startswith(build):
                continue
            if os.path.isfile(word) and word not in seen:
                seen.add(word)
                lines.append(f"file {file_digest(word)} {word}")

    for path in args.files:
        if path not in seen:
            seen.add(path)
            lines.append(f"file {file_digest(path)} {path}")

    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
