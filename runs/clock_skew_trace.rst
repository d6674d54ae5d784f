Skew of clk_pix over both levels, release 1.1 to release 1.2
============================================================

The skew of ``clk_pix`` over both levels at slow, with the sign-off derates
of 5%, rose from 0.457 ns in release 1.1 (third release run, commit
``fd3160b``) to 0.501 ns in release 1.2 (fifth release run, commit
``710c336``). It stays within the specification's 0.6 ns. Skew is the late
arrival at one sink less the early arrival at another, less the derates on
the tree that the two share, which for a top register and a slice register
is the trunk up to ``clk_pix_root`` (about 0.05 ns).

The pair that sets the skew changed in both ends::

    release 1.1  PASS skew/slow: 0.457 ns (at most 0.6), late u_merge.centre_delay[7][8]$_DFF_P_/CLK, early u_slice1/g_unit[5].u_unit/history_q[22]$_DFF_PN0_/CLK
    fourth run   PASS skew/slow: 0.512 ns (at most 0.6), late spare_c27_sdfrbpq_1_0/CLK, early u_slice1/g_unit[1].u_unit/box_q[9]$_DFF_PN0_/CLK
    release 1.2  PASS skew/slow: 0.501 ns (at most 0.6), late u_line_memory.g_bank[0].captured[63]$_DFF_P_/CLK, early u_slice1/g_unit[1].u_unit/box_q[9]$_DFF_PN0_/CLK

Cause
-----

Of the 0.044 ns, 0.032 ns comes from the late end and 0.010 ns from the
early end. The rest is the shared trunk, whose derate credit fell from
0.0515 to 0.0509 ns.

The late end is the top's own registers. Their mean arrival did not move
(3.204 ns late in release 1.1, 3.200 ns in release 1.2), but their spread
widened. The latest top register went from 3.277 to 3.310 ns, and the 99th
percentile from 3.272 to 3.307 ns. Three regions of the top's tree now end
within 3 ps of 3.310 ns: the four registers that the capture gate of
``g_bank[0]`` drives in the spine tile just east of the clock gap
(``captured[60]`` to ``captured[63]``), 74 registers of the datapath gate in
the spine tile just west of it (``u_merge.return_*``), and 27 free flops in
the band tile just east of the gap. The tree builder pads each region of a
group towards the latest region on placement estimates. The final stage's
clock trim then sets each group's mean on extracted delays (its last report
put the group means within 0.07 ns of their target, 2.930 ns nominal), but
it does not touch the regions inside a group. On the routed release 1.2 the
regions of the datapath group lie 0.18 ns apart (the logic east of the SRAM
block at 3.125 to 3.141 ns, the spine tile west of the gap at 3.273 to
3.309 ns), against 0.10 ns in release 1.1. The placement of release 1.2
differs from release 1.1's, because both levels gained spare cells and the
banks' SRAMs moved apart by 1.92 um. The datapath group has 183 registers
east of the SRAM block instead of 145, and 8 in the band tile east of the
gap instead of 44, so the regions and their pads changed. No one change was
isolated as the trigger.

The early end is ``u_slice1``. The slice's own tree drives 40 more flops
(its spares), and its view's internal latency at slow rose from a window
of 1.611 to 1.713 ns to one of 1.630 to 1.746 ns. The clock trim keeps
the top's groups at the slices' pin arrival plus the middle of that window,
so it brought the slice pins 0.028 ns earlier (target 1.270 ns in release 1.1, 1.242 ns in
release 1.2) to hold the same group target. After the later ECO rounds
``u_slice1``'s pin is the earliest of the four. Its first cell inside the
slice is reached 0.036 ns earlier (early) than in release 1.1, and its
earliest register 0.026 ns later from there, so the slice's earliest
register went from 2.768 to 2.758 ns.

Spare flops of the top are not an end of the window in release 1.2. Its 27
spare flops on ``clk_pix`` arrive between 2.799 (early) and 3.306 ns (late).
In the fourth run (commit ``b06d384``) one of them, ``spare_c27``, took
``clk_pix`` over a long wire and was the latest sink at 3.314 ns; the fifth
run clocks it from ``clk_ring``. Neither end of the window is an SRAM clock
pin.

=====================================================  ============  ============  ============
``clk_pix``, slow, with derates                        Release 1.1   Fourth run    Release 1.2
=====================================================  ============  ============  ============
sinks                                                  10,971        11,159        11,158
skew, both levels                                      0.457 ns      0.512 ns      0.501 ns
latest sink, late                                      3.277 ns      3.314 ns      3.310 ns
earliest slice register, early                         2.768 ns      2.752 ns      2.758 ns
top registers, late: mean / 99th percentile            3.204 /                     3.200 /
                                                       3.272 ns                    3.307 ns
slice view's internal latency, nominal                 1.611 to      1.630 to      1.630 to
                                                       1.713 ns      1.746 ns      1.746 ns
slice pin target of the clock trim, nominal            1.270 ns      1.234 ns      1.242 ns
slice entries (first cell inside), late                1.347 to                    1.307 to
                                                       1.393 ns                    1.398 ns
``u_slice1`` entry, late                               1.347 ns      1.300 ns      1.307 ns
=====================================================  ============  ============  ============

The release 1.1 and release 1.2 columns come from the pin-by-pin files of
``make clock-report`` (``scripts/clock_report.py`` on the sign-off outputs
of both levels). For release 1.2 the script was run again on the working
build and gave 0.501 ns. The fourth run's figures are those of its clock
hand-off report, and the trim targets and view latencies come from each
run's flow log.

Fix
---

A metal-only release leaves the tree's cells where they are, so the fix is
listed for the next base-layer release. The final stage's clock trim should
set the region drivers inside each group on extracted delays, as it does for
the group roots: pad an early region, take pads off a late one. It should
also set the four slice pins to one arrival after the last ECO round that
reroutes them. The three late regions end 0.03 to 0.07 ns after the
latest other region of their groups, and ``u_slice1``'s earliest register
is 0.012 ns earlier than the next slice's. With those regions at the next
latest top region (3.284 ns) and ``u_slice1`` at ``u_slice2`` (2.770 ns),
the skew would be about 0.46 ns. That figure is arithmetic on this build's
arrivals, not a run.

Not checked
-----------

The release build folder on this machine holds commit ``dcad55c`` (release
1.0, 0.448 ns), not release 1.1. Release 1.1's pin arrivals were read from
the working build's clock report of the same flow, written before the spare
cells and the SRAM gap were added. Its figures (3.277 and 2.768 ns, 0.457 ns,
the same pair) equal the third run's. The fast corner (0.252 to 0.268 ns)
was not traced. The slice's own tree was not compared pin by pin between
the releases. The estimate under *Fix* was not tried in a build.
