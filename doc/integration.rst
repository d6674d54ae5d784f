Tongatapu-NLM integration notes
===============================

Tongatapu-NLM (``nlm_top``) is a hard block of 2,959.68 by 1,670.76 um in IHP
SG13G2 that sits between the demosaic stage and the tone-mapping stage of the
camera ISP. It takes 12-bit luma on an AXI4-Stream port on its west edge at one
pixel per cycle of a 120 MHz pixel clock and returns the filtered luma on its
east edge. A register ring on its own 25 MHz clock, on the north edge, loads
the filter settings. The block holds four hardened slices (``u_slice0`` to
``u_slice3``, module ``nlm_slice``) and eight SRAMs of the kit, and both are
merged into its GDS. The behaviour at the ports is given in the
*Tongatapu-NLM interface* document and the architecture in the
*Tongatapu-NLM specification*.

Release 1.3 is release 1.2 with one change of function made on the metal
layers (see *Release 1.3*), and release 1.4 is release 1.3 with two
corrections made the same way (see *Release 1.4*). Release 1.2 added the
spare cells of both levels and a gap between the two SRAMs of each bank,
and changed the views as described under *Views*. The slice is the same in
all three releases.

The figures of timing, clock arrival, IR drop and power in these notes, and
the digests, are release 1.3's unless the text names another release or
run. They were written from the sign-off and project checks of the release
1.3 flow on its working build (the release 1.3 run): the sign-off runs of
the slice and of the changed top, the project checks on the changed top
(``make checks-long-flag``), and the clock hand-off report, hand-off views
and readback that ``make clock-handoff-long-flag`` and ``make
views-long-flag`` wrote from the final databases of the same build. Every
one of them passed. The seventh clean-checkout run (*Clean-checkout runs of
make signoff*, one uninterrupted ``make signoff`` of commit ``7a9e152``)
gave the same databases, sign-off figures and project checks, and views
equal file for file but for the date line of the parasitics. Release 1.2's digests are given beside
release 1.3's, as the base of the change. Release 1.4 changes 17 nets of
release 1.3 and no cell, and its own figures and digests, equal in the
tenth clean-checkout run (one uninterrupted ``make signoff`` of commit
``d8c5cf8``), are given under *Release 1.4*. The other tables were
not written again for it.

Views
-----

``make views`` writes the hand-off views into ``build/views`` from the top's
final database and copies the slice's views, which the top was built and
checked on, next to them. It then reads every view back and writes
``build/views/manifest.txt``, which lists each file with its corner, its
source and its SHA-256 digest, the digests of both final databases, and the
verdict of the sign-off run that judged each database.

==========================================  ============  ==========  ==================================================
File                                        View          Corners     Source
==========================================  ============  ==========  ==================================================
``nlm_top/nlm_top.gds``                     layout        all         top's final GDS, slices and SRAMs merged in
``nlm_top/nlm_top.lef``                     abstract      all         ``write_abstract_lef`` on the final database,
                                                                      antenna areas of each signal pin's net
``nlm_top/nlm_top.v``                       netlist       all         every cell with a signal pin, slices as instances
``nlm_top/nlm_top_<corner>.lib``            timing model  slow, typ,  ``write_timing_model``, one corner per session,
                                                          fast        functional mode
``nlm_top/nlm_top_shift_<corner>.lib``      timing model  slow, fast  the same in scan shift
``nlm_top/nlm_top_<corner>.spef``           parasitics    slow, typ,  final extraction, capacitance scaled by 1.12, 1
                                                          fast        and 0.88
``nlm_top/nlm_top_func.sdc``                constraints   slow, fast  functional mode as the flow reads it
``nlm_top/nlm_top_shift.sdc``               constraints   slow, fast  scan shift as the flow reads it
``nlm_slice/nlm_slice.lef``                 abstract      all         slice's final database
``nlm_slice/nlm_slice.v``                   netlist       all         slice's final netlist
``nlm_slice/nlm_slice_<corner>.lib``        timing model  slow, typ,  slice's final database, one corner per session
                                                          fast
``nlm_slice/nlm_slice_shift_<corner>.lib``  timing model  slow, fast  slice's final database in scan shift, written
                                                                      by ``make views``
``nlm_slice/nlm_slice_<corner>.spef``       parasitics    slow, typ,  slice's final extraction, scaled as the top's
                                                          fast
==========================================  ============  ==========  ==================================================

The corners are the kit's slow (1.08 V, 125 C), typical (1.20 V, 25 C) and
fast (1.32 V, -40 C) standard-cell corners. The SRAMs' fast view is the
kit's -55 C one. The capacitance scaling of the parasitics is the spread that
sign-off applies to the kit's extraction rules.

The manifests of the hand-off views give the digests below, as the first
16 hexadecimal digits of SHA-256. The release 1.3 column is the manifest of
``make views-long-flag`` in the release 1.3 run, and the release 1.2 column
that of ``make views`` on release 1.2's top in the same build. Each manifest
records both databases with the verdict PASS of their sign-off runs.

========================================  ================  ================
File                                      Release 1.2       Release 1.3
========================================  ================  ================
top database ``6_final.odb``              a81e703a491d8cff  09c99c1578a14b08
slice database ``6_final.odb``            6804cf8ff13f00f4  6804cf8ff13f00f4
``nlm_top/nlm_top.gds``                   99bf3ca0c3c5d777  49b747a4d32317dc
``nlm_top/nlm_top.lef``                   89ca6d92477cd79d  89ca6d92477cd79d
``nlm_top/nlm_top.v``                     b95152e6d25e3238  326a6c44ebf2174c
``nlm_top/nlm_top_slow.lib``              8b70db5f29a1a6f4  62ba33e5bf8c1a10
``nlm_top/nlm_top_typ.lib``               58a364c8d54750a5  6059fd024f0b69b6
``nlm_top/nlm_top_fast.lib``              79b92e38fb45dec1  ffd5f25f00bbf8bf
``nlm_top/nlm_top_shift_slow.lib``        d016896db1f4a1d2  34eea1197cd001a2
``nlm_top/nlm_top_shift_fast.lib``        3da91b5ecf948d83  8c7f9925a87d9ebc
``nlm_top/nlm_top_slow.spef``             fdf49884392f41cc  671b39ceba2bd198
``nlm_top/nlm_top_typ.spef``              6fbfd1c9cef86f9d  78b689b7e2b8043d
``nlm_top/nlm_top_fast.spef``             cfda86e3a2485ad2  2fdda02bdd0d19c2
``nlm_top/nlm_top_func.sdc``              66e1d58ca6487417  66e1d58ca6487417
``nlm_top/nlm_top_shift.sdc``             88106e94e8afc843  88106e94e8afc843
``nlm_slice/nlm_slice.lef``               04196ab8040274f3  04196ab8040274f3
``nlm_slice/nlm_slice.v``                 6d74376908ecba9c  6d74376908ecba9c
``nlm_slice/nlm_slice_slow.lib``          ee408ac9137bf7ee  ee408ac9137bf7ee
``nlm_slice/nlm_slice_typ.lib``           193f4db299ddcc4d  193f4db299ddcc4d
``nlm_slice/nlm_slice_fast.lib``          9f55f4203f6e9d28  9f55f4203f6e9d28
``nlm_slice/nlm_slice_shift_slow.lib``    45bbdee873e81c54  45bbdee873e81c54
``nlm_slice/nlm_slice_shift_fast.lib``    0bb67f34b3d997d8  0bb67f34b3d997d8
``nlm_slice/nlm_slice_slow.spef``         ab7a968b2e6d66ed  ab7a968b2e6d66ed
``nlm_slice/nlm_slice_typ.spef``          3355ccb579bea324  3355ccb579bea324
``nlm_slice/nlm_slice_fast.spef``         db7ba1492b6ad0de  db7ba1492b6ad0de
========================================  ================  ================

Every file of the slice is the same in both releases, and so are the top's
abstract and constraint files, because the change keeps every pin, port
register and cell in place. The top's netlist, parasitics and timing models
differ by the change's cells and nets. The top's GDS differs also because
release 1.3 writes each cell once (see below). Release 1.2's GDS in the
table is the file that its sign-off judged, with the cells that two stream
files share defined twice. The current flow writes release 1.2's GDS once
as well, which gives ``62cf430955b477c6`` (*GDS merge of the top* run
record).

The GDS is the top's final GDS, the file that the top's sign-off judges. Its
check reads it with KLayout and finds every slice and SRAM that the database
places, in the same orientation and with its layout present. In the release
1.3 run it found all 12 (the slices in R0, the SRAMs in MX), and none of the
237 cells of the file was without layout.

Every library cell is defined once in the GDS. The flow's merge adds a cell
that two stream files define to the copy already read, so a step after the
merge gives each such cell the definition of the first file that holds it.
The cells that both SRAM layouts share take the 512x64 layout's, the
standard cells that the slice's GDS repeats take the kit's, and the four
vias that the top's DEF and the slice's GDS both draw keep one copy. The
step refuses to write if the flattened layout changes on any layer (*GDS
merge of the top* run record). Release 1.2's GDS was written before this
step and holds 125 cells with two definitions.

The constraint files are written by ``write_sdc`` after the project's
constraints have measured the clock tree, so they name the register clock
pin that each port budget refers to and need no script of the project. They
fix the neighbour clocks' latencies at the values that the flow uses, 4.6 ns
for the demosaic stage and 2.024 ns for the tone-mapping stage (see
*Neighbour stages*). Sign-off takes each corner's own latencies instead, so
at the fast corner these files give the ``s_axis`` setup less slack than
sign-off does.

The models ``nlm_top_<corner>.lib`` are for the functional mode with
``test_mode`` low. The shift models of both levels are written from each
level's shift constraints, with ``scan_en`` and ``test_mode`` held high and
both clocks at 40 ns, so that chip integration can stitch and time the scan
chains. The top's shift models time the slices with their functional models,
as the top's flow does. The slice's shift models are written by ``make
views`` into the hand-off folder only, because the top's flow reads the
files of ``make views-slice``. Every model is written in a session of its
own with only its corner's Liberty loaded, because with several corners
loaded the fast model takes the slow delays. The models
carry no on-chip variation derates, so the chip's own derates apply to them.
They were written without a driving cell on the clock ports, so the chip's
clock driver adds its own delay to every arc. Each clock-to-output arc has
one table per edge and no separate early table. On ``m_axis_tdata[0]`` the
earlier edge lies 0.127 ns below the late arrival at slow and 0.024 ns below
it at fast, and the readback finds the earliest change on the netlist and
parasitics within 0.001 ns of that edge. The readback compares one bit only,
so hold at the receiving stage is best checked on the netlist and
parasitics. The shift models are compared in the same way on ``scan_in[8]``
and ``scan_out[8]`` of the top (chain 8, the top's own registers) and on
``scan_in[0]`` and ``scan_out[0]`` of the slice, with ``scan_en`` and
``test_mode`` held high on the netlist.

Pin map
-------

Every signal pin is a rectangle of 0.2 by 1.0 um at the edge of the outline,
on Metal2 on the north and south edges and on Metal3 on the east and west
edges. The tables give the centre of each pin in the block's coordinates, with
the origin at the south-west corner. They are generated by
``scripts/views_lef.py --rst`` from the abstract that ``make
views-long-flag`` wrote from the top's final database in the release 1.3
run, and the views write them again as ``nlm_top_pins.rst``. The files of
release 1.2 and release 1.3 are the same, because the change keeps every
pin. The readback holds the abstract to that database and to the pin sides
of the specification.

North edge
~~~~~~~~~~

===============  ===  ======  =======  =======
Pin              Dir  Layer   x (um)   y (um)
===============  ===  ======  =======  =======
``ring_din``     in   Metal2  1463.52  1670.26
``ring_shift``   in   Metal2  1468.80  1670.26
``ring_commit``  in   Metal2  1474.08  1670.26
``rst_ring_n``   in   Metal2  1479.84  1670.26
``clk_ring``     in   Metal2  1485.12  1670.26
``ring_busy``    out  Metal2  1490.40  1670.26
``ring_dout``    out  Metal2  1495.68  1670.26
===============  ===  ======  =======  =======

East edge
~~~~~~~~~

====================  ===  ======  =======  ======
Pin                   Dir  Layer   x (um)   y (um)
====================  ===  ======  =======  ======
``m_axis_tvalid``     out  Metal3  2959.18  37.80
``m_axis_tuser``      out  Metal3  2959.18  63.00
``m_axis_tlast``      out  Metal3  2959.18  88.20
``m_axis_tdata[0]``   out  Metal3  2959.18  112.98
``m_axis_tdata[1]``   out  Metal3  2959.18  138.18
``m_axis_tdata[2]``   out  Metal3  2959.18  163.38
``m_axis_tdata[3]``   out  Metal3  2959.18  188.58
``m_axis_tdata[4]``   out  Metal3  2959.18  213.78
``m_axis_tdata[5]``   out  Metal3  2959.18  238.98
``m_axis_tdata[6]``   out  Metal3  2959.18  264.18
``m_axis_tdata[7]``   out  Metal3  2959.18  289.38
``m_axis_tdata[8]``   out  Metal3  2959.18  314.16
``m_axis_tdata[9]``   out  Metal3  2959.18  339.36
``m_axis_tdata[10]``  out  Metal3  2959.18  364.56
``m_axis_tdata[11]``  out  Metal3  2959.18  389.76
``m_axis_tdata[12]``  out  Metal3  2959.18  414.96
``m_axis_tdata[13]``  out  Metal3  2959.18  440.16
``m_axis_tdata[14]``  out  Metal3  2959.18  465.36
``m_axis_tdata[15]``  out  Metal3  2959.18  490.56
====================  ===  ======  =======  ======

South edge
~~~~~~~~~~

===============  ===  ======  =======  ======
Pin              Dir  Layer   x (um)   y (um)
===============  ===  ======  =======  ======
``scan_in[0]``   in   Metal2  39.84    0.50
``scan_in[1]``   in   Metal2  76.32    0.50
``scan_in[2]``   in   Metal2  112.80   0.50
``scan_in[3]``   in   Metal2  148.80   0.50
``scan_in[8]``   in   Metal2  185.28   0.50
``scan_in[9]``   in   Metal2  221.28   0.50
``scan_out[0]``  out  Metal2  257.76   0.50
``scan_out[1]``  out  Metal2  293.76   0.50
``scan_out[2]``  out  Metal2  330.24   0.50
``scan_out[3]``  out  Metal2  366.72   0.50
``rst_pix_n``    in   Metal2  1450.08  0.50
``scan_en``      in   Metal2  1459.68  0.50
``test_mode``    in   Metal2  1469.76  0.50
``clk_pix``      in   Metal2  1479.84  0.50
``scan_in[4]``   in   Metal2  2592.96  0.50
``scan_in[5]``   in   Metal2  2629.44  0.50
``scan_in[6]``   in   Metal2  2665.44  0.50
``scan_in[7]``   in   Metal2  2701.92  0.50
``scan_out[4]``  out  Metal2  2738.40  0.50
``scan_out[5]``  out  Metal2  2774.40  0.50
``scan_out[6]``  out  Metal2  2810.88  0.50
``scan_out[7]``  out  Metal2  2846.88  0.50
``scan_out[8]``  out  Metal2  2883.36  0.50
``scan_out[9]``  out  Metal2  2919.84  0.50
===============  ===  ======  =======  ======

West edge
~~~~~~~~~

====================  ===  ======  ======  ======
Pin                   Dir  Layer   x (um)  y (um)
====================  ===  ======  ======  ======
``s_axis_tvalid``     in   Metal3  0.50    37.80
``s_axis_tuser``      in   Metal3  0.50    63.00
``s_axis_tlast``      in   Metal3  0.50    88.20
``s_axis_tdata[0]``   in   Metal3  0.50    112.98
``s_axis_tdata[1]``   in   Metal3  0.50    138.18
``s_axis_tdata[2]``   in   Metal3  0.50    163.38
``s_axis_tdata[3]``   in   Metal3  0.50    188.58
``s_axis_tdata[4]``   in   Metal3  0.50    213.78
``s_axis_tdata[5]``   in   Metal3  0.50    238.98
``s_axis_tdata[6]``   in   Metal3  0.50    264.18
``s_axis_tdata[7]``   in   Metal3  0.50    289.38
``s_axis_tdata[8]``   in   Metal3  0.50    314.16
``s_axis_tdata[9]``   in   Metal3  0.50    339.36
``s_axis_tdata[10]``  in   Metal3  0.50    364.56
``s_axis_tdata[11]``  in   Metal3  0.50    389.76
``s_axis_tdata[12]``  in   Metal3  0.50    414.96
``s_axis_tdata[13]``  in   Metal3  0.50    440.16
``s_axis_tdata[14]``  in   Metal3  0.50    465.36
``s_axis_tdata[15]``  in   Metal3  0.50    490.56
====================  ===  ======  ======  ======

The supply pins ``VDD`` and ``VSS`` are the stripes of the top's grid, 42 of
each net on TopMetal1 and 22 of each on TopMetal2 (see *Power*).

Clocks
------

=============  ========  =========================  ===============================================
Clock port     Period    Pin                        Sinks
=============  ========  =========================  ===============================================
``clk_pix``    8.333 ns  south edge, 1479.84 um     top's pixel registers, eight SRAM clock pins,
                                                    slices' pixel registers
``clk_ring``   40 ns     north edge, 1485.12 um     top's ring registers, slices' ring segments
=============  ========  =========================  ===============================================

The two clocks are asynchronous to each other. In the shift mode both run at
40 ns. ``clk_pix`` enters at the middle of the south edge, climbs the gap
between the SRAM bank columns to the spine and branches east and west to the
SRAMs, the top's registers and the four slice clock pins. ``clk_ring`` comes
down the channel between ``u_slice1`` and ``u_slice2``.

Insertion delay
~~~~~~~~~~~~~~~

The insertion delay runs from the clock port to each register and SRAM clock
pin of both levels, timed flat on the routed databases with the sign-off
derates of 5% (early and late). The mean is taken over the top's own
registers, because the port budgets refer to it. The specification's limits
for ``clk_pix`` are 4.6 ns of insertion and 0.6 ns of skew across both
levels.

============  ======  ====================  =============  ===========  ========
Clock         Corner  Mean, top registers   Earliest sink  Latest sink  Skew
============  ======  ====================  =============  ===========  ========
``clk_pix``   slow    3.047                 2.758          3.310        0.501
``clk_pix``   typ     1.904                 1.734          2.108        0.342
``clk_pix``   fast    1.275                 1.161          1.451        0.268
``clk_ring``  slow    2.444                 2.228          2.666        0.388
``clk_ring``  typ     1.542                 1.423          1.727        0.269
``clk_ring``  fast    1.046                 0.983          1.200        0.201
============  ======  ====================  =============  ===========  ========

Times are in nanoseconds, from the release 1.3 run. The means are the top's
clock arrival in its sign-off run, the mean over the top's registers of
their late and early arrivals, and the network dumps of ``make
clock-handoff-long-flag`` give the same means to 0.001 ns. The other
columns come from ``make clock-handoff-long-flag`` on the sign-off outputs
of both levels, which times ``clk_pix`` and ``clk_ring`` flat in both modes
and writes the full report per slice, per SRAM clock pin and for the top's
registers to ``build/views_long_flag/clock_handoff.txt``. Skew is the
largest late arrival at one sink less the early arrival at another, less
the derates on the part of the tree common to both. The shift mode gives
the same figures, and the clock report of ``make checks-long-flag``
(``build/checks_long_flag/clock_report.txt``) gives the same insertion delay
and skew of ``clk_pix`` at slow and fast. Release 1.2's top gives every
figure of the table within 0.001 ns of these, because the change keeps the
tree's cells and reroutes only four of its nets.

The skew of ``clk_pix`` at slow is 0.501 ns, within the specification's
0.6 ns. The worst pair is a register of the line memory
(``u_line_memory.g_bank[0].captured[63]``, late) and a register of
``u_slice1`` (``g_unit[1].u_unit/box_q[9]``, early). Release 1.1 had
0.457 ns, and the *Skew of clk_pix over both levels, release 1.1 to release
1.2* run record traces the rise. Release 1.0 had 0.448 ns, and before the
*Clock tree closure* work the skew was 0.637 ns. That run record gives the
changes to both trees.

At the slow corner the tree reaches the groups of sinks as follows, in the
clock hand-off of the release 1.3 run. The entry is the late arrival at the
first cell inside a slice, and the skew of an SRAM is taken against every
other sink. The sinks include the spare flops, which are clocked: 27 of the
top's and 40 in each slice on ``clk_pix``, and one of the top's on
``clk_ring``.

===========================================  =====  =====  =====  =====  =====
``clk_pix``, slow                            Sinks  Entry  Early  Late   Skew
===========================================  =====  =====  =====  =====  =====
top registers                                1478          2.800  3.310  0.422
``u_slice0``                                 2418   1.350  2.797  3.214  0.248
``u_slice1``                                 2418   1.307  2.758  3.171  0.248
``u_slice2``                                 2418   1.320  2.770  3.184  0.248
``u_slice3``                                 2418   1.398  2.841  3.263  0.248
``u_line_memory.g_bank[0].u_sram.u_narrow``  1             2.818  3.115  0.405
``u_line_memory.g_bank[0].u_sram.u_wide``    1             2.830  3.128  0.392
``u_line_memory.g_bank[1].u_sram.u_narrow``  1             2.821  3.118  0.402
``u_line_memory.g_bank[1].u_sram.u_wide``    1             2.825  3.123  0.397
``u_line_memory.g_bank[2].u_sram.u_narrow``  1             2.781  3.074  0.442
``u_line_memory.g_bank[2].u_sram.u_wide``    1             2.798  3.093  0.424
``u_line_memory.g_bank[3].u_sram.u_narrow``  1             2.810  3.106  0.412
``u_line_memory.g_bank[3].u_sram.u_wide``    1             2.800  3.095  0.422
both levels                                  11158         2.758  3.310  0.501
===========================================  =====  =====  =====  =====  =====

===========================================  =====  =====  =====  =====  =====
``clk_ring``, slow                           Sinks  Entry  Early  Late   Skew
===========================================  =====  =====  =====  =====  =====
top ring registers                           33            2.283  2.611  0.159
``u_slice0``                                 267    1.199  2.273  2.666  0.280
``u_slice1``                                 267    1.158  2.228  2.617  0.279
``u_slice2``                                 267    1.184  2.259  2.651  0.280
``u_slice3``                                 267    1.186  2.261  2.653  0.279
both levels                                  1101          2.228  2.666  0.388
===========================================  =====  =====  =====  =====  =====

Clock tree arcs of the timing models
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs of each clock
pin of the top's timing models give the earliest and latest arrival of each
edge of that clock at a register or SRAM clock pin of both levels, from an
ideal clock port and without derates. A chip's clock tree synthesis and
latency reports read them as the block's insertion delay.

``write_timing_model`` picks the two sinks of each arc by their latency,
which at a slice pin includes the slice's own tree from the
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs of the slice's
model, but it writes only the delay from the port to the sink's pin. Where a
slice pin is the earliest or latest sink, the arc therefore lacks the
slice's tree, 1.2 to 1.8 ns at slow. For a rising ``clk_pix`` at slow the
earliest sink is ``u_slice1/clk_pix``, so the arc gave 1.187 ns, the delay
to that pin, instead of 2.817 ns, and the latest falling sink is
``u_slice3/clk_pix``, so the maximum of the fall arcs (1.328 ns) came out
below their minimum (2.603 ns, at the clock pin of
``u_line_memory.g_bank[2].u_sram.u_wide``). ``make views`` therefore
measures the latencies with ``report_clock_latency
-include_internal_latency`` in the session that writes the model, after the
model is written and with the derates removed, and writes them into the four
arcs of each clock. The model's log (``logs/model_<corner>.log`` in the
views folder) names the sink of each arc.

============  ======  ====  ==========  =====  ========  ==========  =====  ======
Clock         Corner  Edge  Min before  Min    Earliest  Max before  Max    Latest
============  ======  ====  ==========  =====  ========  ==========  =====  ======
``clk_pix``   slow    rise  1.187       2.817  2.903     3.096       3.096  3.152
``clk_pix``   slow    fall  2.603       2.603  2.648     1.328       3.153  3.223
``clk_pix``   typ     rise  1.792       1.792  1.826     0.810       1.958  2.008
``clk_pix``   typ     fall  1.649       1.649  1.676     0.857       2.049  2.089
``clk_pix``   fast    rise  1.202       1.202  1.222     0.559       1.354  1.382
``clk_pix``   fast    fall  1.099       1.099  1.115     0.584       1.404  1.427
``clk_ring``  slow    rise  1.047       2.270  2.345     1.086       2.456  2.539
``clk_ring``  slow    fall  2.172       2.172  2.215     1.126       2.469  2.536
``clk_ring``  typ     rise  0.672       1.454  1.498     0.705       1.596  1.645
``clk_ring``  typ     fall  1.390       1.390  1.416     0.741       1.615  1.655
``clk_ring``  fast    rise  1.015       1.015  1.035     0.494       1.115  1.143
``clk_ring``  fast    fall  0.936       0.936  0.952     0.514       1.119  1.142
============  ======  ====  ==========  =====  ========  ==========  =====  ======

Times are in nanoseconds, from the model logs and the view check of ``make
views-long-flag`` in the release 1.3 run. The columns "before" are the arcs as
``write_timing_model`` wrote them, "Min" and "Max" the arcs that ``make
views`` writes, and "Earliest" and "Latest" the earliest and latest sink of
the clock hand-off in the same mode and corner with its derates taken out
(early arrivals divided by 0.95, late ones by 1.05). The fall edge is
counted from the falling edge at the port. The shift models have the same
arcs as the functional models at slow and fast. The slice's models need no
such change, because no macro lies inside the slice.

The arcs lie up to 0.086 ns below the clock hand-off at slow and 0.028 ns at
fast, because the hand-off puts the sign-off driver (``sg13g2_buf_4``) on
the clock port and times the slices flat, with the real slew at their clock
pins. The view check (``scripts/views_clock_arcs.py``) holds every arc of
the top's models to the hand-off's figure for its mode and corner, at most
0.10 ns below it and never above it. It reads the network dumps of ``make
clock-handoff`` (``make clock-handoff-long-flag`` for release 1.3), which
must therefore run before ``make views``, as it does in ``make signoff``. The insertion delay and skew against the
specification's limits are still those of the clock report.

Neighbour stages
~~~~~~~~~~~~~~~~

The demosaic and tone-mapping stages run from the same clock source, with
their trees balanced to 4.6 ns of insertion at slow. The block's constraints
model each of them as a virtual clock with that latency, scaled by corner as
a chain of the kit's buffers scales: 4.6 ns at slow, 2.99 ns at typical and
2.024 ns at fast. The block's own registers are clocked earlier.

======  ================  ==========================  ================
Corner  Neighbours' tree  Block's registers (mean)    Block ahead by
======  ================  ==========================  ================
slow    4.600 ns          3.047 ns                    1.553 ns
typ     2.990 ns          1.904 ns                    1.086 ns
fast    2.024 ns          1.275 ns                    0.749 ns
======  ================  ==========================  ================

An ``m_axis`` register therefore launches before the tone-mapping register
that captures the same edge, and the hold check at that register would see
the new pixel. The block repairs this inside itself with delay cells on the
``m_axis`` paths, so that the earliest change at the pins comes after the
tone-mapping clock. The repair assumes three things of the tone-mapping
stage. Its capture clock arrives no later than 2.024 ns after the common
edge at fast (4.6 ns at slow). Its capture register needs no hold time
beyond the 0.05 ns hold uncertainty, because the output budget's minimum
delay is 0. The channel between the two blocks is given no delay, so any
delay it has adds margin. With these assumptions the ``m_axis`` hold slack
is +0.010 ns at fast, +0.051 ns at typical and +0.302 ns at slow (top's
sign-off in the release 1.3 run, on ``m_axis_tdata[1]``). Release 1.1 had
+0.008 ns at fast and release 1.0 +0.044 ns. A tone-mapping tree that
arrives more than 0.010 ns later at fast, or a capture register with more
hold time, needs that much delay in the channel.

On the input side the demosaic stage's data are taken to leave 3.3 ns after
its own clock, which arrives at 4.6 ns at slow, and the block's ``s_axis``
setup is checked against that as well as against its own budget.

Port timing
-----------

The port budgets count from the mean arrival of the clock at the block's
port registers, not from the clock port. In the constraints each budget names
the register whose arrival is nearest that mean (``-reference_pin``). Every
minimum delay is 0. The sign-off constraints also put a ``sg13g2_buf_4``
driver on every input and a load of 20 fF on each ``m_axis`` pin and 10 fF on
every other output.

==========  ====================================  ========  =================  =================
Interface   Ports                                 Clock     ``func`` max, min  ``shift`` max, min
==========  ====================================  ========  =================  =================
pixel in    ``s_axis_*``                          clk_pix   3.3, 0             3.3, 0
pixel out   ``m_axis_*``                          clk_pix   4.2, 0             4.2, 0
ring in     ``ring_din``, ``ring_shift``,         clk_ring  16, 0              16, 0
            ``ring_commit``
ring out    ``ring_dout``, ``ring_busy``          clk_ring  16, 0              16, 0
scan in     ``scan_in[8:0]``                      clk_pix   2.5, 0             16, 0
scan out    ``scan_out[8:0]``                     clk_pix   2.5, 0             16, 0
scan ring   ``scan_in[9]``, ``scan_out[9]``       clk_ring  16, 0              16, 0
test        ``scan_en``, ``test_mode``            clk_pix   0.5, 0             held high
resets      ``rst_pix_n``, ``rst_ring_n``         none      at most 8 ns       at most 8 ns
==========  ====================================  ========  =================  =================

Delays are in nanoseconds. In ``func`` the ``s_axis`` inputs also carry a
setup budget of 3.3 ns against the demosaic clock and the ``m_axis`` outputs
a hold requirement of 0 against the tone-mapping clock. ``test_mode`` is held
low in ``func``. The reset pins are asynchronous. Their paths to the
registers are bounded to 8 ns and have no hold check.

The worst slack of each interface, read back with the hand-off constraints on
the top's netlist and parasitics with the slices as their timing models, is
written to ``readback.txt`` in the views folder. The figures below are that
readback in the release 1.3 run.

==========  ===========  ===========  ===========  ===========
Interface   ``func``     ``func``     ``shift``    ``shift``
            setup, slow  hold, fast   setup, slow  hold, fast
==========  ===========  ===========  ===========  ===========
pixel in    +1.686       +0.029       +34.750      +0.029
pixel out   +0.711       +0.010       +32.378      +0.825
ring in     +21.873      +0.208       +21.873      +0.208
ring out    +21.939      +0.370       +21.939      +0.370
scan in     +2.138       +0.137       +20.305      +0.137
scan out    +2.970       +0.253       +21.137      +0.253
test        +0.388       +0.280       held high    held high
resets      +7.278       no check     +3.596       no check
==========  ===========  ===========  ===========  ===========

Slacks are in nanoseconds. The ``m_axis`` figures in ``func`` agree within
0.002 ns with the top's sign-off figures for output setup (+0.709 ns) and
output hold (+0.010 ns). The scan and test paths end inside the slices,
which the readback times as models. Timed flat through the slices (``make
flat-timing`` in ``make checks-long-flag``), every path meets its
constraint. The ``scan_en`` paths into the slices' ring registers, which
missed their bound by up to 0.113 ns in release 1.0, have +0.87 ns or more
at slow, and the worst path under that bound ends at the top's own
``ring_dout`` register, with +0.439 ns.

Seen from the block's pins, one bit of each interface times as follows in
the timing models of the release 1.3 run, and the readback finds the same
values on the netlist and parasitics within 0.001 ns.

=====================================  ========  ========  ========
Arc, from the clock edge at the port   Slow      Typical   Fast
=====================================  ========  ========  ========
``s_axis_tdata[0]`` setup              -2.233    -1.418    -0.967
``s_axis_tdata[0]`` hold               2.360     1.484     1.012
``clk_pix`` to ``m_axis_tdata[0]``     5.851     3.643     2.442
late, 20 fF
``clk_pix`` to ``m_axis_tdata[0]``     5.724     3.578     2.418
early, 20 fF (netlist)
=====================================  ========  ========  ========

Times are in nanoseconds without derates. A negative setup means that the
data may arrive after the clock edge at the port, because the port registers
are clocked later, at 3.05 ns at slow.

The shift models time the scan pins as follows, and the readback finds the
same values on the netlist and parasitics within 0.001 ns. The figures are
from the release 1.3 run.

===================================================  ========  ========
Arc, from the clock edge at the port                 Slow      Fast
===================================================  ========  ========
``nlm_top`` ``scan_in[8]`` setup                     -1.710    -0.739
``nlm_top`` ``scan_in[8]`` hold                      1.825     0.778
``nlm_top`` ``clk_pix`` to ``scan_out[8]``, 10 fF    3.916     1.594
``nlm_slice`` ``scan_in[0]`` setup                   -0.539    -0.301
``nlm_slice`` ``scan_in[0]`` hold                    0.649     0.340
``nlm_slice`` ``clk_pix`` to ``scan_out[0]``, 10 fF  2.626     1.106
===================================================  ========  ========

Resets
------

The pixel reset is asserted asynchronously and the ring reset at the first
``clk_ring`` edge after its pin falls. Each is released through a two-stage
synchroniser in its own clock domain at the top, which also drives the
slices' resets. Each must be held low for at least 80 ns, two ``clk_ring``
cycles and more than nine ``clk_pix`` cycles, with both clocks running.

=================  ============  ===========================================================
Reset              Domain        While low and after release
=================  ============  ===========================================================
``rst_pix_n``      ``clk_pix``   The pipeline empties and ``m_axis_tvalid`` falls. The active
                                 configuration returns to bypass. The first beat is taken at
                                 edge e + 2 if the reset rises before edge e.
``rst_ring_n``     ``clk_ring``  The ring side of the commit handshake clears and
                                 ``ring_busy`` is high. The ring keeps its contents. The first
                                 shift or commit is taken at edge e + 2.
=================  ============  ===========================================================

A release close to a clock edge can take one edge more. Either reset may be
applied alone or both together, in any order, and the *Tongatapu-NLM
interface* document (Resets) gives what each does to a commit in progress.
At power-up both resets are held low for the minimum length with both clocks
running. After the release the block passes the stream unfiltered (bypass)
until the ring has been written with 1,082 shifts and a commit has been
loaded, and then up to the next ``tuser`` beat. With ``test_mode`` high the
synchronisers are bypassed and the internal resets follow the pins.

Scan
----

Every flip-flop of both levels is a scan flop, and the SRAMs are outside the
chains. The spare flops are on no chain until a change uses them (*Spare
cells and metal-only changes*). The block has ten chains, none of which mixes the two clocks or ends
on a synchroniser's first stage.

=======  ============  ===========  =====================================================
Chain    Clock         Flops        Path
=======  ============  ===========  =====================================================
0        ``clk_pix``   1,189        slice 0, its chain 0
1        ``clk_pix``   1,189        slice 0, its chain 1
2 to 7   ``clk_pix``   1,189 each   slices 1 to 3, their chains 0 and 1 in the same order
8        ``clk_pix``   1,451        top's pixel registers
9        ``clk_ring``  1,100        ring segments of slices 0 to 3 (267 each), then the
                                    top's 32 ring registers
=======  ============  ===========  =====================================================

The counts are those that the floorplan check and ``make scan-shift``
found in the release 1.3 run, and they equal the clock report's sinks less
the spare flops. Chain k runs from ``scan_in[k]`` to ``scan_out[k]``.

In shift mode ``scan_en`` and ``test_mode`` are held high, both clocks run at
40 ns and every clock gate is open, because ``scan_en`` is the gates' test
enable. Chains 0 to 8 shift on ``clk_pix`` and chain 9 on ``clk_ring``, so the
tester drives both clocks. The shift-mode budgets of the scan pins are 16 ns
against the 40 ns period. Setup slack in shift mode is +3.596 ns at slow and
hold slack +0.030 ns at fast in the top's sign-off, and +2.483 and
+0.030 ns timed flat through the slices (``make flat-timing``), both in the
release 1.3 run. In functional operation ``scan_en`` and ``test_mode`` must
be low. ``make scan-shift`` shifts a pattern through every chain of both
final netlists, and every chain passed in the release 1.3 run.

Power
-----

The block has one supply, ``VDD`` and ``VSS``, at the kit's core voltage. Its
grid is TopMetal1 stripes running north to south, 3.0 um wide, and TopMetal2
stripes running east to west, 5.0 um wide, each at 75.6 um pitch per net
with ``VDD`` and ``VSS`` alternating 37.8 um apart. Metal1 rails feed the
standard cells. Metal5 straps cross the SRAMs' Metal4 supply pins, and each
slice's Metal5 straps, its supply pins, are joined from TopMetal1. Every
TopMetal1 and TopMetal2 stripe is a pin of the abstract. Sign-off fed the grid
at its TopMetal2 stripes, so the chip's grid is expected to reach every one
of them.

The specification's limit on static IR drop is 3% per rail, split as
1.5% for the top and 1.5% inside a slice because the drops of the levels add.
Both levels were analysed with ideal supplies at their own pins, the top at
its 22 TopMetal2 stripes of each net and the slice at its Metal5 straps.

=====  ======================  ======================  ==========
Rail   Top (limit 1.5%)        Slice (limit 1.5%)      Sum (limit 3%)
=====  ======================  ======================  ==========
VDD    0.101%, 1.21 mV         0.074%, 0.89 mV         0.175%
VSS    0.127%, 1.52 mV         0.084%, 1.01 mV         0.211%
=====  ======================  ======================  ==========

The figures of each level come from its sign-off run in the release 1.3
run, and the sums from ``make ir-sum`` in the same run. Release 1.2's top
gives the same drops. The drop of the chip's grid down to the block's
TopMetal2 stripes is not in these figures. The block takes 94.04 mW at the
typical corner on the testbench's sustained workload, each slice counted
with the 17.06 mW of its own run (top's sign-off in the release 1.3 run).
Release 1.2 takes 94.03 mW and release 1.1 took 91.4 mW.

Routing layers and keep-outs
----------------------------

=============  ====================================  ==============================
Level          Signals                               Supply
=============  ====================================  ==============================
``nlm_top``    Metal2 to Metal5                      TopMetal1, TopMetal2, Metal5
                                                     over the SRAMs, Metal1 rails
``nlm_slice``  Metal2 to Metal4                      Metal5 straps, Metal4 stripes,
                                                     Metal1 rails
=============  ====================================  ==============================

Metal1 carries signals only inside the cells. No signal net of the top runs
above Metal5 (sign-off routing check). The abstract blocks Metal1 to Metal5
over the whole outline, so the chip routes over the block only on TopMetal1
and TopMetal2, between the block's supply stripes, and reaches the block only
at its edge pins.

Antenna areas
~~~~~~~~~~~~~

Each signal pin of the top's abstract carries the antenna areas of its net
inside the block, on the pin's own layer, so that a chip router can judge
the wire that it connects to the pin. ``ANTENNAGATEAREA``, under
``ANTENNAMODEL OXIDE1``, is the sum of the gate areas of the cell inputs on
the net as the kit's LEF gives them (the largest where a pin gives several
layers), and ``ANTENNADIFFAREA`` is the sum of the diffusion areas of the
cell outputs and antenna diodes on the net. ``scripts/views_antenna.py``
writes them from the top's final database, and the abstract check reads the
abstract with OpenROAD's LEF reader and compares them with that database,
pin by pin, to 0.00001 um2. The values below are from the working build of
release 1.1's flow (commit ``fd3160b``).

=======================================  ======  ======  =========  ========================
Pins                                     Layer   Gate    Diffusion  Cells on the net
=======================================  ======  ======  =========  ========================
``clk_pix``, ``clk_ring``                Metal2  1.4508             ``sg13g2_buf_16``
``scan_en``                              Metal2  0.7254             ``sg13g2_buf_8``
``test_mode``                            Metal2  0.8138  8.0616     two muxes, four diodes,
                                                                    the four slices
``ring_commit``, ``ring_shift``,         Metal2  0.1807             ``sg13g2_buf_1``
``rst_pix_n``, ``rst_ring_n``,
``scan_in[0:3]``, ``scan_in[6:7]``,
``scan_in[9]``
``scan_in[4:5]``                         Metal2  0.2132             ``sg13g2_buf_2``
``ring_din``, ``scan_in[8]``             Metal2  0.1092             ``sg13g2_dlygate4sd3_1``
``s_axis_tdata[1:8]``,                   Metal3  0.1807             ``sg13g2_buf_1``
``s_axis_tdata[11]``, ``s_axis_tlast``,
``s_axis_tuser``, ``s_axis_tvalid``
``s_axis_tdata[0]``,                     Metal3  0.1092             ``sg13g2_dlygate4sd3_1``
``s_axis_tdata[9:10]``
``s_axis_tdata[12:15]``                  Metal3                     none
``m_axis_tdata[0:11]``                   Metal3          0.6772     ``sg13g2_dlygate4sd3_1``
``m_axis_tdata[12:15]``                  Metal3          0.2992     ``sg13g2_tielo``
``m_axis_tlast``, ``m_axis_tuser``,      Metal3          0.7086     ``sg13g2_buf_1``
``m_axis_tvalid``
``ring_busy``, ``ring_dout``,            Metal2          0.7086     ``sg13g2_buf_1``
``scan_out[0:7]``, ``scan_out[9]``
``scan_out[8]``                          Metal2          0.7068     ``sg13g2_buf_2``
=======================================  ======  ======  =========  ========================

Areas are in um2. ``s_axis_tdata[12:15]`` reach no cell, because the luma is
12 bits wide, so they carry no antenna area. The slice's abstract carries no
antenna areas, so the gates inside the slices that ``test_mode`` reaches
directly are not counted on that pin. The abstract gives no partial metal
areas, because the block's own antenna check covers its wires.

Spare cells and metal-only changes
----------------------------------

Both levels carry clusters of spare cells for a later change on the metal
layers alone. The specification's *Spare cells* section gives the mix, its
reasons and the grid. Every spare is named ``spare_c<NN>_...``, with ``<NN>``
the cluster, and ``spare_c<NN>_tie_<k>`` are the tie cells that hold its
inputs low. ``make views`` writes ``spares.txt`` beside the views, with the
count of each cell by level, the clusters' positions and their areas.

=============  ========  =====  =========  ============  =================
Level          Clusters  Cells  Area       Of cell area  Farthest register
=============  ========  =====  =========  ============  =================
``nlm_slice``  20        640    8,237 um2  2.01%         128.1 um
``nlm_top``    28        420    6,046 um2  2.75%         147.7 um
=============  ========  =====  =========  ============  =================

The figures are from ``make spares`` in the fourth release run (commit
``b06d384``) and equal those of the fifth (commit ``710c336``). The
limit for the farthest register is 150 um at both levels.

A change is made on the final database of the level that it touches, as a
script of its own, and leaves every cell where it is:

1. Synthesise the changed RTL and find the cells that the change needs. Map
   them onto spares of the clusters nearest to the logic that they join.
2. In an OpenROAD session on ``6_final.odb``, start an incremental global
   route (``global_route -start_incremental``), disconnect the used spares'
   inputs from their tie nets and connect them and their outputs to the
   design's nets, destroy the wires of every net whose pins changed
   (``odb::dbWire_destroy``), end it (``global_route -end_incremental``) and
   run ``detailed_route``. A tie cell whose loads are all gone stays, with an
   open output.
3. A used flop keeps its clock pin on its tree leaf. Its ``RESET_B`` moves to
   the reset net of its neighbours, and it joins a chain as the
   specification's *Spare cells* section says. A used clock gate takes its
   clock from the leaf net of a spare flop of its cluster, in place of that
   flop's clock pin.
4. Write the result as a new variant's ``6_1_fill.odb`` with its constraints,
   and let the flow write the report, the GDS and the views from it.
5. Sign the change off with a configuration of its own, with the same limits
   and a ``[frozen]`` table that keeps the base layers of the released
   database.

The spares are in the hand-off netlists and parasitics, and every check of
the release ran with them in place.

The spare check reads a change's table of connections with ``--used``
(``flow/nlm_top_long_flag/patch.tsv`` for release 1.3). Each row gives an
instance, a pin, its net in the released design and its net after the
change. Every pin of the table must be on the net that the table gives,
and every output in the table must be the only driver of its net. A net
that a used spare drives and that no row takes a pin from must carry only
the table's pins. Every other spare keeps the rules above, and the cluster
counts take the used spares as present. Without the table the check fails
on a changed level, and its tie and output items name the connected spares.
``make checks-long-flag`` and ``make views-long-flag`` run the project's
checks and write the hand-off views for the changed top, into
``build/checks_long_flag`` and ``build/views_long_flag``, and ``spares.txt``
there lists the used spares with their nets.

Release 1.3
-----------

Release 1.3 is release 1.2 with one change of function made on the metal
layers: beat W - 1 of a later line without ``tlast`` sets ``long`` and no
longer ``width`` (interface, *Stream errors*). The block's ports, pins,
outline, base layers and every cell stand as in release 1.2, so a chip that
holds release 1.2's base layers takes release 1.3 with new metal masks only.
The slice does not change.

=========================================  ==================  ==================
Database (first 16 digits of SHA-256)      Release 1.2         Release 1.3
=========================================  ==================  ==================
top ``6_final.odb``                        a81e703a491d8cff    09c99c1578a14b08
slice ``6_final.odb``                      6804cf8ff13f00f4    6804cf8ff13f00f4
slice ``6_final.gds``, dates set to zero   9468a43574c72031    9468a43574c72031
=========================================  ==================  ==================

The slice's GDS records the date of each write, so its digest is taken with
the dates of its library and structures set to zero
(``scripts/gds_digest.py``).

The top's GDS of release 1.3 is written with each cell once (see *Views*),
so its digest cannot be compared with release 1.2's file, whose shared
cells held two definitions.

The change takes six spare cells of release 1.2 and moves 22 pins:

========================  =======  ==========================================================
Cell                      Cluster  Function
========================  =======  ==========================================================
``sg13g2_mux2_1``         c17      ``width``: ``in_last ? (flag | old width) : flag``
``sg13g2_nand2_1``        c17      the term of the old ``width`` that needs no ``tlast``
``sg13g2_inv_1``          c17      ``flag | old long``, inverted
``sg13g2_o21ai_1``        c17      ``long``: ``(flag | old long) | (term & !in_last)``
``sg13g2_buf_4``          c04      ``in_last`` from its flop to c17, 260 um north
``sg13g2_buf_4``          c05      bit 0 of the column comparator, on the worst setup path
========================  =======  ==========================================================

Cluster c17 stands 15 to 60 um from the status registers, and the two
buffers beside the drivers whose wires they take. The table of every pin,
with its net before and after, is ``flow/nlm_top_long_flag/patch.tsv``. The
spare check holds these six cells to that table and every other spare to
the rules of release 1.2.

The wires of 22 nets changed: the 17 nets that gain or lose a pin, of which
six are new, and five nets beside them that the router moved aside (four of
``clk_pix``'s tree and one signal net). Every other net keeps its release
1.2 wire, and no diode or filler was added. The four endpoints that the
change feeds, in the sign-off runs of release 1.2 and of the change on the
working build (*Release 1.3 change on the metal layers* run record):

======================  ==================  ==================  ==================  ==================
Endpoint                Setup, 1.2          Setup, 1.3          Hold, 1.2           Hold, 1.3
======================  ==================  ==================  ==================  ==================
``status_flags[1]``     +0.064 ns           +0.294 ns           +0.389 ns           +0.373 ns
``status_flags[2]``     +0.039 ns           +0.263 ns           +0.298 ns           +0.410 ns
``status_hold[1]``      +1.471 ns           +1.225 ns           +0.281 ns           +0.287 ns
``status_hold[2]``      +1.522 ns           +1.083 ns           +0.199 ns           +0.295 ns
======================  ==================  ==================  ==================  ==================

The top's worst setup slack rises from +0.039 to +0.263 ns, because the
buffer of c05 takes bit 0 of the comparator off the long wire that its
``xor2_1`` drove alone. Its worst hold slack stays +0.010 ns, on ``m_axis``.

Release 1.4
-----------

Release 1.4 is release 1.3 with two corrections of function, made on the
metal layers of release 1.3's database. A load that switches filtering on
no longer cuts a bypass frame in progress: beats pass up to the next
``tuser`` beat (interface, *Commit*). The ring reset reaches every ring
segment at a ``clk_ring`` edge, so a reset that meets a shift in flight can
no longer move some segments and hold others (interface, *Resets*). The
ports, pins, outline, base layers and every cell stand as in releases 1.2
and 1.3, so a chip that holds release 1.2's base layers takes release 1.4
with new metal masks only. The slice does not change.

For integration, two behaviours differ from release 1.3. Beats that arrive
after a load that switches filtering on, before the next ``tuser`` beat,
leave the block unchanged instead of being dropped. The ring domain enters
reset at the first ``clk_ring`` edge after ``rst_ring_n`` falls, not at
once, so ``clk_ring`` must run while the reset is asserted, as the
interface already requires.

The change takes four spare cells of release 1.3 and moves 27 pins:

========================  =======  ==========================================================
Cell                      Cluster  Function
========================  =======  ==========================================================
``sg13g2_a21oi_1``        c17      inverse of ``passing``, from ``bypass``, ``pass_held`` and
                                   the existing nand of ``in_user`` and ``in_valid``
``sg13g2_nor2_1``         c17      ``passing``, one input on the tie
``sg13g2_sdfrbpq_1``      c17      ``pass_held``, on chain 8 ahead of ``in_valid``'s register
``sg13g2_mux2_1``         c18      clears the open-line register while ``passing`` is 0
========================  =======  ==========================================================

The second stage of the ring's reset synchroniser loses its reset: its
``RESET_B`` moves to the tie-high cell beside it, and no cell is used. The
table of every pin is ``flow/nlm_top_load_reset/patch.tsv``. The spare
check holds the spares of both tables (releases 1.3 and 1.4), and the scan
shift counts one flop more on chain 8. The wires of 17 nets changed, every
one a net of the table, and no diode or filler was added (*Release 1.4
change on the metal layers* run record). ``make checks-load-reset``,
``make views-load-reset`` and ``make clock-handoff-load-reset`` write the
checks and the views of the release 1.4 top into ``build/checks_load_reset``
and ``build/views_load_reset``.

Release 1.4's figures, from its sign-off and project checks on the working
build, whose database and views the tenth clean-checkout run built again
with the same digests:

==========================================  =====================  =====================
Figure                                      Release 1.3            Release 1.4
==========================================  =====================  =====================
top ``6_final.odb`` (SHA-256, 16 digits)    09c99c1578a14b08       9bd77d4d3f7fe5ed
``nlm_top/nlm_top.gds`` of the views        49b747a4d32317dc       4752d212e9890650
``nlm_top/nlm_top.v`` of the views          326a6c44ebf2174c       9975f25b4257539e
setup slack at slow, sign-off and flat      +0.263 ns              +0.253 ns
hold slack at fast, sign-off and flat       +0.010 ns              +0.010 ns
flat setup / hold in ``shift``              +2.483 / +0.030 ns     +2.480 / +0.030 ns
``clk_pix`` insertion and skew at slow      3.310 / 0.501 ns       3.310 / 0.501 ns
static IR drop, both levels                 0.175% / 0.211%        0.175% / 0.211%
power on the workload                       94.04 mW               94.04 mW
==========================================  =====================  =====================

Release 1.4's worst setup path runs from ``in_valid`` into ``A_MEN`` of
bank 0's narrow SRAM, through the idle state's frame start, whose nand now
also drives the new ``a21oi``. The status flags keep release 1.3's
+0.263 ns. The abstract and the constraints of the views are release
1.3's, file for file.

Open items
----------

In the fifth release run (clean checkout of commit ``710c336``, release
1.2) both levels passed the sign-off command with its release bars
(``SIGNOFF PASS nlm_slice``, ``SIGNOFF PASS nlm_top``), and every project
check passed, flat timing across both levels and the spare cells included.
In the seventh release run (release 1.3, one uninterrupted ``make
signoff`` of commit ``7a9e152``) the slice, release 1.2's top and the
change passed the sign-off command with its release bars (``SIGNOFF PASS
nlm_top_long_flag``), and every project check passed on both tops. In the
tenth release run (release 1.4, one uninterrupted ``make signoff`` of
commit ``d8c5cf8``) the slice and the tops of releases 1.2, 1.3 and 1.4
passed the sign-off command with its release bars (``SIGNOFF PASS
nlm_top_load_reset``), and every project check passed on the three tops.
``signoff/pending`` is empty. The
items below pass with little to spare, or are not covered by ``make
signoff``.

- The ``m_axis`` hold against the tone-mapping clock has +0.010 ns at fast
  in flat timing of the release 1.3 run, as in release 1.2 (release 1.1:
  +0.008 ns), on ``m_axis_tdata[1]``. It rests on the assumptions of
  *Neighbour stages*; any later tone-mapping clock, or any hold time of its
  capture register, needs that much delay in the channel.
- The top's setup slack at slow is +0.263 ns in the release 1.3 run
  (release 1.2: +0.039 ns, release 1.1: +0.122 ns), on the path from
  ``u_stream_in.step_column[4]`` to ``u_ring_ctrl.u_config.status_flags[2]``
  (see *Release 1.3*).
- The top's spare cells take 2.75% of its cell area, not the 2% aimed at,
  because fewer clusters would leave registers beyond 150 um. Its farthest
  register lies 147.7 um from a cluster. The spare flops are clocked, which
  added 0.57 mW to each slice and about 2.6 mW to the block.
- The skew of ``clk_pix`` over both levels is 0.501 ns at slow against the
  limit of 0.6 ns in releases 1.2 and 1.3 (release 1.1: 0.457 ns), between
  ``u_line_memory.g_bank[0].captured[63]`` (late) and a register of
  ``u_slice1`` (early). The *Skew of clk_pix over both levels, release 1.1
  to release 1.2* run record traces the rise. Its fix needs the tree's
  cells, so it is listed for the next base-layer release.
- The clock tree arcs of the top's timing models lie up to 0.086 ns below
  the clock hand-off's figures at slow, against the view check's 0.10 ns,
  because the models start at an ideal clock port and take the slices'
  trees from their models.
- The kit's antenna deck, with and without its diode credit, and every
  DRC deck of the top's sign-off ran on the merged GDS of releases 1.2,
  1.3 and 1.4, where the slices and SRAMs are drawn (``make merged-decks``; *DRC of
  the merged top* and *Strict antenna deck on the top* run records). The
  DRC decks find only the 5,120 off-grid Metal1 pin vertices inside the
  kit's SRAMs, and the antenna decks find nothing. The largest ratio is
  189.3, at the top. These runs are not part of ``make signoff``, because
  the maximal rule set alone takes over an hour on the merged layout. The
  sign-off DRC, LVS and IR analysis of the top treat the slices and SRAMs
  as black boxes, each slice judged by its own run.
- The merged GDS of releases 1.2, 1.3 and 1.4, and the slice's GDS alone, match
  netlists written from the routed databases under the kit's KLayout LVS
  deck (``make merged-lvs``; *LVS of the merged top* run record). The
  kit's SRAM layout does not match the kit's own SRAM netlist under that
  deck, in ``RSC_IHPSG13_CDLYX1_DUMMY`` and ``RSC_IHPSG13_WLDRVX8``, so
  each SRAM is judged at its pins, with its inside taken from the extracted
  layout. The SRAMs' transistors, and the metal resistors that the deck
  drops when it reads back its own netlist, are not compared. The run is
  not part of ``make signoff``, since the extraction of the top takes about
  50 minutes. No LVS of the hand-off netlists has been run.
- Release 1.4's tests of its two corrections are bench runs on RTL and,
  for the reset, a second bench in which one slice takes the ring reset
  late (*Release 1.4 tests before and after the change* run record). That
  bench runs on RTL only. The ring reset's assertion on the routed top is
  given by a report (``make ring-reset-timing``) at the slow and fast
  corners up to each slice's port, and no check judges it; inside a slice
  only its release is timed, by the model's removal check (*Release 1.4
  change on the metal layers*). A load made while beats still pass is placed
  by the ports only to within two ring edges, so a fault that moves it by
  two pixel cycles or less escapes the bench; faults that let the
  open-line register or the load point follow ``bypass`` in place of
  ``passing`` are caught (*Release 1.4 tests before and after the change*
  run record, *A load while beats still pass*).
- The slice's abstract carries no antenna areas, so the top's router and
  antenna check, and the ``test_mode`` pin of the top's abstract, do not
  count the gates that a top net reaches inside the slices. On the merged
  GDS no such gate reaches a ratio of 100. Adding the areas would change
  the top's routing, so it is listed for the next release that may change
  the base layers.
