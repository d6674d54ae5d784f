DRC of the merged top
=====================

The top's final GDS contains the four slices and the eight SRAMs of the
line memory, merged in by the flow's last step. The sign-off command's DRC
of the top judges another file, in which the slices are left out and each
SRAM is reduced to its NWell and SRAM-marker shapes. Every slice thus rests
on its own sign-off, no check judges the SRAMs' layout, and the places
where the top meets a macro are judged without the macro's shapes. The merged GDS was therefore run by hand
through the same decks, as one layout.

Run
---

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
against 854,033 in the kit's file).

Not covered
-----------

The runs cover every deck that the top's sign-off runs, each over the whole
merged layout. While ``extra0`` was still running, the main tables and the
parts ``extra0`` and ``extra4`` were also run on clips of the merged GDS,
10 um and 30 um either side of every macro edge. Away from the cut lines
they found the same 804 M1.b places and nothing else. The kit's density
deck is not among the sign-off decks and was not run. Neither level
inserts metal fill. LVS of the merged GDS was not run and
stays open, and with it the joined word lines above. The kit's antenna deck
is covered by the *Strict antenna deck on the top* run record.
