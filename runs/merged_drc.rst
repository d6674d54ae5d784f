DRC of the merged top
=====================

The top's final GDS contains the four slices and the eight SRAMs of the
line memory, merged in by the flow's last step. The sign-off command's DRC
of the top judges another file, in which the slices are left out and each
SRAM is reduced to its NWell and SRAM-marker shapes. Every slice thus rests
on its own sign-off, no check judges the SRAMs' layout, and the places
where the top meets a macro are judged without the macro's shapes. The
merged GDS is therefore run through the same decks, as one layout. The first
runs were made by hand. Since release 1.3 ``make merged-decks`` makes them.

Procedure
---------

``make merged-decks GDS=FILE OUT=FOLDER`` (``flow/decks.mk``,
``scripts/merged_decks.py``) runs on a merged GDS every DRC deck of the
top's last sign-off run, and the kit's antenna decks of the *Strict antenna
deck on the top* run record. It is not part of ``make signoff`` or of CI,
because the maximal rule set alone takes about two hours on the merged
layout. ``DECKS=NAME...`` runs some of the decks only, and a deck that has
already run on the same input is not run again.

- The GDS is copied to ``OUT/checked.gds``. The decks read pins on the
  kit's pin purpose (datatype 2), and a pin shape on datatype 16 alone
  would be copied there first. Neither release's file has one. The top
  cell and the outline of each slice and SRAM are read from the file.
- Each deck and its options are read from the sign-off folder
  (``build/signoff/nlm_top/drc``, ``DECK.log.cmd``). Only the input, the
  report and the top cell change, so each deck keeps the sign-off's thread
  count (two for ``back`` and ``front``, one for the others), and
  ``DECKS_THREADS`` (6) bounds the threads of the decks that run at once.
  No deck is copied into the repository.
- ``OUT/table.rst`` counts the items of each deck by rule and by place:
  the kit's SRAMs, other items inside an SRAM, items in the slice's own
  cell, top-level items inside a slice, and the rest of the top. An item
  inside an SRAM is the kit's only where the same deck, run on the kit's
  own GDS of that macro, gives the same rule at the same place (and, for
  an antenna deck, the same ratios). That reference run is made once for
  each deck with an item inside an SRAM.
- The target fails on a deck that ends with an error or writes no
  readable report, and on every item that is not the kit's. The strict
  antenna deck may leave ratios up to 220, and the items of its margin
  copy are only listed.

``make merged-decks-bad`` draws two Metal1 squares 0.12 um apart into a copy
of the slice's GDS, runs ``back`` on it, and passes only when the table
gives one M1.b item at the top and the FAIL line names its place::

    merged decks: Metal1 squares 0.12 um apart at (351.12, 497.07) in build/decks/bad/nlm_slice_m1b.gds
    back            M1.b                         1           0              0          0             0       1
    FAIL back M1.b: 1 item outside the kit's SRAMs, first at (351.12, 497.07)
    merged-decks-bad: the decks refused the Metal1 spacing fault in the slice's GDS

It passed in 113 s. A copy of ``tiled.drc`` cut short after 300 bytes made
the deck end with an error, and the script failed with ``FAIL back: the
deck ended with rc 1``.

Releases 1.2 and 1.3
--------------------

Both merged files were copied from the working build. Digests are the
first 16 hexadecimal digits of SHA-256:

=======  ==================================================  ==================  ==================
Release  GDS                                                 ``6_final.odb``     GDS
=======  ==================================================  ==================  ==================
1.2      ``nlm_top/results/ihp-sg13g2/nlm_top/base/``        a81e703a491d8cff    99bf3ca0c3c5d777
         ``6_final.gds``, flow of commit ``710c336``
1.3      ``nlm_top/results/ihp-sg13g2/nlm_top/long_flag/``   09c99c1578a14b08    49b747a4d32317dc
         ``6_final.gds``, the change's variant
=======  ==================================================  ==================  ==================

Release 1.2's database is that of the clean-checkout release run, and
release 1.3's is the one that the change's sign-off recorded. The runs
were made by ``scripts/merged_decks.py all`` with some decks at a time
(``DECKS``), from 19:08 to 23:07 UTC, on a machine that other jobs
loaded to between 4 and 21. At most six threads of these runs were busy at
once. Since the decks' peaks add up to about 70 GB against the machine's
47 GB, at most five of the large decks ran together. Each cell gives the
items and the wall-clock time of one run, and the peak is the larger of
the two runs:

==========  ========================  =======  ==============  ============  ========
Deck        Tables                    Threads  Release 1.2     Release 1.3   Peak RSS
==========  ========================  =======  ==============  ============  ========
``back``    main, without FEOL        2        5,120, 1,179 s  5,120, 888 s  6.4 GB
``front``   FEOL tables               2        0, 1,275 s      0, 1,038 s    8.5 GB
``wells``   wells, deep mode          1        0, 419 s        0, 224 s      2.0 GB
``extra0``  maximal, FEOL and others  1        0, 5,780 s      0, 4,529 s    15.8 GB
``extra1``  maximal, LU.a             1        0, 3,445 s      0, 1,870 s    6.8 GB
``extra2``  maximal, LU.d             1        0, 2,373 s      0, 2,326 s    7.2 GB
``extra3``  maximal, LU.d1            1        0, 2,491 s      0, 2,368 s    8.0 GB
``extra4``  maximal, LU.c and LU.c1   1        0, 3,185 s      0, 2,796 s    7.1 GB
``extra5``  maximal, BEOL and slits   1        0, 1,602 s      0, 962 s      8.4 GB
==========  ========================  =======  ==============  ============  ========

Release 1.2's ``extra0`` was first stopped after 1,556 s to leave memory
for release 1.3's runs, and its run from 21:31 is the one above. Both
releases' tables end ``merged decks: PASS (12 of 12 decks ran)``. The
decks' only items are the 5,120 ``metal1_pin_Offgrid`` vertices inside the
kit's SRAMs, in both releases. The table that the script wrote for release
1.3, which ``make merged-decks`` printed again in 2 s with every deck's
report in place (``merged decks: PASS (12 of 12 decks ran ...)``)::

    =============== ====================== ======= =========== ============== ========== ============= =======
    deck            rule                     items kit's SRAMs other in SRAMs slice cell inside slices     top
    =============== ====================== ======= =========== ============== ========== ============= =======
    extra0          no item (179 rules)          0           0              0          0             0       0
    antenna_strict  no item (31 rules)           0           0              0          0             0       0
    antenna_margin  Ant.b_Metal2                47           4              0          8             0      35
    antenna_margin  Ant.b_Metal3               173           4             14         64             0      91
    antenna_margin  Ant.b_Metal4               213           4             14         64             0     131
    antenna_margin  Ant.b_Metal5               213           4             14         64             0     131
    antenna_margin  Ant.b_TopMetal1            213           4             14         64             0     131
    antenna_margin  Ant.b_TopMetal2            213           4             14         64             0     131
    antenna         no item (31 rules)           0           0              0          0             0       0
    extra4          no item (2 rules)            0           0              0          0             0       0
    extra1          no item (1 rule)             0           0              0          0             0       0
    extra3          no item (1 rule)             0           0              0          0             0       0
    extra2          no item (1 rule)             0           0              0          0             0       0
    front           no item (41 rules)           0           0              0          0             0       0
    back            metal1_pin_Offgrid       5,120       5,120              0          0             0       0
    extra5          no item (88 rules)           0           0              0          0             0       0
    wells           no item (9 rules)            0           0              0          0             0       0
    =============== ====================== ======= =========== ============== ========== ============= =======

For ``back`` the script ran the same deck on the kit's GDS of each macro
(23 and 72 s), which gave 256 and 1,024 items. Each of the 5,120 items of
the merged file lies where the kit's own file of its macro has one, so all
of them are the kit's, as in release 1.1. No deck found an item in a slice,
at the edge of a macro, or in the top's wiring, the spare cells that the
change connects included.

An earlier GDS of the change, from a trial database (``ba75fcd252f5b748``,
GDS ``e9911c052bae15f4``) that the change's final stage replaced, gave no
item in ``wells`` (402 s) and ``extra5`` (1,551 s). Its ``extra0`` and
``back`` were stopped when the final file came, and were run on the final
file instead. The decks' reports were written by calls of the script whose
table step was changed afterwards. The tables above were written from those
reports by the committed script.

Release 1.4
-----------

The merged GDS of release 1.4 is ``nlm_top/results/ihp-sg13g2/nlm_top/load_reset/``
``6_final.gds`` of the working build (``6_final.odb`` ``9bd77d4d3f7fe5ed``,
GDS ``4752d212e9890650``, the digests of the ninth clean-checkout run's
files). ``scripts/merged_decks.py all`` ran it into one folder in four
calls with some decks each (``--only``), from 19:24 to 23:06 UTC on
26 December, beside the ninth run and CI, at most six threads of decks at
once. The kit's antenna decks need no sign-off folder. ``back``, ``front``
and ``wells`` took their commands from the ninth run's release sign-off of
release 1.2's top. A release sign-off of a block of over 10,000 cells on
this kit leaves out the maximal rule set, so the commands of ``extra0`` to
``extra5`` came from a run of the top's ``drc`` alone without the release
bars (``signoff run signoff/nlm_top.toml --only drc``) on the working
build. Each call printed a table of the decks run so far, and
``merged_decks.py table`` then printed the whole one::

    merged decks: PASS (12 of 12 decks ran, table in build/decks/load_reset/table.rst)

===================  =======  ========  =========  ======
Deck                 Threads  Items     Time       Peak
===================  =======  ========  =========  ======
``back``             2        5,120     1,198 s    6.4 GB
``front``            2        0         1,310 s    8.4 GB
``wells``            1        0         327 s      1.7 GB
``extra0``           1        0         5,574 s    11.6 GB
``extra1``           1        0         2,040 s    4.0 GB
``extra2``           1        0         2,954 s    7.0 GB
``extra3``           1        0         3,113 s    7.9 GB
``extra4``           1        0         3,443 s    6.2 GB
``extra5``           1        0         1,228 s    5.9 GB
``antenna``          1        0         786 s      3.7 GB
``antenna_strict``   1        0         723 s      2.0 GB
``antenna_margin``   1        (listed)  711 s      2.0 GB
===================  =======  ========  =========  ======

The only items are the kit's 5,120 ``metal1_pin_Offgrid`` vertices inside
its SRAMs, each where the same deck on the kit's GDS of that macro has one.
The antenna decks give the same lines as for release 1.3: no gate shape at
a ratio of 200 or over in the strict deck, and in the margin copy 209 gate
shapes at 100 or over, the largest at the top 189.3 at (1468.89, 507.37).
No deck found an item at the spare cells or wires that release 1.4
connects, in a slice, or at the edge of a macro.

Release 1.1, by hand
--------------------

The layout is ``nlm_top/results/ihp-sg13g2/nlm_top/base/6_final.gds`` of
the working build of the flow of commit ``fd3160b`` (SHA-1 ``dd13a334``,
the file of the *Strict antenna deck on the top* run record), with top cell
``nlm_top``. The decks are the top's own sign-off decks, copied from its
sign-off folder and run unchanged: ``tiled.drc``, which reads the kit's
``ihp-sg13g2.drc`` with the sign-off's tiled distance checks, twice (the
main tables without FEOL, and the FEOL tables), the kit's ``ihp-sg13g2.drc``
for the well tables in deep mode, and the six parts of the kit's maximal
rule set, ``extra0.drc`` to ``extra5.drc``. Each ran with the options of
its sign-off command line, and only the input, the report and the thread
count changed, for example::

    klayout -b -r tiled.drc -rd input=6_final.gds -rd report=back.lyrdb \
      -rd top_cell=nlm_top -rd topcell=nlm_top -rd thr=2 -rd threads=2 \
      -rd run_mode=flat -rd log=/dev/null -rd no_recommended=false -rd no_feol=true

The runs shared six threads at most, four to six at a time, on a machine
that other jobs were loading to between 6 and 16, and all nine finished
within 2 h 3 min of the first start. The times below are wall clock, each
from one run. The sign-off times are those of the top's own sign-off run
on the file without slices and SRAMs. The maximal part ``extra0`` is the
slowest, at 11 times its sign-off time.

======  ==========================  =======  ==========  =============  ========  =====
Run     Deck and tables             Threads  Merged GDS  Sign-off file  Peak RSS  Items
======  ==========================  =======  ==========  =============  ========  =====
back    ``tiled.drc``, main         2        1,243 s     90 s           6.2 GB    5,926
front   ``tiled.drc``, FEOL tables  2        1,592 s     96 s           8.4 GB    0
wells   ``ihp-sg13g2.drc``, wells   1        445 s       80 s           2.0 GB    0
extra0  maximal, FEOL and others    1        7,373 s     685 s          15.8 GB   0
extra1  maximal, LU.a               1        4,046 s     167 s          6.7 GB    0
extra2  maximal, LU.d               1        2,956 s     150 s          7.1 GB    0
extra3  maximal, LU.d1              1        3,206 s     149 s          8.0 GB    0
extra4  maximal, LU.c and LU.c1     1        4,057 s     457 s          7.1 GB    0
extra5  maximal, BEOL and slits     1        1,631 s     136 s          8.3 GB    0
======  ==========================  =======  ==========  =============  ========  =====

Every item was placed by its position: inside one SRAM, inside one slice,
or across the edge of a macro. Items inside an SRAM were compared with the
same deck run on the kit's own GDS of that macro, and items inside a slice
with the slice's own sign-off, which was clean in every deck.

=====================  ======  =================  ======  =======
Rule                   Items   Kit's SRAMs alone  Slices  Project
=====================  ======  =================  ======  =======
M1.b                   806     0                  0       806
metal1_pin_Offgrid     5,120   5,120              0       0
every other rule       0       0                  0       0
=====================  ======  =================  ======  =======

The project's items are those that the top's floorplan, wiring or pins
cause where they meet a slice or an SRAM, or where two macros meet.

Kit's SRAMs
-----------

The 5,120 ``metal1_pin_Offgrid`` items are vertices of the SRAMs' Metal1
pin shapes (layer 8/2) that lie 1 nm off the 5 nm grid, for example at
(2493.391, 456.2) in ``u_line_memory.g_bank[1]``'s narrow macro. There are
1,024 in each 512x64 macro and 256 in each 512x16 macro. The main tables of
``tiled.drc`` on the kit's own GDS of each macro give the same 1,024 and
256 items and nothing else (108 s and 39 s on one thread), and the maximal
part ``extra0.drc`` finds nothing in either macro (255 s and 67 s). They are
the kit's, and every layout that places these macros will show them.

Slices
------

No deck found an item inside a slice or at a slice's edge. The top's
wiring meets each slice at the pins on its south edge, and the top's
TopMetal1 grid meets the slice's Metal5 straps through TopVia1 over the
slice. Neither gave an item.

SRAM abutment
-------------

Every one of the 806 M1.b items lies on one of the four lines where the two
macros of a bank abut, at x = 645.28 um (banks 0 and 2) and x = 2,314.24 um
(banks 1 and 3), 201 places on each line. (Two places on the lower lines
are reported twice.) There, Metal1 shapes of the two macros face each other
0.12 um apart, against the rule's 0.18 um::

    M1.b  (645.34,139.525;645.34,139.735)|(645.22,139.735;645.22,139.525)  0.12 um
    M1.b  (2314.3,342.945;2314.3,343.155)|(2314.18,343.155;2314.18,342.945)  0.12 um

The floorplan places the narrow macro of each bank directly against the
wide one (the specification's *Sizes* table gives the bank as "one of each,
abutted"). The kit's LEF allows this, since its obstructions end exactly at
the outline, but the GDS does not. Both macros keep their Metal1 0.06 um
inside the west and east edges of the outline, and each runs 264 Metal3
lines, the word lines and supply lines of its arrays, out to those edges.
Abutted, the Metal3 lines of the two macros touch and merge into one shape,
264 on each of the four lines. No DRC rule can flag this, because merged
shapes have no spacing, but it joins the word lines of the two macros row
by row. The NWell of both macros also reaches the two edges and merges
across the line.

Proposed fix, in the top's floorplan step (``flow/nlm_top/floorplan.tcl``
and ``flow/nlm_top/config.mk``): place the two macros of a bank 1.92 um
apart (four 0.48 um sites), by a new setting such as ``NLM_SRAM_GAP``
added to ``bank_width`` and to the narrow macro's x in the east bank and
the wide macro's x in the west bank. The gap clears M1.b (0.18 um), the
Metal3 spacing (0.21 um) and the NWell spacing, 0.62 um for wells of one
net and 1.8 um for wells of different nets (NW.b1), whichever the deck
applies. The SRAM block grows by 3.84 um in width, which the 408 um margins
beside it absorb. An obstruction on Metal1 to Metal4 over each gap keeps
the top's router out of it, since the halo blocks placement only. The
*Sizes* table of the specification then gives the bank as 1,023.2 um wide
and the SRAM block as 2,146.4 um.
After the change the top must be rebuilt and this run repeated.

After the fix
-------------

The gap went into the top's floorplan as ``NLM_SRAM_GAP`` (1.92 um), with
Metal1 to Metal4 obstructed over it. The main tables (``back``) were run
again, with the same options and two threads, on the merged GDS of the
working build of the flow of commit ``b06d384`` (SHA-1 ``79cf0178``), in
1,142 s:

=========================  ==========  ==========
Rule                       Before fix  After fix
=========================  ==========  ==========
``M1.b``                   806         0
``metal1_pin_Offgrid``     5,120       5,120
=========================  ==========  ==========

The off-grid pins are the kit's own, as above. The ``wells`` deck, run
again on the same file with one thread, found nothing in 399 s, so the gap
also clears the well spacings.
The ``front`` and ``extra`` decks, clean before the fix, were not run again.

Merge
-----

The flow's merge reads the GDS files of both SRAM macros into one layout.
The 81 cells that the two files share, such as the bit cell and the row
decoders, receive the shapes of both files, and some of them the via cells
of both under different names. The flattened geometry of every shared cell
is the same in both files, so DRC is not affected, but each merged SRAM
holds about twice its shapes (1,705,484 Metal1 shapes in the 512x64 macro
against 854,033 in the kit's file). The file of release 1.2 that was run
for *Releases 1.2 and 1.3* was written before the final stage wrote each
cell once, so it holds them twice as well. Release 1.3's file has each cell
once, and its 512x64 macro holds the kit's 854,033 Metal1 shapes. The
decks give the same items on both.

Not covered
-----------

On releases 1.2 and 1.3 the runs cover every deck that the top's sign-off
runs, each over the whole merged layout. They are not part of ``make
signoff``, so a later change of the top's layout needs ``make merged-decks``
again. An item inside an SRAM counts as the kit's by its rule, place and
ratios on the kit's own file, and nothing else about it is compared. On
release 1.1 the runs covered every deck as well. While ``extra0`` was still
running there, the main tables and the
parts ``extra0`` and ``extra4`` were also run on clips of the merged GDS,
10 um and 30 um either side of every macro edge. Away from the cut lines
they found the same 804 M1.b places and nothing else. The kit's density
deck is not among the sign-off decks and was not run. Neither level
inserts metal fill. LVS of the merged GDS was not run and
stays open, and with it the joined word lines above. The kit's antenna
decks are covered by the *Strict antenna deck on the top* run record.
