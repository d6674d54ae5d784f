#!/usr/bin/env python3
"""Writes the design description of a patched copy of the sources: the
frozen design.json with its paths in the copy and the change's flow
settings. Release 1.3's copy is the default; release 1.4's names its own
description, flow settings and the copy whose RTL it is tested on."""

import argparse
import json
import sys
from pathlib import Path

CONFIG = "flow/nlm_top_long_flag/config.mk"


def in_copy(copy, path):
    return f"{copy}/{path}"


def describe(design, copy, frozen_rtl, config=CONFIG, rtl=None):
    design = json.loads(json.dumps(design))
    if rtl is not None:
        # another copy's RTL, as its own description lists it
        rtl_copy, rtl_design = rtl
        design["files"] = [in_copy(rtl_copy, path) for path in rtl_design["files"]]
        design["inc"] = [in_copy(rtl_copy, path) for path in rtl_design["inc"]]
        design["model"] = in_copy(copy, design["model"])
    elif not frozen_rtl:
        design["files"] = [in_copy(copy, path) for path in design["files"]]
        design["inc"] = [in_copy(copy, path) for path in design["inc"]]
        design["model"] = in_copy(copy, design["model"])

    bench = design["bench"]
    data = bench["data"]
    bench["files"] = [in_copy(copy, path) for path in bench["files"]]
    bench["inc"] = [in_copy(copy, path) for path in bench["inc"]]
    bench["data"] = [in_copy(copy, path) for path in data]

    # the vector run reads its files from the folder that +cases names
    if data != ["tests/cases"]:
        raise ValueError(f"bench data {data}: the vector run knows only tests/cases")
    bench["plusargs"] = [
        f"{args} +cases={copy}/tests/cases" if "+test=vectors" in args.split() else args
        for args in bench["plusargs"]
    ]

    design["flow"]["config"] = config
    return design


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="design.json", help="the frozen design description")
    parser.add_argument("--copy", required=True, help="folder of the patched sources, from the repository root")
    rtl = parser.add_mutually_exclusive_group()
    rtl.add_argument("--frozen-rtl", action="store_true",
                     help="keep the frozen RTL and model, to run the patched bench on release 1.2")
    rtl.add_argument("--rtl", metavar="COPY",
                     help="the RTL of an earlier patched copy, as its design.json lists it, with this copy's bench, "
                          "model and tests")
    parser.add_argument("--config", default=CONFIG, help="the change's flow settings")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    copy = args.copy.rstrip("/")
    design = json.loads(Path(args.design).read_text())
    earlier = None
    if args.rtl:
        earlier = args.rtl.rstrip("/")
        earlier = (earlier, json.loads(Path(f"{earlier}/design.json").read_text()))
    described = describe(design, copy, args.frozen_rtl, args.config, earlier)

    missing = [path for path in described["files"] + described["bench"]["files"] + [described["model"]]
               if not Path(path).is_file()]
    if not Path(args.config).is_file():
        missing.append(args.config)
    if missing:
        print(f"long_flag_design: FAIL missing {' '.join(missing)}", file=sys.stderr)
        return 1

    Path(args.out).write_text(json.dumps(described, indent=2) + "\n")
    note = " (frozen RTL and model)" if args.frozen_rtl else f" (RTL of {earlier[0]})" if earlier else ""
    print(f"long_flag_design: wrote {args.out}{note}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
