Design review
=============

The plan was reviewed before design work against the requirements, by working
concrete cases through it. A second reading of the plan added five cases
(R2-1 to R2-5). Each row gives the failing case, its severity, the fix taken
into the specification and the test or run that covers it. A cover marked
*planned* has not run yet.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Case
     - Failing case
     - Severity
     - Fix
     - Cover
   * - DR-1
     - A 16x8 frame: after the ``tlast`` of row 7 the block cannot tell a row 8
       from the next frame, so rows 5 to 7 are lost and every frame flags an
       error.
     - high
     - The frame height is a ring setting. Flush lines start after the
       ``tlast`` of line H - 1. A frame of another height is a stream error.
     - bench run ``frames`` (heights back to back at the minimum vertical
       blanking), run ``errors_frame`` (a line short, a line long)
   * - DR-2
     - After reset the slices are gated, so a commit with no frame running
       raises ``cfg_load`` while the slice's pin register gets no edge, and
       ``part_valid`` can stay high through blanking.
     - high
     - The ``slice_run`` and ``cfg_load`` pin registers, the active
       configuration and ``part_valid`` are clocked ahead of the root gate.
       ``slice_run`` rises two cycles before the first column and falls after
       the last ``part_valid``.
     - bench run ``ring`` (commits in bypass and in vertical blanking, next
       frame checked); gate-level runs from random starts and all ones in the
       slice's whole sign-off run (``runs/nlm_slice_second_route``)
   * - DR-3
     - W = 16: the vertical sum of column 16 needs mirrored columns 12 and
       13, which are gone if flush steps shift the window.
     - medium
     - Five flush steps after each line with the window held; minimum
       horizontal blanking of 8 cycles.
     - bench run ``frames`` and vector cases (an edge in the last four
       columns at the minimum blanking)
   * - DR-4
     - A gap of seven cycles inside a line delays an output to 31 cycles; the
       last three pixels wait for the flush steps.
     - medium
     - Lines are gap-free and a gap is a stream error. Latency is counted from
       the last beat that the output depends on: 24 inside the frame, 27 at
       the end of a line.
     - latency checked on every output beat in every run; run
       ``errors_line`` (a gap)
   * - DR-5
     - ``tuser`` at column 500 of a line: part of an output line has left and
       the rest never comes, so the tone-mapping stage gets a line without
       ``tlast``.
     - medium
     - The output line in progress is completed to the frame width from the
       line memory and closed with ``tlast``; the block then waits for a new
       frame.
     - bench run ``errors_line`` (every error inside a line, every output line
       checked for width and ``tlast``)
   * - DR-6
     - A pixel reset during a pending commit either loads at once, breaking
       the default, or leaves ``ring_busy`` high for ever.
     - medium
     - The pixel side acts on the request level; a pending commit loads when
       the pixel reset ends. Each reset lasts at least 80 ns.
     - bench run ``reset_both`` (a pixel reset in each cycle of the
       handshake)
   * - DR-7
     - The host shifts one ring edge after a commit while a slice is still
       taking its table; the status was loaded by a ring enable straight from
       pixel-domain flops.
     - medium
     - The ring ignores shifts and commits from the commit edge until the
       handshake ends. The status is copied into a hold register at the
       acknowledge and loaded into the ring when the synchronised
       acknowledge rises.
     - bench run ``ring`` (a shift right after a commit); sign-off crossings
       check at the top: passed (``runs/nlm_top_signoff``)
   * - DR-8
     - With the SRAM clock 0.3 ns early, a lower-row SRAM against a slice 0
       flop gives 0.88 ns of skew; without it the SRAM inputs need two delay
       cells each.
     - high
     - Every sink within a nominal 0.35 ns window, SRAM clock pins at its early
       end and their input registers at its late end, the lower row fed from
       the spine centre, one delay cell per SRAM input net.
     - hold-buffer share from the routed databases: 0.58% in the slice and
       2.90% at the top (``make hold-share``, ``runs/nlm_top_signoff``);
       sign-off hold at the SRAM inputs passed; clock report on both routed
       levels: 0.637 ns of skew with derates at slow against 0.6, open
   * - DR-9
     - Metal1 and Metal5 are both horizontal, so Metal5 straps reach only one
       rail in ten; the SRAMs' ``VDD!`` pins miss a Metal5 pitch.
     - high
     - Vertical Metal4 stripes at about 50 um pitch join the slice's rails to
       its Metal5 straps; each SRAM row gets a Metal5 ``VDD`` strap inside the
       ``VDD!`` band.
     - sign-off grid and IR checks: slice passed, 0.12% drop
       (``runs/nlm_slice_signoff``); top grid passed
       and IR passed, 0.217% and 0.214% per rail over both levels
       (``runs/nlm_top_signoff``)
   * - DR-10
     - About 186 signals from the lower SRAM row up a 60 um gap fill 90% of its
       vertical tracks beside the clock trunk.
     - medium
     - The lower banks are selected 2:1 in their band, so 72 bits climb the
       gap, and the gap is 100 um.
     - the top's global-route gap report: 226 nets on 416 vertical tracks
       (54%) beside the upper row (``runs/nlm_top_global_route``)

Second reading
--------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Case
     - Failing case
     - Severity
     - Fix
     - Cover
   * - R2-1
     - The neighbouring stages' trees are balanced to 4.6 ns and this block's to
       about 3.2 ns, so an ``m_axis`` register launches about 1.4 ns before the
       tone-mapping register captures and can break its hold, while sign-off
       times both clocks as one.
     - high
     - The ports are also timed against a virtual neighbour clock with 4.6 ns
       latency; output paths get the delay that hold needs, or the port
       registers a later clock within the window.
     - sign-off on the routed top: output hold +0.028 ns at fast against the
       tone-mapping clock; flat timing of both levels: hold +0.028 ns
       (``runs/nlm_top_signoff``)
   * - R2-2
     - A commit right after the last ring shift: the request reaches the slices
       before their ring registers have moved, so they load a table one bit
       out of place.
     - high
     - The request rises no earlier than the third ring edge after the commit,
       after the last accepted shift has moved every segment.
     - bench run ``ring`` (a shift and a commit at the same edge, a commit one
       edge after the last shift)
   * - R2-3
     - A commit that arrives after the ``tlast`` of line H - 1 loads during the
       flush lines and changes the last rows of the frame.
     - medium
     - A frame is in progress until its last output beat has left. The minimum
       vertical blanking, 3W + 52 cycles, includes the flush lines and the
       pipeline drain.
     - bench run ``ring`` (a commit during the flush lines)
   * - R2-4
     - After an error the block completes a long line from the line memory
       while a new frame starts and needs the same single-port banks.
     - medium
     - After an error the input, ``tuser`` included, is ignored until the
       completed output line has left.
     - bench run ``errors_line`` (a ``tuser`` during the completion)
   * - R2-5
     - The default bypass after a pixel reset depends on a frame height that
       the reset does not define.
     - medium
     - Bypass is a 2-cycle pass-through that uses no height and makes no
       stream check; every active setting has a stated reset value.
     - bench runs ``bypass`` and ``reset_pix``

Release 1.3 change
------------------

The plan of the long flag's change on the metal layers of release 1.2
(specification, *Release 1.3*) was read in the same way before the patch
was written.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Case
     - Failing case
     - Severity
     - Fix
     - Cover
   * - C3-1
     - The changed database goes through release 1.2's final stage, whose ECO
       takes fillers out, builds the ``scan_en`` line, repairs timing and adds
       diodes, so cells are added, moved and resized.
     - high
     - The change's settings leave ``PRE_FINAL_REPORT_TCL`` empty, so only the
       report and the GDS are written from the changed database. The stage
       writes nothing if a cell was added, removed, resized or moved.
     - ``make eco-long-flag-bad`` (a resized and a moved cell, refused);
       sign-off of the change: ``frozen`` and its goals, 0 cells added,
       removed, resized or moved
   * - C3-2
     - The change's sign-off reads release 1.2's RTL and bench, so its
       equivalence, RTL, bench, coverage and mutant checks pass on the
       frozen design and judge nothing of the patch.
     - high
     - make applies the patch to a copy and writes its design description;
       the change's configuration reads that description and the netlist
       synthesised from the copy.
     - ``runs/long_flag_bench`` (the patched bench fails on release 1.2's
       RTL and passes on the copy); sign-off of the change: ``equiv`` and
       ``rtl`` against the copy
   * - C3-3
     - The patch is judged at global route, which reads about 0.6 ns
       pessimistic, against a margin of 0.039 ns, so a patch that meets
       timing is taken for one that misses.
     - medium
     - The stage routes the patch's nets in detail; timing is read with
       parasitics extracted from the routed change.
     - sign-off of the change (``slack``), ``runs/long_flag_eco``
   * - C3-4
     - The spare check holds every spare to its tie and its open output, so
       it fails on the changed top, or passes on it only if its rules are
       loosened for all spares.
     - medium
     - The spare check takes the change's table: used spares are held to
       their new connections, every other spare to the old rules.
     - ``make spares-long-flag-bad`` (the changed top without the table, and
       with a wrong row, refused)
   * - C3-5
     - A commit whose load falls on the error's own edge copies the status
       flags without the error, or with the old flag, so the host reads a
       status that lacks the new ``long``.
     - medium
     - The copy takes the flags and the error pulse together
       (``status_flags | error_set``), and the patch changes both at the
       nets that feed the flags and the copy.
     - bench run ``errors_line`` (a commit pending when the error comes)
