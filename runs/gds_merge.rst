GDS merge of the top
====================

The flow's last step streams the top's DEF and merges the layouts of its
cells and macros into one GDS. KLayout reads the DEF, empties every library
cell that it made, and then reads the stream files into the same layout in
this order: the kit's standard cells, the 512x64 SRAM, the 512x16 SRAM and
the slice's final GDS. When a file defines a cell that the layout already
holds, KLayout adds the file's shapes and instances to that cell. A cell
that two files define is therefore stored with both definitions.

Cause
-----

Release 1.2's merged top (``6_final.gds`` of the clean-checkout release run,
SHA-256 ``99bf3ca0c3c5d777``, the file that the top's sign-off read) was
compared cell by cell with the four stream files. Three groups of cells
hold two definitions:

=========================================  =====  =======================  ==========================
Cells                                      Count  Shapes (before / after)  Instances (before / after)
=========================================  =====  =======================  ==========================
shared by the two SRAM layouts             81     8,144 / 4,072            2,589 / 1,467
standard cells in the slice's GDS as well  49     8,190 / 4,095            0 / 0
vias of the top's DEF and the slice's GDS  4      24 / 12                  0 / 0
=========================================  =====  =======================  ==========================

Of the 81 SRAM cells, 9 are the empty frame cells that the platform allows
and 72 have content. The two SRAM files draw 68 of the 81 in different
forms: text labels with and without justification, vias under other cell
names (``VIA_M4_M3_db_*`` against ``viagen34_CDNS_*``), and subcells placed
in other ways. Their labels have the same strings, places and
orientations in both files. The merged cells therefore held the union of
both forms, not an exact double.

Fix
---

``scripts/gds_once.py`` runs after ``do-gds`` (the ``gds_once`` macro of the
Makefile, called by ``final-top``). It reads the merged GDS and the same
stream files in the same order, and gives every cell that differs from its
definition in the first file that holds it that definition again. Before
it drops the other copies it flattens the cell both ways and refuses if
they differ on any layer. It then prunes the 36 cells of the 512x16 layout
that only its own copies of the shared cells used, holds every library
cell to its first definition and the top cell to its old content, XORs the
flattened top, old against new, on every layer, and writes ``6_final.gds``
without timestamps. ``6_1_merged.gds`` stays as the merge wrote it. A
stamp of the digests of the merged GDS, the script and the GDS written
lets the step pass over a GDS that it has written already. The database
and the top's settings do not change.

Run on a copy of the release run's merged GDS in a build folder of its own,
through the macro with four threads::

    gds_once: 4 cells defined once, from 6_final.gds (held by 6_final.gds and the DEF)
    gds_once: 72 cells defined once, from RM_IHPSG13_1P_512x64_c2_bm_bist.gds (held by RM_IHPSG13_1P_512x64_c2_bm_bist.gds and RM_IHPSG13_1P_512x16_c2_bm_bist.gds)
    gds_once: 49 cells defined once, from sg13g2_stdcell.gds (held by sg13g2_stdcell.gds and 6_final.gds)
    gds_once: 273 cells before, 237 after (36 unused top cells pruned)
    gds_once: XOR of nlm_top flattened, old against new: 32 layers, 0 differ
    gds_once: wrote build/nlm_top/results/ihp-sg13g2/nlm_top/base/6_final.gds in 50 s

A second run of the macro found its stamp and wrote nothing. Two runs wrote
the same file (SHA-256 ``62cf430955b477c6``).

==========================  ============  ==========
Figure                      Before        After
==========================  ============  ==========
cells in the GDS            273           237
cells with two definitions  125           0
file size                   51,971,998 B  51,307,820 B
==========================  ============  ==========

Geometry
--------

The release run's GDS and the new one were compared with KLayout's
``strmxor`` in flat, tiled mode, independently of the step's own XOR::

    strmxor -n 4 -p 200 -l -ta nlm_top -tb nlm_top old_6_final.gds 6_final.gds xor_tiled.gds
    No differences found

It took 5 min 11 s on four threads. The step's own XOR, in deep mode,
found no difference on any of the 32 layers. Neither XOR compares text
labels.

``make gds-once-bad`` puts a 1 um Metal1 square beside
``RM_IHPSG13_1P_CTRL`` in a copy of the merged GDS, a cell that both SRAM
layouts hold. The step refused it and wrote no GDS::

    gds_once: FAIL RM_IHPSG13_1P_CTRL: its other copies add geometry on 1 layers to RM_IHPSG13_1P_512x64_c2_bm_bist.gds's

Sign-off
--------

The sign-off command's DRC check ran on the new GDS with the release
run's top database and slice report (``signoff run signoff/nlm_top.toml
--only drc -j 4``). It held the GDS to the database and passed, in 891 s::

    PASS  drc          3 of 3 items passed, 891 s
    gds/wires  0 shapes of the database are missing from the GDS
    gds/cells  0 cells differ between the GDS and the database
    deck       ran 862 KLayout rules

Its LVS check (``--only lvs``) passed on the same files, in 247 s::

    PASS  lvs          12 of 12 items passed, 247 s
    gds/macros  0 macros differ from their own GDS files
    top/nlm_top  compared 70656 instances, 12898 nets and 71 ports

Both checks treat the slices and the SRAMs as black boxes, so the cells
that the step rewrote inside the SRAMs are judged by the XOR alone.

Not run
-------

The step was not run inside a full ``make final-top``, and no check of the
sign-off command other than DRC and LVS ran on the new GDS. An existing build whose final
stage is up to date gets the step on its next ``make final-top``, because
the step stands on a line of its own after the stage.
