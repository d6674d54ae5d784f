Release 1.4 tests before and after the change
=============================================

Release 1.4 corrects two faults of release 1.3 (specification, *Release 1.4
change*). The tests for both travel in ``eco/load_reset.patch``, with the
model, the bench's own model and the model's tests. Each was run on release
1.4's patched copy (``build/load_reset/src``) and on a copy that holds the
same bench, model and tests with release 1.3's RTL (``design_release13_rtl``
description, and ``make ring-spread-bad``). All runs below are from the
working build of commit ``e54a708`` at four threads, except those of *A
load while beats still pass*, which ran on the bench that the commit adding
that section carries.

A load that switches filtering on
---------------------------------

The ``bypass`` run (``+test=bypass +seed=10``, ``+test=commit_phase`` alone)
writes the ring once with ``bypass`` 0 and ``frame_height`` 12, and then, at
seven phases, resets the pixel domain, sends a bypass frame of 12 lines of
30 beats with 8 idle cycles between lines, and commits so that the request
reaches the pixel domain while line 4 passes. After the minimum vertical
blanking a second frame follows. Every beat of both frames is compared with
the bench's model::

    NOTE commit phase 0: commit 147 cycles after the first beat, request on cycle 12 of a line, load on cycle 31 of line 4, 720 beats compared
    NOTE commit phase 6: commit 174 cycles after the first beat, request on cycle 38 of a line, load on cycle 0 of line 5, 720 beats compared

On release 1.3's RTL the lines after the load are missing::

    fail run/test=bypass,seed=10: BENCH FAIL 1477 mismatches, after: MISMATCH 232711.0 ns (pix edge 27927, ring edge 5819): missing output beat: the beat accepted at edge 27925 passes with data 3513 tuser 0 tlast 0

The model's tests hold the same rule. Seven tests were added to ``Loads``.
With release 1.3's model five of them fail
(``test_beat_at_load_edge_passes``, ``test_bypass_frame_passes_whole``,
``test_load_on_edge_after_tlast_waits``, ``test_load_while_passing``,
``test_passing_ends_at_tuser``), and with release 1.4's model all 75 pass.

A ring reset while a shift moves
--------------------------------

A simulation without delays gives every segment the reset at the same
instant, so it cannot show segments that disagree. ``make ring-spread`` runs
a second bench (``tests/ring_spread_tb.sv`` in the copy, Verilator, kit cell
and SRAM models) in which slice 3 takes the synchronised ring reset 2 ns
later than the top and the other slices. The sign-off's bench may not reach
inside the design, so this bench stands beside it. A check in it fails if
the late copy reaches more than slice 3. Shifts are in flight at edges
r - 2, r - 1 and r while ``rst_ring_n`` falls at seven offsets around a
ring edge, and every stage is then read back. Release 1.4::

    PASS offset -0.2 ns: reset 0.20 ns before edge 5515, 5 shifts moved every segment
    PASS offset 0.5 ns: reset 39.50 ns before edge 6619, 6 shifts moved every segment
    ring_spread_tb: PASS

Release 1.3 (``make ring-spread-bad``, which passes when this fails)::

    FAIL offset -0.2 ns: reset 0.20 ns before edge 5515, where 5 shifts move every segment; places moved beyond that: top -1, slice 0 -1, slice 1 -1, slice 2 -1, slice 3 0 (misaligned)
    FAIL offset 0.5 ns: reset 39.50 ns before edge 6619, where 6 shifts move every segment; places moved beyond that: top -1, slice 0 -1, slice 1 -1, slice 2 -1, slice 3 -1 (aligned)
    ring_spread_tb: FAIL 7 of 7 offsets

At the five offsets before the edge slice 3 moves once more than the other
segments, which is the fault. At the two after it the segments agree but
move one place less than release 1.4's rule gives, because release 1.3 took
the reset at once.

The sign-off bench covers the rule at the ports: ``reset_ring`` and
``reset_both`` sweep the fall of ``rst_ring_n`` over six offsets around a
ring edge with a shift on every edge, and read every stage back. On release
1.3's RTL both fail (3,812 and 430 mismatches), on the rule for a shift at
edge r - 2.

Sign-off checks of the bench
----------------------------

``signoff run signoff/nlm_top_load_reset.toml --only
lock,design,bench,coverage,mutants``:

========================  ============================  ============================
Figure                    release 1.3's RTL             release 1.4
========================  ============================  ============================
bench runs passing        13 of 16                      16 of 16
lines covered                                           99.4%
branches covered                                        99.2%
mutants caught, all                                     28 of 30
mutants caught, control                                 15 of 20
========================  ============================  ============================

The draw differs from release 1.3's, because the RTL changed. The control
survivors are release 1.3's five (``active_q``, ``cfg_load``, ``index_q``,
``col_valid`` and ``shift_port`` never reset, ``read_issued[0]`` stuck at
1, specification, *Test plan*). The new survivor of the full draw holds
slice 2's root clock gate open (``u_slice2.run_q`` stuck at 1 at the gate's
enable), which the specification's *Test plan* lists. No mutant of the draw
fell on the changed lines.

Three faults were put into copies of the changed lines by hand and run on
``bypass``, ``reset_ring`` and ``reset_both``. Each was caught:
``pass_held`` held at 0 (``bypass`` fails), ``passing`` without the
``tuser`` term (all three fail), and the ring synchroniser built without
its timed second stage (``reset_ring`` and ``reset_both`` fail). These
copies were not kept.

A load while beats still pass
-----------------------------

A load while beats still pass after a load that switched filtering on is
timed by the open-line register and the load point that ``passing``
selects. A fault that let either follow ``bypass`` in place of ``passing``
moves such a load by less than a line. The output is the same either way,
since every beat passes, so only the handshake's timing shows it. The
bench of the copy now aims at it in two ways:

* The ring monitor holds each undisturbed fall of ``ring_busy`` to the
  sixth to eighth ``clk_ring`` edge after the load that the bench's model
  gives (interface, *Commit*). Before, it checked only that the model had
  loaded by then.
* The ``bypass`` run ends with a new phase (``+test=passing_load`` alone).
  At six phases it resets the pixel domain and sends a bypass frame of 10
  lines of 64 beats, with 4 idle cycles after beat 31 of each line. A
  first commit loads in line 1 and switches filtering on. The request of a
  second commit, with the same fields, reaches the pixel domain in line 5
  before the idle cycles, in them, after them, on the ``tlast`` beat and in
  the blanking. Both frames' beats are compared, and the second frame is
  filtered.

Both benches, before and now, were built with the sign-off's Verilator
command line on release 1.4's copy and on two copies with a fault put into
``nlm_stream_in.sv`` by hand. On each, the twelve runs of the sign-off's
list were run, and with the bench now also ``passing_load`` (seed 10).
Release 1.4 with the bench now::

    NOTE passing load 0: first load on cycle 69 of line 1, second request on cycle 4 of line 5, its load on cycle 69 of line 5, 1280 beats compared
    NOTE passing load 4: first load on cycle 69 of line 1, second request on cycle 67 of line 5, its load on cycle 69 of line 5, 1280 beats compared
    NOTE passing load 5: first load on cycle 69 of line 1, second request on cycle 70 of line 5, its load on cycle 70 of line 5, 1280 beats compared

==================================================  ==================  ===================
Copy                                                bench before        bench now
==================================================  ==================  ===================
release 1.4                                         12 of 12 pass       13 of 13 pass
load point on ``bypass`` in place of ``passing``    12 of 12 pass       ``bypass`` and
                                                                        ``passing_load`` fail
open-line register cleared on ``bypass`` in place   12 of 12 pass       ``bypass`` and
of ``passing``                                                          ``passing_load`` fail
==================================================  ==================  ===================

With the load point on ``bypass``, phases 0 to 3 fail, three as a fall of
``ring_busy`` before the model's load and one as a fall on the first ring
edge after it, which the new rule of the monitor refuses::

    MISMATCH 101132.8 ns (pix edge 12137, ring edge 2529): ring_busy fell at ring edge 2528, which is edge 1 after the load at pixel edge 12130, not the sixth to eighth

With the open-line register cleared on ``bypass``, phases 0 to 2 fail: the
load falls in the idle cycles inside the line. In both faults a request
that arrives on the ``tlast`` beat or in the blanking loads within two
cycles of the right edge, and the ports' timing cannot tell the two apart.
The faulty copies were not kept.

With the bench now, ``signoff run signoff/nlm_top_load_reset.toml --only
lock,design,bench,coverage,mutants`` (four threads, on the working build)
gave the figures of the table above: 16 of 16 bench runs, 99.4% of lines
and 99.2% of branches, 28 of 30 mutants and 15 of 20 control mutants, with
the same seven survivors. A full sign-off with the release bars on the
working build of commit ``1719ee6``, ``signoff run
signoff/nlm_top_load_reset.toml --release -j 4``, judged release 1.4's
database ``9bd77d4d3f7fe5ed`` and GDS ``4752d212e9890650`` with this bench
(``nlm_top_tb.sv`` of the copy ``28c9cc669fcb5bcd``)::

    SIGNOFF PASS nlm_top_load_reset: 32 passed; not applicable: rebuilt, faults

Its figures equal the recorded ones: setup +0.253 ns, hold +0.010 ns, power
94.039 mW, 120.0 Mpixel/s and a latency of 27 cycles.

Not covered
-----------

A fault that moves a load while beats pass by two pixel cycles or less
escapes: the acknowledge crosses two synchronisers, so the ports place a
load only to within two ring edges. The spread bench runs on RTL only,
since the final netlist is flattened for gate-level simulation.
