Top: first route, hold ECO and first whole sign-off run
=======================================================

The top was built from the flow of commit ``aa4eac5`` with ``make final-top``
(eight threads): clock tree, global route with the 140 um spine, detailed
route, fill, the hold ECO and GDS, then ``signoff run signoff/nlm_top.toml -j
8 --out build/signoff/nlm_top`` against the slice's passing run in
``build/signoff/nlm_slice``.

The detailed router needed 9.5 minutes and ended clean::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.

With extracted parasitics the routed top missed hold at 124 endpoints, worst
-0.335 ns. The ECO stage (the slice's, sourced by ``flow/nlm_top/eco.tcl``)
added 46 delay cells and rerouted their nets in four passes::

    worst slack min -0.335
    [INFO RSZ-0046] Found 124 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 46 hold buffers.

The flow's own corner report on the final database then gives no setup or
hold miss at slow and fast. Its clock report, with the slices' internal
latency taken from their views, gives the following for ``clk_pix``.

===============================  =============  ==============
Figure (slow corner)             clock tree     final database
===============================  =============  ==============
insertion, nominal (ns)          3.071          2.872
insertion, with derates (ns)     3.224          3.016
window of all sinks (ns)         not listed     0.810
skew with derates (ns)           0.588          1.015
hold cells, share of top area    2.55%          3.48%
===============================  =============  ==============

The tree was balanced on placement estimates, which make the long spine
branches slower than extraction does. After routing the ring configuration
registers arrive at 2.06 ns and the registers of three capture banks at
about 2.23 ns, while the slices' flops reach 2.87 ns. The slices' own spread
of 0.32 ns nearly fills the plan's 0.35 ns window, so the skew limit needs a
narrower slice tree as well as a top tree balanced to extracted delays.

The sign-off run found these misses (each is a row of ``signoff/pending``):

- The final netlist declares ``channel_0`` both as a wire and as a cell
  (the buffer that the global-route hook puts at the channel's south end and
  its net had one name), so Yosys stopped and rtl, structure, equiv,
  crossings, gatesim on the final netlist, power and IR could not run. The
  hook now names the buffer ``channel_N_buffer``.
- 194 of 12,032 loaded nets have no or partial parasitics, among them the
  ``clk_pix`` trunk and spine nets. The SPEF's name map holds 280 names
  twice, once for a cell and once for a net: the clock-tree hook named each
  buffer's output net after the buffer. The hook now appends ``_net``; the
  changed tree was rebuilt through the clock-tree stage only.
- Setup at slow in ``func``: -1.522 ns from ``u_stream_in.step_column[4]`` to
  the configuration clock gate, 51 endpoints. The flow's report did not show
  it, so the missing parasitics are suspected first.
- Slew (3.656 ns against 2.507 on the divider), capacitance (469.5 fF against
  300 on ``u_line_memory.word_pixel[2]``) and a fanout of 16 on two spine
  buffers of the datapath gate.

Lock, design, bench, coverage, mutants, size, placement, grid, macros,
routing, antenna, DRC (1,036 s), LVS, corners, clocks, sdc, constrained,
exceptions, levels and goals passed; most of them failed the run only on
their stale pending rows, which are now removed. The run ended::

    SIGNOFF FAIL nlm_top (not signed off): 6 passed; failed: size, placement, macros, grid, routing, antenna, drc, lvs, corners, clocks, sdc, constrained, exceptions, levels; open: gatesim, equiv, rtl, structure, crossings, power, ir, parasitics, slack, electrical, record

The top was not recorded with ``--record``, so the record check stays open. ``make floorplan-final`` on the routed top measured the
channel between slices 2 and 3 at 40.32 um against 40; the floorplan now
rounds the channel down to 39.84 um, checked on the new floorplan only.

With the renamed nets and the new slice pitch the top was rebuilt through
the clock tree (``make cts-top``): no setup or hold miss at slow and fast on
placement estimates, 298 hold cells (2.42% of the top's cell area), and
0.607 ns of ``clk_pix`` skew with derates on those estimates. It has not been
routed.
