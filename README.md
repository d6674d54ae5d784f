# Tongatapu-NLM

Tongatapu-NLM is a non-local-means luma denoiser for an industrial camera ISP,
in IHP SG13G2 at a 120 MHz pixel clock. It filters 12-bit luma arriving on an
AXI4-Stream port at one pixel per cycle with a 5x5 search window and 3x3
patches, and sends the result on a matching port. The top level holds a line
memory of eight SRAMs and four identical hardened slices that each compute six
of the 24 search offsets. A register ring on its own 25 MHz clock carries the
weight tables, the filter strength, the frame height and the status.

![Top level, routed](runs/nlm_top.png)

The routed top level: four slices along the north edge, the 140 um spine
below them, and the eight SRAMs in two rows with the clock gap between the
bank columns.

## Status

The design is not signed off. The RTL is frozen at commit `0bcbbca`, and the
outline is fixed at 2,959.68 by 1,670.76 um (4.945 mm2, 1.77 times as wide as
it is tall), derived in the specification's Floorplan section. The slice,
`nlm_slice`, is signed off: its whole sign-off run gave SIGNOFF PASS
(`runs/nlm_slice_signoff`, built from commit `5bc2c58`; a second whole run
on the same database passed too and serves the top's `levels` check). The top has been routed to
GDS once, from the flow of commit `aa4eac5`, and its first whole sign-off run
failed (`runs/nlm_top_first_route`). Three flow fixes made after that run (nets of the
clock tree and of the channel buffers named apart from their cells, and the
channel rounding) are not yet routed; the floorplan and clock-tree changes
have been rebuilt through the clock tree. CI passed on commit `c832858` (9 passed, 0 failed); the commits after it change
only a top flow hook that CI does not run, documents and pending rows.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| throughput | 120 Mpixel/s | 120.0 | bench `workload` (RTL) |
| latency, input (x+3, y+3) to output (x, y) | 30 cycles | 27 (24 inside the frame) | bench `workload` (RTL) |
| slice setup slack, slow, extracted | 0 | +0.256 ns | `runs/nlm_slice_signoff` |
| slice hold slack, fast, extracted | 0 | +0.042 ns | `runs/nlm_slice_signoff` |
| slice utilisation | 58% | 57.9% routed | `runs/nlm_slice_signoff`, `make floorplan-final` |
| slice DRC and LVS | clean | clean | `runs/nlm_slice_signoff` |
| slice static IR drop | 1.5% (its share of 3%) | 0.12% | `runs/nlm_slice_signoff` |
| top setup slack, slow, sign-off | 0 | -1.522 ns (194 nets without full parasitics) | `runs/nlm_top_first_route` |
| top DRC and LVS | clean | clean | `runs/nlm_top_first_route` |
| insertion delay, both levels, slow with derates | 4.6 ns | 3.016 ns (top's flow report, slices by their views) | `runs/nlm_top_first_route` |
| skew across both levels, slow with derates | 0.6 ns | 1.015 ns (top's flow report) | `runs/nlm_top_first_route` |
| hold buffers | 8% of cell area | slice 0.58%, top 3.48% | `make hold-share`, `runs/nlm_top_first_route` |
| channels between slices | 40 um | 39.84, 39.84 and 40.32 um | `make floorplan-final`, `runs/nlm_top_first_route` |
| static IR drop, both levels | 3% per rail | top not run | |
| slice cells (plan) | about 17,000 | 24,625 synthesised at `DIST_BITS` 6 | `runs/nlm_slice_signoff` |
| mutants caught | 85% and 70% | top 29/30 and 15/20, slice 28/30 and 16/20 | sign-off `mutants` in CI |
| coverage | 90% lines and branches | top 99.4% and 99.2%, slice 100% and 100% | sign-off `coverage` in CI |

Open, each a row of `signoff/pending` with its figure:
- The top's final netlist and SPEF named buffers and their nets alike, which
  stopped the netlist checks (rtl, structure, equiv, crossings, gatesim,
  power, IR) and left 194 nets without full parasitics; the top's setup miss
  and its slew, capacitance and fanout misses.
- Clock skew across both levels (1.015 ns against 0.6), flat timing, the
  clock report and the IR sum on the routed databases.
- The channel between slices 2 and 3 on the routed top (40.32 um).

## Tools

The project needs the installed `signoff` command, which is its sign-off, and
OpenROAD with OpenROAD-flow-scripts, Yosys with `read_slang`, Verilator, Icarus
Verilog, KLayout, Python 3 with NumPy, and the IHP SG13G2 kit in `$PDK_ROOT`.

## Use

The test command is `bash .ci/run`. It runs the model's unit tests, the
lock, design, bench and mutant checks of both levels, the slice's flow
through global placement with its constraint and supply checks, the early
sign-off of both levels, and the floorplan check with its failing case.

| Command | Result |
| --- | --- |
| `make signoff` | every level to GDS, the sign-off command on each, then the project's checks |
| `make final-slice`, `make final-top` | each level to GDS |
| `make checks`, `make checks-bad` | the project's own checks, and each on its faulty input |
| `make synth-slice DIST_BITS=6` | trial synthesis in a variant of its own |
| `make check-floorplan` | holds the placed slice to the floorplan and scan targets |
| `signoff run signoff/nlm_slice.toml` | the slice's sign-off |
| `signoff run signoff/nlm_top.toml` | the top's sign-off |

`build/` holds every result and is not kept in the repository; each stage
reruns when the text of its inputs changes.

## Contents

| Folder | Content |
| --- | --- |
| `doc/` | specification, interface, design review, reference model |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | self-checking top-level testbench |
| `model/`, `tests/` | Python reference model, its tests and the vector cases |
| `flow/` | Tcl flow library, per-level setup, floorplan, grid, clock and constraints |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits and open items |
| `runs/` | run table, run records and layout pictures |
