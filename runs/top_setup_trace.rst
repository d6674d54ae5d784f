Top setup path into the status flags
====================================

The top's worst setup path in release 1.2 runs from
``u_stream_in.step_column[0]`` to ``u_ring_ctrl.u_config.status_flags[2]``
(the ``long`` flag), with +0.039 ns at slow in sign-off. The figures below
come from the sign-off inputs of release 1.2's working build (flow of commit
``710c336``, top database digest a81e703a491d8cff as in the fifth release
run), timed in OpenSTA with the sign-off constraints and parasitics, which
repeats the sign-off report to the last digit::

    3.2660 ^ u_stream_in.step_column[0]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
    4.0757 ^ u_stream_in.step_column[0]$_DFF_PN0_/Q      112.2 fF  slew 0.713
    4.6237 ^ fanout5169/X (sg13g2_buf_1)                   57.2 fF
    5.8921 ^ _05671_/X (sg13g2_xor2_1)                    107.3 fF  slew 1.387
    6.6814 v _05679_/Y (sg13g2_nor3_1)                     41.9 fF
    6.8664 ^ _05680_/Y (sg13g2_nand2_1)
    7.4988 ^ place4377/X (sg13g2_buf_2)                   228.4 fF  slew 0.729
    ...     12 stages in the spine
   10.7611 v u_ring_ctrl.u_config.status_flags[2]$_DFF_PN0_/D
   11.2263 ^ u_ring_ctrl.u_config.status_flags[2]$_DFF_PN0_/CLK (capture edge at 8.333)
   -0.2500 clock uncertainty, +0.1857 clock reconvergence pessimism, -0.3617 library setup time
    0.0391 slack (MET)

The path
--------

The path is the commit's clear of the sticky flags, not the error that
sets them. ``at_width`` (``step_column == width``) gives ``step_last``,
which the sequencer uses for ``phase_next``. ``phase_next == IDLE``
gives ``frame_boundary``, and ``load = request_sync & ~acknowledge &
frame_boundary`` (net ``u_ring_ctrl.u_config.load``) clears every flag
through ``status_flags <= (status_flags | error_set) & ~{6{load}}``. The
next worst endpoints, flags 3, 1 and 5 and the enable of the configuration
clock gate (+0.062 to +0.066 ns), are reached through the same net. The
``error_set[2]`` and ``error_set[1]`` inputs of the flags' last gates have
+1.378 and +1.389 ns.

In the floorplan the SRAM block's upper row spans y = 299 to 490 um and its
lower row y = 38 to 229 um, with the 70 um band between them. The clock gap
between the bank columns spans x = 1,430 to 1,530 um, the spine y = 490 to
634 um, and the slices stand north of the spine. Wire lengths are those of
the routed database, loads those that sign-off's parasitics give.

====  ==========================  ===================  ==================  =======  =======  ======  =======
Step  Driver                      Place (um)           Region              Wire     Load     Fanout  Delay
                                                                           (um)     (fF)             (ns)
====  ==========================  ===================  ==================  =======  =======  ======  =======
1     ``step_column[0]``          1,359.6, 277.8       band, west of gap   478      112.2    2       0.810
      (sdfrbpq_1)
2     ``fanout5169`` (buf_1)      1,369.9, 277.8       band, west of gap   116      57.2     8       0.548
3     ``_05671_`` (xor2_1)        1,327.2, 281.6       band, west of gap   472      107.3    1       1.268
4     ``_05679_`` (nor3_1)        1,778.6, 277.8       band, east of gap   154      41.9     1       0.789
5     ``_05680_`` (nand2_1)       1,633.0, 277.8       band, east of gap   8        3.8      1       0.185
6     ``place4377`` (buf_2)       1,631.3, 285.4       band, east of gap   853      228.4    5       0.632
7     ``_10818_`` (inv_1)         1,092.2, 523.5       spine               9        7.4      2       0.297
8     ``place4317`` (buf_1)       1,092.5, 527.3       spine               220      62.4     5       0.390
9     ``_10870_`` (nand3b_1)      1,073.0, 531.1       spine               14       6.5      1       0.188
10    ``_10873_`` (nand3_1)       1,061.5, 531.1       spine               64       24.1     3       0.379
11    ``_10925_`` (nor3_1)        1,060.6, 527.3       spine               3        2.5      1       0.238
12    ``_10926_`` (nor2b_1)       1,063.9, 527.3       spine               66       15.7     2       0.320
13    ``place4297`` (buf_1)       1,086.7, 546.2       spine               6        5.9      2       0.194
14    ``_10928_`` (a22oi_1)       1,086.7, 542.4       spine               92       21.3     2       0.222
15    ``_10929_`` (nor2_1)        1,141.4, 576.5       spine               2        3.1      1       0.155
16    ``_10931_`` (nand2_1)       1,139.5, 576.5       spine               135      32.5     2       0.326
17    ``_10932_`` (inv_1)         1,013.5, 572.7       spine               139      43.9     7       0.403
18    ``_10938_`` (nor2b_1)       956.4, 546.2         spine               16       6.0      1       0.150
end   ``status_flags[2]``         946.8, 546.2         spine, under
      (sdfrbpq_1)                                      ``u_slice1``
====  ==========================  ===================  ==================  =======  =======  ======  =======

Steps 1 to 6 are the comparator ``at_width`` (the ``xor`` of bit 0 and its
reduction). Step 7 drives ``step_last``. Steps 8 to 12 form ``phase_next``
and its ``IDLE`` decode, step 14 drives ``frame_boundary`` (inverted), steps
15 to 17 form ``load`` with ``request_sync`` and ``acknowledge``, and step
18 is the flag's clear.

Why the comparator takes half the period
----------------------------------------

The counter ``step_column`` lies in the band, at x = 1,302 to 1,414 um,
beside the SRAMs whose addresses it drives. The sequencer, ``frame_boundary``
and the ring control lie in the spine at x = 950 to 1,150 um, under
``u_slice1`` and about 250 um north of the band. The eleven bits of
``width`` are split across the clock gap: bits 0, 1, 8 and 9 stand beside
the counter, bits 2 to 7 and 10 at x = 1,669 to 1,958 um east of the gap,
and the comparator's reduction (``_05679_``, ``_05680_``) was placed among
the latter. The path therefore crosses the gap twice in the band and once
more going up to the spine, with 2.1 mm of wire on the comparator's six
nets, all driven by cells of drive 1 or 2. From
the launch clock pin to ``place4377/X`` the comparator takes 4.232 ns, and
the 12 gates in the spine take 3.262 ns. With 0.250 ns of uncertainty,
0.362 ns of setup time and 0.187 ns net for the clocks, 8.333 ns leave
0.039 ns.

- ``step_column[0]`` drives 112 fF because one of its two loads is a
  ``nand3`` (``_11160_``) in the spine above the upper SRAM row, at
  1,365.4, 516.0 um. The SRAMs block Metal1 to Metal4, so the wire goes east
  into the gap, up through it and back west (478 um). An ``sdfrbpq_1`` gives
  0.810 ns into it.
- ``_05671_`` (the ``xor2_1`` of bit 0 against ``width[0]``) has one load,
  the ``nor3`` 451 um east across the gap. Its 104.5 fF of wire (on Metal5)
  and its weak output give a 1.387 ns edge and 1.268 ns of delay, and the
  ``nor3`` behind it takes 0.789 ns on that edge. The edge and the load are
  within the limits (2.51 ns, 300 fF), so the final stage's strengthening
  left it, and its ``repair_timing`` (sizing and pin swaps only) has no
  larger ``xor2`` in the kit.
- ``place4377`` is the buffer that placement's repair put on ``at_width``.
  Its five loads (``step_last``'s inverter, three ``a21oi`` and an
  ``xnor2``) stand in the spine at x = 1,066 to 1,107 um, 565 um west and
  246 um north of it. Its route climbs the gap on Metal4 and runs west along
  the spine on Metal5, 853 um and 212 fF of wire.

The clock ends
--------------

Both registers are free flops of the group ``clk_pix_flops``. Their clocks
share the trunk up the gap, ``clk_pix_root`` at the spine's centre, the
delay line ``clk_pix_delay0`` to ``4``, the group's root pads and
``clk_pix_flops_net_root`` (1.950 ns late, 1.764 ns early). There they part:

- launch, band branch: ``clk_pix_flops_net_gap_0`` (``buf_8``, 167 fF,
  566 um down the gap, 0.251 ns), the band region driver
  ``clk_pix_flops_net_band-1`` behind four pads (``buf_4``, ``buf_1``,
  ``buf_2``, ``buf_8``, 0.585 ns), and three levels of the tree builder's
  buffers, 3.266 ns late;
- capture, spine branch: ``clk_pix_flops_net_spine_west_0`` and ``_1``
  (``buf_8``, 269 and 264 um each along the spine), the spine region driver
  ``clk_pix_flops_net_spine-2`` behind three pads (``buf_4``, ``buf_2``,
  ``buf_2``), and three levels, 2.893 ns early.

Of the 0.373 ns between them, 0.186 ns is the derates on the shared part,
which clock reconvergence pessimism returns. 0.122 ns is the derates on the
two unshared branches (1.316 ns late and 1.129 ns early). Only 0.065 ns is a
nominal difference: the band branch is 1.254 ns and the spine branch 1.189
ns. The tree builder pads each region towards the latest region of its
group on placement estimates, and on the routed top the band region,
reached down the gap, ends 0.065 ns after the spine region. The path pays
0.187 ns net for its clocks.

Fourth run against fifth run
----------------------------

The two commits differ only in the top's spare-cell step, which from commit
``710c336`` on gives each spare flop the clock of its nearest register. In
the fifth run that moved one flop, ``spare_c27_sdfrbpq_1_0``, from
``clk_pix`` to ``clk_ring``. The top of the fourth run (commit
``b06d384``) was rebuilt with ``make final-top NUM_CORES=6`` in a build
folder of its own, from a copy of the slice's results (``6_final.odb``
digest 6804cf8ff13f00f4). Every stage of both levels ran again, because
each stage's stamp holds the thread count and every variable of the flow's
own, ``NLM_SPARE_NEAREST_CLOCK`` among them. The slice came out with the
same digest. The top's databases equal the fourth run's stage by stage
(the flow's logged checksums of ``3_5_place_dp`` to ``6_1_fill``), its ECO
printed the same lines, and its ``6_final.odb`` has the fourth run's digest,
5ecbc1b754ed7488. ``signoff run signoff/nlm_top.toml --only timing`` on it
gave the fourth run's figures::

    figures: period_ns=8.333 setup_slack_ns=0.14323 hold_slack_ns=0.006071 ...
    fail slew/func/typ_1p20V_25C: 242.22 ps (at most 150), spare_c27_sdfrbpq_1_0/CLK; 1 of 1511 pins over

Up to the spare step the two tops are the same database. After it, the
placement is the same, cell for cell, and only ``spare_c27``'s clock pin
differs. The tree builder then saw 312 instead of 313 free flops on
``clk_pix`` and one more sink on ``clk_ring``, so the tree, its legalisation
(632 cells placed differently after the tree) and the routing all differ
from there on. None of the path's 18 cells moved or changed size. The
buffers and pads of its two clock branches have the same sizes in both runs,
and only three of them stand apart (``clk_pix_flops_net_spine_west_0`` by
18 um, two pads of the spine region by 1 to 4 um). The path's repair buffers
(``fanout5169``, ``place4377``, ``place4317``, ``place4297``) come from
placement's repair, ahead of the spare step, and neither run's ECO added a
cell on the path.

The slack fell because the worst path changed. In the fourth run the worst
path into the flag started at ``step_column[4]`` (+0.143 ns), and the path
from ``step_column[0]`` had +0.359 ns. In the fifth run the
``step_column[4]`` path has +0.267 ns and the ``step_column[0]`` path
+0.039 ns. The ``step_column[0]`` path lost 0.320 ns in its data path,
with the same cells, so the loss is in its wires. Its clocks cost the same
in both runs: the common
part arrives 0.087 ns later in the fifth run, because the final stage's
clock trim left one more pad in front of the group's root, and that shift
cancels between launch and capture. Its long nets have about the same
length in both runs but more coupling in the fifth, where more of their
length runs beside other long wires. The ``xor2_1``'s Metal5 run across the
gap couples 42.9 fF to the buffered read bit ``bank_word[56]`` (net
``net4520``), against 18.4 fF in the fourth run.

=========================================  ===================  ===================
Figure, slow, sign-off parasitics          Fourth run           Fifth run
=========================================  ===================  ===================
top setup slack, worst path                +0.143 ns, from      +0.039 ns, from
                                           ``step_column[4]``   ``step_column[0]``
``step_column[0]`` to ``status_flags[2]``  +0.359 ns            +0.039 ns
``step_column[4]`` to ``status_flags[2]``  +0.143 ns            +0.267 ns
launch at ``step_column[0]``, late         3.183 ns             3.266 ns
capture at ``status_flags[2]``, early      2.819 ns             2.893 ns
clock reconvergence pessimism              0.177 ns             0.186 ns
clocks' net cost                           0.187 ns             0.187 ns
data path, clock pin to D                  7.175 ns             7.495 ns
``_05671_`` (xor2_1): wire, load, slew     489 um, 95.1 fF,     472 um, 107.3 fF,
                                           1.240 ns             1.387 ns
``_05671_`` and ``_05679_`` delay          1.153 + 0.751 ns     1.268 + 0.789 ns
``place4377`` (buf_2): wire, load, delay   819 um, 207.1 fF,    853 um, 228.4 fF,
                                           0.590 ns             0.632 ns
``place4317`` (buf_1): wire, load, delay   222 um, 50.9 fF,     220 um, 62.4 fF,
                                           0.346 ns             0.390 ns
final stage, round 1: cells added or       42, 4, 0, 0          35, 2, 4, 1
resized in its four passes
final stage's own worst setup reading      +0.144 ns            +0.074 ns
hold buffers (flow report)                 514 cells,           511 cells,
                                           8,393 um2            8,344 um2
top ``6_final.odb``, sha256                5ecbc1b754ed7488     a81e703a491d8cff
=========================================  ===================  ===================

The step is therefore not the cause by itself: it changed one clock pin,
and the path's 0.32 ns came from where the router then put the neighbours
of its three long nets. The same path with the same cells moves by that
much between two routings, so the +0.039 ns of release 1.2 rests on the
routing of these nets. The final stage's ECO read +0.074 ns on the fifth
run's database after its first round and left it, because its setup repair
repairs only paths below its margin of 0.05 ns. The later rounds (hold,
antennas, slew and load again) rerouted nets after that reading, and
sign-off reads +0.039 ns.

Not checked
-----------

The ``step_column[4]`` path's gain of 0.124 ns was not traced stage by
stage. Coupling is read as sign-off reads it, as capacitance to ground,
with no crosstalk analysis. The fast corner and hold were not compared. The
fifth run's figures are those of the working build of the same flow, whose
top database has the fifth run's digest. The rebuild ran at six threads
against the release runs' eight, and its databases came out equal all the
same. Whether the final stage's setup repair, given a margin above 0.074
ns, would have kept the fifth run's path near +0.14 ns was not tried.
