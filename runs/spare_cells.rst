Spare cells in both levels
==========================

Both levels were built again with the spare-cell step after detailed
placement (working build, ``NUM_CORES=8``). The slice's figures are from
commit ``00ccc8a``, the top's from ``76533da``, which also puts a gap
between the two SRAMs of each bank (*DRC of the merged top* run record).

First attempts
--------------

The first slice build stopped in the clock tree hook::

    Error: cts.tcl, 90 invalid command name "NULL"

The hook isolates the far loads of every clock gate, and the spare
``sg13g2_slgcp_1`` drives no net. Gates without an output net are now passed
over.

The second build routed, but its sign-off failed in three ways. The tie
nets had the names of their tie cells, which the netlist readers refuse::

    ERROR: Cannot add cell `\spare_c00_tie_0' because a signal with the same name was already created

The extraction then left those nets without parasitics (``140 of 27193
loaded nets have no or partial parasitics``). The spares were also marked
``dont_touch`` before ``global_connect``, which leaves such cells alone::

    fail pins: 1200 supply pins are on no net of their kind (global_connect ties cells that were added late)

The tie nets are now named ``spare_c<NN>_low_<k>``, and the step connects
the supplies before it marks the spares. The spare check holds every
supply pin as well, and fails on that build's database with the same 1,200
pins.

Result
------

The slice's sign-off passed with the spares in and was recorded::

    SIGNOFF PASS nlm_slice: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record

The top's first build with spares failed its sign-off on one clock pin::

    fail slew/func/typ_1p20V_25C: 242.22 ps (at most 150), spare_c27_sdfrbpq_1_0/CLK; 1 of 1511 pins over

Cluster ``c27`` stands in the pocket at the north end of the channel
between slices 1 and 2, the only place within reach of the ring port's
registers, which run on ``clk_ring``. Its flop was on ``clk_pix``, whose
nearest leaf lies in the spine, about 1,000 um away. The same flop was the
latest sink of ``make clock-report`` (skew 0.512 ns at slow). The top's
spare step now gives each spare flop the clock port of its nearest
register, so that flop is on ``clk_ring``, and the spare check holds the
rule: on the failing build it gives ``1 not, such as
spare_c27_sdfrbpq_1_0/CLK on clk_pix, not clk_ring``.

Before and after: release 1.1 against the slice of the fourth release run
(commit ``b06d384``) and the top of the working build of commit
``710c336`` (*Release runs* record):

=====================  ============  ================  ============  ================
Figure                 Slice, 1.1    Slice, spares     Top, 1.1      Top, spares
=====================  ============  ================  ============  ================
cell area              400,142 um2   408,982 um2       213,502 um2   219,693 um2
utilisation            57.9%         59.2%
spare cells                          8,237 um2, 2.01%                6,046 um2, 2.75%
setup slack, slow      +0.295 ns     +0.232 ns         +0.122 ns     +0.039 ns
hold slack, fast       +0.029 ns     +0.052 ns         +0.008 ns     +0.010 ns
power on the workload  16.49 mW      17.06 mW          91.42 mW      94.03 mW
=====================  ============  ================  ============  ================

Over both levels, ``clk_pix`` at slow (``make clock-report``) had 3.277 ns
of insertion and 0.457 ns of skew in release 1.1, 3.310 ns and 0.501 ns in the fifth release run
(commit ``710c336``). The rise of the skew was not traced.

The top's worst setup path moved to the one from
``u_stream_in.step_column[0]`` to ``u_ring_ctrl.u_config.status_flags[2]``,
which the fourth release run had at +0.143 ns in flat timing. Its cause was
not traced.

The slice's power rose by 0.57 mW, because its 40 spare flops are clocked
and the free branch of its tree grew to drive them.
