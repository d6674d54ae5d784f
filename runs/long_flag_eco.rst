Release 1.3 change on the metal layers
======================================

The long flag's change (specification, *Release 1.3 change*) was made by
``make final-long-flag`` on the working build of release 1.2's flow, whose
top ``6_final.odb`` (first 16 hexadecimal digits of SHA-256
``a81e703a491d8cff``) is the one that the fifth release run signed off, and
signed off by ``signoff run signoff/nlm_top_long_flag.toml --record`` on the
same build (flow of commit ``9788f12``, eight threads). The figures below are
from those runs unless a line names another.

Trials
------

Three versions of the patch were routed and timed on parasitics extracted
from the routed database, as the sign-off extracts them, before the table was
fixed:

=========================================  ===============  ===============================================
Patch                                      Worst setup      Other
=========================================  ===============  ===============================================
release 1.2                                +0.039 ns        --
four cells of c17, ``in_last`` direct      +0.024 ns        ``in_last`` flop drives 359 fF (limit 300)
as above, ``in_last`` through c04's buf_4  +0.263 ns        no slew or load miss
and bit 0 of the comparator through c05
=========================================  ===============  ===============================================

In the first trial the worst path stayed the one of release 1.2, from
``step_column[0]`` through the column comparator and the commit's load into
``status_flags[2]``; the patch's cells join the flags on the other input of
their last gates. It lost 15 ps to the slews and coupling of the new wires
beside it. The flop of ``in_last`` stands 260 um south of cluster c17 and
broke its load limit, so ``in_last`` reaches c17 through the buf_4 of cluster
c04. Bit 0 of the comparator, an ``xor2_1``, drove a 450 um wire alone::

    2  112.2330  0.7126  0.8098  4.0757 ^ u_stream_in.step_column[0]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
    8   57.2061  0.3676  0.5480  4.6237 ^ fanout5169/X (sg13g2_buf_1)
    1  107.3423  1.3872  1.2684  5.8921 ^ _05671_/X (sg13g2_xor2_1)
    1   41.8696  0.5064  0.7893  6.6814 v _05679_/Y (sg13g2_nor3_1)

The buf_4 of cluster c05, beside the ``xor2``, takes that wire, which moves
the worst setup slack of the top to +0.263 ns.

Routing
-------

The stage's log::

    metal_eco: 22 pins moved, 6 nets created, 17 nets touched
    [INFO DRT-0199]   Number of violations = 120.
    [INFO DRT-0199]   Number of violations = 0.
    metal_eco: 35 nets beyond the table's given their start wires back, 5 kept as routed
    [INFO ANT-0002] Found 0 net violations.
    metal_eco: 22 nets with changed wires, 5 of them beyond the table's nets
    metal_eco: 0 cells added
    metal_eco: 0 cells removed
    metal_eco: 0 cells resized
    metal_eco: 0 cells moved

The detailed router reroutes nets that no edit touches. A route of release
1.2's database with no change at all (global route started and ended, then
``detailed_route``) changed the wires of 36 nets. The router's checker finds
60 Metal Spacing items in release 1.2's wiring, every one on a net of the
clock tree's non-default rule (double spacing) beside a rail, a buffer or a
neighbour, which the technology's own rules allow and the sign-off's routing
check passes. The router moves those nets whatever changed. Routing the
change without the clock nets' rule made it worse (83 nets changed), so that
was dropped. The stage instead gives every net beyond the table its release
1.2 wire back, unless that wire comes within 1 um of a wire routed anew: 35
got their wires back, and five stay as routed because the change's nets now
pass where their old wires ran (two leaves and two trunk nets of
``clk_pix``, and ``net4871``). The router's checker then finds 57 of the 60
items of release 1.2 and nothing else. The sign-off counts the same 22 nets
rerouted:

=================================================  ======================================
Nets                                               Why
=================================================  ======================================
``in_last``, ``_00040_``, ``_00041_``,             lose or gain a pin of the table
``_05195_``, ``_00319_``, ``_00257_``,
``status_flags[1]``, ``spare_c04_low_2``,
``spare_c05_low_2``, ``spare_c17_low_0``,
``spare_c17_low_1``
``long_flag_in_last``, ``long_flag_width``,        new
``long_flag_later_n``, ``long_flag_long_old_n``,
``long_flag_long``, ``long_flag_column_0``
``clk_pix_flops_net_spine-1_net``,                 moved aside by the router, kept
``clknet_0_clk_pix_flops_net_band-1_net``,
``clknet_4_8__leaf_...spine-2_net``,
``clknet_4_10__leaf_...spine-2_net``, ``net4871``
=================================================  ======================================

No diode or filler was added, and no net broke the antenna rule, so no
layer jump was needed.

.. image:: nlm_top_long_flag.png

The change's part of the top (``make image-long-flag``, x 860 to 1,820 um,
y 220 to 600 um): cells in grey, with two SRAMs between the
band and the spine, and the wires of the table's nets by layer (Metal2 red,
Metal3 green, Metal4 purple, Metal5 orange). ``in_last`` leaves its flop in
the band (bottom), reaches the buf_4 of c04 and climbs the clock gap to
cluster c17 in the spine (top left). The comparator's bit 0 runs east along
the band from the buf_4 of c05 to its ``nor3``.

Sign-off
--------

``SIGNOFF PASS nlm_top_long_flag: 31 passed; not applicable: rebuilt,
faults, record``. ``frozen`` passed its five items (base layers, ports, pins,
pin order, outline) with ``cells_added``, ``cells_removed``,
``cells_resized`` and ``cells_moved`` at 0 and ``nets_rerouted`` at 22.
``equiv`` and ``rtl`` compared the changed layout with the netlist and RTL of
the patched copy. The bench, gate-level simulation, coverage and mutants ran
on the copy.

The four endpoints that the change feeds (``make endpoints-long-flag``, on
each sign-off run's own parasitics):

======================  ====================  ====================  ===================  ===================
Endpoint                Setup, release 1.2    Setup, change         Hold, release 1.2    Hold, change
======================  ====================  ====================  ===================  ===================
``status_flags[1]``     +0.064 ns             +0.294 ns             +0.389 ns            +0.373 ns
``status_flags[2]``     +0.039 ns             +0.263 ns             +0.298 ns            +0.410 ns
``status_hold[1]``      +1.471 ns             +1.225 ns             +0.281 ns            +0.287 ns
``status_hold[2]``      +1.522 ns             +1.083 ns             +0.199 ns            +0.295 ns
======================  ====================  ====================  ===================  ===================

The top's worst setup slack is +0.263 ns (release 1.2: +0.039 ns) and its
worst hold slack +0.010 ns, on ``m_axis`` at fast, as in release 1.2. Power
on the workload is 94.04 mW (release 1.2: 94.03 mW).

The change's final ``6_final.odb`` is ``09c99c1578a14b08`` and its GDS
``49b747a4d32317dc``. The slice is unchanged: its ``6_final.odb`` is
``6804cf8ff13f00f4``, as in release 1.2.

``make eco-long-flag-bad`` and the change's project checks were not run in
this record; the release run of 1.3 runs them.
