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

Both levels are signed off: the sign-off command gave SIGNOFF PASS for the
slice, `nlm_slice` (`runs/nlm_slice_signoff`, built from commit `5bc2c58`),
and for the top, `nlm_top`, with the four slices and eight SRAMs
(`runs/nlm_top_signoff`, built by the flow of commit `b28faa1`, recorded in
`runs/signoff.csv`). The RTL is frozen at commit `0bcbbca`, and the outline
is fixed at 2,959.68 by 1,670.76 um (4.945 mm2, 1.77 times as wide as it is
tall), derived in the specification's Floorplan section. Of the project's
own checks on the routed databases, all pass but the clock skew across both
levels, and each refuses its faulty input (`make checks-bad`). CI passed on commit `78fcb40` (9 passed, 0 failed), and on `b28faa1`, the
commit whose flow built the signed-off top; the commits after `78fcb40`
change the README only.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| throughput | 120 Mpixel/s | 120.0 | bench `workload` (RTL) |
| latency, input (x+3, y+3) to output (x, y) | 30 cycles | 27 (24 inside the frame) | bench `workload` (RTL) |
| slice setup / hold slack, sign-off | 0 | +0.256 / +0.042 ns | `runs/nlm_slice_signoff` |
| top setup / hold slack, sign-off | 0 | +0.132 / +0.028 ns | `runs/nlm_top_signoff` |
| flat setup / hold slack, both levels, func | 0 | +0.132 / +0.028 ns | `make flat-timing`, `runs/nlm_top_signoff` |
| slice utilisation | 58% | 57.9% routed | `runs/nlm_slice_signoff`, `make floorplan-final` |
| DRC and LVS, both levels | clean | clean | `runs/nlm_slice_signoff`, `runs/nlm_top_signoff` |
| static IR drop, both levels | 3% per rail | 0.217% VDD, 0.214% VSS | `make ir-sum`, `runs/nlm_top_signoff` |
| clk_pix insertion, both levels, slow with derates | 4.6 ns | 3.342 ns | `make clock-report`, `runs/nlm_top_signoff` |
| clk_pix skew, both levels, slow with derates | 0.6 ns | **0.637 ns** (0.302 at fast) | `make clock-report`, `runs/nlm_top_signoff` |
| hold buffers | 8% of cell area | slice 0.58%, top 2.90% | `make hold-share` |
| channels between slices | 40 um | 39.84 um each | `make floorplan-final` |
| slice cells (plan) | about 17,000 | 24,625 synthesised at `DIST_BITS` 6 | `runs/nlm_slice_signoff` |
| mutants caught | 85% and 70% | top 29/30 and 15/20, slice 28/30 and 16/20 | sign-off `mutants` in CI |
| coverage | 90% lines and branches | top 99.4% and 99.2%, slice 100% and 100% | sign-off `coverage` in CI |

Open, each a row of `signoff/pending` with its figure:
- Clock skew across both levels: 0.637 ns with derates at slow against 0.6.
  Each slice alone spans 0.458 ns with derates, and the slices' clock
  entries lie 0.079 ns apart after the ECO's clock trim.
- The kit's antenna deck without its diode credit, run by hand (no project
  check), flags one gate of the top at a ratio of 243.8, over the 220 that
  the sign-off command's help on closing lets stand, and two at about 201.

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
