Scan enable into the ring flops
===============================

Flat timing of release 1.0 (commit ``dcad55c``, clean-checkout run) missed
in ``func`` at slow on six paths from the ``scan_en`` port to the ``SCE``
pins of ``u_slice0``'s ring flops. This record gives the diagnosis, the two
slice runs that followed and the figures before and after. Both slice runs
were made in a working build with ``NUM_CORES=8``.

The miss
--------

``make flat-timing``, release 1.0, ``func`` at slow::

    Startpoint: scan_en (input port clocked by clk_pix)
    Endpoint: u_slice0/u_ring.stage_q[1]$_DFF_P_
       0.500    3.623 ^ input external delay
       0.104    4.996 ^ scan_en_slice_u_slice0/X (sg13g2_buf_16)
       0.279    5.276 ^ u_slice0/input362/X (sg13g2_buf_2)
       0.729    6.004 ^ u_slice0/fanout6415/X (sg13g2_buf_1)
       0.574    6.579 ^ u_slice0/fanout6168/X (sg13g2_buf_1)
       0.373    6.952 ^ u_slice0/fanout6161/X (sg13g2_buf_1)
       0.339    7.291 ^ u_slice0/fanout6149/X (sg13g2_buf_1)
       0.398    7.688 ^ u_slice0/fanout6148/X (sg13g2_buf_1)
       8.000    8.000   max_delay
      -0.421    7.579   library setup time
      -0.113   slack (VIOLATED)

Diagnosis
---------

The paths cross from ``clk_pix`` to ``clk_ring`` and are held to the 8 ns
crossing bound with ``-ignore_clock_latency``. The port's input delay
counts from the mean clock arrival at the registers (``at_mean_arrival``),
and the bound does not take that arrival off the launch. Timed flat, the
mean arrival is 3.12 ns over both levels. In the slice's own sign-off it is
the slice's alone, 1.86 ns at the reference register. The difference is the
top's clock insertion up to the slice's clock pin, 1.31 to 1.37 ns at slow
(clock hand-off report of release 1.0; the comment in the slice's
constraints gives 1.34 to 1.37 ns, which misreads the lower end). The slice's own run therefore saw
1.3 ns more room on these paths than the flat check does. The slice's
enable tree was built for that room, as a chain of ``sg13g2_buf_1`` of
2.69 ns, and the top's side (0.5 ns budget and a 1.37 ns line of
``sg13g2_buf_16``) was within its 2.5 ns.

Fix
---

The slice's constraints now hold ``scan_en`` into the ring clock to
8 - 1.5 = 6.5 ns, the bound less the top's clock entry (1.5 ns with margin
over the 1.37 ns measured; 1.39 ns in the build that followed). Before the tree is built, the launch counts from
the ideal edge rather than from the mean arrival, so the flow's repairs at
placement see a further 1.6 ns off, the slice's planned insertion. Sign-off
reads the constraints with the tree built and sees 6.5 ns. The flow also
gives the 267 ring-clock scan flops a branch buffer of their own at
placement.

First run: bound only
---------------------

With the 6.5 ns bound alone, the repair after the tree started from
-1.677 ns on 259 endpoints, resized 159 buffers and stopped at -0.219 ns
with 24 endpoints left (RSZ-0062, ``Unable to repair all setup
violations``). The repair at placement had seen no miss, because with ideal
clocks the bound left it 1.6 ns more room than after the tree. The run was
stopped after the tree step.

Second run: planned insertion before the tree, and the branch buffer
--------------------------------------------------------------------

::

    scan_enable_branch: 267 scan flops on clk_ring take scan_en from scan_en_ring (sg13g2_buf_8)
    placement repair:  0* ... -5.313 ... 276 | u_ring.stage_q\[221\]$_DFF_P_/SCE
                       final | 3 | 70 | 3 | ... 0.000 ... 0 | u_ring.stage_q\[169\]$_DFF_P_/SCE
    after the tree:    0* ... -1.142 ... 223 | u_ring.u_shift_gate.u_cell/SCE
                       final | 1 | 13 | 1 | ... 0.002 ... 0 | u_ring.stage_q\[121\]$_DFF_P_/SCE

The branch buffer did not outlive the repairs of the placement step: it is
absent from the placed database. The tree that the repairs built gives the
port buffer (now ``sg13g2_buf_8``) two subtrees: one of 1,119 loads, all
267 ring flops among them, under an ``sg13g2_buf_16``, and one of 1,532
loads under an ``sg13g2_buf_4``. The closure thus comes from the bound that
the repairs saw; what the branch buffer added to it was not measured.

Sign-off of the slice on this build, worst setup path (``func``, slow)::

    Startpoint: scan_en (input port clocked by clk_pix)
    Endpoint: u_ring.stage_q[198]$_DFF_P_
                              2.5000    4.3565 ^ input external delay
     2   97.6044    0.0948    0.1518    4.5205 ^ input362/X (sg13g2_buf_8)
     2  102.0009    0.0586    0.1809    4.7014 ^ fanout6568/X (sg13g2_buf_16)
     3   41.1589    0.0386    0.1589    4.8603 ^ fanout6539/X (sg13g2_buf_16)
     6   83.3280    0.0836    0.1496    5.0099 ^ fanout6614/X (sg13g2_buf_8)
     4   52.4810    0.1757    0.2589    5.2688 ^ fanout6574/X (sg13g2_buf_2)
     4   35.6027    0.1282    0.2581    5.5269 ^ fanout6573/X (sg13g2_buf_2)
     8   58.0393    0.1932    0.2916    5.8185 ^ fanout6571/X (sg13g2_buf_2)
                              6.5000    6.5000   max_delay
                             -0.3795    6.1205   library setup time
                                        0.2947   slack (MET)

``SIGNOFF PASS nlm_slice: 28 passed; not applicable: frozen, macros,
rebuilt, levels, faults, record`` (the run that recorded the figures; the
run before it failed only its record check, on the new exception).

===========================================  ===========  ===========
Slice, sign-off                              Release 1.0  This build
===========================================  ===========  ===========
setup slack, worst                           +0.264 ns    +0.295 ns
hold slack, worst                            +0.045 ns    +0.029 ns
``scan_en`` pin to ring flop ``SCE``, slow   2.69 ns      1.46 ns
view's setup arc, ``scan_en`` to clk_ring    2.482 ns     1.255 ns
cell area                                    399,870 um2  400,142 um2
power                                        16.52 mW     16.49 mW
exceptions / excepted endpoints              8 / 1,592    9 / 1,860
===========================================  ===========  ===========

The worst setup path of the slice is now this one. The worst hold path is
the same as in release 1.0, ``ring_shift`` to ``u_ring.shift_q`` at fast in
both modes; its slack fell by 0.016 ns because the port's delay counts from
the ring clock's mean arrival, which moved with the rebuilt tree.

Timed flat
----------

``make flat-timing`` on the working build of both levels (slice of this
change, top with the fourth ECO round of the *Top ECO: slew and load once
more* record)::

    PASS setup/func/slow: WNS 0.122 ns, TNS 0.000 ns, worst at u_line_memory.g_bank[1].u_sram.u_narrow/A_MEN
    PASS hold/func/fast: WNS 0.008 ns, TNS 0.000 ns, worst at m_axis_tdata[0] (mean clk_pix arrival over both levels 1.307 ns)
    flat-timing: PASS (build/checks/timing)

Under the bound from the pixel to the ring clock the worst paths timed flat
are now the top's own, from ``scan_en`` to the scan-enable pins of
``u_ring_ctrl.u_ring_port`` (+0.384 ns). The slices' ring flops are not
among the ten worst there (+0.74 ns and more). The row
``flat_timing_scan_en`` is removed from ``signoff/pending``.
