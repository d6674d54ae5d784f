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

Release 1.2 is commit `710c336`, with the top's figures recorded from the
working build of the same flow in commit `8bb7988`. Its clean-checkout run
of `make signoff` (`runs/release_run`, fifth run) gave SIGNOFF PASS with the
release bars for the slice and for the top, and every project check passed,
flat timing across both levels included. The run started at `710c336` and
was moved to `8bb7988`, which changes documents, run records and recorded
figures only, before the top's sign-off. `signoff/pending` is empty. The
commits after `8bb7988` change documents and run records only.

CI (`bash .ci/run` on a clean checkout with an empty `HOME`) passed on
commit `710c336`, 9 passed and 0 failed; the commits after it change
documents, run records and recorded figures only.

The figures below come from the clean-checkout run of `make signoff` on
commit `710c336` (`runs/release_run`, fifth run), unless a row names
another run. The RTL is frozen at commit `0bcbbca`, and the outline is
fixed at 2,959.68 by 1,670.76 um (4.945 mm2), derived in the
specification's Floorplan section.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| throughput | 120 Mpixel/s | 120.0 | bench `workload` (RTL), `runs/release_run` |
| latency, input (x+3, y+3) to output (x, y) | 30 cycles | 27 (24 inside the frame) | bench `workload` (RTL), `runs/release_run` |
| slice sign-off, release bars | SIGNOFF PASS | PASS, 29 checks | `runs/release_run` |
| top sign-off, release bars | SIGNOFF PASS | PASS, 31 checks | `runs/release_run` |
| slice setup / hold slack, sign-off | 0 | +0.232 / +0.052 ns | `runs/release_run` |
| top setup / hold slack, sign-off | 0 | +0.039 / +0.010 ns | `runs/release_run` |
| flat setup / hold slack, both levels, func | 0 | +0.039 / +0.010 ns | `make flat-timing`, `runs/release_run` |
| flat setup / hold slack, both levels, shift | 0 | +2.483 / +0.030 ns | `make flat-timing`, `runs/release_run` |
| die area, slice / top | 711,700 / 4,945,000 um2 | 711,611 / 4,944,914 um2 | sign-off goals, `runs/release_run` |
| slice utilisation | 58 +- 2% | 59.2% routed, spares in | `make floorplan-final`, `runs/release_run` |
| spare cells, slice / top | about 2% of cell area, every register within 150 um | 8,237 um2 (2.01%), farthest 128.1 um / 6,046 um2 (2.75%), farthest 147.7 um | `make spares`, `runs/release_run` |
| DRC and LVS, both levels | clean | clean | `runs/release_run` |
| kit antenna deck without diode credit (by hand) | ratio 220 | no item on the top (release 1.1) or the slice (release 1.1 and with spares) | `runs/antenna_strict` |
| DRC of the merged top GDS, sign-off decks (by hand) | clean | 5,120 off-grid pin vertices inside the kit's SRAMs; the 806 M1.b where a bank's SRAMs abutted are gone with the gap | `runs/merged_drc` |
| static IR drop, both levels | 3% per rail | 0.175% VDD, 0.211% VSS | `make ir-sum`, `runs/release_run` |
| clk_pix insertion, both levels, slow with derates | 4.6 ns | 3.310 ns | `make clock-report`, `runs/release_run` |
| clk_pix skew, both levels, slow with derates | 0.6 ns | 0.501 ns (0.268 at fast) | `make clock-report`, `runs/release_run` |
| hold buffers | 8% of cell area | slice 0.41%, top 3.80% | `make hold-share`, `runs/release_run` |
| channels between slices | 40 um | 39.84 um each | `make floorplan-final`, `runs/release_run` |
| power on the workload | | 94.0 mW (slices 17.06 mW each) | `runs/release_run` |
| cells | about 78,000 planned | 24,625 a slice and 7,389 at the top synthesised (105,889) | specification, Cell counts |
| mutants caught | 85% and 70% | top 29/30 and 15/20, slice 28/30 and 16/20 | sign-off `mutants`, `runs/release_run` |
| coverage | 90% lines and branches | top 99.4% and 99.1%, slice 100% and 100% | sign-off `coverage`, `runs/release_run` |

Closed in release 1.2: spare cells for metal-only changes in both levels,
placed by a flow step and held by `make spares` (`runs/spare_cells`); the
two SRAMs of each bank now stand 1.92 um apart, since abutted they broke
the Metal1 spacing in the merged layout and joined their Metal3 lines
(`runs/merged_drc`); the kit's antenna deck without diode credit on the
slice's own GDS, clean (`runs/antenna_strict`); and three findings on the
hand-off views: the top's clock tree arcs now agree with the clock report,
both levels have timing models of the shift mode, and the top's abstract
carries the gate and diffusion areas of every signal pin (integration
notes, *Views*). Closed in earlier releases and still met: flat timing
across both levels, the skew of `clk_pix`, the planned size, the test plan
for every surviving mutant and the integration notes. Every project check
refuses its faulty input (`make checks-bad`, `make views-bad` and `make
clock-handoff-bad`, run on the build of the fourth release run, commit
`b06d384`).

Open: nothing is listed in `signoff/pending`. Weaknesses that pass their
limits with little to spare are listed in the integration notes' *Open
items*: the top's setup slack (+0.039 ns, into
`u_ring_ctrl.u_config.status_flags[2]`), the `m_axis` hold against the
tone-mapping clock (+0.010 ns at fast), the skew of `clk_pix` (0.501 of 0.6
ns, up from 0.457), and the top register farthest from a spare cluster
(147.7 of 150 um). The top's spares take 2.75% of its cell area, above the
2% aimed at. The integration notes' tables of timing, clock arrival, power
and digests still give release 1.1's figures. LVS of the merged GDS has not
been run, and the top's GDS of release 1.2 has not been run through the
strict antenna deck or the merged DRC decks other than the main tables and
the well deck.

## Tools

The project needs the installed `signoff` command, which is its sign-off, and
OpenROAD with OpenROAD-flow-scripts, Yosys with `read_slang`, Verilator, Icarus
Verilog, KLayout, Python 3 with NumPy, and the IHP SG13G2 kit in `$PDK_ROOT`.

## Use

The test command is `bash .ci/run`. It runs the model's unit tests, the
lock, design, bench and mutant checks of both levels, the same tests and
checks on release 1.3's patched copy of the sources, the slice's flow
through global placement with its constraint and supply checks, the early
sign-off of both levels, and the floorplan check with its failing case.

| Command | Result |
| --- | --- |
| `make signoff` | every level to GDS, the sign-off command with its release bars on each, the project's checks, the clock hand-off report and the hand-off views |
| `make views`, `make clock-handoff` | the hand-off views of both levels and the clock report per slice and SRAM (`doc/integration.rst`) |
| `make views-bad`, `make clock-handoff-bad` | the view and clock checks on faulty inputs |
| `make final-slice`, `make final-top` | each level to GDS |
| `make checks`, `make checks-bad` | the project's own checks, and each on its faulty input |
| `make long-flag-source`, `make long-flag-source-bad` | release 1.3's patched copy of the sources in `build/long_flag/src` and its design description, and the patch refused on a shifted copy |
| `make spares`, `make spares-bad` | the spare cells of both levels: mix, ties, supplies, clock pins and distance to every register |
| `make checks-long-flag`, `make checks-long-flag-bad`, `make views-long-flag` | the same checks, faulty inputs and hand-off views on the release 1.3 change's top; `spares-long-flag-bad` sees the spare check refuse the changed top without its table and with a wrong row |
| `make synth-slice DIST_BITS=6` | trial synthesis in a variant of its own |
| `make check-floorplan` | holds the placed slice to the floorplan and scan targets |
| `make check-floorplan-top`, `make floorplan-targets` | hold the placed top, and the final top in `make checks`, to the frozen outline, the pin sides, macros and keep-outs, and the ten chains traced through the slices |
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
