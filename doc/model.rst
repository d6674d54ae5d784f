Reference model
===============

The reference model ``model/nlm_model.py`` is a bit-exact Python description
of Tongatapu-NLM as seen at the ports of ``nlm_top`` and ``nlm_slice``. It is
written from the interface specification alone, not from the RTL, and the
self-checking testbench takes its expected results from it. It needs only the
Python standard library and numpy.

Contents
--------

The filter function follows "Filter function" in the interface specification.
``filter_pixel`` computes one output pixel step by step: border mirroring,
the 24 offsets in their numbering, the saturated patch distance at
``DIST_BITS`` (7 by default, 6 and 8 are accepted), the strength scaling, the
piecewise-linear weight with each slice's own table, and the rounded divide.
``slice_partial`` gives ``part_wsum``, ``part_wtot`` and ``part_wmax`` of
slice k, and ``merge`` adds the four partial results and the centre term.
``filter_frame`` computes a whole frame with numpy and is checked against the
pixel-by-pixel functions. ``process_frame`` applies bypass.

``run_stream`` is a cycle-level model of the pixel ports. It takes input beats
as ``(cycle, tdata, tuser, tlast, tvalid)`` and an active configuration, and
returns the output beats with their cycles, the six status flags and a record
of every frame. A cycle is an edge of ``clk_pix``. An input beat's cycle is
the edge at which the block accepts it, and an output beat's cycle is the edge
at which the receiver takes it. The model covers the 24-cycle latency, the
virtual beats past the end of a line, the three flush lines, the minimum
horizontal and vertical blanking, every stream error with its completion line
and ignore window, idle input and bypass. Configuration loads can be given as
a list of ``(cycle, Config)`` pairs, where the cycle is the first at which the
pixel domain sees the commit request. Each load takes place at the next frame
boundary and copies and clears the status flags.

``pack_ring`` returns the 1,082 ring bits of a configuration in shift order,
so the first bit shifted in ends in R[1081], and ``unpack_ring`` reverses it.
The same order is read back on ``ring_dout``.

The model in ``model/`` is that of release 1.2, whose RTL is frozen. Release
1.3 sets ``long`` in place of ``width`` for beat W - 1 of a later line without
``tlast`` (interface specification, *Stream errors*). Its patch
``eco/long_flag.patch`` brings the model, the model's tests and the
testbench to that rule in the copy of the sources that ``make
long-flag-source`` writes to ``build/long_flag/src``. Release 1.4 passes the
stream after a load that switches filtering on up to the next ``tuser`` beat
(interface specification, *Commit*). Its patch ``eco/load_reset.patch``,
applied after release 1.3's by ``make load-reset-source``, does the same in
``build/load_reset/src``.

Running
-------

The tests are in ``tests/test_model.py``. They hold hand-computed cases from
the specification (mirroring, offset numbering, distance saturation, index
and weight clamping, rounding at exact halves, the widths of S and T on
worst-case inputs, the latencies of 24 to 27 cycles, the frame end at
n + 3W + 51, each stream error, configuration loads and the ring map). They
run under either runner from the repository root::

    python3 -m pytest tests -q
    python3 -m unittest discover -s tests

The tests of the later releases' models run in their patched copies::

    python3 -m unittest discover -s build/long_flag/src/tests
    python3 -m unittest discover -s build/load_reset/src/tests

``tests/make_cases.py`` writes the vector files ``tests/cases/<name>.hex``
from the model, and a test fails when a committed file differs from what the
generator writes. After a change to the model or the cases, the files are
written again with::

    python3 tests/make_cases.py

Vector files
------------

Each file holds 16-bit hexadecimal words, one per line, for ``$readmemh``.
Lines starting with ``//`` are comments.

=====================  =======================================================
Words                  Content
=====================  =======================================================
0                      frame width W
1                      frame height H (also the ``frame_height`` setting)
2                      ``bypass``
3 to 134               slice tables 0 to 3, 33 words each: ``strength``,
                       ``start[0..15]``, ``slope[0..15]``
135 to 134 + WH        input pixels in raster order
135 + WH to 134 + 2WH  expected output pixels in raster order
=====================  =======================================================

=================  ========  =================================================
Case               Size      Content
=================  ========  =================================================
``edge_16x8``      16 x 8    noise around a vertical edge in columns 12 to 15,
                             a random table in each slice
``small_4x4``      4 x 4     smallest frame, one exponential table in all slices
``noise_37x11``    37 x 11   strong noise, most distances and indices saturate,
                             some weights clamp at 0
``bypass_8x4``     8 x 4     bypass, with bits 15:12 of the input words set
=================  ========  =================================================

Interpretation
--------------

The model settles the following points, which the interface specification
leaves open, in the most direct reading. The testbench must agree with them or
the specification must be changed.

* After a stream error the input is ignored up to and including the edge of
  the last output beat of the completed line (or the error edge when no line
  is sent). A ``tuser`` beat one edge later starts a new frame.
* During the flush lines, a flush line counts as started when its first
  virtual beat is at or before the error edge.
* A beat that arrives fewer than 9 cycles after the ``tlast`` of line H - 1
  sets ``height`` only, with or without ``tuser``.
* A beat inside a line that carries ``tuser`` sets ``user`` only, even when it
  also carries ``tlast`` or is beat W - 1 or 1,919.
* A load while filtering happens at the first edge after the last output beat
  of the frame. A load in bypass happens at an edge where the previous edge
  accepted no beat and the last beat passed had ``tlast``. A beat accepted at
  the load edge uses the new configuration. In release 1.4's copy, beats pass
  after a load that switches filtering on up to the next ``tuser`` beat, and
  a load in that time waits for a line boundary as in bypass.

Not modelled
------------

The model leaves out both resets and their release timing, the ring shift and
commit handshake on ``clk_ring`` (only the ring image and the pixel-side load
are modelled), the slice's column stream and its pin timing, clock gating and
scan. A frame that waits for a line that never comes stays open, sends the
output lines that are complete, and holds back any pending load.
