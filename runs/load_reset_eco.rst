Release 1.4 change on the metal layers
======================================

The two corrections of release 1.4 (specification, *Release 1.4 change*)
were made by ``make final-load-reset`` on the working build of commit
``4b6cefd``, whose release 1.2 top, release 1.3 top and slice have the
digests of the seventh release run (``a81e703a491d8cff``,
``09c99c1578a14b08`` and ``6804cf8ff13f00f4``). The change starts from
release 1.3's ``6_final.odb`` and was signed off there by ``signoff run
signoff/nlm_top_load_reset.toml`` at six threads, before the slice's
sign-off folder existed, so power, IR drop, DRC, LVS, ``levels`` and
``record`` could not run in that pass. They ran in the release run (see
*Release runs*).

Trials
------

=====================================================  ===============  ==========================================
Table                                                  Worst setup      Other
=====================================================  ===============  ==========================================
every load of ``bypass`` on ``passing``, flop on the   -1.526 ns        16 endpoints miss; fanout 9 on the reset
reset and ``scan_en`` nets of ``in_valid``'s register                   and ``scan_en`` branches (limit 8)
as above, the idle state's frame start on ``bypass``,  +0.253 ns        every sign-off check that could run passes
flop on branches of six and five loads
=====================================================  ===============  ==========================================

The first table moved every load of the true and inverted ``bypass`` to
``passing``. The path from ``in_valid`` into the SRAMs' ``A_MEN``, the
closest path of the top in release 1.1, then took the new ``a21oi_1`` and
its long wire::

     7   72.1597  0.4613  0.6391  3.8347 ^ u_stream_in.in_valid$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
     5   42.7367  0.4424  0.5781  4.4128 v _05762_/Y (sg13g2_nand2_1)
     8   92.9597  1.2117  1.1448  5.5577 ^ spare_c17_a21oi_1_0/Y (sg13g2_a21oi_1)
     2   32.9586  0.4363  0.6498  6.2075 v spare_c17_nor2_1_0/Y (sg13g2_nor2_1)
     5   32.7703  0.1118  0.3324  6.5399 v place4456/X (sg13g2_buf_2)
     8   42.3301  0.8630  0.7629  7.3028 ^ _10819_/Y (sg13g2_nor3_1)
    ...
                                      -1.5261   slack (VIOLATED)

Timing through each moved pin showed only the ``nor3`` ``_10819_`` short
of slack. The others had 2.06 ns or more. That gate starts a frame in the
idle state on ``in_valid & in_user & !bypass``. With ``in_valid`` and
``in_user`` both high, ``passing`` equals ``bypass``, so the gate keeps the
true ``bypass``, and the sign-off's ``equiv`` proves the result against the
patched RTL. The flop's reset and ``scan_en`` moved to branches beside it
with six and five loads.

Routing
-------

The stage's log::

    metal_eco: 27 pins moved, 4 nets created, 17 nets touched
    [INFO DRT-0199]   Number of violations = 0.
    metal_eco: 35 nets beyond the table's given their start wires back, 0 kept as routed
    [INFO ANT-0002] Found 0 net violations.
    metal_eco: 17 nets with changed wires, 0 of them beyond the table's nets
    metal_eco: 0 cells added
    metal_eco: 0 cells removed
    metal_eco: 0 cells resized
    metal_eco: 0 cells moved

Every net that the router moved aside got its release 1.3 wire back, so
the 17 nets that changed are those of the table: the four new nets
(``load_reset_passing``, ``load_reset_passing_n``, ``load_reset_pass_held``,
``load_reset_bypass_open``) and thirteen that gain or lose a pin
(``_00098_``, ``_00172_``, ``_00348_``, ``_03773_``, ``net4455``, the tie
net ``net2319`` and the ring reset ``net2352``, the reset branch
``net4790``, the ``scan_en`` branch ``net5216``, the chain link
``u_divider.last_delay[1]`` and the tie nets of clusters c17 and c18). No
diode or filler was added.

.. image:: nlm_top_load_reset.png

The change's part of the top (``make image-load-reset``, x 860 to 1,540 um,
y 480 to 660 um): cells in grey, the used spares in black and the table's
wires by layer. Cluster c17 stands at the left, beside the input registers,
and cluster c18 in the middle. The short wire at the top right is the ring
synchroniser's reset pin on its neighbour's tie-high cell.

Ring reset timing
-----------------

The ring reset now leaves ``u_ring_reset.release_stage[1]`` at a
``clk_ring`` edge. Timed from that flop's clock pin on the sign-off's slow
parasitics (OpenSTA, by hand, not kept), it reaches the five registers
whose value decides a ring segment's move between 4.04 and 5.82 ns after
the edge, while the clock reaches the ring flops between 2.23 and 2.67 ns.
Each segment therefore takes its last shift at that edge and clears before
the next falling edge, at 20 ns, when the gates' latches open. The fast
corner was not timed by hand.

================================================  =============  =============  ===============
Pin                                               Latest         Earliest       Removal slack
================================================  =============  =============  ===============
``u_ring_ctrl.u_ring_port.stage_move/RESET_B``    5.133 ns       4.636 ns       2.521 ns
``u_slice0/rst_ring_n``                           5.807 ns       5.246 ns       3.658 ns
``u_slice1/rst_ring_n``                           5.816 ns       5.254 ns       3.707 ns
``u_slice2/rst_ring_n``                           4.478 ns       4.043 ns       2.471 ns
``u_slice3/rst_ring_n``                           4.554 ns       4.112 ns       2.537 ns
================================================  =============  =============  ===============

Sign-off
--------

Once the slice's sign-off folder existed, ``signoff run
signoff/nlm_top_load_reset.toml --record`` on the working build gave
``SIGNOFF PASS nlm_top_load_reset: 31 passed; not applicable: rebuilt,
faults, record`` and wrote the change's row of ``runs/signoff.csv``. In
the first pass every check that could run had passed: ``frozen`` with
``cells_added``, ``cells_removed``, ``cells_resized`` and ``cells_moved``
at 0 and ``nets_rerouted`` at 17, ``equiv`` and ``rtl`` against the
patched copy, the bench, coverage (99.4% lines, 99.2% branches), mutants
(93.3% and 75.0%), gate-level simulation, ``electrical``, ``slack``,
``antenna`` and ``routing``. Setup slack is +0.253 ns at slow, on
``u_line_memory.g_bank[0].u_sram.u_narrow/A_MEN``, and hold slack
+0.010 ns at fast, on ``m_axis`` as in release 1.3. That path ends the idle
state's frame start, and the nand of ``in_user`` and ``in_valid`` on it now
also drives the ``a21oi`` 130 um away. Release 1.3's worst path, into the
status flags, keeps its +0.263 ns. The flat timing of ``make
checks-load-reset`` gives the same +0.253 / +0.010 ns in ``func`` and
+2.480 / +0.030 ns in ``shift``.

Endpoints of the change (``scripts/endpoint_slack.tcl`` on the sign-off's
own timing views, setup at slow and hold at fast):

==============================================  ============  ============
Endpoint                                        Setup, slow   Hold, fast
==============================================  ============  ============
``u_ring_ctrl.u_config.status_flags[2]``        +0.263 ns     +0.419 ns
``u_ring_ctrl.u_config.status_flags[1]``        +0.294 ns     +0.374 ns
``u_stream_in.bypass_open``                     +2.783 ns     +0.490 ns
``spare_c17_sdfrbpq_1_0`` (``pass_held``)       +4.260 ns     +0.628 ns
``u_stream_in.in_valid``, scan data pin         +7.324 ns     +0.175 ns
==============================================  ============  ============
