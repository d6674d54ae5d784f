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

Release 1.3 is release 1.2 with one change of function made on the metal
layers alone: beat W - 1 of a later line without `tlast` sets the `long`
error flag and no longer `width` (interface, *Stream errors*). The change
takes six of release 1.2's spare cells and reroutes 22 nets. No cell was
added, removed, resized or moved, and the base layers, ports, pins and
outline are release 1.2's. The slice is unchanged. The specification's
*Release 1.3 change* section and the integration notes' *Release 1.3*
section describe it, and `runs/long_flag_eco` records it.

Release 1.3 is recorded from one uninterrupted clean-checkout `make
signoff` of commit `7a9e152` (`runs/release_run`, seventh run), whose flow
is that of `fe95464`. From an empty build and an empty `HOME` at eight
threads it built the slice, release 1.2's top and the change in 6,842 s,
and gave SIGNOFF PASS with the release bars for the slice, release 1.2's
top and the change (`nlm_top_long_flag`). Every project check passed on
both tops, flat timing included, and the hand-off views of both tops were
written and read back. Every faulty input was refused on the same build.
Its databases and GDS files have the digests of the sixth run and of the
working build. `signoff/pending` is empty.

CI (`bash .ci/run` on a clean checkout with an empty `HOME`) passed on
commits `7773e07`, `fe95464` and `df3846c`, 14 passed and 0 failed each.

The figures below come from the seventh run unless a
row names another run. The RTL of release 1.2 is frozen at commit
`0bcbbca`, and release 1.3's changes to it are the patch
`eco/long_flag.patch`. The outline is fixed at 2,959.68 by 1,670.76 um
(4.945 mm2), derived in the specification's Floorplan section.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| throughput | 120 Mpixel/s | 120.0 | bench `workload` (RTL), `runs/release_run` |
| latency, input (x+3, y+3) to output (x, y) | 30 cycles | 27 (24 inside the frame) | bench `workload` (RTL), `runs/release_run` |
| slice sign-off, release bars | SIGNOFF PASS | PASS, 29 checks | `runs/release_run` |
| release 1.2 top sign-off, release bars | SIGNOFF PASS | PASS, 31 checks | `runs/release_run` |
| release 1.3 change sign-off, release bars | SIGNOFF PASS | PASS, 32 checks (frozen, equivalence and RTL against the patched copy) | `runs/release_run`, `runs/long_flag_eco` |
| change on the metal layers | no cell added, removed, resized or moved | 0, 0, 0, 0; 6 spares used, 22 nets rerouted | sign-off `frozen`, `runs/long_flag_eco` |
| test of the change | fails on release 1.2, passes on the copy | `errors_line` runs fail on release 1.2's RTL, every run passes on the copy | `runs/long_flag_bench` |
| slice setup / hold slack, sign-off | 0 | +0.232 / +0.052 ns | `runs/release_run` |
| top setup / hold slack, sign-off | 0 | release 1.3 +0.263 / +0.010 ns (release 1.2 +0.039 / +0.010 ns) | `runs/release_run` |
| flat setup / hold slack, both levels, func | 0 | release 1.3 +0.263 / +0.010 ns (release 1.2 +0.039 / +0.010 ns) | `make flat-timing`, `make checks-long-flag`, `runs/release_run` |
| flat setup / hold slack, both levels, shift | 0 | +2.483 / +0.030 ns | `make flat-timing`, `runs/release_run` |
| die area, slice / top | 711,700 / 4,945,000 um2 | 711,611 / 4,944,914 um2 | sign-off goals, `runs/release_run` |
| slice utilisation | 58 +- 2% | 59.2% routed, spares in | `make floorplan-final`, `runs/release_run` |
| spare cells, slice / top | about 2% of cell area, every register within 150 um | 8,237 um2 (2.01%), farthest 128.1 um / 6,046 um2 (2.75%), farthest 147.7 um | `make spares`, `runs/release_run` |
| DRC and LVS, both levels | clean | clean | `runs/release_run` |
| kit antenna deck with and without diode credit, merged top GDS | ratio 200 (220 without credit) | no item in release 1.2 or 1.3; largest ratio 189.3 | `make merged-decks`, `runs/antenna_strict` |
| DRC of the merged top GDS, every sign-off deck | clean | only the kit's 5,120 off-grid pin vertices inside its SRAMs, in release 1.2 and 1.3 | `make merged-decks`, `runs/merged_drc` |
| LVS of the merged top GDS, kit's KLayout deck | match | releases 1.2 and 1.3 and the slice match, 110 of 110 circuits at the top, 0 unmatched; SRAMs judged at their pins | `make merged-lvs`, `runs/merged_lvs` |
| static IR drop, both levels | 3% per rail | 0.175% VDD, 0.211% VSS | `make ir-sum`, `runs/release_run` |
| clk_pix insertion, both levels, slow with derates | 4.6 ns | 3.310 ns | `make clock-report`, `runs/release_run` |
| clk_pix skew, both levels, slow with derates | 0.6 ns | 0.501 ns (0.268 at fast) | `make clock-report`, `runs/release_run` |
| hold buffers | 8% of cell area | slice 0.41%, top 3.80% | `make hold-share`, `runs/release_run` |
| channels between slices | 40 um | 39.84 um each | `make floorplan-final`, `runs/release_run` |
| power on the workload | | 94.0 mW (slices 17.06 mW each) | `runs/release_run` |
| cells | about 78,000 planned | 24,625 a slice and 7,389 at the top synthesised (105,889) | specification, Cell counts |
| mutants caught | 85% and 70% | top 29/30 and 15/20, slice 28/30 and 16/20 | sign-off `mutants`, `runs/release_run` |
| coverage | 90% lines and branches | top 99.4% and 99.1%, slice 100% and 100% | sign-off `coverage`, `runs/release_run` |

Closed in release 1.3, beside the change itself: the worst top setup path
of release 1.2 is traced (`runs/top_setup_trace`: the column comparator
spans the clock gap on 2.1 mm of wire, and its fall from +0.143 to +0.039
ns between the fourth and fifth runs is the routing's coupling on that
path), and the change's buffer on bit 0 of that comparator takes the top
to +0.263 ns. The rise of the `clk_pix` skew from 0.457 to 0.501 ns is
traced (`runs/clock_skew_trace`). `make check-floorplan-top` holds the
frozen outline and the chains through the slices, and runs in `make
checks` as `floorplan-targets`. The top's GDS holds each cell once, with
its flattened layout unchanged (`runs/gds_merge`). Every sign-off DRC deck and the kit's antenna deck, with and without its diode credit, ran on the merged GDS of releases 1.2 and 1.3, where the slices' gates are drawn (`make merged-decks`): the DRC decks find only the kit's 5,120 off-grid pin vertices inside its SRAMs, and the antenna decks find nothing (`runs/merged_drc`, `runs/antenna_strict`). Every
project check refuses its faulty input on the seventh run's own build
(`make checks-bad`, `make checks-long-flag-bad`, `make eco-long-flag-bad`,
`make views-bad`, `make views-long-flag-bad`, `make clock-handoff-bad` and
`make clock-handoff-long-flag-bad`). The integration notes' tables of
timing, clock arrival, power and digests give release 1.3's figures, with
release 1.2's digests beside them.

Open: nothing is listed in `signoff/pending`. Weaknesses that pass their
limits with little to spare are listed in the integration notes' *Open
items*: the `m_axis` hold against the tone-mapping clock (+0.010 ns at
fast), the skew of `clk_pix` (0.501 of 0.6 ns), and the top register
farthest from a spare cluster (147.7 of 150 um). The top's spares take
2.75% of its cell area, above the 2% aimed at. Listed for the next release
that may change the base layers, since a metal-only release leaves the
tree's cells and the slice as they are: the clock trim that would narrow
the skew (about 0.46 ns by arithmetic, not built), and antenna areas in the
slice's abstract.
The merged GDS of releases 1.2 and 1.3, where the slices and SRAMs are
drawn, matches a netlist written from the routed databases under the kit's
KLayout LVS deck (`make merged-lvs`, `runs/merged_lvs`). The kit's SRAM
layout does not match the kit's own SRAM netlist under that deck, in two of
its cells, so the SRAMs are judged at their pins and their insides are not
compared.

## Tools

The project needs the installed `signoff` command, which is its sign-off, and
OpenROAD with OpenROAD-flow-scripts, Yosys with `read_slang`, Verilator, Icarus
Verilog, KLayout, Python 3 with NumPy, and the IHP SG13G2 kit in `$PDK_ROOT`.

## Use

The test command is `bash .ci/run`. It runs the model's unit tests, the
lock, design, bench and mutant checks of both levels, the same tests and
checks on the patched copies of the sources of releases 1.3 and 1.4, the
ring reset spread bench on release 1.4 and its failing case on release 1.3,
the slice's flow through global placement with its constraint and supply checks,
the early sign-off of both levels and of both changes, and the floorplan
check with its failing case.

| Command | Result |
| --- | --- |
| `make signoff` | every level to GDS, release 1.2's top and the release 1.3 and 1.4 changes, the sign-off command with its release bars on each, the project's checks, the clock hand-off report and the hand-off views of the three tops |
| `make views`, `make clock-handoff` | the hand-off views of both levels and the clock report per slice and SRAM (`doc/integration.rst`) |
| `make views-bad`, `make clock-handoff-bad` | the view and clock checks on faulty inputs |
| `make final-slice`, `make final-top` | each level to GDS |
| `make final-long-flag`, `make signoff-long-flag` | the release 1.3 change on release 1.2's final database, to GDS, and its sign-off |
| `make eco-long-flag-bad` | the change's stage refusing a resized and a moved cell |
| `make endpoints-long-flag`, `make image-long-flag` | the four endpoints that the change feeds, in both sign-off runs, and a picture of the change |
| `make final-load-reset`, `make signoff-load-reset` | the release 1.4 change on release 1.3's final database, to GDS, and its sign-off |
| `make eco-load-reset-bad`, `make image-load-reset` | the release 1.4 stage refusing a resized and a moved cell, and a picture of the change in the window that `load_reset_window` gives |
| `make checks`, `make checks-bad` | the project's own checks, and each on its faulty input |
| `make long-flag-source`, `make long-flag-source-bad` | release 1.3's patched copy of the sources in `build/long_flag/src` and its design description, and the patch refused on a shifted copy |
| `make load-reset-source`, `make load-reset-source-bad` | release 1.4's copy in `build/load_reset/src`, with release 1.3's patch and its own, its design description and one on release 1.3's RTL, and its patch refused on a shifted copy |
| `make spares`, `make spares-bad` | the spare cells of both levels: mix, ties, supplies, clock pins and distance to every register |
| `make checks-long-flag`, `make checks-long-flag-bad`, `make views-long-flag` | the same checks, faulty inputs and hand-off views on the release 1.3 change's top; `spares-long-flag-bad` sees the spare check refuse the changed top without its table and with a wrong row |
| `make checks-load-reset`, `make checks-load-reset-bad`, `make views-load-reset` | the same on the release 1.4 change's top, whose spare check takes the tables of both releases |
| `make ring-spread`, `make ring-spread-bad` | release 1.4's RTL with slice 3 taking the ring reset 2 ns late while shifts are in flight, and the same bench seeing release 1.3's segments fall out of line |
| `make synth-slice DIST_BITS=6` | trial synthesis in a variant of its own |
| `make check-floorplan` | holds the placed slice to the floorplan and scan targets |
| `make check-floorplan-top`, `make floorplan-targets` | hold the placed top, and the final top in `make checks`, to the frozen outline, the pin sides, macros and keep-outs, and the ten chains traced through the slices |
| `make merged-decks`, `make merged-decks-bad` | every sign-off DRC deck and the kit's antenna decks on a merged GDS, and a Metal1 spacing fault refused (about two hours, not in `make signoff`) |
| `make merged-lvs`, `make merged-lvs-bad` | the kit's KLayout LVS of a merged GDS against a netlist from the routed databases, and two swapped nets refused (about 50 minutes, not in `make signoff`) |
| `signoff run signoff/nlm_slice.toml` | the slice's sign-off |
| `signoff run signoff/nlm_top.toml` | the top's sign-off |

`build/` holds every result and is not kept in the repository; each stage
reruns when the text of its inputs changes.

## Contents

| Folder | Content |
| --- | --- |
| `doc/` | specification, interface, integration notes, design review, reference model |
| `rtl/` | SystemVerilog, one module per file |
| `eco/` | the patches of releases 1.3 and 1.4 to the RTL, the model, its tests and the bench, applied to copies by `make long-flag-source` and `make load-reset-source` |
| `tb/` | self-checking top-level testbench |
| `model/`, `tests/` | Python reference model, its tests and the vector cases |
| `flow/` | Tcl flow library, per-level setup, floorplan, grid, clock and constraints |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits and open items |
| `runs/` | run table, run records and layout pictures |
