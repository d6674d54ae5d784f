Clean-checkout runs of make signoff
===================================

Each run is ``make signoff`` (eight threads) on a fresh clone of ``main``
with an empty ``build/`` and an environment holding only ``HOME`` (empty),
``PATH``, ``PDK_ROOT``, ``PYTHON_EXE`` and ``FLOW_HOME``. It builds both
levels to GDS with every ECO stage, signs off each level, runs the project's
checks (``make checks``), writes the hand-off views (``make views``) and the
clock hand-off report (``make clock-handoff``). The runs are deterministic at
a fixed thread count: the slice of the first run gave the same sign-off
figures to the last digit as the working build of the same flow.

First run, commit 0d4be04
-------------------------

Started 23:12:47 UTC, ended 01:19:42 UTC, 7,615 s. It ended
``signoff: FAIL: signoff-top checks``.

================================================  ===========  =========
Step                                              Start (UTC)  Minutes
================================================  ===========  =========
slice, synthesis to GDS                           23:12:47     18
slice sign-off                                    23:31:07     12
top, synthesis to placement                       23:44:19     2
top clock tree                                    23:46:29     10
top global and detailed route                     23:56:31     11
top final stage (ECO rounds, report, GDS)         00:07:32     20
top sign-off                                      00:27:31     25
project checks                                    00:52:03     18
views and clock hand-off                          01:10:21     9
================================================  ===========  =========

Verdicts::

    SIGNOFF PASS nlm_slice: 28 passed; not applicable: lock, frozen, macros, rebuilt, levels, faults
    SIGNOFF FAIL nlm_top (not signed off): 29 passed; failed: record; not applicable: lock, frozen, rebuilt, faults
            fail excepted_endpoints: 732, recorded as 726 (within 0.02)

The lock check had nothing to compare there, because the specification's
lock folder does not lie beside that clone; ``signoff lock`` passes in the
working repository. The top's only miss was the record check: the figures
in ``runs/signoff.csv`` were those of the top of commit ``b28faa1``, and the
new top has six more excepted endpoints (the diodes of the antenna round).
``signoff run --record`` at each level on that build (both SIGNOFF PASS,
record not compared) wrote the figures that commit ``dcad55c`` carries.

Project checks::

    clock-report: PASS    skew/slow 0.448 ns (at most 0.6), insertion/slow 3.213 ns (at most 4.6)
    flat-timing: FAIL     FAIL setup/func/slow: WNS -0.113 ns, TNS -0.294 ns, worst at u_slice0/u_ring.stage_q[1]$_DFF_P_/SCE
    hold-share: PASS      slice 0.40%, top 3.75% (at most 8)
    floorplan-final: PASS utilisation 57.8%, channels 39.84 um
    ir-sum: PASS          VDD 0.248%, VSS 0.193% (at most 3)
    four-state: PASS
    scan-shift: PASS      slice chains 0 to 2, top chains 0 to 9
    views-check: PASS     LEF, GDS (12 of 12 slices and SRAMs), timing models at three corners
    clock-handoff: PASS

The other flat paths pass: hold in func at fast +0.041 ns, setup in shift
+1.309 ns, hold in shift +0.041 ns. The failing paths start at the
``scan_en`` port and end on the scan-enable pins of ``u_slice0``'s ring
flops, under the 8 ns bound on paths from the pixel to the ring clock::

    0.500    3.623 ^ input external delay
    ...      4.996 ^ scan_en_slice_u_slice0/X (sg13g2_buf_16)
    0.279    5.276 ^ u_slice0/input362/X (sg13g2_buf_2)
    0.729    6.004 ^ u_slice0/fanout6415/X (sg13g2_buf_1)
    ...      7.692 ^ u_slice0/u_ring.stage_q[1]$_DFF_P_/SCE (sg13g2_sdfrbpq_1)
    8.000    8.000   max_delay
   -0.421    7.579   library setup time
            -0.113   slack (VIOLATED)

On the build of ``b28faa1`` the same paths had +0.15 ns. The slice's
fanout tree on ``scan_en`` is now 0.26 ns slower (a chain of
``sg13g2_buf_1`` from the timing repair after the new clock tree), and the
top's line 0.13 ns slower. The bound counts from the port's input delay,
which the constraints set 0.5 ns after the mean clock arrival of 3.12 ns,
and ``-ignore_clock_latency`` does not take that arrival off. The slice's
own sign-off counts from its own clock pin and passes with 0.7 ns to spare,
and the top's sign-off times the slice as a model. The item is open in
``signoff/pending``; the check stays as it is.

Faulty inputs, on the same build (``make checks-bad``, ``make views-bad``,
``make clock-handoff-bad``)::

    clock-report-bad: the check refused the late SRAM clock and the slew over its limit
    flat-timing-bad: the check refused the slow path into part_valid$_DFF_PN0_/D
    hold-share-bad: the check refused the added delay cells
    floorplan-final-bad: the check refused the wide channel
    ir-sum-bad: the check refused the drop over 3%
    four-state-bad: the check refused the unknown m_axis_tlast
    scan-shift-bad: the check refused the cut chain
    checks-bad: PASS
    views-bad: the GDS check refused the layout without u_slice2
    views-bad: the abstract check refused s_axis_tvalid on the north edge
    views-bad: the readback refused the model's setup 0.5 ns off
    clock-handoff-bad: the report refused the tree without the clock pin of u_line_memory.g_bank[1].u_sram.u_wide

Sign-off figures of that build:

=====================  ==============  ==============
Figure                 nlm_slice       nlm_top
=====================  ==============  ==============
setup slack, slow      +0.264 ns       +0.222 ns
hold slack, fast       +0.045 ns       +0.034 ns
cell area              399,870 um2     213,421 um2
die                    699.84 x        2,959.68 x
                       1,016.82 um     1,670.76 um
power on the workload  16.52 mW        91.60 mW
synthesised cells      24,625          7,389
=====================  ==============  ==============

Release bars. With the clone moved to commit ``dcad55c`` (recorded figures,
pending row and documents; no flow or design file differs from
``0d4be04``), ``signoff run signoff/NAME.toml --release -j 3`` on the same
build gave::

    SIGNOFF PASS nlm_slice: 28 passed; not applicable: lock, frozen, macros, rebuilt, levels, faults
    SIGNOFF PASS nlm_top: 30 passed; not applicable: lock, frozen, rebuilt, faults

The sign-off command does not run the project's flat timing, which stays
open.

The strict antenna deck was run by hand on this build's top GDS (see the
strict antenna record) and found nothing.

Second run, commit dcad55c
--------------------------

A clone in the project's usual place, so that the lock check had the
specification's lock folder to compare with. Started 01:41:40 UTC, ended
03:36:08 UTC, 6,868 s. It ended ``signoff: FAIL: checks``. Its netlists,
DEF and databases of both levels equal those of the first run byte for byte
(the GDS files differ only in their header).

Verdicts::

    SIGNOFF PASS nlm_slice: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    SIGNOFF PASS nlm_top: 31 passed; not applicable: frozen, rebuilt, faults

Project checks, with the same figures as the first run::

    clock-report: PASS    skew/slow 0.448 ns, insertion/slow 3.213 ns
    flat-timing: FAIL     FAIL setup/func/slow: WNS -0.113 ns, TNS -0.294 ns, worst at u_slice0/u_ring.stage_q[1]$_DFF_P_/SCE
    hold-share: PASS      slice 0.40%, top 3.75%
    floorplan-final: PASS
    ir-sum: PASS          VDD 0.248%, VSS 0.193%
    four-state: PASS
    scan-shift: PASS      slice and top
    views-check: PASS
    clock-handoff: PASS

This is the run that release 1.0 rests on: both levels are signed off from
a clean checkout, and the design as a whole is not, because the flat timing
check misses on the six ``scan_en`` paths above.

Third run, commit fd3160b (release 1.1)
---------------------------------------

A clone in the project's usual place, so that the lock check had the
specification's lock folder to compare with. The commit carries the slice's
bound on ``scan_en`` into its ring flops (*Scan enable into the ring flops*
run record), the fourth round of the top's ECO (*Top ECO: slew and load once
more* run record), the figures recorded from the working build of the same
flow, and an empty ``signoff/pending``. Started 06:44:49 UTC, ended
08:26:11 UTC, 6,082 s. It ended ``signoff: PASS``.

================================================  ===========  =========
Step                                              Start (UTC)  Minutes
================================================  ===========  =========
slice, synthesis to GDS                           06:44:49     20
slice sign-off                                    07:04:42     11
top, synthesis to placement                       07:16:00     2
top clock tree                                    07:18:22     8
top global and detailed route                     07:26:22     9
top final stage (ECO rounds, report, GDS)         07:34:56     22
top sign-off                                      07:57:15     15
project checks                                    08:12:07     9
views and clock hand-off                          08:21:14     5
================================================  ===========  =========

Verdicts::

    SIGNOFF PASS nlm_slice: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    SIGNOFF PASS nlm_top: 31 passed; not applicable: frozen, rebuilt, faults

Project checks::

    clock-report: PASS    skew/slow 0.457 ns (at most 0.6), insertion/slow 3.277 ns (at most 4.6)
    flat-timing: PASS     setup/func/slow +0.122 ns, hold/func/fast +0.008 ns, setup/shift/slow +1.775 ns, hold/shift/fast +0.029 ns
    hold-share: PASS      slice 0.38%, top 3.86% (at most 8)
    floorplan-final: PASS utilisation 57.9%, channels 39.84 um
    ir-sum: PASS          VDD 0.202%, VSS 0.188% (at most 3)
    four-state: PASS
    scan-shift: PASS      slice chains 0 to 2, top chains 0 to 9
    views-check: PASS     LEF, GDS (12 of 12 slices and SRAMs), timing models at three corners
    clock-handoff: PASS
    signoff: PASS

Timed flat, the worst setup path in ``func`` at slow is now the read path
into ``u_line_memory.g_bank[1].u_sram.u_narrow/A_MEN`` (+0.122 ns), and the
worst hold in ``func`` at fast ``m_axis_tdata[0]`` against the tone-mapping
clock (+0.008 ns). Under the bound from the pixel to the ring clock the
worst paths are the top's own ``scan_en`` paths into
``u_ring_ctrl.u_ring_port`` (+0.38 ns); the slices' ring flops, which missed
by 0.113 ns in release 1.0, are not among the ten worst.

Sign-off figures of that build:

=====================  ==============  ==============
Figure                 nlm_slice       nlm_top
=====================  ==============  ==============
setup slack, slow      +0.295 ns       +0.122 ns
hold slack, fast       +0.029 ns       +0.008 ns
cell area              400,142 um2     213,502 um2
die                    699.84 x        2,959.68 x
                       1,016.82 um     1,670.76 um
power on the workload  16.49 mW        91.42 mW
synthesised cells      24,625          7,389
=====================  ==============  ==============

The figures in ``runs/signoff.csv`` were recorded from the working build of
the same flow, before this run. Its slice database equals this run's byte
for byte. Its top database does not: the working build's final stage had
run once before and stopped with an error in the new antenna procedure,
and the second attempt, with the files of the first in its folder, gave a
top whose sign-off figures differ from this run's by up to 0.0008 ns of
setup and 0.0002 ns of hold (0.12169 and 0.007676 ns there, 0.12246 and
0.007524 ns here), within the record check's 2%. The cause of that
difference was not traced. The netlists of the two tops are equal.

``make checks-bad``, ``make views-bad`` and ``make clock-handoff-bad`` were
run on the working build, not in this run; every check refused its faulty
input with the same lines as in the first run above.

Fourth run, commit b06d384 (release 1.2 candidate)
--------------------------------------------------

A clone in the project's usual place, started at commit ``02a08d5`` at
13:35:45 UTC with an empty ``HOME`` and eight threads. The commit carries
the spare cells of both levels (*Spare cells in both levels* run record),
the gap between the two SRAMs of each bank (*DRC of the merged top* run
record), the shift-mode models, the corrected clock tree arcs and the
antenna areas of the hand-off views, and ``make signoff`` now judges the
release bars. While the top was in detailed routing, the clone was moved to
commit ``b06d384``, which changes only the top's final stage: its ECO had
stopped in the working build on connecting a diode to a net held for the
repairs. The top's final stage started after the move and used it. The run
ended at 15:07:29 UTC, 5,504 s, with ``signoff: FAIL: signoff-top``.

================================================  ===========  =========
Step                                              Start (UTC)  Minutes
================================================  ===========  =========
slice, synthesis to GDS                           13:35:45     21
slice sign-off with release bars                  13:56:20     6
top, synthesis to GDS                             14:03:00     38
top sign-off with release bars                    14:41:00     10
project checks                                    14:51:00     10
clock hand-off and views                          15:01:27     6
================================================  ===========  =========

Verdicts::

    SIGNOFF PASS nlm_slice: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    FAIL  clocks       14 of 16 items passed, 181 s
            fail slew/func/typ_1p20V_25C: 242.22 ps (at most 150), spare_c27_sdfrbpq_1_0/CLK; 1 of 1511 pins over
            fail slew/shift/typ_1p20V_25C: 242.22 ps (at most 150), spare_c27_sdfrbpq_1_0/CLK; 1 of 1511 pins over
    FAIL  record       18 of 20 items passed, 0 s
            fail cell_area_um2: 2.1947e+05, recorded as 2.135e+05 (within 4.27e+03)
            fail power_mw: 94.097, recorded as 91.416 (within 1.83)
    SIGNOFF FAIL nlm_top (not signed off): 29 passed; failed: clocks, record; not applicable: frozen, rebuilt, faults

The slice passed with its release bars, and its figures equal those that
the working build recorded. The top failed on the clock slew of one spare
flop. Its cluster stands in the pocket at the north end of the channel
between slices 1 and 2, beside the ring port's registers, the only place
within reach of them, and the tree gave its pixel-clock pin a long wire
from a leaf in the spine. The skew over both levels rose to 0.512 ns at
slow for the same reason, with that flop the latest sink. The top's record
failed because the top's figures with spares had not been recorded when the
run started. From commit ``710c336`` on, each spare flop of the top takes
the clock port of its nearest register, which puts that flop on
``clk_ring``. This run was not repeated on that commit.

Project checks::

    clock-report: PASS    skew/slow 0.512 ns (at most 0.6), insertion/slow 3.314 ns (at most 4.6), skew/fast 0.291 ns
    flat-timing: PASS     setup/func/slow +0.143 ns, hold/func/fast +0.006 ns, setup/shift/slow +2.400 ns, hold/shift/fast +0.035 ns
    hold-share: PASS      slice 0.41%, top 3.82% (at most 8)
    floorplan-final: PASS utilisation 59.2% (58 +- 2), channels 39.84 um
    ir-sum: PASS          VDD 0.174%, VSS 0.213% (at most 3)
    four-state: PASS
    scan-shift: PASS      slice chains 0 to 2, top chains 0 to 9, 12,063 scan flops chained, spares left out
    spares: PASS          slice 20 clusters, farthest register 128.1 um; top 28 clusters, 147.7 um (at most 150)
    clock-handoff: PASS
    views-check: PASS     abstract with antenna areas, clock tree arcs, functional and shift models read back

Sign-off figures of that build:

=====================  ==============  ==============
Figure                 nlm_slice       nlm_top
=====================  ==============  ==============
setup slack, slow      +0.232 ns       +0.143 ns
hold slack, fast       +0.052 ns       +0.006 ns
cell area              408,982 um2     219,470 um2
power on the workload  17.06 mW        94.10 mW
=====================  ==============  ==============

The top's hold slack is the ``m_axis`` output against the tone-mapping
clock at fast, as in release 1.1 (+0.008 ns there).

Fifth run, commit 710c336 (release 1.2)
---------------------------------------

A clone in the project's usual place, started at commit ``710c336`` at
15:10:03 UTC with an empty ``HOME`` and eight threads. The commit gives
each spare flop of the top the clock port of its nearest register. The
top's figures were recorded from the working build of the same flow while
this run was in the top's detailed routing, and the clone was moved to
commit ``8bb7988``, which changes documents, run records, layout pictures
and ``runs/signoff.csv`` only, before the top's sign-off started. It ended at 16:47:47 UTC, 5,864 s, with
``signoff: PASS``.

================================================  ===========  =========
Step                                              Start (UTC)  Minutes
================================================  ===========  =========
slice, synthesis to GDS                           15:10:03     21
slice sign-off with release bars                  15:30:37     6
top, synthesis to GDS                             15:37:00     43
top sign-off with release bars                    16:20:28     10
project checks                                    16:30:28     11
clock hand-off and views                          16:41:34     6
================================================  ===========  =========

Verdicts::

    SIGNOFF PASS nlm_slice: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    SIGNOFF PASS nlm_top: 31 passed; not applicable: frozen, rebuilt, faults

Project checks::

    clock-report: PASS    skew/slow 0.501 ns (at most 0.6), insertion/slow 3.310 ns (at most 4.6), skew/fast 0.268 ns
    flat-timing: PASS     setup/func/slow +0.039 ns, hold/func/fast +0.010 ns, setup/shift/slow +2.483 ns, hold/shift/fast +0.030 ns
    hold-share: PASS      slice 0.41%, top 3.80% (at most 8)
    floorplan-final: PASS utilisation 59.2% (58 +- 2), channels 39.84 um
    ir-sum: PASS          VDD 0.175%, VSS 0.211% (at most 3)
    four-state: PASS
    scan-shift: PASS      slice chains 0 to 2, top chains 0 to 9, spares left out
    spares: PASS          slice 20 clusters, farthest register 128.1 um; top 28 clusters, 147.7 um (at most 150)
    clock-handoff: PASS
    views-check: PASS     abstract with antenna areas, clock tree arcs, functional and shift models read back
    signoff: PASS

Sign-off figures of that build, which equal the recorded ones:

=====================  ==============  ==============
Figure                 nlm_slice       nlm_top
=====================  ==============  ==============
setup slack, slow      +0.232 ns       +0.039 ns
hold slack, fast       +0.052 ns       +0.010 ns
cell area              408,982 um2     219,690 um2
power on the workload  17.06 mW        94.03 mW
=====================  ==============  ==============

The top's ECO printed the same rounds and counts as in the working build.
The worst setup path of the top is now the one into
``u_ring_ctrl.u_config.status_flags[2]``, at +0.143 ns in the fourth run;
the cause of the change was not traced. ``make checks-bad``, ``make
views-bad`` and ``make clock-handoff-bad`` ran on the build of the fourth
run and refused every faulty input; they were not run on this one.

Sixth run, commits 7773e07, ef82036 and fe95464 (release 1.3)
-------------------------------------------------------------

A clone under ``/var/cache`` with its own empty ``build/``, started at
commit ``7773e07`` at 20:49:05 UTC with an empty ``HOME`` and eight threads.
The slice and release 1.2's top were built and signed off with the release
bars. The slice's sign-off gave ``lock`` as not applicable, because the
clone's place had no specification's lock beside it. A link to it was put
there while the top was being built, and the slice's sign-off was run again
in the clone, with the lock compared (``SIGNOFF PASS nlm_slice: 29
passed``). At 22:10 the change's first stage stopped::

    stage_stamp: build/nlm_top/results/ihp-sg13g2/nlm_top/long_flag/../base/6_final.odb is missing; run the stage before

The stage names release 1.2's database through the variant's results
folder, which a clean build does not hold yet, and the stage's router and
antenna reports go to the variant's reports folder, which only the working
build held. Commit ``ef82036`` makes both folders before the stage, and
changes nothing else. The run was stopped during the project checks, the
clone was moved to ``ef82036``, the change's stages were built there, and
``make signoff`` was run again in the same clone from 22:22:30 UTC. Every
stage of the slice and of release 1.2's top found its inputs unchanged, so
that run reran the sign-off command and the project's checks on the
databases of the first part, and built and signed off the change.

It passed every step up to the change's clock hand-off. ``make
views-long-flag`` then runs ``make views`` with ``VIEWS_VARIANT=long_flag``
on the inner make's command line, which put that setting among the flow's
variables, so every stage's stamp read as changed and the slice began to
be built again (its stages up to global routing gave the same databases,
digest for digest). That run was stopped at 23:25. Commit ``fe95464``
leaves the settings that choose what a check or a view reads out of the
stamps, and nothing else. The clone was moved to it, and the change's views
were written by the recipe that ``views-long-flag`` runs, ``make views
VIEWS_VARIANT=long_flag``, with the stages' walk left out (``-o
final-long-flag -o views-slice``). The faulty inputs ran after it, on the
same build.

================================================  ===========  =========
Step                                              Start (UTC)  Minutes
================================================  ===========  =========
slice, synthesis to GDS                           20:49:05     21
slice sign-off with release bars                  21:10:57     7
top, synthesis to GDS                             21:17:44     42
top sign-off with release bars                    21:59:38     9
change, stage to GDS and synthesis of the copy    22:16:00     4
second ``make signoff``, slice sign-off           22:23:15     5
release 1.2 top sign-off                          22:30:40     8
change sign-off                                   22:42:33     11
project checks, release 1.2 top                   22:53:03     9
project checks, change                            23:02:04     9
clock hand-off and views, release 1.2's top        23:10:36     6
clock hand-off, change                            23:16:17     2
views, change (commit ``fe95464``)                23:26:01     2
faulty inputs                                     23:27:59     6
================================================  ===========  =========

Verdicts of the second ``make signoff`` until it was stopped, and of the
change's views::

    SIGNOFF PASS nlm_slice: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    SIGNOFF PASS nlm_top: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS nlm_top_long_flag: 32 passed; not applicable: rebuilt, faults
    checks: PASS
    checks-long-flag: PASS
    clock-handoff: PASS
    views-check: PASS (build/views)
    clock-handoff-long-flag: PASS
    views-check: PASS (build/views_long_flag)     make views VIEWS_VARIANT=long_flag, commit fe95464

Digests (first 16 hexadecimal digits of SHA-256) equal those of the working
build: release 1.2's top ``6_final.odb`` ``a81e703a491d8cff``, the slice's
``6804cf8ff13f00f4``, the change's ``09c99c1578a14b08`` and its GDS
``49b747a4d32317dc``. The slice's GDS, with its write dates set to zero,
is ``9468a43574c72031`` in both.

Sign-off figures, which equal the recorded ones:

=====================  ==============  ==============  ==================
Figure                 nlm_slice       nlm_top (1.2)   nlm_top_long_flag
=====================  ==============  ==============  ==================
setup slack, slow      +0.232 ns       +0.039 ns       +0.263 ns
hold slack, fast       +0.052 ns       +0.010 ns       +0.010 ns
cell area              408,982 um2     219,693 um2     219,693 um2
power on the workload  17.06 mW        94.03 mW        94.04 mW
cells added, removed,                                  0, 0, 0, 0
resized, moved
nets rerouted                                          22
=====================  ==============  ==============  ==================

Project checks on the two tops, release 1.2 first::

    release 1.2's top (make checks)
    clock-report: PASS    skew/slow 0.501 ns (at most 0.6), insertion/slow 3.310 ns (at most 4.6), skew/fast 0.268 ns
    flat-timing: PASS     setup/func/slow +0.039 ns, hold/func/fast +0.010 ns, setup/shift/slow +2.483 ns, hold/shift/fast +0.030 ns
    hold-share: PASS      slice 0.41%, top 3.80% (at most 8)
    floorplan-final: PASS utilisation 59.2% (58 +- 2), channels 39.84 um
    floorplan-targets: PASS frozen outline, chains through the slices
    ir-sum: PASS          VDD 0.175%, VSS 0.211% (at most 3)
    four-state: PASS
    scan-shift: PASS      12,063 scan flops on the chains of both levels
    spares: PASS          slice 20 clusters, farthest register 128.1 um; top 28 clusters, 147.7 um (at most 150)

    the change (make checks-long-flag)
    clock-report: PASS    skew/slow 0.501 ns, insertion/slow 3.310 ns, skew/fast 0.268 ns
    flat-timing: PASS     setup/func/slow +0.263 ns, hold/func/fast +0.010 ns, setup/shift/slow +2.483 ns, hold/shift/fast +0.030 ns
    hold-share: PASS      slice 0.41%, top 3.80%
    floorplan-final: PASS utilisation 59.2%, channels 39.84 um
    floorplan-targets: PASS
    ir-sum: PASS          VDD 0.175%, VSS 0.211%
    four-state: PASS      on the patched copy's RTL
    scan-shift: PASS      12,063 scan flops on the chains of both levels
    spares: PASS          used: 6 spares in c04, c05, c17 on the 22 connections of flow/nlm_top_long_flag/patch.tsv,
                          each output the only driver of its net; every other spare tied and open as before

Faulty inputs, on this run's own build::

    checks-bad: PASS             every check of make checks refused its faulty input, and gds-once-bad the extra square
    checks-long-flag-bad: PASS   the same on the change, and spares-long-flag-bad:
        the check refused the used spares without the change's table
        the check refused the table's row (spare_c04_buf_4_0/A): on in_last, not long_flag_in_last
    views-bad: PASS              GDS without u_slice2, pin on the wrong edge, halved gate area, model 0.5 ns off,
                                 shift model 0.5 ns off, clock arc 0.3 ns early
    clock-handoff-bad: PASS      tree without the clock pin of u_line_memory.g_bank[1].u_sram.u_wide
    views-long-flag-bad: PASS    the same six refusals on the change's views
    clock-handoff-long-flag-bad: PASS
    eco-long-flag-bad: PASS      the stage refused the resized and the moved cell (run with -o eco-long-flag)

The views of the change equal those of the working build file for file,
except the parasitics, whose ``*DATE`` line records the time of the write.
The worst setup path of release 1.2's top, into
``u_ring_ctrl.u_config.status_flags[2]``, is traced in the *Top setup path into the
status flags* run record.

Seventh run, commit 7a9e152 (release 1.3)
-----------------------------------------

A clone under ``/var/cache`` with its own empty ``build/`` and the
specification's lock beside it, started at commit ``7a9e152`` at 00:07:57
UTC with an empty ``HOME`` and eight threads. The flow is that of
``fe95464``, since the later commits change documents and run records
only. ``make signoff`` ran once, without a stop, and ended ``signoff:
PASS`` at 02:01:59 UTC after 6,842 s. The faulty inputs ran after it on the
same build.

================================================  ===========  =========
Step                                              Start (UTC)  Minutes
================================================  ===========  =========
slice, synthesis to GDS                           00:08:01     17
slice sign-off with release bars                  00:25:23     5
top, synthesis to GDS                             00:31:21     37
top sign-off with release bars                    01:08:35     8
change, stage to GDS and synthesis of the copy    01:17:04     5
change sign-off with release bars                 01:22:11     9
project checks, release 1.2 top                   01:30:44     8
project checks, change                            01:39:09     8
clock hand-off and views, release 1.2's top       01:47:31     5
clock hand-off and views, change                  01:52:57     9
faulty inputs                                     02:01:59     7
================================================  ===========  =========

Verdicts::

    SIGNOFF PASS nlm_slice: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    SIGNOFF PASS nlm_top: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS nlm_top_long_flag: 32 passed; not applicable: rebuilt, faults
    checks: PASS
    checks-long-flag: PASS
    clock-handoff: PASS
    views-check: PASS (build/views)
    clock-handoff-long-flag: PASS
    views-check: PASS (build/views_long_flag)
    signoff: PASS

The lock check passed in each sign-off run (``PASS lock 2 of 2 items``).
The change's stage printed the counts of the sixth run::

    metal_eco: 22 pins moved, 6 nets created, 17 nets touched
    metal_eco: 35 nets beyond the table's given their start wires back, 5 kept as routed
    metal_eco: 22 nets with changed wires, 5 of them beyond the table's nets
    metal_eco: 0 cells added
    metal_eco: 0 cells removed
    metal_eco: 0 cells resized
    metal_eco: 0 cells moved

Digests (first 16 hexadecimal digits of SHA-256) equal those of the sixth
run and of the working build: release 1.2's top ``6_final.odb``
``a81e703a491d8cff`` and ``6_final.gds`` ``62cf430955b477c6``, the slice's
``6804cf8ff13f00f4``, the change's ``09c99c1578a14b08`` and its GDS
``49b747a4d32317dc``. The slice's GDS, with its write dates set to zero,
is ``9468a43574c72031``. The views of both tops equal those of the sixth
run file for file, except the parasitics' ``*DATE`` line and the
manifest's checkout line.

The sign-off figures equal those of the sixth run and the recorded ones:
setup at slow +0.232, +0.039 and +0.263 ns and hold at fast +0.052, +0.010
and +0.010 ns for the slice, release 1.2's top and the change, power on the
workload 17.06, 94.03 and 94.04 mW, and for the change 0 cells added,
removed, resized or moved and 22 nets rerouted. The project checks gave the
same lines as in the sixth run::

    flat-timing, release 1.2's top   setup/func/slow +0.039 ns, hold/func/fast +0.010 ns, setup/shift/slow +2.483 ns, hold/shift/fast +0.030 ns
    flat-timing, the change          setup/func/slow +0.263 ns, hold/func/fast +0.010 ns, setup/shift/slow +2.483 ns, hold/shift/fast +0.030 ns
    clock-report, both               func slow: 11158 sinks, insertion 2.758 (early) to 3.310 ns (late), skew 0.501 ns
    spares/nlm_top                   28 clusters, 6046 um2, 2.75% of the cell area
    spares/nlm_top, the change       6 used by the change: spare_c04_buf_4_0, spare_c05_buf_4_0, spare_c17_inv_1_0,
                                     spare_c17_mux2_1_0, spare_c17_nand2_1_0, spare_c17_o21ai_1_0

Faulty inputs, each target ending with exit status 0 because its check
refused the fault::

    checks-bad                   clock-report, flat-timing, hold-share, floorplan-final, floorplan-targets, ir-sum,
                                 four-state, scan-shift, spares and gds-once each refused its faulty input
    checks-long-flag-bad         the same, and spares-long-flag-bad refused the used spares without the change's
                                 table and the row spare_c04_buf_4_0/A on in_last
    eco-long-flag-bad            the stage refused the resized and the moved cell
    views-bad                    GDS without u_slice2, s_axis_tvalid on the north edge, gate area of scan_en halved,
                                 model and shift model 0.5 ns off, earliest clk_pix arrival 0.3 ns early
    clock-handoff-bad            tree without the clock pin of u_line_memory.g_bank[1].u_sram.u_wide
    views-long-flag-bad          the same six refusals on the change's views
    clock-handoff-long-flag-bad  the same refusal on the change's tree

This is the run that release 1.3 rests on. ``make merged-decks`` and ``make
merged-lvs`` are not part of ``make signoff``. They ran on the working
build, whose GDS files have the digests above (*DRC of the merged top*,
*LVS of the merged top*).

Eighth run, commit d8ae5c9 (release 1.4)
----------------------------------------

A clone under ``/var/cache`` with its own empty ``build/`` and the
specification's lock beside it, started at commit ``d8ae5c9`` at 15:19:41
UTC with an empty ``HOME`` and eight threads. A first start at ``4b6cefd``
was stopped after 20 minutes, in the slice's routing, because the
floorplan check of the working build counted release 1.4's chained spare
flop as one flop too many (``FAIL scan: 1484 of 1483 scan flops on a
chain``). ``d8ae5c9`` holds the fix.

=======================================================  ===========
Result                                                   Written (UTC)
=======================================================  ===========
slice ``6_final.odb``                                    15:42
slice sign-off with release bars                         15:51
release 1.2 top ``6_final.odb``                          16:40
release 1.2 top sign-off with release bars               16:53
release 1.3 sign-off with release bars                   17:11
release 1.4 ``6_final.odb``                              17:22
release 1.4 sign-off with release bars                   17:35
=======================================================  ===========

Verdicts::

    SIGNOFF PASS nlm_slice: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    SIGNOFF PASS nlm_top: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS nlm_top_long_flag: 32 passed; not applicable: rebuilt, faults
    SIGNOFF FAIL nlm_top_load_reset (not signed off): 31 passed; failed: record; not applicable: rebuilt, faults
    checks: PASS

The release 1.4 sign-off failed only on ``record``::

    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for nlm_top_load_reset: run once with --record, and commit it

The row was written by ``signoff run signoff/nlm_top_load_reset.toml
--record`` on the working build, whose release 1.4 database has the same
digest (``SIGNOFF PASS nlm_top_load_reset: 31 passed; not applicable:
rebuilt, faults, record``), and committed as ``1a9d157``. The clone took
that commit, which changes no input of any stage, and the same sign-off
ran again with the release bars on the clone's build, into a folder of its
own, and passed::

    SIGNOFF PASS nlm_top_load_reset: 32 passed; not applicable: rebuilt, faults.

Digests (first 16 hexadecimal digits of SHA-256) equal those of the
seventh run and of the working build: release 1.2's top
``a81e703a491d8cff``, release 1.3 ``09c99c1578a14b08``, the slice
``6804cf8ff13f00f4``. Release 1.4's ``6_final.odb`` is
``9bd77d4d3f7fe5ed`` in the clone and in the working build. The release 1.4
stage printed the working build's counts::

    metal_eco: 27 pins moved, 4 nets created, 17 nets touched
    metal_eco: 35 nets beyond the table's given their start wires back, 0 kept as routed
    metal_eco: 17 nets with changed wires, 0 of them beyond the table's nets
    metal_eco: 0 cells added
    metal_eco: 0 cells removed
    metal_eco: 0 cells resized
    metal_eco: 0 cells moved

Sign-off figures of release 1.4: setup +0.253 ns at slow, hold +0.010 ns
at fast, power on the workload 94.04 mW, 17 nets rerouted, no cell added,
removed, resized or moved.

After the sign-off runs, ``make signoff`` went on in the clone::

    checks: PASS
    checks-long-flag: PASS
    checks-load-reset: PASS
    clock-handoff: PASS (build/views/clock_handoff.txt)
    views-check: PASS (build/views)
    clock-handoff: PASS (build/views_long_flag/clock_handoff.txt)

Release 1.4's flat timing gave ``setup/func/slow`` +0.253 ns at
``u_line_memory.g_bank[0].u_sram.u_narrow/A_MEN`` and ``hold/func/fast``
+0.010 ns at ``m_axis_tdata[1]``, its scan shift passed every chain and its
floorplan check passed. The views of releases 1.3 and 1.4, release 1.4's
clock hand-off and the faulty inputs had not finished at 18:41 UTC, when
this record was written, and the run ends with the session. Release 1.4
therefore did not rest on one uninterrupted ``make signoff`` until the
ninth run below. On the working build the same checks, views and faulty
inputs of release 1.4 passed (*Release 1.4 change on the metal layers*).

Ninth run, commit 8257f5c (release 1.4)
---------------------------------------

A clone under ``/var/cache`` with its own empty ``build/`` and the
specification's lock beside it, started at commit ``8257f5c`` at 19:11:41
UTC on 26 December with an empty ``HOME`` and eight threads. The commit
holds release 1.4's row of ``runs/signoff.csv``, so the sign-off of every
level ran once, with the release bars, in one uninterrupted ``make
signoff``. CI (eight threads, 21:56 to 22:24), the merged decks of release 1.4
(up to six threads, *DRC of the merged top*) and the ring reset timing
report ran beside it, at times more threads than the machine's 15 cores,
which made it slower than the seventh run.

=======================================================  ===========
Result                                                   Written (UTC)
=======================================================  ===========
slice ``6_final.odb``                                    19:36
slice sign-off with release bars                         19:47
release 1.2 top ``6_final.odb``                          20:39
release 1.2 top sign-off with release bars               20:52
release 1.3 sign-off with release bars                   21:12
release 1.4 ``6_final.odb``                              21:23
release 1.4 sign-off with release bars                   21:37
``make signoff`` ended, exit status 0, after 13,864 s    23:02
=======================================================  ===========

Verdicts and the project checks, in the order that ``make signoff`` ran
them::

    SIGNOFF PASS nlm_slice: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    SIGNOFF PASS nlm_top: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS nlm_top_long_flag: 32 passed; not applicable: rebuilt, faults
    SIGNOFF PASS nlm_top_load_reset: 32 passed; not applicable: rebuilt, faults
    checks: PASS
    checks-long-flag: PASS
    checks-load-reset: PASS
    clock-handoff: PASS (build/views/clock_handoff.txt)
    views-check: PASS (build/views)
    clock-handoff: PASS (build/views_long_flag/clock_handoff.txt)
    views-check: PASS (build/views_long_flag)
    clock-handoff: PASS (build/views_load_reset/clock_handoff.txt)
    views-check: PASS (build/views_load_reset)
    signoff: PASS

Digests (first 16 hexadecimal digits of SHA-256) equal those of the seventh
and eighth runs and of the working build: the slice ``6804cf8ff13f00f4``,
release 1.2's top ``a81e703a491d8cff``, release 1.3 ``09c99c1578a14b08``,
release 1.4 ``9bd77d4d3f7fe5ed`` with its GDS ``4752d212e9890650``. Release
1.4's views hold that GDS, the netlist ``9975f25b4257539e`` and the LEF
``89ca6d92477cd79d``. The release 1.4 stage printed the working build's
counts (27 pins moved, 17 nets with changed wires, 0 cells added, removed,
resized or moved).

Release 1.4's flat timing (``make checks-load-reset``)::

    PASS setup/func/slow: WNS 0.253 ns, worst at u_line_memory.g_bank[0].u_sram.u_narrow/A_MEN
    PASS hold/func/fast: WNS 0.010 ns, worst at m_axis_tdata[1]
    PASS setup/shift/slow: WNS 2.480 ns
    PASS hold/shift/fast: WNS 0.030 ns

The sign-off figures of release 1.4 equal the recorded ones: setup +0.253
ns at slow, hold +0.010 ns at fast, power on the workload 94.039 mW. The
top's spares kept 28 clusters, 6,046 um2 (2.75%), the farthest register
147.7 um from a cluster.

Each release's ECO stage ran twice in this run. The stage's inputs include
its patched copy's design description (``build/long_flag/design.json``,
``build/load_reset/design.json``), which the stage does not wait for, so in
an empty build it runs before that file is written. The next target that
needs the stage then finds its inputs changed and runs it again: release
1.3's after its sign-off, on the way to release 1.4, and release 1.4's in
``views-load-reset``, after its sign-off. Both second runs wrote databases
with the digests above, and each sign-off's report names the digest of the
database that it judged, which is the same, so the sign-offs judged what
the run left. The flaw was in the make targets' order, and the tenth run's
commit mends it.

Faulty inputs, after ``make signoff``, each target ending with exit status
0 because its check refused the fault::

    checks-bad                    clock-report, flat-timing, hold-share, floorplan-final, floorplan-targets, ir-sum,
                                  four-state, scan-shift, spares and gds-once each refused its faulty input (183 s)
    checks-long-flag-bad          the same, and the spare check refused the used spares without the change's table
                                  and the row spare_c04_buf_4_0/A on in_last, not long_flag_in_last (185 s)
    checks-load-reset-bad         the same, and the spare check refused the used spares without the change's tables
                                  and the row spare_c17_a21oi_1_0/A1 on load_reset_pass_held, not net2319 (193 s)
    eco-long-flag-bad             the stage refused the resized and the moved cell (381 s)
    eco-load-reset-bad            the stage refused the resized and the moved cell of cluster c00 (FLW-0959, 405 s)
    views-bad                     GDS without u_slice2, s_axis_tvalid on the north edge, gate area of scan_en halved,
                                  model and shift model 0.5 ns off, earliest clk_pix arrival 0.3 ns early (46 s)
    clock-handoff-bad             tree without the clock pin of u_line_memory.g_bank[1].u_sram.u_wide (2 s)
    views-long-flag-bad           the same refusals on release 1.3's views (45 s)
    clock-handoff-long-flag-bad   the same refusal on release 1.3's tree (1 s)
    views-load-reset-bad          the same refusals on release 1.4's views (41 s)
    clock-handoff-load-reset-bad  the same refusal on release 1.4's tree (2 s)
    ring-spread                   release 1.4's RTL: every segment moved alike at all seven offsets (8 s)
    ring-spread-bad               release 1.3's RTL: FAIL 7 of 7 offsets, the segments fell out of line (8 s)

The faulty inputs ended at 23:27:45 UTC, 15,364 s after the start.

Release 1.4 rested on this run until the tenth. ``make merged-decks``,
``make merged-lvs`` and ``make ring-reset-timing`` are not part of ``make
signoff``. They ran on the working build, whose files have the digests
above and those of the tenth run.

Tenth run, commit d8c5cf8 (release 1.4)
---------------------------------------

A clone under ``/var/cache`` with its own empty ``build/`` and the
specification's lock beside it, started at commit ``d8c5cf8`` at 00:55:12
UTC on 27 December with an empty ``HOME`` and eight threads. The commit
differs from the ninth run's in that each ECO stage of releases 1.3 and 1.4
depends on its patched copy (``flow/long_flag.mk``, ``flow/load_reset.mk``).
CI (eight threads, twice) and a sign-off of release 1.4 on the working
build (four threads) ran beside it.

=======================================================  ===========
Result                                                   Written (UTC)
=======================================================  ===========
slice ``6_final.odb``                                    01:23
slice sign-off with release bars                         01:34
release 1.2 top ``6_final.odb``                          02:32
release 1.2 top sign-off with release bars               02:47
release 1.3 ``6_final.odb``                              02:54
release 1.3 sign-off with release bars                   03:10
release 1.4 ``6_final.odb``                              03:18
release 1.4 sign-off with release bars                   03:35
``make signoff`` ended, exit status 0, after 16,078 s    05:23
=======================================================  ===========

Verdicts and the project checks, in the order that ``make signoff`` ran
them::

    SIGNOFF PASS nlm_slice: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    SIGNOFF PASS nlm_top: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS nlm_top_long_flag: 32 passed; not applicable: rebuilt, faults
    SIGNOFF PASS nlm_top_load_reset: 32 passed; not applicable: rebuilt, faults
    checks: PASS
    checks-long-flag: PASS
    checks-load-reset: PASS
    clock-handoff: PASS (build/views/clock_handoff.txt)
    views-check: PASS (build/views)
    clock-handoff: PASS (build/views_long_flag/clock_handoff.txt)
    views-check: PASS (build/views_long_flag)
    clock-handoff: PASS (build/views_load_reset/clock_handoff.txt)
    views-check: PASS (build/views_load_reset)
    signoff: PASS

Each ECO stage ran once. The log holds two runs of the metal-layer change,
one for each release, each after its patched copy was written, and the
later targets found both stages' inputs unchanged (``nlm_top eco: inputs
unchanged`` for release 1.3 on the way to release 1.4). The flaw of the
ninth run is mended.

Digests equal those of the seventh to ninth runs and of the working build:
the slice ``6804cf8ff13f00f4``, release 1.2's top ``a81e703a491d8cff``,
release 1.3 ``09c99c1578a14b08``, release 1.4 ``9bd77d4d3f7fe5ed`` with its
GDS ``4752d212e9890650``; release 1.4's views hold that GDS, the netlist
``9975f25b4257539e`` and the LEF ``89ca6d92477cd79d``. The sign-off
figures equal the recorded ones (setup +0.232, +0.039, +0.263 and +0.253
ns for the slice and releases 1.2 to 1.4, power 94.039 mW for release
1.4). Release 1.4's flat timing (``make
checks-load-reset``) gave +0.253 ns setup at slow and +0.010 ns hold at fast
in ``func``, +2.480 / +0.030 ns in ``shift``, and the clock report 3.310 ns
insertion and 0.501 ns skew at slow.

Faulty inputs, after ``make signoff``, each target ending with exit status
0 because its check refused the fault, with the ninth run's refusals::

    checks-bad                    230 s
    checks-long-flag-bad          219 s
    checks-load-reset-bad         204 s
    eco-long-flag-bad             400 s
    eco-load-reset-bad            474 s
    views-bad                     62 s
    clock-handoff-bad             4 s
    views-long-flag-bad           57 s
    clock-handoff-long-flag-bad   3 s
    views-load-reset-bad          58 s
    clock-handoff-load-reset-bad  2 s
    ring-spread                   passed, 9 s
    ring-spread-bad               release 1.3's segments fell out of line, 9 s

On the way, the ECO stages' faulty-input targets found both stages'
inputs unchanged. The faulty inputs ended at 05:52:01 UTC, 17,809 s after
the start.

This is the run that release 1.4 rests on. Release 1.4's sign-off in it ran
the bench of commit ``d8c5cf8``. The commits after it add a phase and a
rule to release 1.4's bench (*Release 1.4 tests before and after the
change* run record, *A load while beats still pass*), with which a full
sign-off of release 1.4 with the release bars passed on the working build
(32 passed), and change documents and run records.
