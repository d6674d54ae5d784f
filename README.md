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

Release 1.4 is release 1.3 with two corrections of function, made on the
metal layers alone. A load that switches filtering on no longer cuts a
bypass frame in progress: beats pass up to the next `tuser` beat
(interface, *Commit*). The ring reset reaches every ring segment at a
`clk_ring` edge, so a reset that meets a shift in flight can no longer move
some segments and hold others (interface, *Resets*). The change takes four
of release 1.3's spare cells, puts the ring synchroniser's second stage on
the tie-high cell beside it, moves 27 pins and reroutes 17 nets. No cell
was added, removed, resized or moved, and the base layers, ports, pins and
outline are release 1.2's. The slice is unchanged. The specification's
*Release 1.4 change* section and the integration notes' *Release 1.4*
section describe it, `runs/load_reset_eco` records the layout and
`runs/load_reset_bench` the tests, each failing on release 1.3 and passing
on release 1.4. Release 1.4 starts from release 1.3's database, so
release 1.3's stage and patch stay in the build and none has fallen out
of use.

Release 1.4 rests on the tenth clean-checkout run (`runs/release_run`),
one uninterrupted `make signoff` of commit `d8c5cf8` on a clone with an
empty `build/` and an empty `HOME`, eight threads, 16,078 s, exit status
0: SIGNOFF PASS with the release bars for the slice (29 passed), release
1.2's top (31), release 1.3 (32) and release 1.4 (32), then every project
check on the three tops (`checks`, `checks-long-flag`,
`checks-load-reset`), the clock hand-off and the hand-off views of the
three tops. Each ECO stage ran once, and every database has the digest of
the working build and of the seventh to ninth runs.
After it, on the same build, every faulty-input target refused its fault
(`checks-bad`, `checks-long-flag-bad`, `checks-load-reset-bad`,
`eco-long-flag-bad`, `eco-load-reset-bad`, the views and clock hand-off of
the three tops, and `ring-spread-bad`) and `ring-spread` passed, ending
17,809 s after the start.
`signoff/pending` is empty.

The commits after `d8c5cf8` add a phase and a rule to release 1.4's bench
(`runs/load_reset_bench`, *A load while beats still pass*). With that
bench, `signoff run signoff/nlm_top_load_reset.toml --release` passed on
the working build of commit `1719ee6` against the same database and GDS
(32 passed, the same figures). The other commits change documents and run
records only.

CI (`bash .ci/run` on a clean checkout with an empty `HOME`) passed on
commit `84f2ebc`, 21 passed and 0 failed, in 31 minutes beside the release
run (and on `d8c5cf8` in 32 minutes).

The figures below come from the tenth run (commit `d8c5cf8`), unless a
row names another run; they equal the ninth run's, and the slice's and
releases 1.2's and 1.3's the seventh run's. The RTL of release 1.2 is
frozen at commit `0bcbbca`, and the changes of releases 1.3 and 1.4 to it are the patches `eco/long_flag.patch` and
`eco/load_reset.patch`, applied in that order. The outline is fixed at
2,959.68 by 1,670.76 um (4.945 mm2), derived in the specification's
Floorplan section.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| throughput | 120 Mpixel/s | 120.0 | bench `workload` (RTL), `runs/release_run` |
| latency, input (x+3, y+3) to output (x, y) | 30 cycles | 27 (24 inside the frame) | bench `workload` (RTL), `runs/release_run` |
| slice sign-off, release bars | SIGNOFF PASS | PASS, 29 checks | `runs/release_run` |
| release 1.2 top sign-off, release bars | SIGNOFF PASS | PASS, 31 checks | `runs/release_run` |
| release 1.3 sign-off, release bars | SIGNOFF PASS | PASS, 32 checks (frozen, equivalence and RTL against the patched copy) | `runs/release_run`, `runs/long_flag_eco` |
| release 1.4 sign-off, release bars | SIGNOFF PASS | PASS, 32 checks (frozen against release 1.3, equivalence and RTL against the patched copy) | `runs/release_run`, `runs/load_reset_eco` |
| changes on the metal layers | no cell added, removed, resized or moved | 0, 0, 0, 0 in both; release 1.3 6 spares, 22 nets rerouted; release 1.4 4 spares and a tie, 17 nets rerouted | sign-off `frozen`, `runs/long_flag_eco`, `runs/load_reset_eco` |
| tests of the changes | fail on the release before, pass on the copy | 1.3: `errors_line` runs fail on release 1.2's RTL; 1.4: `bypass`, `reset_ring`, `reset_both` and the ring reset spread bench fail on release 1.3's RTL; every run passes on its copy | `runs/long_flag_bench`, `runs/load_reset_bench` |
| slice setup / hold slack, sign-off | 0 | +0.232 / +0.052 ns | `runs/release_run` |
| top setup / hold slack, sign-off | 0 | release 1.4 +0.253 / +0.010 ns (1.3 +0.263 / +0.010, 1.2 +0.039 / +0.010 ns) | `runs/release_run` |
| flat setup / hold slack, both levels, func | 0 | release 1.4 +0.253 / +0.010 ns (1.3 +0.263 / +0.010, 1.2 +0.039 / +0.010 ns) | `make flat-timing`, `make checks-load-reset`, `runs/release_run` |
| flat setup / hold slack, both levels, shift | 0 | release 1.4 +2.480 / +0.030 ns (1.2 and 1.3 +2.483 / +0.030 ns) | `make flat-timing`, `runs/release_run` |
| die area, slice / top | 711,700 / 4,945,000 um2 | 711,611 / 4,944,914 um2 | sign-off goals, `runs/release_run` |
| slice utilisation | 58 +- 2% | 59.2% routed, spares in | `make floorplan-final`, `runs/release_run` |
| spare cells, slice / top | about 2% of cell area, every register within 150 um | 8,237 um2 (2.01%), farthest 128.1 um / 6,046 um2 (2.75%), farthest 147.7 um | `make spares`, `runs/release_run` |
| DRC and LVS, both levels | clean | clean | `runs/release_run` |
| kit antenna deck with and without diode credit, merged top GDS | ratio 200 (220 without credit) | no item in releases 1.2, 1.3 and 1.4; largest ratio 189.3 | `make merged-decks`, `runs/antenna_strict` |
| DRC of the merged top GDS, every sign-off deck | clean | only the kit's 5,120 off-grid pin vertices inside its SRAMs, in releases 1.2, 1.3 and 1.4 | `make merged-decks`, `runs/merged_drc` |
| LVS of the merged top GDS, kit's KLayout deck | match | releases 1.2, 1.3 and 1.4 and the slice match, 110 of 110 circuits at the top, 0 unmatched; SRAMs judged at their pins | `make merged-lvs`, `runs/merged_lvs` |
| static IR drop, both levels | 3% per rail | 0.175% VDD, 0.211% VSS | `make ir-sum`, `runs/release_run` |
| clk_pix insertion, both levels, slow with derates | 4.6 ns | 3.310 ns | `make clock-report`, `runs/release_run` |
| clk_pix skew, both levels, slow with derates | 0.6 ns | 0.501 ns (0.268 at fast) | `make clock-report`, `runs/release_run` |
| hold buffers | 8% of cell area | slice 0.41%, top 3.80% | `make hold-share`, `runs/release_run` |
| channels between slices | 40 um | 39.84 um each | `make floorplan-final`, `runs/release_run` |
| power on the workload | | 94.0 mW in releases 1.2 to 1.4 (slices 17.06 mW each) | `runs/release_run` |
| cells | about 78,000 planned | 24,625 a slice and 7,389 at the top synthesised (105,889) | specification, Cell counts |
| mutants caught | 85% and 70% | top 29/30 and 15/20 (release 1.4's draw 28/30 and 15/20), slice 28/30 and 16/20 | sign-off `mutants`, `runs/release_run` |
| coverage | 90% lines and branches | top 99.4% and 99.1% (release 1.4 99.4% and 99.2%), slice 100% and 100% | sign-off `coverage`, `runs/release_run` |

Closed in release 1.4, beside the corrections: the interface's rules for
the stream errors at the edges of a frame, the commit's request and
`ring_busy`, the first beat passed after a load into bypass, and the
slice's `col_first`, `part_valid` and `cfg_load` say what the design does,
and the reference model sets `height` alone for an early beat after the
last line. The floorplan check counts a spare flop that a change has put to
use like any other flop. Every project check refused its faulty input on
the tenth run's build, for releases 1.2, 1.3 and 1.4 (`runs/release_run`).
Each ECO stage now waits for its patched copy, so an empty build runs it
once (tenth run). Release 1.4's bench now also places a second load made
while beats still pass, and holds `ring_busy`'s fall to the load
(`runs/load_reset_bench`).
Release 1.3's closures stand:
its worst setup path traced (`runs/top_setup_trace`), the skew's rise
traced (`runs/clock_skew_trace`), the frozen outline held by `make
floorplan-targets`, each cell once in the top's GDS (`runs/gds_merge`), and
every sign-off DRC deck and the kit's antenna decks run on the merged GDS
of releases 1.2 and 1.3 (`runs/merged_drc`, `runs/antenna_strict`), and
since on release 1.4's, with the same items. The
integration notes' tables of timing, clock arrival and power give release
1.3's figures. Release 1.4's own figures and digests are in their *Release
1.4* section.

Open: nothing is listed in `signoff/pending`. Weaknesses that pass their
limits with little to spare are listed in the integration notes' *Open
items*: the `m_axis` hold against the tone-mapping clock (+0.010 ns at
fast), the skew of `clk_pix` (0.501 of 0.6 ns), and the top register
farthest from a spare cluster (147.7 of 150 um). The top's spares take
2.75% of its cell area, above the 2% aimed at. Listed for the next release
that may change the base layers, since a metal-only release leaves the
tree's cells and the slice as they are: the clock trim that would narrow
the skew (about 0.46 ns by arithmetic, not built), and antenna areas in the
slice's abstract. Release 1.4's ring reset bench with one late segment runs
on RTL only, and the ring reset's assertion on the routed top is reported at the slow
and fast corners up to each slice's port (`make ring-reset-timing`), not
judged by a check. The ports place a load made while beats still pass
only to within two ring edges, so a fault that moves it by two pixel
cycles or less would escape the tests; the faults that move it further
are caught (`runs/load_reset_bench`, *A load while beats still pass*).
The merged GDS of releases 1.2, 1.3 and 1.4, where the slices and SRAMs
are drawn, matches a netlist written from the routed databases under the
kit's KLayout LVS deck (`make merged-lvs`, `runs/merged_lvs`). The kit's
SRAM layout does not match the kit's own SRAM netlist under that deck, in
two of its cells, so the SRAMs are judged at their pins and their insides
are not compared.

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
| `make ring-reset-timing` | a report of the ring reset's assertion and release from its synchroniser to the five registers that decide a ring segment's move, at the slow and fast corners of release 1.4's sign-off folder |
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
