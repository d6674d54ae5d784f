#!/usr/bin/env python3
"""Scan shift through every chain of the slice's final netlist, or of the
top's with the slices as their netlists, in Icarus with the kit's cell models.

A chain passes when its output repeats its random input exactly after as
many cycles as the stitcher's report gives it flops.
"""

import argparse
import re
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import flat_design  # noqa: E402

ROOT = flat_design.ROOT
SRAM_MODELS = flat_design.PDK_ROOT / "ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
# Q changes this long after the clock edge, later than any zero-delay clock buffer
Q_DELAY_NS = 0.05
# cycles shifted beyond twice the longest chain
MARGIN = 64


def chain_report(path):
    """{chain: flops} from a stitcher's report."""
    lengths = {}
    for line in flat_design.need(path, "scan chain report").read_text().splitlines()[1:]:
        fields = line.split()
        if len(fields) >= 3 and fields[0].isdigit():
            lengths[int(fields[0])] = int(fields[2])
    if not lengths:
        raise flat_design.Missing(f"{path} lists no chain")
    return lengths


def scan_flops(netlist):
    # spare flops are on no chain
    return len(re.findall(r"^\s*sg13g2_sdf\w+\s+(?!spare_)", netlist.read_text(), re.M))


def expected_lengths(level, slice_chains, top_chains):
    if level == "nlm_slice":
        if sorted(slice_chains) != [0, 1, 2]:
            raise flat_design.Missing(f"the slice's report lists chains {sorted(slice_chains)}, not 0 to 2")
        return slice_chains
    if sorted(top_chains) != [8, 9] or sorted(slice_chains) != [0, 1, 2]:
        raise flat_design.Missing("the reports do not list the top's chains 8 and 9 and the slice's 0 to 2")
    lengths = {chain: slice_chains[chain % 2] for chain in range(8)}
    lengths[8] = top_chains[8]
    # each slice's ring chain in turn, then the top's ring flops
    lengths[9] = top_chains[9] + 4 * slice_chains[2]
    return lengths


def simulate(level, netlists, cycles, work):
    cells = work / "cells.v"
    subprocess.run([sys.executable, str(ROOT / "scripts/sim_cells.py"), str(cells), "--q-delay", str(Q_DELAY_NS)],
                   check=True)
    image = work / "scan_shift.vvp"
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "scan_shift_tb", "-o", str(image), str(cells),
               str(SRAM_MODELS / "RM_IHPSG13_1P_core_behavioral_bm_bist.v")]
    command += [str(SRAM_MODELS / f"{sram}.v") for sram in flat_design.SRAMS]
    command += [str(path) for path in netlists] + [str(ROOT / "tests/scan_shift_tb.sv")]
    if level == "nlm_top":
        command.insert(2, "-DSCAN_TOP")
    compiled = subprocess.run(command, capture_output=True, text=True)
    (work / "compile.log").write_text(compiled.stdout + compiled.stderr)
    if compiled.returncode != 0:
        raise flat_design.Missing(f"Icarus did not compile the netlist; see {work / 'compile.log'}")
    trace = work / "scan_shift.trace"
    trace.unlink(missing_ok=True)
    ran = subprocess.run(["vvp", "-n", str(image), f"+cycles={cycles}", f"+trace={trace}"], capture_output=True,
                         text=True, timeout=7200)
    (work / "simulation.log").write_text(ran.stdout + ran.stderr)
    if ran.returncode != 0 or f"scan_shift_tb: {cycles} cycles" not in ran.stdout:
        raise flat_design.Missing(f"the simulation did not finish; see {work / 'simulation.log'}")
    lines = [line.split() for line in trace.read_text().splitlines()]
    if len(lines) != cycles or any(len(line) != 2 for line in lines):
        raise flat_design.Missing(f"{trace} does not hold {cycles} cycles")
    return lines


def bits(lines, chains, chain, column):
    """The chain's bit on every line; the trace writes bit 0 last."""
    return "".join(line[column][chains - 1 - chain] for line in lines)


def measured_length(sent, seen):
    for delay in range(1, len(sent) - MARGIN):
        if seen[delay:] == sent[:len(sent) - delay]:
            return delay
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=["nlm_slice", "nlm_top"])
    parser.add_argument("--slice", required=True, help="sign-off folder or estimated views of nlm_slice")
    parser.add_argument("--top", help="sign-off folder or estimated views of nlm_top")
    parser.add_argument("--slice-chains", required=True, type=Path, help="the slice's scan chain report")
    parser.add_argument("--top-chains", type=Path, help="the top's scan chain report")
    parser.add_argument("--joined", action="append", default=[], metavar="CHAIN=FLOPS",
                        help="spare flops that a metal change joined to a top chain")
    parser.add_argument("--work", required=True, type=Path)
    args = parser.parse_args()
    args.work.mkdir(parents=True, exist_ok=True)
    failed = 0

    def item(ok, text):
        nonlocal failed
        print(("PASS " if ok else "FAIL ") + text, flush=True)
        failed += not ok

    try:
        slice_level = flat_design.Level(args.slice, "nlm_slice")
        netlists = [slice_level.netlist]
        origins = [f"slice {slice_level.database}"]
        top_chains = {}
        if args.level == "nlm_top":
            if not args.top or not args.top_chains:
                raise flat_design.Missing("the top needs --top and --top-chains")
            top = flat_design.Level(args.top, "nlm_top")
            netlists.append(top.netlist)
            origins.append(f"top {top.database}")
            top_chains = chain_report(args.top_chains)
        print(f"scan-shift {args.level}: netlists of {', '.join(origins)}", flush=True)
        lengths = expected_lengths(args.level, chain_report(args.slice_chains), top_chains)

        flops = scan_flops(slice_level.netlist)
        if args.level == "nlm_top":
            flops = 4 * flops + scan_flops(top.netlist)
        for joined in args.joined:
            chain, count = (int(field) for field in joined.split("="))
            if chain not in lengths or args.level != "nlm_top":
                raise flat_design.Missing(f"--joined {joined}: no such chain of the top")
            lengths[chain] += count
            flops += count
        chained = sum(lengths.values())
        item(chained == flops, f"{args.level}/chained: {chained} flops on the chains, {flops} scan flops in the netlists")

        cycles = 2 * max(lengths.values()) + MARGIN
        lines = simulate(args.level, netlists, cycles, args.work)
        chains = len(lengths)
        for chain in sorted(lengths):
            sent = bits(lines, chains, chain, 0)
            seen = bits(lines, chains, chain, 1)
            length = lengths[chain]
            intact = seen[length:] == sent[:cycles - length]
            found = measured_length(sent, seen)
            inverted = found is None and measured_length(sent.translate(str.maketrans("01", "10")), seen)
            text = f"{args.level}/chain {chain}: {length} flops"
            if intact:
                text += f", {cycles - length} bits out intact"
            elif found:
                text += f", the pattern comes out after {found} cycles"
            elif inverted:
                text += f", the pattern comes out inverted after {inverted} cycles"
            else:
                unknown = sum(bit not in "01" for bit in seen[length:])
                text += f", the pattern never comes out ({unknown} unknown bits out)"
            item(intact, text)
    except (flat_design.Missing, subprocess.CalledProcessError, subprocess.TimeoutExpired) as error:
        item(False, f"scan-shift {args.level} cannot run: {error}")
    print(f"scan-shift {args.level}: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
