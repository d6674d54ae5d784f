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

Release 1.0 is commit `dcad55c`. Its clean-checkout run of `make signoff`
(`runs/release_run`) gave SIGNOFF PASS for the slice and for the top, and
every project check passed but one: flat timing across both levels misses on
six paths, so the design as a whole is not signed off. The commits after it
change documents and run records only. An earlier clean-checkout run, of
commit `0d4be04` (the same flow and design), built the same databases byte
for byte; the sign-off command's release bars on its build gave SIGNOFF PASS
at both levels.

CI (`bash .ci/run` on a clean checkout with an empty `HOME`) passed on
commit `22b1505`, 9 passed and 0 failed; the commits after it change
documents only.

The figures below come from the clean-checkout runs of `make signoff` on
commits `0d4be04` and `dcad55c` (`runs/release_run`), whose databases are
the same, unless a row names another run. The
RTL is frozen at commit `0bcbbca`, and the outline is fixed at 2,959.68 by
1,670.76 um (4.945 mm2), derived in the specification's Floorplan section.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| throughput | 120 Mpixel/s | 120.0 | bench `workload` (RTL), `runs/release_run` |
| latency, input (x+3, y+3) to output (x, y) | 30 cycles | 27 (24 inside the frame) | bench `workload` (RTL), `runs/release_run` |
| slice sign-off | SIGNOFF PASS | PASS, 29 checks (`dcad55c`) | `runs/release_run` |
| top sign-off | SIGNOFF PASS | PASS, 31 checks (`dcad55c`); release bars PASS | `runs/release_run` |
| slice setup / hold slack, sign-off | 0 | +0.264 / +0.045 ns | `runs/release_run` |
| top setup / hold slack, sign-off | 0 | +0.222 / +0.034 ns | `runs/release_run` |
| flat setup / hold slack, both levels, func | 0 | **-0.113** / +0.041 ns | `make flat-timing`, `runs/release_run` |
| flat setup / hold slack, both levels, shift | 0 | +1.309 / +0.041 ns | `make flat-timing`, `runs/release_run` |
| die area, slice / top | 711,700 / 4,945,000 um2 | 711,611 / 4,944,914 um2 | sign-off goals, `runs/release_run` |
| slice utilisation | 58% | 57.8% routed | `make floorplan-final`, `runs/release_run` |
| DRC and LVS, both levels | clean | clean | `runs/release_run` |
| kit antenna deck without diode credit (by hand) | ratio 220 | no item | `runs/antenna_strict` |
| static IR drop, both levels | 3% per rail | 0.248% VDD, 0.193% VSS | `make ir-sum`, `runs/release_run` |
| clk_pix insertion, both levels, slow with derates | 4.6 ns | 3.213 ns | `make clock-report`, `runs/clock_tree_closure` |
| clk_pix skew, both levels, slow with derates | 0.6 ns | 0.448 ns (0.282 at fast) | `make clock-report`, `runs/clock_tree_closure` |
| hold buffers | 8% of cell area | slice 0.40%, top 3.75% | `make hold-share`, `runs/release_run` |
| channels between slices | 40 um | 39.84 um each | `make floorplan-final`, `runs/release_run` |
| power on the workload | | 91.6 mW (slices 16.52 mW each) | `runs/release_run` |
| cells | about 78,000 planned | 24,625 a slice and 7,389 at the top synthesised (105,889) | specification, Cell counts |
| mutants caught | 85% and 70% | top 29/30 and 15/20, slice 28/30 and 16/20 | sign-off `mutants`, `runs/release_run` |
| coverage | 90% lines and branches | top 99.4% and 99.2%, slice 100% and 100% | sign-off `coverage` in CI |

Closed in this release: the skew of `clk_pix` across both levels (the
slice's tree now spans 0.11 ns instead of 0.32 ns, `runs/clock_tree_closure`),
the gates that the kit's antenna deck without diode credit flagged
(`runs/antenna_strict`), the planned size in the specification, the test
plan for every surviving mutant, the hand-off views and the integration
notes (`doc/integration.rst`). Every project check refuses its faulty input
(`make checks-bad`, `make views-bad`, `make clock-handoff-bad` in
`runs/release_run`).

Open, a row of `signoff/pending`:
- Flat timing in func at slow: -0.113 ns on six paths from the `scan_en`
  port to the scan-enable pins of `u_slice0`'s ring flops, under the 8 ns
  bound between the pixel and the ring clock. The bound counts the port's
  input delay from the mean clock arrival (3.12 ns), and the slice's fanout
  tree on `scan_en` is a chain of `sg13g2_buf_1` (2.69 ns). Both levels'
  sign-off pass, each seeing its own side of the path.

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
| `make signoff` | every level to GDS, the sign-off command on each, the project's checks, the hand-off views and the clock hand-off report |
| `make views`, `make clock-handoff` | the hand-off views of both levels and the clock report per slice and SRAM (`doc/integration.rst`) |
| `make views-bad`, `make clock-handoff-bad` | the view and clock checks on faulty inputs |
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
| `doc/` | specification, interface, integration notes, design review, reference model |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | self-checking top-level testbench |
| `model/`, `tests/` | Python reference model, its tests and the vector cases |
| `flow/` | Tcl flow library, per-level setup, floorplan, grid, clock and constraints |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits and open items |
| `runs/` | run table, run records and layout pictures |
