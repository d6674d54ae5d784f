Strict antenna deck on the top
==============================

The kit's antenna deck counts the diffusion of any driver as a diode on
every layer of its net, so it passes a gate whose net is joined to its
driver only through a higher metal. The sign-off command's help on closing
gives a copy of that deck without this credit, in which a ratio of up to
220 against the limit of 200 may stand. The deck was first run by hand
with KLayout on the top's GDS. It is not part of ``make signoff`` or of CI.
Since release 1.3 ``make merged-decks`` runs it, with the kit's deck as
shipped, and makes the copy at run time by the ``sed`` line of that help
from the kit's ``antenna.drc``. No copy is committed.

Flagged gates
-------------

On the top built by the flow of commit ``b28faa1`` the deck flagged three
gates. Each net floats on one layer until a higher metal joins it to its
driver, and each gate had no diode:

==================  ======================================================  ========  ===============
Ratio (deck)        Gate pin                                                 Layer     check_antennas
==================  ======================================================  ========  ===============
243.8 (2438, 450)   ``u_line_memory.g_bank[1].u_sram.u_narrow/A_ADDR[4]``    Metal3    181.8
200.8 (2883, 474)   ``u_divider.remainder_4[4]$_DFF_P_/SCD``                 Metal2    198.4
200.6 (1269, 512)   ``_09989_/A2``                                           Metal3    199.3
==================  ======================================================  ========  ===============

``check_antennas`` counts only the routed wire. It leaves out the metal
that a pin brings with it: the Metal1 of a standard cell's pin (1.4 and 2.5
on the last two), and for an SRAM pin the wiring inside the SRAM up to its
gate, which the SRAM's LEF gives as ``ANTENNAMAXAREACAR`` (61.6 on the
first). With that share added its figures equal the deck's.

A first top with the fix below, built by the flow of commit ``e173cc0`` in
the working build, showed a fourth kind of miss: the input buffer of
``u_slice2/rst_pix_n`` inside the slice at a ratio of 305.5 on Metal4 and
above. The slices' abstract has no antenna values, so that gate rests on
the diode that the global-route stage puts beside each slice pin. The
stage's own ``repair_design`` had split the pixel and ring resets after the
diodes were placed, and the ECO's ``scan_en`` line had rebuilt those nets,
which left seven slice pins without a diode on their net.

Fix
---

The antenna round of the top's ECO (``flow/nlm_top/antenna_strict.tcl``,
called from ``flow/nlm_top/eco.tcl``) now adds the pin's own share to
``check_antennas``' ratio on each layer where no diffusion is joined yet,
and gives a diode to every gate pin within 5% of the limit. It also gives a
diode to every slice pin, and every gate that a slice drives, that has none
on its own net within 20 um. In the release run (clean checkout of commit
``0d4be04``) the round printed::

    eco antenna 1: 5 gate pins over the antenna rule
    antenna strict: 5 gate pins within 5% of the limit with their own metal
    antenna slices: 7 pins at the slices without a diode beside them
    eco antenna_1: 17 cells added or resized, 14 nets routed again
    eco antenna 2: 1 gate pins over the antenna rule
    antenna strict: 0 gate pins within 5% of the limit with their own metal
    antenna slices: 0 pins at the slices without a diode beside them
    eco antenna 3: 0 gate pins over the antenna rule

Result
------

The deck on the release run's top GDS (``6_final.gds``, SHA-1
``0b58a3ca``), 16 minutes on one thread::

    klayout -b -r strict.drc -rd input=top.gds -rd topcell=nlm_top -rd report=strict.lyrdb
    categories Ant.a to Ant.i, every metal and via layer: 0 items

=====================================  ===========  ================
Top GDS                                Deck items   Largest ratio
=====================================  ===========  ================
flow of ``b28faa1``                    32           243.8
working build, flow of ``e173cc0``     8            305.5
release run, commit ``0d4be04``        0            none over 200
release run, commit ``fd3160b``        0            none over 200
release 1.2, flow of ``710c336``       0            189.3
release 1.3, change's variant          0            189.3
release 1.4, its variant               0            189.3
=====================================  ===========  ================

The rule's 5% margin picks six pins on the ``b28faa1`` top (three at 0%).
Until release 1.2 the deck was not run on the merged GDS of any other
build. The largest ratios of releases 1.2 to 1.4 come from the margin copy
of the deck (see *Releases 1.2 and 1.3*; release 1.4's three decks gave
the same lines as release 1.3's, in 786, 723 and 711 s, *DRC of the merged
top*, *Release 1.4*). The slice's own
GDS was first run through it for release 1.1 (see *Slice GDS* below).

Release 1.1
-----------

The deck was run again, by hand, on two top GDS files of the flow of commit
``fd3160b``: the working build's ``6_final.gds`` (SHA-1 ``dd13a334``), and
the clean-checkout run's (SHA-1 ``ce77f8f5``), whose database differs from
the working build's (see the record of the clean-checkout runs). Each took
10 minutes on one thread and wrote every category from Ant.a to Ant.i with
0 items. Their ECO had run the antenna rounds twice, the second time after
the fourth round's strengthening (*Top ECO: slew and load once more* run
record).

Releases 1.2 and 1.3
--------------------

The top's router and ``check_antennas`` read the slice's abstract, which
carries no antenna areas. A gate inside a slice that a net of the top
reaches is therefore not counted at the top, and the slice's own run sees
that net without the top's wiring. In the merged GDS the slices' gates are
drawn, so the kit's deck judges such a net whole. ``make merged-decks``
(``scripts/merged_decks.py``) ran three antenna decks on the merged GDS of
each release, each on one thread in the deck's default deep mode:

==================  ====================================================================
Deck                Source
==================  ====================================================================
``antenna``         the kit's ``rule_decks/antenna.drc`` as shipped, with diode credit
``antenna_strict``  the same deck without diode credit, made by the help's ``sed`` line
``antenna_margin``  ``antenna_strict`` with the Ant.b limit set to 100 and the Ant.d
                    limit to 10, so that it lists the largest ratios
==================  ====================================================================

Each ran as::

    klayout -b -r DECK -rd input=OUT/checked.gds -rd topcell=nlm_top -rd report=OUT/DECK.lyrdb -rd threads=1

The files are those of the *DRC of the merged top* run record, release
1.2's ``base/6_final.gds`` and release 1.3's ``long_flag/6_final.gds``
(first 16 digits of SHA-256 ``99bf3ca0c3c5d777`` and ``49b747a4d32317dc``).
An earlier GDS of the change (``e9911c052bae15f4``, from the database
``ba75fcd252f5b748`` of a trial before its sign-off) gave the same items
and ratios in all three decks, in 619, 566 and 578 s.

====================================================  ===============  ===============
Figure                                                Release 1.2      Release 1.3
====================================================  ===============  ===============
``antenna`` (diode credit), items                     0                0
``antenna_strict``, items                             0                0
``antenna_margin``, gate shapes at a metal ratio      207              209
of 100 or over, the kit's four in the SRAMs apart
gate shapes over a metal ratio of 200, of 220         0, 0             0, 0
largest metal ratio                                   189.3            189.3
largest via ratio                                     under 10         under 10
run time, ``antenna`` / ``strict`` / ``margin``       599 / 544 /      555 / 499 /
                                                      556 s            507 s
====================================================  ===============  ===============

Every category of both plain decks, Ant.a to Ant.i on every metal and via
layer, has no item, so no gate breaks the limit of 200 with or without the
diode credit. The margin copy gives the largest ratios by place. A deck in
deep mode reports a gate on a net of the slice's own in the slice's cell,
once for all four slices, and a gate on a net of the top at the top:

=======  ==================================  ==========================================================
Ratio    Gate shape (um)                     Gate
=======  ==================================  ==========================================================
189.3    (1468.89, 507.37)                   ``_10038_`` (``sg13g2_a22oi_1``) at the top
186.4    (1622.68, 221.68)                   inside ``u_line_memory.g_bank[3].u_sram.u_wide``, on a net
                                             of the top
169.7    (470.05, 231.60) in ``nlm_slice``   in every slice, on a net of the slice
110.1    (908.39, 534.14)                    ``spare_c17_nand2_1_0`` at the top, release 1.3 only
=======  ==================================  ==========================================================

Among the gate shapes at 100 or over, the releases differ only in the two
of ``spare_c17_nand2_1_0``, a spare cell that the change connects. Every
other one has the same ratio in both. No gate shape inside a slice on a net
of the top reaches a ratio of 100 in either release. The margin copy on the
slice's own GDS, which both releases share (SHA-1 ``28cf7175``, 285 s), gives the same
64 gate shapes at the same ratios, and four more at 102.0 and 102.6 near the
slice's south edge (x = 516 um, y = 8 to 15 um). Those lie on input nets,
which have no driver in the slice alone. In the merged layout these nets
are judged with the top's wiring and stay under 100.

The margin copy also ran on the kit's GDS of each SRAM. Four of its items
in the SRAMs' cells are the kit's (the same gates at the same ratios in the
macro alone). The other fourteen lie on nets of the top, and the 186.4
above is the largest of them. The finding on the slice's abstract
therefore needs no change to release 1.3's layout. Adding the areas to the
slice's abstract would change the top's routing, so it stays listed for the
next base-layer release.

Slice GDS
---------

In the top's GDS the slices' gates are judged with the top's wiring on
their input nets. On the slice's own GDS every input net of the slice
carries no diffusion at all, because its driver lies in the top, so each of
its layers counts against the gate. The deck was run by hand on the slice's
``6_final.gds`` of the working build of the flow of commit ``fd3160b``
(SHA-1 ``645da3d3``), the build whose top GDS is the working build's file
above. The run took 287 s on one thread, in the deck's default deep mode::

    klayout -b -r strict.drc -rd input=nlm_slice/results/ihp-sg13g2/nlm_slice/base/6_final.gds \
      -rd topcell=nlm_slice -rd report=slice_antenna.lyrdb -rd threads=1

The report lists every category from Ant.a to Ant.i with 0 items, so no
gate of the slice comes near the 220 that may stand, and no change to the
slice's flow is needed. The sign-off's own antenna check of the slice
(``check_antennas`` on its final database) also found 0 net and 0 pin
violations.

To see the margin, a copy of the deck with the Ant.b limit set to 100 and
the Ant.d limit set to 10 was run on the same file (406 s, one thread). It
flagged 67 gate shapes, which belong to 34 gate pins, and no via. The pins
were found in the slice's ``6_final.odb`` by the position of the gate, and
the figures of ``check_antennas -verbose`` on that database equal the
deck's once the Metal1 of the pin is added, as on the top. The five
largest, and the largest on a slice input, are:

======  =======  ================  ===================================================  ========================================
Ratio   Layer    Gate (um)         Gate pin                                             Net
======  =======  ================  ===================================================  ========================================
170.3   Metal3   (144.74, 761.08)  ``clkbuf_leaf_51_u_config.clk_load/A``               ``clknet_3_6__leaf_u_config.clk_load``
165.0   Metal2   (74.53, 19.92)    ``fanout6161/A``                                     ``net6414``
150.6   Metal3   (136.50, 395.88)  ``g_unit[4].u_unit/_3873_/B``                        ``g_unit[4].u_unit/net4285``
149.5   Metal3   (269.89, 197.62)  ``u_window.u_middle_gate.u_cell/SCE``                ``net6144``
146.1   Metal3   (373.19, 403.24)  ``g_unit[1].u_unit/pixel_q[12]$_DFF_PN0_/D``         ``g_unit[1].u_unit/pixel_q[0]``
117.7   Metal4   (138.93, 38.60)   ``hold6709/A``                                       ``col_data[8]``, a slice input
======  =======  ================  ===================================================  ========================================

``check_antennas`` gives 169.71 on Metal3 for the first pin and 164.23 on
Metal2 for the second, to which the deck adds 0.6 and 0.7 of pin Metal1.
The largest ratio of the slice is thus 170.3, 85% of the limit of 200.
The four slice inputs among the 34 pins (``col_data[8]``, ``[13]``,
``[27]`` and ``[80]``, each into a hold cell) lie between 100 and 118 on
the slice alone. In the top they are judged together with the top's wires
by the runs above.

==================================  ===========  ================  ==========
Slice GDS, flow of ``fd3160b``      Deck items   Largest ratio     Run time
==================================  ===========  ================  ==========
strict deck, limit 200              0            none over 200     287 s
same deck, Ant.b limit 100          67 gates     170.3             406 s
==================================  ===========  ================  ==========

The slice with its spare cells (working build of commit ``00ccc8a``, the
build that the slice's sign-off recorded) was run through the strict deck
in the same way. Every category again had 0 items, in 335 s on one thread.
The margin run was not repeated on it.

The slice was not run through the kit's ordinary antenna deck with its
diode credit, since the strict deck is the stronger of the two.
