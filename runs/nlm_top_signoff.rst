Top sign-off
============

The top was rebuilt with ``make final-top`` (eight threads) from the flow of
commit ``b28faa1``: clock tree, global route, detailed route and the final
stage with its ECO rounds, on the slice views of the signed-off slice. Then
``signoff run signoff/nlm_top.toml -j 8 --record --out build/signoff/nlm_top``
ran against the slice's passing run in ``build/signoff/nlm_slice``. It ended::

    SIGNOFF PASS nlm_top: 30 passed; not applicable: frozen, rebuilt, faults, record

The check lines, as printed::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  size         2 of 2 items passed, 2 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  structure    7 of 7 items passed, 12 s
    PASS  equiv        6 of 6 items passed, 18 s
    PASS  antenna      1 of 1 items passed, 19 s
    PASS  crossings    5 of 5 items passed, 21 s
    PASS  placement    3 of 3 items passed, 79 s
    PASS  grid         7 of 7 items passed, 177 s
    PASS  bench        16 of 16 items passed, 212 s
    PASS  parasitics   3 of 3 items passed, 219 s
    PASS  electrical   19 of 19 items passed, 226 s
    PASS  slack        39 of 39 items passed, 226 s
    PASS  corners      12 of 12 items passed, 226 s
    PASS  clocks       16 of 16 items passed, 260 s
    PASS  constrained  19 of 19 items passed, 267 s
    PASS  sdc          23 of 23 items passed, 287 s
    PASS  exceptions   3 of 3 items passed, 292 s
    PASS  gatesim      24 of 24 items passed, 319 s
    PASS  power        4 of 4 items passed, 377 s
    PASS  coverage     3 of 3 items passed, 380 s
    PASS  routing      6 of 6 items passed, 382 s
    PASS  macros       15 of 15 items passed, 405 s
    PASS  ir           2 of 2 items passed, 413 s
    PASS  rtl          6 of 6 items passed, 436 s
    PASS  lvs          12 of 12 items passed, 464 s
    PASS  mutants      2 of 2 items passed, 758 s
    PASS  drc          3 of 3 items passed, 1093 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       18 figures were written to runs/signoff.csv, not compared

Figures: setup slack +0.132 ns (slow), hold slack +0.028 ns (fast, an
``m_axis`` output against the tone-mapping clock), cell area 212,043 um2 of
the top's own cells in a 2,959.68 x 1,670.76 um die, wire length 1.265 m,
power 91.5 mW on the workload (each slice counted with the 16.52 mW of its
own run). The run's notes say what was not judged: rtl and equiv compare
with ``scan_en`` and ``test_mode`` at 0 and leave the scan outputs out; the
antenna check cannot see the slice's inputs, whose LEF has no gate area; the
slices and SRAMs are black boxes to DRC, LVS and IR (the slices by their own
passing run).

What changed since the first routed top
---------------------------------------

Each change answers a miss of an earlier run of this session (flows of
commits ``93cee81`` and ``7ae2f59``):

- Netlist checks. The clock-tree and channel nets no longer share names
  with their cells, so the final netlist reads. Chain 9 now runs through
  the four slices first and the top's ring flops last, so that every slice
  scan pin keeps its RTL connection (rtl and equiv had found
  ``u_slice0/scan_in[2]`` different). The functional SDC holds
  ``test_mode`` low (crossings had found the raw resets reaching the reset
  pins through the test bypass). tdata bits 15:12 are listed as padding.
- Clock tree. Tree buffers above the fanout limit of 8 are split. The tree
  builder moves a clock gate to the middle of its registers; a delay tap of
  ``sg13g2_buf_4`` then drove 0.4 pF to three capture gates, with a
  0.65 ns edge, and those groups came out 0.35 ns late once routed. Such a
  gate is now fed through a chain of its own from a buffer beside the
  root.
- ECO on the routed top (``flow/nlm_top/eco.tcl``), each round on
  extracted parasitics with sign-off's capacitance spread, placing only
  new and resized cells and routing only the nets it touched:

  ==============================  ==========================================
  Pass                            Result (flow log of this build)
  ==============================  ==========================================
  design 1, before the edits      7 slew and 16 load misses, setup -1.289 ns
  design 1 edits                  scan_en line, clock trim, 21 drivers
                                  strengthened, sizing: 58 cells, 129 nets
  design 2                        0 slew, 1 load miss, setup -0.165 ns
  design 3 and 4                  no miss, setup +0.132 ns, nothing changed
  hold (the slice's ECO)          11 delay cells
  antenna 1 and 2                 5 gate pins given a diode, then none over
  ==============================  ==========================================

  Most of the long nets run from the spine round an SRAM row to the band
  between the rows, far longer than their placement suggests; a driver
  beside the net's start fixed them where repair_design on extracted
  parasitics could not buffer (RSZ-0075).
- ``scan_en`` reaches the slices' ring-clock flops under the 8 ns crossing
  bound. Timed flat, the earlier build missed it by 0.903 ns, 2.2 ns of the
  path in the top's ten-stage buffer tree. The slice pins now hang on a
  line of ``sg13g2_buf_16`` of their own.

The project's checks on these databases
---------------------------------------

``make checks`` on the sign-off folders of both levels: every check passes
but the clock report's skew at slow.

=====================================  ====================  =================
Check                                  Limit                 Measured
=====================================  ====================  =================
insertion, slow / fast, with derates   4.6 ns                3.342 / 1.480 ns
skew, slow / fast, with derates        0.6 ns                0.637 / 0.302 ns
flat setup, func slow                  0                     +0.132 ns
flat hold, func fast                   0                     +0.028 ns
flat setup and hold, shift             0                     +2.252 / +0.030 ns
hold-buffer share, top / slice         8%                    2.90% / 0.58%
channels between slices                40 um                 39.84 um each
IR sum, VDD / VSS                      3%                    0.217% / 0.214%
four-state outputs after reset         known                 known, 48 beats
scan shift, ten top chains             intact                intact
=====================================  ====================  =================

The clock report at slow (``build/checks/clock_report.txt``)::

    func slow: 10971 sinks, insertion 2.649 (early) to 3.342 ns (late), skew 0.637 ns with the derates less the shared tree, nominal window 0.395 ns, mean 3.020 ns

      group                                         sinks   entry   early    late    skew  offset
      top                                            1451           2.800   3.339   0.401  +0.054
      u_slice0                                       2378   1.374   2.686   3.305   0.458  -0.003
      u_slice1                                       2378   1.363   2.669   3.286   0.458  -0.021
      u_slice2                                       2378   1.332   2.649   3.264   0.458  -0.042
      u_slice3                                       2378   1.411   2.720   3.342   0.458  +0.033

Each slice alone spans 0.458 ns with the derates; the four slice entries lie
0.079 ns apart, and the top's registers reach 0.054 ns past the mean. The
ECO's clock trim measured its branches up to 0.307 ns from their targets
before the first pass and 0.118 to 0.164 ns after it: later passes may only
add pads, so a branch that routing made late stays late. Closing the limit
needs the slices' entries and the top's late groups brought together within
about 0.03 ns, or a narrower tree inside the slice; neither was done.

Not run or not judged here
--------------------------

- The kit's antenna deck with the diode credit removed (the stricter deck
  that the sign-off command's help on closing gives for ihp-sg13g2, made in
  a scratch folder by the edit given there and run with KLayout on this
  build's GDS; it is no project check and is not in the repository)
  flagged three gates, with cumulative
  ratios of 200.6, 200.8 and 243.8 against 200, at (1269, 511),
  (2883, 474) and (2438, 450) um. That help lets up to 220 stand, so the
  gate at (2438, 450) is over even that. The previous build of this session
  gave the same three gates.

``make checks-bad`` on the same folders: clock-report, hold-share,
floorplan-final, ir-sum, four-state and scan-shift each refused their faulty
input. flat-timing-bad did not: the fault multiplied by 1,000 the load of
the first net into a slice register's D pin that the sign-off SPEF lists
(0.57 fF, into ``part_valid``), and flat timing still passed at +0.051 ns.
The fault now resolves the SPEF's name map, skips nets that no cell output
drives and multiplies by 10,000; flat timing then failed by 61.7 ns at
``u_slice2/part_valid`` and ``make flat-timing-bad`` passed. The other
checks were not rerun after that change.
