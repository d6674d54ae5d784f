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
to 8. It is set to 6, the value that brings the slice nearest its estimate
of 17,000 cells. Counted without the buffers and tie cells of synthesis and
before scan replacement, the frozen RTL synthesises to 23,400 cells at 6, and
the trial synthesis of slightly earlier revisions gave 25,258 at 7 and 27,048
at 8 (*Slice trial synthesis* run record). Even at 6 the slice is over its
estimate, as *Cell counts* below shows, and no function was cut to reach a
size. At 6 a pixel difference saturates at 63 of 4,095 levels.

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
slice: mirroring lag, distance, weight, products, output       10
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
with ``scan_en`` and ``test_mode`` held high and both clocks at 40 ns. The
pixel reset is asserted asynchronously and the ring reset at the first
``clk_ring`` edge after its pin falls. Each is released through a
synchroniser in its own domain at the top. The synchronised resets feed the
slices. In test mode the reset pins drive the internal resets directly.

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

Every flop is a scan flop, and the SRAMs are outside the chains. Unused spare
flops stay off the chains (see *Spare cells*). The top has
ten chains: 0 to 7 through the slices' two pixel-clock chains each, 8 through
the top's pixel-clock flops and 9 through the ring-clock flops of the top and
of the four slices. No chain mixes the clocks and none ends on a
synchroniser's first stage. Chain ports stand in the RTL so that the slice's
abstract and RTL agree. The ring-clock scan flops of a slice are held to a
tighter bound on ``scan_en`` than its pixel flops (see *Slice ports*). At
placement the flow gives them a branch buffer of their own at their centre,
and the timing repairs of the same step then rebuild the enable's tree
against that bound. They take the branch buffer out again: in the routed
slice the 267 ring flops share one subtree of 1,119 loads, under an
``sg13g2_buf_16``, and the other 1,532 loads hang on a second subtree (the
*Scan enable into the ring flops* run record).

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

==============================  ======================  ============================================================
Item                            Size                    Derivation
==============================  ======================  ============================================================
SRAM, 512x64                    784.48 x 191.34 um      kit LEF
SRAM, 512x16                    236.80 x 191.34 um      kit LEF
bank (one of each)              1,023.2 x 191.3 um      sum of widths and a 1.92 um gap between the two
SRAM block                      2,146.4 x 452.7 um      two bank columns and a 100 um gap, two rows and a 70 um band
slice                           699.84 x 1,016.82 um    width from the row of slices, height from the synthesised area
row of slices                   2,919.36 um             four slices and three 40 um channels
outline                         2,959.68 x 1,670.76 um  slices, 140 um spine and SRAM block stacked, with edge margins
==============================  ======================  ============================================================

The two SRAMs of a bank cannot abut. The kit's layouts draw Metal1 within
0.06 um of their edges, against a spacing of 0.18 um, and run Metal3 lines
up to them, which would join the two macros' lines. The gap of 1.92 um
(four sites) clears the Metal1, Metal3 and NWell spacings, and Metal1 to
Metal4 are blocked in it.

The plan put the slice at about 700 by 860 um, for 17,000 cells at an assumed
20.5 um2 each (349,000 um2) and 58% utilisation. The slice's size was set
again at trial synthesis, and its floorplan step derives it on every run from
the synthesis at ``DIST_BITS`` 6. The width is the 700 um that the row of
four slices and three 40 um channels allows, rounded down to the 0.48 um site
grid.

=====================================================  =======================
Slice height                                           Value
=====================================================  =======================
synthesised cells without buffers and ties             321,855 um2
area that scan flops add over plain flops              38,393 um2
with 11% for the clock tree, timing repair and diodes  399,875 um2
core at 58% utilisation                                689,439 um2
core height at the 690.24 um core width                1,001.70 um (265 rows)
die, with 4.80 um side and 7.56 um end margins         699.84 x 1,016.82 um
=====================================================  =======================

The die is 711,611 um2, within the specification's 711,700 um2. The routed
slice holds 400,322 um2 of cells, 57.9% of its core. The spine is 140 um
instead of the plan's 100 um, because the first global route of the top found
up to 433 horizontal nets crossing the 100 um spine and routed six of them
round the north edge of the slices.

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

Cell counts
~~~~~~~~~~~

The six offset units and their weight maps hold 86% of the slice's cells.

======================================  =========  ========================  ======  ======
Slice unit                              Instances  Cells                     Flops   Share
======================================  =========  ========================  ======  ======
offset unit, without its weight map     6          16,344 (2,707 to 2,760)   1,350   66.4%
weight map                              6          4,830 (805 each)          0       19.6%
window and border mirroring             1          1,618                     590     6.6%
accumulator                             1          1,138                     61      4.6%
active configuration                    1          265                       264     1.1%
ring segment                            1          269                       267     1.1%
pin registers and step sequencing       1          161                       113     0.7%
slice                                              24,625                    2,645   100%
======================================  =========  ========================  ======  ======

The counts come from the synthesis of the frozen slice RTL at ``DIST_BITS`` 6
by ``make synth-slice`` with the settings of commit ``91d4a3a`` (hierarchical,
ABC with the area script). They are taken before scan replacement and include
the 1,223 buffers and two tie cells of synthesis. The floorplan step removes
the buffers. Clock gates count as cells but not as flops. The offset units and
weight maps are separate modules in the synthesis report. The other units are
flattened into the slice's own module, so their cells were counted in the
synthesised netlist by ``scripts/slice_units.py``, which generated this table
from ``1_2_yosys.v``: registers and clock gates by their instance names, and
every other cell by the unit of the registers that it feeds. The 16 cells that
feed both the window and the pin registers, and the four cells that tie off
the scan outputs before the chains are stitched, count with the pin registers.

The estimate gave no split by unit. With the logic outside the offsets at its
synthesised 3,451 cells, 17,000 cells would leave about 2,260 for each offset,
against the 3,529 that an offset unit and its weight map take on average. The
cells are smaller than the plan assumed, 13.7 um2 on average, so the
synthesised area of 338,416 um2 is 3% under the plan's 349,000 um2. The
outline grew because the plan's derivation left out the scan flops and the
allowance for the clock tree and repair.

===================  ========  ===========  ========
Level                Estimate  Synthesised  Routed
===================  ========  ===========  ========
slice, each          17,000    24,625       26,968
top's own logic      10,000    7,389        12,494
design               78,000    105,889      120,366
===================  ========  ===========  ========

Synthesised counts are from each level's synthesis report, with buffers and
ties, and the top's counts leave out its four slices and eight SRAMs. Routed
counts are the standard cells in each level's final report, with the clock
tree, timing-repair buffers and antenna diodes but without fill cells.

Routing layers
~~~~~~~~~~~~~~

The slices route on Metal1 to Metal4 and carry their supply grid on Metal5.
The top routes up to Metal5, with power on TopMetal1 and TopMetal2.

Spare cells
~~~~~~~~~~~

Both levels carry spare cells, so that a later functional change can be made
on the metal layers alone. They are placed in small clusters by the flow's
``spares.tcl`` step, which runs after detailed placement, and are named
``spare_c<NN>_<cell>_<copy>`` and ``spare_c<NN>_tie_<copy>``, with ``<NN>``
the cluster, and the tie nets ``spare_c<NN>_low_<copy>``.

The mix follows what a change to this design would take. Most of the logic is
comparison and selection on small words, so a change is mostly a gate or two
with an inversion, a selection or a compare bit, sometimes a new register
stage, and on a new enable a clock gate.

=====================  =====  =====  =================================================
Cell                   Slice  Top    Use
=====================  =====  =====  =================================================
``sg13g2_inv_1``       4      1      inversion, swapped polarity
``sg13g2_nand2_1``     4      1      general logic, qualifying a valid or an enable
``sg13g2_nor2_1``      3      1      general logic, active-low terms
``sg13g2_a21oi_1``     2      1      set or hold terms of a register's next state
``sg13g2_o21ai_1``     2      1      the same in the other polarity
``sg13g2_xor2_1``      1             compare or parity bit
``sg13g2_xnor2_1``     1      1      equality bit
``sg13g2_mux2_1``      2      1      selection, bypass
``sg13g2_buf_1``       2      1      a delay for a hold fix, a short net
``sg13g2_buf_4``       1      1      a long net or a high fanout
``sg13g2_sdfrbpq_1``   2      1      a register stage, the design's own scan flop
``sg13g2_slgcp_1``     1      1      a clock gate for a new enable
``sg13g2_tielo``       7      4      holds the inputs, eight pins a tie at most
=====================  =====  =====  =================================================

The slice places 20 clusters on a grid of 173 by 200 um over its whole core,
which puts a cluster within 134 um of every point. Its registers fill the
core, so every grid point is used. A cluster is about 412 um2, so the slice
gets 8,237 um2 of spares, about 2% of its cell area.

The top's registers lie in the spine, in the line memory's bank-select band
between the SRAM rows, beside the SRAM columns and on the input and output
paths. Its clusters are chosen from the points of a 50 um grid that lie off
the macros, the fewest that bring every register within 145 um, so they
follow the logic. A point on a macro is replaced by the register of its grid
cell nearest to it. Because the top's logic lies in bands far apart, reach
and not area sets the number of clusters, and a top cluster holds one cell
of each kind (about 216 um2). The top gets 28 clusters, 6,046 um2 or 2.75%
of its cell area, more than the 2% aimed at, because fewer clusters would
leave registers beyond the limit.

The limit for a register's distance to its nearest cluster is 150 um at both
levels. ``make spares`` measures it on the final databases, with the count of
each cell in every cluster, their ties and open outputs, and fails on any
miss.

Every input of a spare is tied low through a tie cell of its own cluster, and
every output is open, except that the flops' clock pins are on a clock
tree. The slice's spare flops are on the pixel clock. Each of the top's is
on the clock of the register nearest to it, which puts the cluster in the
ring port's pocket on ``clk_ring``, because the pixel clock's leaves lie
far from there. IHP's fanout limit of 8 binds the tree's leaves, so a flop added
later would need a leaf with room. On the tree from the start, a used spare
flop keeps a balanced clock, and a used spare clock gate takes the clock pin
net of a spare flop of its cluster, whose pin is freed for it. A spare flop is
held in reset (``RESET_B`` low), so its output stays low and its data and
scan pins are quiet. No spare is on a scan chain, on ``scan_en`` or on a reset
net.

A used flop joins a chain by a metal change as well: its ``SCD`` takes the
``Q`` of the nearest flop of the same clock in a chain, the next flop's
``SCD`` moves to its ``Q``, and its ``SCE`` joins the ``scan_en`` net of that
neighbour. The chain report and the scan shift test then count one flop more.
Its ``RESET_B`` moves to the reset net of the registers that it joins.

Release 1.3 change
------------------

Release 1.3 is release 1.2 with one change of function, made on the metal
layers alone. Beat W - 1 of a later line that comes without ``tlast`` sets
``long`` in place of ``width`` (interface, *Stream errors*). Every cell of
release 1.2 stays where it is, of the same master, and the base layers and
the fill cells are unchanged. The RTL, the model and the bench of release
1.2 stay as they are. The change to them is the patch ``eco/long_flag.patch``,
which ``make long-flag-source`` applies to a copy under ``build/long_flag``,
with a design description of its own.

In the netlist the error flags reach two places: the next state of the
sticky flags, ``(status_flags | error_set) & ~load``, and the status copy,
``status_flags | error_set``, on the gated configuration clock. Synthesis
merged ``error_set`` into the logic of both, so the change is made at the
nets that carry ``status_flags[k] | error_set[k]`` for ``width`` (k = 1) and
``long`` (k = 2), which feed both endpoints of each flag. In release 1.2,
``width`` of a later line is ``in_last != at_width``, and only its
``at_width & !in_last`` term sets it without ``in_last``. So:

- ``width``: the new value is ``in_last ? (flag | old width) : flag``, one
  ``sg13g2_mux2_1``;
- ``long``: the new value is ``(flag | old long) | (term & !in_last)``, where
  ``term`` is the product of two nets of the old ``width`` logic
  (``_05195_ & _00319_``); one ``sg13g2_nand2_1``, one ``sg13g2_inv_1`` and
  one ``sg13g2_o21ai_1``.

These four cells come from cluster c17, which stands 15 to 60 um from the
status registers. ``in_last`` comes from a flop south of the spine, 260 um
away, which cannot drive that wire within its load limit (359 fF against
300 fF in a trial), so it reaches c17 through the ``sg13g2_buf_4`` of
cluster c04, 60 um from the flop. The patch's logic joins the flags on the
pins that had over 0.9 ns to spare in release 1.2, not on the commit's load,
which carries the worst path.

That worst path (setup, slow corner) starts at ``step_column[0]``, crosses
the column comparator ``step_column == width`` and the stream sequencer to
the commit's load and ends on every flag. Bit 0 of the comparator, an
``sg13g2_xor2_1``, drives a 450 um wire to its ``nor3`` alone, with 1.39 ns of
slew. The change gives that wire to the ``sg13g2_buf_4`` of cluster c05,
beside the ``xor2``. The table ``flow/nlm_top_long_flag/patch.tsv`` lists
every pin that moves, from which net to which.

The stage ``metal_eco`` (``flow/lib/metal_eco.tcl``) makes the change on
release 1.2's final database and writes it as the variant ``long_flag``:

1. Every pin of the table is checked to be on its old net, and moved to its
   new one. The wires of every net that gains or loses a pin are removed, and
   those nets are routed again (incremental global route, then detailed
   route).
2. The detailed router also reroutes nets that the change does not touch.
   In release 1.2's wiring it reads the double spacing of the clock tree's
   non-default rule as broken on some clock nets, whatever changed, and it
   moves a few neighbours aside. Each such net gets its release 1.2 wire
   back, unless that wire comes within 1 um of a wire routed anew.
3. The stage writes the database only if no cell was added, removed,
   resized or moved. The final report and the GDS are then written from it,
   without release 1.2's final-stage ECO, which would remove fillers, add
   diodes and repair timing.

The change is signed off by ``signoff/nlm_top_long_flag.toml``. It has the
top's locked limits, reads the copy's design description and the netlist
synthesised from the copy, and its ``[frozen]`` table keeps the base layers,
ports, pins, pin order and outline of release 1.2's database. Its goals
allow no cell added, removed, resized or moved.

Release 1.4 change
------------------

Release 1.4 is release 1.3 with two corrections of function, made on the
metal layers of release 1.3's final database in the same way (see *Release
1.3 change*). The changes to the RTL, the model and the bench are the patch
``eco/load_reset.patch``, which ``make load-reset-source`` applies to a copy
under ``build/load_reset`` after release 1.3's patch.

A load that switches filtering on no longer cuts a bypass frame in
progress (interface, *Commit*). The stream sequencer keeps a register
``pass_held``, and the stream is passed while ``passing`` is 1:

.. code-block:: text

    passing   = bypass | (pass_held & !(in_valid & in_user))
    pass_held <= passing

``passing`` takes the place of ``bypass`` in the sequencer, the load point
and the output mux. The register that tracks an open bypass line clears
while ``passing`` is 0, so that a load into bypass after filtering never
waits for a line that was cut. In the layout, an ``sg13g2_a21oi_1`` of
cluster c17 gives the inverse of ``passing`` from the existing nand of
``in_user`` and ``in_valid`` and the active ``bypass``, the cluster's
``sg13g2_nor2_1``, with one input on its tie, inverts it, and the cluster's
``sg13g2_sdfrbpq_1`` is ``pass_held``. Every load of the active ``bypass``
or of its inverse takes ``passing`` or its inverse, except the inverter
that feeds the ``a21oi``, the scan path and the gate that starts a frame in
the idle state. That gate takes ``in_valid & in_user & !bypass``, which
equals ``in_valid & in_user & !passing``, and it lies on the path into the
SRAMs' ``A_MEN``, which has no room for the ``a21oi``'s delay. The
``sg13g2_mux2_1`` of cluster c18 clears the open-line register. The flop
joins chain 8 ahead of ``in_valid``'s register, with the pixel reset and
``scan_en`` of branches beside it.

The ring reset reaches every ring segment at a ``clk_ring`` edge (interface,
*Resets*). Each of the five clock gates of the ring latches its enable from
a register that the synchronised ring reset clears: ``stage_move`` at the
top and the ``shift_q`` register of each slice. With an asynchronous
assertion, a reset that arrives within the spread of those registers'
clock arrivals (2.228 to 2.666 ns at slow) moves some segments and holds
the others. The second stage of the ring's reset synchroniser therefore has
no reset: it takes the first stage's value at the next edge, so the
assertion leaves it at a clock edge as the release does, and reaches every
register and slice pin on the same timed path. In the layout the flop's
``RESET_B`` moves to the tie-high cell of the first stage's data pin, and
no cell is added. The pixel reset keeps its asynchronous assertion. The
gates that it decides (the slices' root gates, the column and capture
gates of the top) hold only registers that it clears or that a frame
writes before it reads them, so a pulse that one gate takes and another
misses during the reset leaves nothing behind. The configuration gate
opens during the pixel reset, and the registers behind it are cleared by
the same reset.

The table ``flow/nlm_top_load_reset/patch.tsv`` lists every pin that moves.
The change is signed off by ``signoff/nlm_top_load_reset.toml``, whose
``[frozen]`` table keeps the base layers, ports, pins, pin order and
outline of release 1.3's database.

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
insertion delay target                     about 3.1 ns
port to slice clock pin                    about 1.3 ns
slice clock pin to slice register          about 1.8 ns
nominal window inside a slice              0.12 ns
nominal window, all sinks                  0.25 ns
on-chip variation on unshared branches     0.30 ns
skew limit across both levels              0.6 ns
=========================================  ================

Skew is the late arrival at one sink less the early arrival at another, with
the 5% derates of the sign-off constraints, less the derate share of the tree
that both sinks have in common. Two registers in different slices, or one in
a slice and one of the top's, share only the first buffers after the port, so
the derates act on about 2.9 ns of each path at slow and open 0.1 x 2.9, or
about 0.30 ns, on their own. The first plan allowed 0.25 ns for this and
0.35 ns for the nominal window, which met the limit with no margin and did
not count that the slice's own 1.8 ns lies below the last shared pin. The
budget now gives the nominal window 0.25 ns, of which 0.12 ns is the spread
inside a slice and the rest the spread of the slice entries and of the top's
own groups, which leaves about 0.05 ns of margin.

Inside the window the SRAM clock pins sit at the early end, and the top's
registers, among them those that drive the SRAM inputs, at its middle. The
slices' abstracts carry their internal latency, and the top's tree is
balanced to it before routing and trimmed once more on extracted parasitics.
Skew is measured on the routed databases by ``make clock-report``.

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

Every slice pin but ``scan_en`` is registered on both sides, so a boundary
path is one top register, a wire along the spine and one slice register. The
pixel period leaves 8.333 - 0.25 = 8.083 ns after the setup uncertainty. The
top's side takes 4.5 ns: about 0.5 ns of clock-to-output, about 3 ns of
buffered wire over up to 1,500 um of spine and about 1 ns of margin for the
clock skew between the levels. The slice keeps 3.58 ns for its input
buffering and setup, or for its clock-to-output and output buffering. The
ring pins give the top 16 ns of the 40 ns ring period, as the top's own ring
ports do. The top fans ``scan_en`` out from its pin to the four slices
without a register, so that pin gets the 0.5 ns of the top's pin budget and
about 2 ns of buffering, 2.5 ns in all. Inside the slice, ``scan_en`` also
reaches the ring segment's scan flops, a crossing into ``clk_ring`` under the
8 ns bound. Timed flat, the port's delay counts from the mean clock arrival
over both levels, which the bound's ``-ignore_clock_latency`` does not take
off the launch, so the launch comes later by the top's clock insertion up to
the slice's clock pin (1.31 to 1.37 ns at slow in the clock hand-off report
of release 1.0, 1.35 to 1.39 ns in release 1.1). The slice therefore holds
its ``scan_en`` paths into the ring flops to 6.5 ns, the bound less 1.5 ns
for that insertion. The resets reach the slice already
released by the top's synchronisers and are timed like data.

=======  =================================================  ===  ========  =========  ==========  ==========
Group    Pins                                               Dir  Clock     func       shift       Slice's
                                                                           max, min   max, min    side, func
=======  =================================================  ===  ========  =========  ==========  ==========
pixel    ``col_*``, ``slice_index``, ``slice_run``,         in   clk_pix   4.5, 0     4.5, 0      3.58
         ``cfg_load``, ``rst_pix_n``, ``scan_in[1:0]``
test     ``test_mode``                                      in   clk_pix   4.5, 0     held high   not read
scan     ``scan_en``                                        in   clk_pix   2.5, 0     held high   5.58
pixel    ``part_*``, ``scan_out[1:0]``                      out  clk_pix   4.5, 0     4.5, 0      3.58
ring     ``ring_in``, ``ring_shift``, ``rst_ring_n``,       in   clk_ring  16, 0      16, 0       23.75
         ``scan_in[2]``
ring     ``ring_out``, ``scan_out[2]``                      out  clk_ring  16, 0      16, 0       23.75
=======  =================================================  ===  ========  =========  ==========  ==========

The delays are in nanoseconds. In ``shift`` both clocks run at 40 ns with the
same delays, and ``scan_en`` and ``test_mode`` are held high by case analysis.
The slice reads neither ``test_mode`` nor ``col_last``, which keep their
budgets as pins only. Every minimum delay is 0, so the slice's hold checks
assume that the top's clock-to-output and wire cover the time by which the
top's register clock may run ahead of the slice's registers.

The delays count from the mean clock arrival at the slice's own registers
(``at_mean_arrival`` in the SDC), not from its clock pins. The top builds its
tree to the internal latency that the slice's timing views carry and
delivers each slice clock pin so that the slice's registers fall inside the
common window. The figures below are at the slow corner.

==========  ============  ================  =================  =================
Clock pin   Planned       Top's tree        Pin to registers   Routed
==========  ============  ================  =================  =================
clk_pix     about 1.6 ns  1.241 ns          1.49 to 1.81 ns    1.332 to 1.411 ns
clk_ring    not planned   1.299 ns          1.10 to 1.30 ns    not measured
==========  ============  ================  =================  =================

The top's tree column is the latency from the top's clock port to the slice
pins that the top's clock-tree step builds to, on nominal delays and
placement-estimated wires. The pin to registers column is the range that the
slice's slow timing view carries. The routed column is the late latency with
derates at the four slices' first clock pins, from the clock report of both
routed levels timed flat (``make clock-report``).

Each budget is checked twice. The slice's own sign-off reads ``func.sdc``
and ``shift.sdc``, checks their delays against the port entries of its
configuration, which carry the figures of the table, and times every pin
path in both modes at slow, typical and fast. The flat timing of both levels
(``make flat-timing``) then times each boundary path whole, from the top's
register through the spine to the slice's register, with both levels'
netlists and parasitics, in both modes at slow and fast.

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

Test plan
~~~~~~~~~

Every run of the testbench compares each output beat with the bench's model of
the interface document, and checks ``m_axis_tdata[15:12]`` in every cycle,
``ring_dout`` against the ring contents that the bench tracks and
``ring_busy`` against the commit handshake. From release 1.4 the bench also
holds each fall of ``ring_busy`` that no reset disturbs to the sixth to
eighth ``clk_ring`` edge after the load that its model gives. The sign-off
mutant check repeats the runs on each mutant.

The mutants below survive that check. None of them changes anything that the
interface document defines, under any stream, ring traffic or reset sequence
that it allows, so a test that caught them would have to follow the RTL rather
than the interface. They stay as survivors within the mutant bars.

.. list-table::
   :header-rows: 1
   :widths: 8 30 62

   * - Level
     - Mutant
     - Why no port shows it
   * - top
     - ``u_slice3.u_config.active_q`` never reset
     - The slice tables are used only while ``bypass`` is 0. ``bypass``
       leaves its reset value only at a load, which copies all four slices
       from the still ring two cycles later. A stale table reaches the weight
       registers at the slice clock edge that follows a pixel reset, and from
       there only ``m_axis_tdata`` in cycles with ``m_axis_tvalid`` low, which
       the interface leaves open.
   * - top
     - ``u_ring_ctrl.u_config.cfg_load`` never reset
     - The flop then follows the load condition during a pixel reset, while
       the slices' ``cfg_load`` pin registers are held in reset. What remains
       is a slice load one cycle ahead of the top's, from a ring that
       ``ring_busy`` holds still, or a slice load after a commit that a ring
       reset cancelled. In the second case the top stays in bypass, and the
       next load overwrites the slices.
   * - top
     - ``u_slice2.index_q`` never reset
     - The register holds the tied ``slice_index``. Its reset value could
       matter only at the first slice clock edge after a pixel reset, when the
       window is still clear, so every candidate row that it selects is zero.
   * - top
     - ``u_column_head.col_valid`` never reset
     - The flop takes the cleared ``send_2`` at the first clock edge of a
       pixel reset. Until then every flop that reads ``col_valid``, in the
       merge and in the slices, is held in reset as well.
   * - top
     - ``u_ring_ctrl.u_ring_port.shift_port`` never reset
     - A shift is passed on only while ``ring_busy`` is low. ``ring_busy`` is
       set by the ring reset and falls no earlier than the first ring edge
       after the release, at which ``shift_port`` samples ``ring_shift`` again.
   * - top
     - ``u_line_memory.read_issued[0]`` stuck at 1
     - Bank 0's capture register then loads at every edge, not only at the
       edge after a read. The SRAM's read data change only on a read, so the
       extra loads take the value that the register already holds.
   * - top, release 1.4's draw
     - ``u_slice2.run_q`` stuck at 1 at the enable of the slice's root gate
     - The slice's clock then runs in every cycle. The top lowers
       ``slice_run`` only after the line's last ``part_valid``, when the pin
       registers behind the gate already hold no column or flush step, and
       every register behind the gate that keeps state changes only on a
       step. The open gate therefore loads the same values again, and only
       the power differs.
   * - slice
     - ``u_window.pick_newest_q``: ``flush`` stuck at 1 in
       ``flush && flush_index == 3'd1``
     - ``flush_index_q`` is cleared by every column step and counts the flush
       steps, which always come as five in a row. It equals 1 only on the
       second flush step, where ``flush`` is high anyway.
   * - slice
     - ``result_q`` never reset
     - The root gate is open during a pixel reset and the column pin registers
       are held at zero, so the register shifts in zeros. Eight edges clear it,
       and the minimum reset of 80 ns gives at least nine. ``part_valid`` is
       held in reset meanwhile.
   * - slice
     - ``run_q`` never reset
     - The flop then follows ``slice_run``, which is low during a pixel reset,
       and closes the root gate. Every flop behind the gate has an
       asynchronous reset of its own. The slice clock edge at the release,
       which the mutant drops, only moves ``index_q`` to the tied index, as the
       first edge of the next run does while the window is still clear. The
       reset value of 1 matters only to a two-state simulation that starts
       with the reset already low, as the RTL notes.
   * - slice
     - ``part_valid`` never reset
     - At the top ``part_valid`` feeds only the merge's alignment assertion,
       which is off during reset. The flop clears at the first edge of a pixel
       reset in any case, because ``result_q`` is held at zero.
   * - slice
     - ``flush_index_q``: bit 2 of ``flush_index_q + 3'd1`` stuck at 0
     - The count runs 0, 1, 2, 3, 0 over the five flush steps instead of 0 to
       4. The window decodes only the values 1 and 3 and bit 0, so the fifth
       step picks the same source. After it the count differs, but no flush
       step follows before the next column step clears it.
   * - slice
     - ``count_q``: ``step`` stuck at 1 as the update condition
     - Column and flush steps come in one unbroken run for each line, longer
       than the six steps at which the count saturates. The count differs only
       in the idle cycles after a pixel reset, where the position stays below
       3 until ``col_first`` of the first column step forces it to 0, so
       neither the left-edge load nor the history flag is raised.
