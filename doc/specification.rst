Tongatapu-NLM specification
===========================

Tongatapu-NLM is a non-local-means luma denoiser for an industrial camera ISP.
It sits between the demosaic stage and the tone-mapping stage, takes 12-bit
luma on an AXI4-Stream port at one pixel per cycle of a 120 MHz pixel clock,
and returns the filtered luma on a matching port at the same rate, enough for
1080p50 with reduced blanking. It is built in IHP SG13G2 as a top level with a
line memory of eight SRAMs and four identical hardened partitions, the slices.
The behaviour at the ports, bit by bit and cycle by cycle, is given in the
*Tongatapu-NLM interface* document. This document gives the architecture, the
floorplan, the clocking and the budgets from which the implementation is
built.

Architecture
------------

The denoiser computes, for every output pixel, a weighted mean over the 5x5
search window around it. The weight of each of the 24 neighbours is a
piecewise-linear approximation of an exponential of the sum of squared,
saturated differences between the 3x3 patch around the pixel and the 3x3
patch around the neighbour. The centre pixel takes the largest neighbour
weight. An output pixel therefore depends on a 7x7 neighbourhood.

.. code-block:: text

                 +---------------- ring (clk_ring) ----------------+
                 |                                                  |
   s_axis --> input stage --> line memory --> column head --> broadcast bus
   (west)     stream checks   4 banks,        bank select,      |  |  |  |
              sequencer       8 SRAMs         vertical mirror   v  v  v  v
                                                              slice 0 .. 3
                                                                |  |  |  |
   m_axis <-- output stage <-- divider <-- merge <-- return registers
   (east)

The top keeps the six previous lines in the line memory. When pixel (x, y+3)
arrives, the column x of rows y-3 to y+3 is complete: six rows from the
memory and the arriving pixel. The top mirrors the top and bottom borders into
the column and broadcasts it, 84 bits, to the four slices. Each slice holds a
window of seven columns, mirrors the left and right borders, and computes six
of the 24 offsets. It returns a 42-bit partial result: the weighted sum of its
six offset pixels (23 bits), the sum of its six weights (11 bits) and the
largest of them (8 bits). The top adds the four partial results and the centre
term and divides.

The stream carries no end of frame, so the frame height H is a setting. After
the last line of a frame the top runs three flush lines from the line memory
alone to produce the last three output rows.

Slice datapath
~~~~~~~~~~~~~~

Slice k computes offsets 6k to 6k+5 of the raster-ordered search window. The
offsets are selected by the tied ``slice_index`` input, so the four slices
share one layout. For each offset a unit forms the saturated absolute
difference of the three vertically adjacent pixel pairs of one column, squares
them, adds them to a vertical sum and keeps a running horizontal sum of three
vertical sums (S = S + v_new - v_old, one adder in the loop). The distance is
scaled by the filter strength, saturated to an 8-bit index and mapped through
the 16-segment table to an 8-bit weight. Six products of weight and offset
pixel, their sum, the weight sum and the largest weight form the partial
result.

The window holds seven columns. Left and right borders are mirrored by
selecting window columns. After a line's last column the top sends five flush
steps, during which the window holds still, so that the mirrored columns
W - 2 to W - 4 remain available for the last three pixels.

Sizing parameter
~~~~~~~~~~~~~~~~

``DIST_BITS`` sets the saturation of the pixel difference and therefore the
width of the squarers and of the distance sums. It moves the slice's size most
and does not change the throughput. The range allowed by the architecture is 6
to 8. It is set to the value that brings the slice nearest 17,000 cells at
trial synthesis, which is 6: the slice synthesised to 23,533 cells at 6,
about 25,300 at 7 and 27,048 at 8 (without buffers and ties, before scan).
Even at 6 the slice is 38% over the plan's estimate; its function was not
cut. At 6 a pixel difference saturates at 63 of 4,095 levels.

Pipeline and latency
--------------------

The latency is counted from the edge at which input beat (x+3, y+3) is
accepted to the edge at which the receiver takes output beat (x, y). Each
stage below is one register.

=============================================================  ======
Stage                                                          Cycles
=============================================================  ======
input port register                                            1
SRAM read, capture register at the SRAM pins                   2
bank select, vertical mirroring, column register               1
slice input pin register                                       1
slice: mirroring lag, distance, weight, products, output      10
return register at the top                                     1
sum of partials and centre term                                2
divide (three quotient bits per stage) and rounding            4
output port register                                           1
total inside the frame                                         24
=============================================================  ======

The slice takes 11 cycles from its input pin register to its output register,
the pin register included. The last three pixels of a line depend on columns
that do not exist and wait for the flush steps, which follow the line's last
beat at one per cycle, so their latency from that beat is 25, 26 and 27
cycles. The specification's limit is 30 cycles, which leaves three stages for
timing closure. Lines are gap-free, so every latency is fixed and the
testbench checks it on every beat.

Line memory
-----------

Column x is kept in bank x mod 4 at address x div 4. A line of 1,920 columns
needs 480 words per bank, of 512. Each bank is one
``RM_IHPSG13_1P_512x64_c2_bm_bist`` and one
``RM_IHPSG13_1P_512x16_c2_bm_bist`` behind the wrapper ``nlm_sram_bank``. A
word holds the column's six previous rows, 72 bits, newest in bits 11:0. The
upper eight bits of the narrow macro are never written (bit mask low) and never
read.

When pixel x arrives its bank is read. Two cycles later the word is written
back shifted by one row, with the new pixel as the newest row. The next access
to the same bank is at least four cycles later, so single-port macros serve at
one pixel per cycle. Flush lines and error completion only read. The read
data go straight into capture registers at the macro pins because the
macro's clock-to-output is 6.42 to 6.59 ns at the slow corner for the loads
that occur here (the kit's Liberty table). ``A_DLY`` is tied high as the
macro's datasheet asks, and the BIST inputs are tied inactive.

Clocks, modes and resets
------------------------

=============  =========  ========  =======================================================
Clock          Period     Source    Sinks
=============  =========  ========  =======================================================
``clk_pix``    8.333 ns   south     pixel pipeline, line memory, slices' datapaths
``clk_ring``   40 ns      north     register ring, ring side of the commit handshake
=============  =========  ========  =======================================================

The two clocks are asynchronous. Signals cross only at the commit handshake,
through two-stage synchronisers (request and acknowledge), and as data that is
held stable while the other side reads it (the ring fields at the load, the
status hold register at the acknowledge). Every crossing path is bounded to
8 ns by ``set_max_delay`` and has no hold check.

There are two modes. ``func`` is normal operation. ``shift`` is scan shift,
with ``scan_en`` and ``test_mode`` held high and both clocks at 40 ns. Each
reset is asserted asynchronously and released through a synchroniser in its
own domain at the top. The synchronised resets feed the slices. In test mode
the reset pins drive the internal resets directly.

Clock gating
~~~~~~~~~~~~

Clock gates are ``sg13g2_slgcp_1`` cells behind the wrapper
``nlm_clock_gate``, with the test enable on ``scan_en``. Each slice has a root
gate enabled by ``slice_run``, which the top lowers in bypass and in blanking.
The slice's pin registers for ``slice_run`` and ``cfg_load``, its active
configuration and its ``part_valid`` register are clocked ahead of the root
gate, so a gated slice still takes a configuration load and never holds a
stale valid. Finer gates sit on registers that hold for long periods: the ring
segments, the active configuration and idle pipeline stages.

Scan
~~~~

Every flop is a scan flop, and the SRAMs are outside the chains. The top has
ten chains: 0 to 7 through the slices' two pixel-clock chains each, 8 through
the top's pixel-clock flops and 9 through the ring-clock flops of the top and
of the four slices. No chain mixes the clocks and none ends on a
synchroniser's first stage. Chain ports stand in the RTL so that the slice's
abstract and RTL agree.

Floorplan
---------

The outline is a rectangle about twice as wide as it is tall, with the pixel
input on the west edge, the pixel output on the east edge, the ring on the
north edge and the pixel clock at the middle of the south edge.

.. code-block:: text

   north: clk_ring, rst_ring_n, ring_*
   +--------------------------------------------------------------------+
   | +-----------+  +-----------+  +-----------+  +-----------+          |
   | |  slice 0  |  |  slice 1  |  |  slice 2  |  |  slice 3  |          |
   | |           |40|           |40|           |40|           |          |
   | +--pins-----+  +--pins-----+  +--pins-----+  +--pins-----+          |
   |  spine: column head, return registers, merge (140 um)               |
   | west logic +---------------------+ gap +---------------------+ east |
   | s_axis     | bank 0 row          |100um| bank 1 row          | div  |
   | counters   | (upper SRAM row)    |clock| (upper SRAM row)    | out  |
   | ring ctrl  +---------------------+trunk+---------------------+      |
   |            |  70 um band: lower-row pins, 2:1 select              |
   |            +---------------------+     +---------------------+      |
   |            | lower SRAM row      |     | lower SRAM row      |      |
   |            +---------------------+     +---------------------+      |
   +--------------------------------------------------------------------+
   south: clk_pix (middle), rst_pix_n, scan_*, test_mode

Sizes
~~~~~

=============================  =====================  =================================================
Item                           Size                   Derivation
=============================  =====================  =================================================
SRAM, 512x64                   784.48 x 191.34 um     kit LEF
SRAM, 512x16                   236.80 x 191.34 um     kit LEF
bank (one of each, abutted)    1,021.3 x 191.3 um     sum of widths
SRAM block                     2,142.6 x 452.7 um     two bank columns and a 100 um gap; two rows and a 70 um band
slice                          about 700 x 860 um     17,000 cells at about 20.5 um2 each is 349,000 um2, at 58%
row of slices                  2,920 um               four slices and three 40 um channels
outline                        2,959.68 x 1,670.76 um slices, 140 um spine and SRAM block stacked, with edge margins
=============================  =====================  =================================================

The plan's figures were replaced by measured ones at trial synthesis and at
the first global route of the top. The slice's width stays 699.84 um, which
the row of four slices and three 40 um channels sets. Its height follows from
its synthesised area at ``DIST_BITS`` 6 with scan flops, an 11% allowance for
the clock tree and repair, and 58% utilisation, which gives 1,016.82 um; the
routed slice sits at 57.9%. The spine is 140 um instead of the plan's 100 um,
because the first global route of the top found up to 433 horizontal nets
crossing the 100 um spine and routed six of them round the north edge of the
slices.

The RTL is frozen at commit ``0bcbbca``, and later RTL changes need a reason
from a report, a review or a failing test. The outline is fixed at the freeze
as 2,959.68 by 1,670.76 um, an area of 4.945 mm2, 1.77 times as wide as it
is tall.

=======  =====================================================================
Edge     Derivation
=======  =====================================================================
width    4 x 699.84 um slices, 3 x 40 um channels and 2 x 20 um edges give
         2,959.36 um, rounded up to the 0.48 um site grid
height   20 um north edge, 1,016.82 um slice, 140 um spine, 452.68 um SRAM
         block and 40 um south margin give 1,669.50 um, rounded up to whole
         3.78 um rows
=======  =====================================================================

The SRAMs sit in orientation MX so that their pins, all on one long edge,
face north. The upper row faces the spine directly. The lower row faces a
70 um band between the rows, where its 2:1 bank select sits, so that only 72
read bits climb the 100 um gap between the bank columns beside the clock
trunk. Every slice pin is on the slice's south edge, facing the spine. The
SRAMs block Metal1 to Metal4, so the channels between and beside them carry
the signal routing at the top.

Routing layers
~~~~~~~~~~~~~~

The slices route on Metal1 to Metal4 and carry their supply grid on Metal5.
The top routes up to Metal5, with power on TopMetal1 and TopMetal2.

Power
-----

The top's grid is TopMetal1 (vertical) and TopMetal2 (horizontal) over Metal1
rails in the standard-cell areas. Metal5 straps cross the SRAMs' Metal4 supply
pins in a macro grid. The SRAMs' ``VDD!`` pins reach only 38.8 um from the pin
edge, so each SRAM row gets a Metal5 ``VDD`` strap inside that band.

Metal1 and Metal5 are both horizontal in the kit, so a slice's grid is Metal1
rails, narrow vertical Metal4 stripes at about 50 um pitch to join them, and
horizontal Metal5 straps that carry the grid and are the slice's supply pins.
The top joins them from TopMetal1.

The static IR-drop limit of 3% per rail is shared out between the levels,
because their drops add: 1.5% at the top and 1.5% inside a slice.

Clock plan
----------

``clk_pix`` enters at the middle of the south edge and runs up the gap between
the bank columns to the centre of the spine, then east and west along the
spine to the four slice clock pins, the eight SRAM clock pins and the top's
flops. The lower SRAM row is fed from the spine centre, not from the trunk in
the gap, so that its branch shares the trunk with everything else.

=========================================  ================
Quantity                                   Budget
=========================================  ================
insertion delay, port to any sink, limit   4.6 ns
insertion delay target                     about 3.2 ns
port to slice clock pin                    about 1.6 ns
slice clock pin to slice flop              about 1.6 ns
nominal arrival window, all sinks          0.35 ns
on-chip variation on unshared branches     0.25 ns
skew limit across both levels              0.6 ns
=========================================  ================

Inside the window the SRAM clock pins sit at the early end and the registers
that drive the SRAM inputs, on the bank's own branch, at the late end. The
slices' abstracts carry their internal latency, and the top's tree is
balanced to it. Skew is measured on the routed databases with the sign-off
derates.

``clk_ring`` enters on the north edge, runs down the channel between slices 1
and 2 to the spine and reaches the ring flops of the top and the slices. Its
40 ns period leaves ample margin, so it is balanced only loosely.

Neighbour clocks
~~~~~~~~~~~~~~~~

The demosaic and tone-mapping stages are clocked from the same source with
their trees balanced to 4.6 ns insertion. With this block's port registers at
about 3.2 ns, an ``m_axis`` register launches about 1.4 ns before the
tone-mapping register captures, and that register's hold check sees the new
pixel unless the channel adds the difference. The ports are therefore also
timed against a virtual clock for each neighbour with 4.6 ns latency: the
output paths get a hold requirement against that clock and the input paths a
setup requirement, on top of the locked budgets against the block's mean
arrival. The fix is delay on the output paths (or a later clock for the port
registers inside the window), not a change of the budgets.

Timing budgets
--------------

Targets
~~~~~~~

All paths are timed at slow (1.08 V, 125 C) with 5% on-chip variation,
setup uncertainty 250 ps, and at fast (1.32 V, -40 C) for hold with hold
uncertainty 50 ps, with extracted parasitics, in both modes.

Ports
~~~~~

The functional ports are budgeted against the mean clock arrival at the port
registers: input delay 3.3 ns from the demosaic stage, output delay 4.2 ns to
the tone-mapping stage, and 16 ns on the ring ports against the 40 ns ring
clock. The minimum delays are 0.

Slice ports
~~~~~~~~~~~

Every slice pin is registered on both sides, so a boundary path is one top
register, a wire along the spine and one slice register. The period leaves
8.333 - 0.25 = 8.08 ns. The top's side takes 4.5 ns: about 0.5 ns of
clock-to-output, about 3 ns of buffered wire over up to 1,500 um of spine and
margin for the clock skew between the levels. The slice's side keeps 3.58 ns
for its input buffering and setup, or for its clock-to-output and output
buffering. The slice's SDC therefore sets input and output delays of 4.5 ns on
the pixel-clock pins and 16 ns on the ring pins against the 40 ns ring clock.

SRAM read path
~~~~~~~~~~~~~~

The read data of a macro go to capture registers next to its pins. The path
has 8.333 - 0.25 (uncertainty) - 6.77 (clock-to-output of 6.45 ns, derated
by 5%) - 0.15 (capture setup) - 0.3 (clock variation and wire) = about
0.85 ns of slack at the slow corner, with no useful skew.

SRAM input hold
~~~~~~~~~~~~~~~

The macros' input pins need up to 1.38 ns of hold at the slow corner and up to
0.64 ns at the fast corner (kit Liberty). With the SRAM clock pins at the early
end of the 0.35 ns window and the registers that drive them at the late end,
about 0.35 ns of that is covered by the clock, and each of the about 340 SRAM
input nets needs about one ``sg13g2_dlygate4sd3_1``: about 5,500 um2, or 3% of
the top's cell area, inside the 8% hold-buffer limit. Without the early clock
each net would need two delay cells, about 6%, and the skew to the slices would
break the 0.6 ns limit (design review DR-8).

Verification
------------

The Python model and this specification come first. The self-checking
testbench is written from the interface document by another author than the
RTL's. Its runs include a sustained full-width workload that measures the
throughput and the worst latency and gives the activity for power, small
frames at the minimum blanking with every border, each stream error, each
reset alone and both together in mid-traffic and across the commit handshake,
ring writes and commits in traffic, in bypass and in blanking, and bypass.
The slice is tested where it stands, by the top's testbench.
