Clock tree closure
==================

The skew of ``clk_pix`` across both levels was 0.637 ns at slow with the
sign-off derates, against a limit of 0.6 ns, on the top built by the flow of
commit ``b28faa1`` (``make clock-report``). This record gives the cause in
the slice's tree, the changes to both levels, and the figures before and
after. The figures after come from the clean-checkout run of commit ``0d4be04`` (``make
signoff``, see the release run record), unless a line names another run.

Cause
-----

The slice's registers spread over 0.32 ns of nominal arrival at slow, and
the slice alone over 0.458 ns with derates. Arrivals at every register of
the routed slice, grouped by the tree net that drives them, showed two
groups off the body of 2.96 to 3.04 ns (nominal, from the port, in the flat
report of that build)::

    14 registers   2.83 to 2.86 ns   on the upper-level nets clkbuf_6_*__f_clk_run_regs
                                     and clkbuf_3_*__f_u_config.clk_load, beside the
                                     leaf buffers: no leaf buffer of their own
    252 registers  3.09 to 3.15 ns   behind u_window.u_middle_gate and u_window.u_shift_gate

The tree builder hung a few registers on nets of an upper level next to the
leaf buffers, so those registers skip the leaf stage and come about 0.15 ns
early. The two window gates sit behind the run gate, and the builder gave
them a two-level tree of their own behind the run gate's root buffer::

    u_run_gate.u_cell/GCLK             2.086
    clkroot_u_run_gate_u_cell/X        2.297
    clkbuf_0_clk_run/X                 2.444
    clkbuf_1_0__f_clk_run/X            2.546
    u_window.u_middle_gate.u_cell/CLK  2.546

which put their 252 registers 0.1 to 0.13 ns after the rest. Neither the
clusters nor the leaf loads were the cause: inside each branch the leaf
arrivals lay within 0.09 ns.

Changes
-------

The slice's tree step (``flow/nlm_slice/clock.tcl`` and
``clock_tree.tcl``) now gives each register on an upper-level tree net a
``sg13g2_buf_4`` of its own beside it, and hangs each gate that sits behind
another gate on the first net above it that also reaches registers, or on
the output of the buffer beside the parent gate. The buffers left without
loads are removed. The branch balance then starts a delay chain at a gated
branch that is early and has none. The window gates' branches came out
0.15 ns early after the move and took one ``sg13g2_buf_16`` each.

At the top, the tree step and the ECO's clock trim aimed the top's own
groups at 0.1 ns before the late end of the slices' window, which with a
window of 0.11 ns would have put them ahead of the SRAM clock pins. They
now aim at the middle of the window, and the SRAM clock root at its start.

Slice
-----

Tree step on the same placement, placement-estimated parasitics, nominal
delays at slow (``flow/nlm_slice/clock_tree.tcl``'s report in a session of
its own)::

    before  clk_pix 2378 registers  min 1.684  mean 1.883  max 2.014  window 0.331
    after   clk_pix 2378 registers  min 1.809  mean 1.875  max 1.930  window 0.121

Routed slice (``make clock-report-slice``, slow, arrival from the slice
clock pin with derates, early min and late max)::

    before  clk_pix  all  registers   2378   1.510   1.868   2.006   0.495
    after   clk_pix  all  registers   2378   1.622   1.861   1.911   0.288

===================================  ==============  ==============
Slice, slow                          before          after
===================================  ==============  ==============
nominal window, registers            0.32 ns         0.112 ns
skew alone, with derates             0.458 ns        0.281 ns
mean arrival from the pin, late      1.868 ns        1.861 ns
hold buffers, share of cell area     0.58%           0.40%
===================================  ==============  ==============

Both levels
-----------

``make clock-report`` (both levels timed flat, slow, 5% derates)::

    before  func slow: 10971 sinks, insertion 2.649 (early) to 3.342 ns (late), skew 0.637 ns
            with the derates less the shared tree, nominal window 0.395 ns, mean 3.020 ns
    after   func slow: 10971 sinks, insertion 2.710 (early) to 3.213 ns (late), skew 0.448 ns
            with the derates less the shared tree, nominal window 0.207 ns, mean 2.974 ns
    after   PASS skew/slow: 0.448 ns (at most 0.6), late u_slice3/part_valid$_DFF_PN0_/CLK,
            early u_divider.multiples_2[48]$_DFF_P_/CLK

==========================================  ==============  ==============
Both levels                                 before          after
==========================================  ==============  ==============
skew with derates, slow / fast              0.637 / 0.302   0.448 / 0.282
insertion, latest sink, slow / fast         3.342 / 1.480   3.213 / 1.422
nominal window, all sinks, slow             0.395 ns        0.207 ns
slice entries, spread, slow                 0.079 ns        0.065 ns
top's own group, offset from the mean       +0.054 ns       0.000 ns
each slice alone, skew with derates         0.458 ns        0.281 ns
ECO clock trim, largest residual            0.164 ns        0.062 ns
hold buffers, top / slice                   2.90% / 0.58%   3.75% / 0.40%
==========================================  ==============  ==============

The "before" column is the build of the flow of commit ``b28faa1``. The
ECO's residual is the largest distance of a clock group from its target in
its last pass. The skew now leaves 0.15 ns of the limit; the budget of the
specification's Clock plan (0.25 ns of nominal window and 0.30 ns of
derates) holds with the window at 0.21 ns. The SRAM clock pins lie 0.04 to
0.06 ns ahead of the mean, and the top's registers on it. Flat hold in both
modes passes (worst +0.041 ns at fast, an SRAM data input), and so does the
neighbour-clock hold on ``m_axis`` at the top's sign-off.

Not checked
-----------

The ring clock has no skew limit and was not balanced beyond the tree
step. The ECO's trim judges its edits on extracted parasitics, on which a
net that an edit touches loses its wire: in each pass the groups that it
padded or moved came out 0.03 to 0.08 ns later than judged once routed
(0.17 ns on the build of ``b28faa1``). It was left as it stands because
later passes bring the groups back within 0.07 ns.
