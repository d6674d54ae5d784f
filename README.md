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

Release 1.1 is commit `fd3160b`. Its clean-checkout run of `make signoff`
(`runs/release_run`) gave SIGNOFF PASS for the slice and for the top, and
every project check passed, flat timing across both levels included.
`signoff/pending` is empty. The commits after it change documents and run
records only.

CI (`bash .ci/run` on a clean checkout with an empty `HOME`) passed on
commit `fd3160b`, 9 passed and 0 failed; the commits after it change
documents and run records only.

The figures below come from the clean-checkout run of `make signoff` on
commit `fd3160b` (`runs/release_run`), unless a row names another run. The
RTL is frozen at commit `0bcbbca`, and the outline is fixed at 2,959.68 by
1,670.76 um (4.945 mm2), derived in the specification's Floorplan section.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| throughput | 120 Mpixel/s | 120.0 | bench `workload` (RTL), `runs/release_run` |
| latency, input (x+3, y+3) to output (x, y) | 30 cycles | 27 (24 inside the frame) | bench `workload` (RTL), `runs/release_run` |
| slice sign-off | SIGNOFF PASS | PASS, 29 checks | `runs/release_run` |
| top sign-off | SIGNOFF PASS | PASS, 31 checks | `runs/release_run` |
| slice setup / hold slack, sign-off | 0 | +0.295 / +0.029 ns | `runs/release_run` |
| top setup / hold slack, sign-off | 0 | +0.122 / +0.008 ns | `runs/release_run` |
| flat setup / hold slack, both levels, func | 0 | +0.122 / +0.008 ns | `make flat-timing`, `runs/release_run` |
| flat setup / hold slack, both levels, shift | 0 | +1.775 / +0.029 ns | `make flat-timing`, `runs/release_run` |
| die area, slice / top | 711,700 / 4,945,000 um2 | 711,611 / 4,944,914 um2 | sign-off goals, `runs/release_run` |
| slice utilisation | 58% | 57.9% routed | `make floorplan-final`, `runs/release_run` |
| DRC and LVS, both levels | clean | clean | `runs/release_run` |
| kit antenna deck without diode credit (by hand) | ratio 220 | no item on the top or the slice (slice largest 170.3) | `runs/antenna_strict` |
| DRC of the merged top GDS, sign-off decks (by hand) | clean | 806 M1.b where the SRAMs of a bank abut, 5,120 off-grid pins of the kit's SRAMs | *DRC of the merged top* run record |
| static IR drop, both levels | 3% per rail | 0.202% VDD, 0.188% VSS | `make ir-sum`, `runs/release_run` |
| clk_pix insertion, both levels, slow with derates | 4.6 ns | 3.277 ns | `make clock-report`, `runs/release_run` |
| clk_pix skew, both levels, slow with derates | 0.6 ns | 0.457 ns (0.252 at fast) | `make clock-report`, `runs/release_run` |
| hold buffers | 8% of cell area | slice 0.38%, top 3.86% | `make hold-share`, `runs/release_run` |
| channels between slices | 40 um | 39.84 um each | `make floorplan-final`, `runs/release_run` |
| power on the workload | | 91.4 mW (slices 16.49 mW each) | `runs/release_run` |
| cells | about 78,000 planned | 24,625 a slice and 7,389 at the top synthesised (105,889) | specification, Cell counts |
| mutants caught | 85% and 70% | top 29/30 and 15/20, slice 28/30 and 16/20 | sign-off `mutants`, `runs/release_run` |
| coverage | 90% lines and branches | top 99.4% and 99.1%, slice 100% and 100% | sign-off `coverage`, `runs/release_run` |

Closed in this release: flat timing across both levels. The slice now holds
`scan_en` into its ring flops to the crossing bound less the top's clock
entry, so that the paths also meet the top's bound timed flat
(`runs/scan_en_ring`), and the top's ECO judges slew and load once more on
its final wires (`runs/nlm_top_limits_round`). Closed in release 1.0 and
still met: the skew of `clk_pix` across both levels
(`runs/clock_tree_closure`), the gates that the kit's antenna deck without
diode credit flagged, the planned size in the specification, the test plan
for every surviving mutant, the hand-off views and the integration notes
(`doc/integration.rst`). Every project check refuses its faulty input
(`make checks-bad`, `make views-bad`, `make clock-handoff-bad`, on the
working build of the same flow, `runs/release_run`).

Open: nothing is listed in `signoff/pending`. Weaknesses that pass their
limits with little to spare are listed in the integration notes' *Open
items*: the `m_axis` hold against the tone-mapping clock has +0.008 ns at
fast, and the top's setup +0.122 ns. The sign-off judges the top with the
slices and SRAMs as black boxes. Run by hand on the merged GDS, its DRC
decks find the two SRAMs of each bank abutted, with Metal1 0.12 um apart and
their Metal3 word lines joined, so the top's floorplan needs a gap between
them (*DRC of the merged top* run record). LVS of the merged GDS has not
been run.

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
| `make signoff` | every level to GDS, the sign-off command with its release bars on each, the project's checks, the clock hand-off report and the hand-off views |
| `make views`, `make clock-handoff` | the hand-off views of both levels and the clock report per slice and SRAM (`doc/integration.rst`) |
| `make views-bad`, `make clock-handoff-bad` | the view and clock checks on faulty inputs |
| `make final-slice`, `make final-top` | each level to GDS |
| `make checks`, `make checks-bad` | the project's own checks, and each on its faulty input |
| `make spares`, `make spares-bad` | the spare cells of both levels: mix, ties, supplies, clock pins and distance to every register |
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
