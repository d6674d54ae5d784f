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
``clk_ring`` edge. ``make ring-reset-timing`` (``scripts/ring_reset_timing.tcl``,
a report that prints no verdict) times that flop's path to the five
registers whose value decides a ring segment's move, with OpenSTA on the
routed database, the parasitics and the Liberty files of the sign-off
folder ``build/signoff/nlm_top_load_reset``, one corner a session, with
recovery and removal checks on. On the working build, whose database is
the one recorded in this record's digests, it gave at the slow and fast
corners (ns after the ``clk_ring`` edge at the clock source; the launching
flop's clock arrives at 2.528 and 1.090 ns):

======================================  ========  ==================  ==================  ==================
Pin                                     Corner    Assertion, latest   Assertion,          Removal slack
                                                  and release,        earliest, and
                                                  latest              release, earliest
======================================  ========  ==================  ==================  ==================
``u_ring_port.stage_move/RESET_B``      slow      4.937, 5.133        4.459, 4.636        2.521
``u_slice0/rst_ring_n``                 slow      5.558, 5.807        5.021, 5.246        3.658
``u_slice1/rst_ring_n``                 slow      5.567, 5.816        5.029, 5.254        3.707
``u_slice2/rst_ring_n``                 slow      4.339, 4.478        3.918, 4.043        2.471
``u_slice3/rst_ring_n``                 slow      4.415, 4.554        3.987, 4.112        2.537
``u_ring_port.stage_move/RESET_B``      fast      1.927, 1.990        1.741, 1.798        0.835
``u_slice0/rst_ring_n``                 fast      2.176, 2.258        1.966, 2.040        1.271
``u_slice1/rst_ring_n``                 fast      2.183, 2.265        1.973, 2.047        1.307
``u_slice2/rst_ring_n``                 fast      1.723, 1.767        1.556, 1.596        0.851
``u_slice3/rst_ring_n``                 fast      1.781, 1.826        1.608, 1.649        0.889
======================================  ========  ==================  ==================  ==================

Recovery slack is 35.360 ns or more at both corners. The clock reaches the
sinks of ``clk_ring`` between 2.228 and 2.666 ns at slow and between 0.983
and 1.200 ns at fast (integration notes, clock insertion table, release
1.3's run, whose clock tree release 1.4 keeps). Each segment therefore takes
its last shift at that edge and clears before the next falling edge, at
20 ns, when the gates' latches open, at both corners. At a slice's port the
report ends at the slice's model: the assertion's path inside the slice is
not in the table, while the release's is, in the model's removal check. The
slow rows equal the ones first timed by hand in the same way, before the
script was written.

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
