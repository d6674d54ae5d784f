Tongatapu-NLM interface
=======================

Tongatapu-NLM filters 12-bit luma with a non-local-means filter over a 5x5
search window and 3x3 patches. Pixels arrive on an AXI4-Stream slave port at
one pixel per cycle of ``clk_pix`` and leave on a master port at the same rate.
A register ring on ``clk_ring`` carries the filter strength, the weight tables,
the frame height, the bypass control and the error status.

This document states what is seen at the ports of ``nlm_top`` and of the
hardened partition ``nlm_slice``. It is written to be verified from. All cycle
counts are rising edges of ``clk_pix`` unless ``clk_ring`` is named.

Top-level ports
---------------

=================  =====  =====  ==========================================================
Port               Dir    Width  Function
=================  =====  =====  ==========================================================
``clk_pix``        in     1      pixel clock, 120 MHz
``rst_pix_n``      in     1      pixel-domain reset, active low
``s_axis_tdata``   in     16     luma in bits 11:0; bits 15:12 are ignored
``s_axis_tvalid``  in     1      beat valid; there is no ``tready``
``s_axis_tuser``   in     1      start of frame, on the first beat of a frame
``s_axis_tlast``   in     1      end of line, on the last beat of a line
``m_axis_tdata``   out    16     filtered luma in bits 11:0; bits 15:12 are zero
``m_axis_tvalid``  out    1      beat valid; the receiver cannot stall the block
``m_axis_tuser``   out    1      start of frame, on output pixel (0, 0)
``m_axis_tlast``   out    1      end of line
``clk_ring``       in     1      register ring clock, 25 MHz, asynchronous to ``clk_pix``
``rst_ring_n``     in     1      ring-domain reset, active low
``ring_din``       in     1      ring serial data in
``ring_shift``     in     1      shift the ring by one place
``ring_commit``    in     1      hand the ring contents to the pixel domain
``ring_dout``      out    1      ring serial data out
``ring_busy``      out    1      a commit is in progress
``scan_en``        in     1      scan shift enable
``test_mode``      in     1      test mode (clock gates open, resets from the pins)
``scan_in``        in     10     scan chain inputs
``scan_out``       out    10     scan chain outputs
=================  =====  =====  ==========================================================

Every input and output of the pixel and ring interfaces is registered at the
port. ``scan_en`` and ``test_mode`` must be low in functional operation.

Pixel stream
------------

Frames
~~~~~~

A frame is a sequence of lines. Its first beat carries ``tuser``. Each line is
gap-free: ``s_axis_tvalid`` is high in every cycle from the first beat of the
line up to and including the beat that carries ``tlast``. The first line of a
frame sets the frame width W, which must lie between 4 and 1,920 pixels. Every
other line of the frame must have exactly W beats. The frame height H is not
carried by the stream. It is the ring setting ``frame_height`` that is active
when the frame's ``tuser`` beat is accepted.

Pixel (x, y) is the beat of column x in line y, counted from 0.

Blanking
~~~~~~~~

Between the ``tlast`` beat of a line and the first beat of the next line of the
same frame there must be at least 8 cycles with ``s_axis_tvalid`` low. If the
``tlast`` beat is accepted at edge n, the next line can start at edge n + 9 at
the earliest.

After line H - 1 the block produces the last three output rows by itself from
the line memory (the flush lines, below). The next frame's ``tuser`` beat must
come at least 3W + 52 cycles after the ``tlast`` beat of line H - 1, which is
the minimum vertical blanking. For W = 1,920 that is 5,812 cycles, or a little
over three lines of 1,928 cycles.

Output
~~~~~~

For every accepted frame of width W and height H the block sends H lines of W
beats each. The output stream has the same shape as a legal input stream:
``m_axis_tuser`` is high on pixel (0, 0), ``m_axis_tlast`` on pixel (W - 1, y)
of every line, and the beats of one line leave in consecutive cycles.

Filter function
---------------

Borders
~~~~~~~

Pixel coordinates outside the frame are mirrored about the border pixel, the
border pixel itself not repeated::

    mirror(i, N) = -i            for i < 0
                   2N - 2 - i    for i >= N
                   i             otherwise

p(x, y) below always means p(mirror(x, W), mirror(y, H)). Because
W and H are at least 4 and every offset below reaches at most three pixels,
one reflection is enough.

Weights
~~~~~~~

The 24 offsets (dx, dy) of the 5x5 search window, without (0, 0), are numbered
o = 0 to 23 in raster order with dy outer and dx inner, both running from -2
to 2. Offset 0 is (-2, -2), offset 11 is (-1, 0), offset 12 is (1, 0) and
offset 23 is (2, 2).

For output pixel (x, y) and offset o with displacement (dx, dy):

.. code-block:: text

    e(i, j)  = min(|p(x+i, y+j) - p(x+dx+i, y+dy+j)|, 2^DIST_BITS - 1)
    D        = sum of e(i, j)^2 over i, j in {-1, 0, 1}
    idx      = min(255, (D * strength) >> 10)
    seg      = idx >> 4
    frac     = idx & 15
    w        = max(0, start[seg] - ((slope[seg] * frac) >> 4))

``strength``, ``start[0..15]`` and ``slope[0..15]`` are unsigned 8-bit ring
settings. The table belongs to the slice that computes the offset, so each
slice's table is loaded separately (normally with the same values).
``DIST_BITS`` is 6 in this release.

Result
~~~~~~

.. code-block:: text

    wc  = max(1, max over the 24 offsets of w)
    S   = sum over the 24 offsets of w * p(x+dx, y+dy)  +  wc * p(x, y)
    T   = sum over the 24 offsets of w                  +  wc
    out = floor((S + floor(T / 2)) / T)

``out`` is the rounded weighted mean, between 0 and 4,095. S fits in 25 bits
and T in 13 bits.

With the reset configuration (strength 0, every table entry 0), every w is 0,
wc is 1 and the output equals the input pixel.

Bypass
~~~~~~

While ``bypass`` is 1, and after a load that switches it off up to the next
``tuser`` beat (*Commit*), every accepted beat is passed to the output unchanged
(``tdata[11:0]``, ``tuser``, ``tlast``, with ``tdata[15:12]`` zero), exactly
2 cycles later: a beat accepted at edge n is presented for the receiver's
edge n + 2. No stream check is made, the frame height is not used and no error
flag is set. The line memory and the slices are idle and their clocks are
gated.

Timing
------

Latency
~~~~~~~

Let v(x, r) be the edge at which the beat of column x of input line r is
accepted. Columns beyond the end of a line are given virtual beats that follow
the line's last beat at one per cycle: v(x, r) = v(W - 1, r) + x - (W - 1)
for x >= W. The flush lines below give virtual beats for lines H to H + 2.

Output pixel (x, y) is presented so that the receiver takes it at edge
v(x + 3, y + 3) + 24.

The specification's latency limit of 30 cycles is counted from the last real
or flush beat that the output depends on, ref(x, y) = v(min(x + 3, W - 1),
y + 3). The latency out - ref is 24 cycles for x <= W - 4, and 25, 26 and
27 cycles for the last three pixels of a line. The worst case is 27.

Flush lines
~~~~~~~~~~~

When the ``tlast`` beat of line H - 1 is accepted at edge n, the block runs
three flush lines that stand for input lines H, H + 1 and H + 2. Flush line k
has W virtual beats at edges n + 9 + k(W + 8) + x for x = 0 to W - 1, so that
each behaves like a real line after the minimum horizontal blanking. The last
output beat of the frame, pixel (W - 1, H - 1), is taken at edge n + 3W + 51.
The frame ends with that beat.

Throughput
~~~~~~~~~~

At one pixel per cycle the block filters 120 Mpixel/s. A 1080p50 stream with
reduced blanking (2,080 by 1,111 cycles at 115.5 MHz, 1,920 by 1,080 active)
runs at 120 MHz with longer blanking, which the block accepts.

Stream errors
-------------

The block checks the stream while it is filtering (``bypass`` is 0). Each check
sets a sticky flag in the status (see the ring map). The first error ends the
frame. The errors are:

==========  =================================================================================
Flag        Condition
==========  =================================================================================
``gap``     ``tvalid`` is low in a cycle inside a line, after its first beat and before ``tlast``
``width``   the first line ends (``tlast``) with fewer than 4 beats; or a later line ends
            before W beats
``long``    beat 1,919 of the first line comes without ``tlast``; or beat W - 1 of a later
            line comes without ``tlast``
``user``    a beat inside a line, other than its first beat, carries ``tuser``
``height``  a beat with ``tuser`` starts a line before line H; or any beat arrives after
            the ``tlast`` of line H - 1 and no later than the edge of the frame's last
            output beat (n + 3W + 51)
``blank``   a beat starts one of lines 1 to H - 1 fewer than 9 cycles after the previous
            ``tlast`` beat
==========  =================================================================================

The rule for beat W - 1 of a later line holds from release 1.3. Up to
release 1.2 that beat set ``width``. The outcome of the error is the same in
both releases.

A beat that starts one of lines 1 to H - 1 fewer than 9 cycles after ``tlast``
and carries ``tuser`` sets both ``blank`` and ``height``. Every other error sets
exactly one flag: a beat after the ``tlast`` of line H - 1 sets only
``height``, with or without ``tuser``, however soon it comes, and a beat
inside a line that carries ``tuser`` sets only ``user``, whatever else it
carries.

Outcome
~~~~~~~

The error happens at edge n_e: the edge of the offending beat, or of the
missing beat for ``gap``. The block then completes the output line in
progress, if any, and sends nothing more until a new frame starts:

* Error inside input line r (``gap``, ``width``, ``long``, ``user``). Let m be
  the first column of line r that the error leaves missing: the column of the
  missing or offending beat for ``gap`` and ``user``, the column after the
  ``tlast`` beat for a short line, and none for ``long``. Columns m to W - 1
  of line r receive virtual beats that continue the line at one per cycle,
  v(x, r) = v(m - 1, r) + x - (m - 1), with the pixel value p(x, r - 2). If
  r >= 3, output line r - 3 is then sent whole, with the usual timing, and
  ends with ``tlast``. If r < 3 no output line is in progress and nothing is
  sent. Output line r - 4, if its last beats are still in the pipeline,
  leaves as usual before it.
* Error between two lines (``blank`` or ``height`` before line r starts, with
  r <= H - 1). Line r is not started. Output line r - 4, if r >= 4, was
  already complete in the pipeline and leaves as usual.
* Error after line H - 1 (``height`` during the flush lines). A flush line
  that has started runs to its end and its output line is sent whole. No
  further flush line starts. If every flush line had already run, the frame
  ends normally.

Pixels of the beats accepted before the error are used. The beat at n_e is
used only when it ends a short line, or for ``long``, where it is the last
pixel of the line.

After an error the input is ignored, ``tuser`` included, until the cycle after
the last output beat still due at n_e has been taken (the completed line, or
line r - 4 still leaving after an error between lines), or the cycle after n_e
if no output beat is due. The first beat with ``tuser`` after that
starts a new frame. No error is flagged while the input is ignored.

Idle input
~~~~~~~~~~

After a pixel reset, after a frame has ended and after an error, the block
waits for a beat with ``tuser``. Beats without ``tuser`` are dropped without an
error, except after a load that switches filtering on, where they pass
(*Commit*).

Register ring
-------------

Structure
~~~~~~~~~

The ring is one shift register of 1,082 stages R[0] to R[1081]. R[0] is next to
``ring_din`` and R[1081] is the last stage before ``ring_dout``. It holds the
top's segment (18 stages), then the segments of slices 0 to 3 (266 stages
each). Every ring stage is a register on ``clk_ring`` without a reset, so the
ring's contents after power-up and after a reset are undefined until written.

========  ==========================  =====================================================
Stages    Field                       Function
========  ==========================  =====================================================
0         ``bypass``                  1 passes the stream through unfiltered
1-11      ``frame_height``            frame height H, bit 0 in stage 1 (values below 4 act as 4)
12        ``status_gap``              status (read): see stream errors
13        ``status_width``            status (read)
14        ``status_long``             status (read)
15        ``status_user``             status (read)
16        ``status_height``           status (read)
17        ``status_blank``            status (read)
18-283    slice 0 segment             see below
284-549   slice 1 segment
550-815   slice 2 segment
816-1081  slice 3 segment
========  ==========================  =====================================================

Stage i of slice k's segment is R[18 + 266k + i]:

=========================  ====================  ===========================================
Segment stage              Field                 Function
=========================  ====================  ===========================================
0                          none                  input pin register of the slice
1-8                        ``strength``          bit 0 in stage 1
9 + 16j to 16 + 16j        ``start[j]``          j = 0 to 15, bit 0 first
17 + 16j to 24 + 16j       ``slope[j]``          j = 0 to 15, bit 0 first
265                        none                  output pin register of the slice
=========================  ====================  ===========================================

The two pin stages of each segment carry data like any other stage and have no
other function.

Shifting
~~~~~~~~

``ring_din``, ``ring_shift`` and ``ring_commit`` are sampled on rising edges of
``clk_ring``. A shift is accepted at edge t when ``ring_shift`` is high at t,
the ring is not busy and the ring domain is not in reset. Every accepted shift
moves every stage by one place, R[0] taking the ``ring_din`` value sampled at
t. The move itself happens at edge t + 2 in every segment.

To write the ring, the host presents the value for R[1081] first and the value
for R[0] last, on 1,082 accepted shifts.

``ring_dout`` shows R[1081] three edges late. For a run of shifts accepted at
edges t0 to t0 + 1081, the value that R[1081 - i] held before the run is on
``ring_dout`` when the host samples it at edge t0 + i + 3. A host that reads
and writes in one pass therefore samples ``ring_dout`` three edges after each
shift, and keeps the clock running for three edges after the last one.

Commit
~~~~~~

A commit is accepted at edge t when ``ring_commit`` is high at t, the ring is
not busy and the ring domain is not in reset. A shift accepted at the same edge
is done first. From edge t + 1, ``ring_busy`` is high and the ring ignores
``ring_shift`` and ``ring_commit``. Note that ``ring_busy`` is first seen high at
edge t + 2, so a host that samples it at edge t + 1 still sees it low; a shift
or commit at that edge is ignored all the same.

The ring domain then raises a request to the pixel domain at edge t + 3,
after the last shift has moved every segment. The pixel domain takes the request
through a two-stage synchroniser and performs the load:

* The load happens at the first pixel-clock edge at which the request is seen
  and the pipeline is at a frame boundary. While filtering, that is the idle
  state: no frame in progress, no output beat in flight and no ``tuser`` beat
  held in the input register, other than one that is ignored or ends its
  frame at once with an error. In bypass, and while beats still pass after a
  load that switched filtering on, it is a cycle in which no beat was
  accepted at the previous edge and no line is open (the last beat passed had
  ``tlast``, or none has passed since the last reset or load). With no
  stream running, as at bring-up, the load therefore happens at once.
* At the load the active configuration of the top (``bypass``,
  ``frame_height``) and of all four slices (``strength``, ``start``,
  ``slope``) is copied from the ring, all in the same frame. The six status
  flags are copied into a hold register and then cleared. The copy holds
  every error whose edge n_e is before the load edge. An error whose edge is
  the load edge itself sets its flag after the clear and is not in the copy.
* The pixel domain then raises its acknowledge. When the ring domain sees it
  (two-stage synchroniser), it loads the hold register into stages 12 to 17
  and lowers its request. The pixel domain lowers its acknowledge when it sees
  the request low, and ``ring_busy`` falls when the ring domain sees the
  acknowledge low: at the sixth ``clk_ring`` edge after the load, or up to two
  edges later where a synchroniser takes an edge more.

A frame is never split between two configurations. A commit whose
``ring_busy`` has fallen before a frame's ``tuser`` beat is in force for that
frame. A commit that reaches the pixel domain while a frame is in progress is
loaded when that frame has ended, so every output beat of the running frame,
the flush lines included, uses the old configuration. If the load and a
``tuser`` beat meet in one cycle, that frame uses the new configuration.

When a load switches filtering on, the block goes on passing beats unchanged,
as in bypass, from the beat accepted at the load edge up to the next beat
with ``tuser``. That beat is not passed and starts the first filtered frame,
so a bypass frame in progress at the load leaves whole. When a load switches
bypass on, the beat accepted at the load edge is the first to pass.

The status read by a host is therefore that of the period before the commit
that loaded it. To read the status, the host commits and, once ``ring_busy``
has fallen, shifts the ring out.

Resets
------

``rst_pix_n`` is asserted asynchronously. ``rst_ring_n`` takes effect at the
first ``clk_ring`` edge r after it falls, in every ring segment at once, so
that no ring clock gate sees its enable change between two edges. Both
resets are released through a two-stage synchroniser in their own domain. Each must be held low for at least 80 ns,
which is two ``clk_ring`` cycles and more than nine ``clk_pix`` cycles, with
both clocks running.

=================  ===================================================================
Reset              Effect
=================  ===================================================================
``rst_pix_n``      The pixel pipeline empties: ``m_axis_tvalid`` goes low at once and no
                   beat is accepted. The active configuration returns to its reset
                   values (``bypass`` 1, ``frame_height`` 1080, ``strength`` 0, every
                   table entry 0). The status flags, the hold register and the pixel
                   side of the handshake clear. The ring keeps its contents.
``rst_ring_n``     From edge r the ring side of the handshake clears: no request, and
                   shifts and commits are ignored. ``ring_busy`` is high during the
                   reset. The ring contents are kept, and the active configuration is
                   unchanged.
=================  ===================================================================

Release
~~~~~~~

If ``rst_pix_n`` rises before clock edge e, the first beat that can be accepted
is the one at edge e + 2 (the synchroniser takes edges e and e + 1). A beat
before that is ignored. With the release close to edge e the synchroniser may
take one edge more. The same holds for ``rst_ring_n`` and the ring ports on
``clk_ring``; ``ring_busy`` falls at edge e + 2 if no acknowledge from an
earlier handshake is still high.

With ``test_mode`` high the synchronisers are bypassed: the internal resets
follow the pins in both directions, and the first beat, shift or commit can be accepted at edge e.

Reset and handshake
~~~~~~~~~~~~~~~~~~~

* A pixel reset while a commit is pending (request high, not yet loaded): the
  load happens as soon as the pixel reset has been released, because the pixel
  domain acts on the level of the request, and the block is idle then.
* A pixel reset after the load, while the acknowledge is high: the acknowledge
  clears, the ring domain sees it low, and the handshake ends. If the ring
  domain had not yet seen the acknowledge, it sees the request loaded again
  after the reset ends, so the configuration loaded is the same.
* A ring reset while a commit is pending: the request clears. If the pixel
  domain has not yet loaded, the commit is cancelled and the active
  configuration stays as it was. If it has, the configuration stays loaded and
  the status copied into the hold register is not put into the ring.
  ``ring_busy`` stays high after the ring reset until the pixel domain's
  acknowledge is seen low.
* Both resets together clear both sides; no load happens.
* A shift or commit accepted at edge r - 1 or r is dropped in every segment.
  A shift accepted at r - 2 or earlier moves every segment at its edge t + 2.
  Either way the ring stays aligned, whatever the phase of the reset.
* The pending load after a pixel reset happens at edge e + 2 of the release.
* Two races between the clocks have either outcome. A pixel reset in the two
  ring cycles after the acknowledge rises leaves in stages 12 to 17 either
  the copy or zeros, bit by bit. A ring reset in the two pixel cycles after
  the request rises may or may not let the load happen.

Hardened partition ``nlm_slice``
--------------------------------

The top contains four copies of ``nlm_slice``, ``u_slice0`` to ``u_slice3``.
The slice's ports are registered at its pins on both sides.

=================  =====  =====  ========================================================
Port               Dir    Width  Function
=================  =====  =====  ========================================================
``clk_pix``        in     1      pixel clock
``clk_ring``       in     1      ring clock
``rst_pix_n``      in     1      pixel reset, already synchronised by the top
``rst_ring_n``     in     1      ring reset, already synchronised by the top
``slice_index``    in     2      tied to k at the top; selects offsets 6k to 6k + 5
``slice_run``      in     1      root clock-gate enable
``col_data``       in     84     seven 12-bit rows y - 3 to y + 3, row y - 3 in bits 11:0
``col_valid``      in     1      column step
``col_first``      in     1      with ``col_valid``: column 0 of a line; low on every
                                 flush step
``col_last``       in     1      with ``col_valid``: column W - 1 of a line
``col_flush``      in     1      flush step after the last column (``col_valid`` low)
``part_wsum``      out    23     sum over the slice's six offsets of w * p(x + dx, y + dy)
``part_wtot``      out    11     sum of the six weights
``part_wmax``      out    8      largest of the six weights
``part_valid``     out    1      partial result valid
``cfg_load``       in     1      one-cycle load of the active configuration from the ring
``ring_in``        in     1      ring data from the previous segment
``ring_shift``     in     1      accepted shift, already delayed by the top's ring port
``ring_out``       out    1      ring data to the next segment
``scan_en``        in     1      scan shift enable, also the clock gates' test enable
``test_mode``      in     1      test mode
``scan_in``        in     3      chains 0 and 1 on ``clk_pix``, chain 2 on ``clk_ring``
``scan_out``       out    3
=================  =====  =====  ========================================================

Column stream
~~~~~~~~~~~~~

For output row y the top sends one step per column x = 0 to W - 1
(``col_valid`` high, ``col_first`` on column 0, ``col_last`` on column W - 1),
in consecutive cycles, followed at once by exactly five ``col_flush`` steps in
consecutive cycles. The top has already mirrored the rows at the top and bottom
borders. The next line's first step follows the fifth flush step after at least
three idle cycles. The slice mirrors columns at the left and right borders
itself. ``col_data`` is ignored on flush steps.

Partial results
~~~~~~~~~~~~~~~

The slice sends W partial results per line, for x = 0 to W - 1, in
consecutive cycles. The result for x is computed from the step that carries
column x + 3, or flush step x + 3 - W when x + 3 >= W. If that step is sampled
by the slice's input pin registers at edge m, the result is in the slice's
output registers after edge m + 11, so the top samples it at edge m + 12.
``part_valid`` is high exactly in those cycles.

The slice's six offsets are o = 6k + j, j = 0 to 5, for ``slice_index`` k.
``part_wsum``, ``part_wtot`` and ``part_wmax`` are the sums and the maximum over
those six of the quantities in "Filter function" above.

Configuration and ring
~~~~~~~~~~~~~~~~~~~~~~

The slice's ring segment is its 266 stages. When ``ring_shift`` is sampled high
at edge t by its pin register, every stage of the segment moves at edge t + 1,
stage 0 taking ``ring_in`` and ``ring_out`` showing stage 265. A ``cfg_load``
sampled high by the slice's pin register at edge m copies ``strength``,
``start`` and ``slope`` from the segment to the active configuration at edge
m + 1. The top raises ``cfg_load`` only while no column or flush step is in
flight. The active configuration resets to zero with ``rst_pix_n``. The reset
also clears ``part_valid`` at once, and steps in flight give no result.

The pin registers for ``slice_run`` and ``cfg_load``, the active configuration
and the ``part_valid`` register are clocked ahead of the root clock gate, so a
gated slice still takes a load and ``part_valid`` is low while it is gated. The
top raises ``slice_run`` at least two cycles before the first column step of a
line and lowers it only after the line's last ``part_valid``.

Scan and test
-------------

Every flop is a scan flop. The top has ten chains: chains 0 to 7 run through
slice chains (chain 2k and 2k + 1 through slice k's chains 0 and 1), chain 8
holds the top's pixel-clock flops, and chain 9 holds the ring-clock flops:
from ``scan_in[9]`` through the ring chains of slices 0 to 3 in order, then
through the top's ring-clock flops to ``scan_out[9]``. No chain mixes the
clocks. The SRAMs
are outside the chains. While ``scan_en`` is high every clock gate is open.
With ``test_mode`` high the internal resets follow the reset pins directly.
