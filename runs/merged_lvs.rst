LVS of the merged top
=====================

The top's sign-off LVS compares the top's own cells and wiring, with each
slice and each SRAM as a black box whose pins are compared. Every slice
rests on its own sign-off run. The top's final GDS, in which the four
slices and the eight SRAMs are drawn, is compared here as one layout by the
kit's KLayout LVS deck, against a netlist written from the routed
databases. ``make merged-lvs`` makes the run. It is not part of ``make
signoff`` or of CI, because the deck's extraction of the top takes about
50 minutes.

Procedure
---------

``make merged-lvs GDS=FILE OUT=FOLDER`` (``flow/lvs.mk``,
``scripts/merged_lvs.py``) runs on release 1.2's top GDS by default. The
database beside the GDS (``6_final.odb``) gives the reference, and
``LVS_SLICE`` names the slice's database (release 1.2's, which release 1.3
keeps). A GDS of the slice alone runs the same way.

- Reference netlist. OpenROAD's ``write_cdl -include_fillers`` writes the
  slice's CDL from its database, with the kit's standard-cell CDL as
  masters, and then the top's CDL, with the slice's subcircuit and each
  SRAM's port list from the kit's CDL as further masters. The top's four
  slice instances thus point at the slice's own subcircuit. The SRAM port
  lists keep the kit's order, with the bus bits written ``A_DIN[5]``
  instead of ``A_DIN<5>`` so that ``write_cdl`` finds the LEF's pins.
  Fill cells are written as empty subcircuits, and the deck removes them
  on both sides, as it does the fill in the layout. Antenna diode cells
  (``sg13g2_antennanp``, 665 at the top and 7 in the slice) are compared
  by their two diodes each. No decap or tap cell is placed. Supply pins take
  the database's ``VDD`` and ``VSS``, which are also the labels of the
  grids in the GDS. Each SRAM's ``VDD!`` and ``VDDARRAY!`` are on ``VDD``
  and its ``VSS!`` on ``VSS``.
- Names. The deck's netlist reader ends a name at a minus sign, and 414
  names of the top's clock spine nets and buffers hold one
  (``clk_pix_flops_net_spine-1``). They are written with an underscore,
  and a name that would then clash with another fails the run.
- Extraction. The kit's ``run_lvs.py`` is called by path, with
  ``--layout=GDS --net_only --topcell=TOP --run_mode=deep`` and the
  deck's other defaults: net names kept, simplification on, strict
  top-level ports. The extracted netlist is kept under
  ``build/lvs/cache/extract/DIGEST`` and read again by later runs on the
  same file. ``run_lvs.py`` has no thread option, and the deck runs on one
  thread.
- Comparison. ``run_lvs.py --layout_netlist=EXTRACTED --netlist=REFERENCE
  --topcell=TOP --run_mode=deep`` compares the two netlists with the deck's
  own alignment, simplification and strict port mode. The script reads the
  deck's verdict from its log and every circuit pair from its report
  (``.lvsdb``), and counts the nets, devices, instances and pins that did
  not match. A deck that ends with an error, a missing report, a log
  without a verdict, or a verdict that the report does not bear out is a
  FAIL. ``OUT/summary`` ends with ``merged lvs: PASS`` or ``merged lvs:
  FAIL`` and a FAIL line for each circuit that did not match.

``run_lvs.py`` prints its own summary, but it gave ``Status PASS`` when
the deck stopped with an error on a reference it could not read (a name
with a minus sign), so the script reads the return code, the deck's log
and the report instead. That case, run by hand on the slice, ended ``FAIL
merged lvs: judged: the kit's deck failed (rc 1, ...)``, and a missing
database ended ``FAIL merged lvs: ... is missing``.

SRAMs
-----

The kit's SRAM layout does not match the kit's own CDL under the kit's
deck. The script runs the deck on the kit's GDS of each macro against its
CDL (``--run_mode=deep``, 30 s and 90 s):

=====================================  ========  ======================================================
Macro                                  Verdict   Circuits that do not match
=====================================  ========  ======================================================
``RM_IHPSG13_1P_512x16_c2_bm_bist``    mismatch  ``RSC_IHPSG13_CDLYX1_DUMMY``
``RM_IHPSG13_1P_512x64_c2_bm_bist``    mismatch  ``RSC_IHPSG13_CDLYX1_DUMMY``, ``RSC_IHPSG13_WLDRVX8``
=====================================  ========  ======================================================

In ``RSC_IHPSG13_CDLYX1_DUMMY`` the CDL joins ``A`` and ``Z`` by an
``lvsres`` resistor, and the deck extracts a ``res_metal1`` device there.
In ``RSC_IHPSG13_WLDRVX8`` of the wide macro the two NMOS transistors are
not extracted inside the cell, which has no ``VSS`` pin in the layout. The
macro's top circuit is then not compared (status ``Skipped``), so no
transistor-level comparison of either SRAM can pass. These are the kit's
items.

On the merged top, the comparison against the kit's SRAM CDL gives the same
two cells and nothing else: 76 circuits match (standard cells, the
slice, and the SRAMs' leaf cells), and ``nlm_top`` and both SRAM circuits
are not compared. It is recorded in ``OUT/transistor``, and the run fails if
a circuit other than the kit's items does not match.

The SRAMs are therefore judged at their pins. The usual black box, an empty
subcircuit with the kit's ports, does not work with this deck. Its RF MOS
step purges the layout netlist, which deletes an empty circuit and its
instances, and the alignment then flattens the schematic's empty SRAMs as
well. A first run of that form on release 1.3 ended with the deck's
``Congratulations! Netlists match.``, though neither netlist held an SRAM
instance any more and two net pairs of ``nlm_top`` had the status
``Mismatch``. The script refused it, because the report did not bear out
the verdict. Instead, the reference takes each SRAM's circuit, with the
cells below it, from the netlist that the deck extracted from the same
layout (61 circuits), and connects every SRAM instance of the top by the
kit's port names to the pins that extraction found. A pin of an SRAM that
is not a port of the kit's macro (a short of the top's wiring into the
macro) fails the run, as does a kit port without a pin in the layout whose
net reaches anything else. The narrow macro's ``A_DOUT<8>`` to
``A_DOUT<15>`` reach nothing in the layout and are unconnected in the
database.

Runs
----

The runs were made from 00:35 to 02:05 UTC, at most four threads at once,
with three extractions running together. The digests are the first 16
hexadecimal digits of SHA-256. Counts are per circuit, so a cell placed many
times counts once:

================  ================  ================  ==========  ==========  =======  ======  =======  =========  ======
Layout            GDS               Database          Extraction  Comparison  Verdict  Nets    Devices  Instances  Warned
================  ================  ================  ==========  ==========  =======  ======  =======  =========  ======
slice             e80b51f2884196d5  6804cf8ff13f00f4  1,065 s     11 s        PASS     28,086  364      27,599     125
top, release 1.2  62cf430955b477c6  a81e703a491d8cff  2,959 s     26 s        PASS     55,550  1,148    41,118     192
top, release 1.3  49b747a4d32317dc  09c99c1578a14b08  2,986 s     25 s        PASS     55,550  1,148    41,118     190
================  ================  ================  ==========  ==========  =======  ======  =======  =========  ======

Every net, device and instance matched, and no pin was left over. The peak
memory of an extraction was 1.2 GB for the slice and 1.8 GB for the top.
Stack samples of the top's extraction found it in the deck's purge of the
layout netlist (``db::Circuit::do_purge_nets``) for its last 30 minutes. ``make merged-lvs`` with the
extraction in place takes 87 s. Release 1.3's summary::

    SRAMs at transistor level: mismatch, 76 circuits match, not matching RSC_IHPSG13_CDLYX1_DUMMY,
      RSC_IHPSG13_WLDRVX8, not compared NLM_TOP, RM_IHPSG13_1P_512X16_C2_BM_BIST, RM_IHPSG13_1P_512X64_C2_BM_BIST
    SRAMs judged at their pins: 61 circuits of the SRAMs taken from the extracted netlist into the reference,
      every instance connected by the kit's port names
    circuit                              status         nets  devices instances   pins  unmatched
    NLM_TOP                              Match        12,858        0    13,027     67  -
    NLM_SLICE                            Match        27,695        0    27,599    150  -
    RM_IHPSG13_1P_512X16_C2_BM_BIST      Match           766        0        51    103  -
    RM_IHPSG13_1P_512X64_C2_BM_BIST      Match         1,678        0       105    351  -
    110 of 110 circuits match; over all circuits 55,550 nets matched and 0 unmatched, 1,148 devices matched
      and 0 unmatched, 41,118 instances matched and 0 unmatched
    190 of the matched nets were matched with a warning, where the comparer chose between nets that the
      topology does not tell apart
    6 metal resistor lines of judged.cdl skipped by the deck's reader
    6 metal resistor lines of 6_final_extracted.cir skipped by the deck's reader
    Comparison: run_lvs.py --layout_netlist --netlist --run_mode=deep (25 s)

    merged lvs: PASS (6_final.gds of nlm_top/long_flag)

The warned nets are those that the comparer matched by choice, because the
topology does not tell them apart. All of them are the tie-low nets of the
spare cells (115 in the slice and 65 or 67 at the top) and ten unconnected
outputs in the slice. The slice's ports ``col_last`` and ``test_mode``
reach no cell inside the slice, and the deck removes them on both sides.

Faulty input
------------

``make merged-lvs-bad`` swaps the nets of ``A_DIN[5]`` and ``A_DIN[6]`` at
``u_line_memory.g_bank[2].u_sram.u_wide`` in a copy of release 1.2's
judged reference, compares it with the extracted layout, and passes only
when the one FAIL line leaves exactly those two nets of ``nlm_top``
unmatched. It passed in 88 s::

    merged lvs: fault, nets net4931 and net4925 swapped at A_DIN[5] and A_DIN[6] of u_line_memory.g_bank[2].u_sram.u_wide ...
    FAIL NLM_TOP: NoMatch, 2 nets unmatched (first $1471/NET4925, $2649/NET4931); 3 instances unmatched
      (first $139615/PLACE4932, $91417/PLACE4926, $138654/WIRE5964)
    merged lvs: FAIL (6_final.gds of nlm_top/base)
    merged-lvs-bad: the comparison refused the nets swapped at u_line_memory.g_bank[2].u_sram.u_wide

The three instances are the buffers that drive the two nets.

A fault in the layout was run once by hand. A copy of the slice's GDS with
0.5 um cut out of the Metal2 wire of ``g_unit[4].u_unit/_0929_`` at
(353.28, 530.67), next to the slice's own database, went through ``make
merged-lvs GDS=COPY OUT=FOLDER`` (extraction 927 s)::

    FAIL NLM_SLICE: NoMatch, 2 nets unmatched (first $58008/G_UNIT[4].U_UNIT/_0929_, $61251/-);
      1 instances unmatched (first $2303/G_UNIT[4].U_UNIT/_4065_)
    merged lvs: FAIL (6_final.gds of nlm_slice/base)

The wire's far end became a net of its own, and the cell on it no longer
matched.

Runs from the main checkout
---------------------------

After ``scripts/merged_lvs.py`` took its exception and file digest from
``scripts/merged_decks.py``, the runs were made again in the main checkout,
on the same GDS files. The cached extractions did not apply, since a run's
command line holds the GDS's resolved path. The slice passed with 1,068 s
of extraction, release 1.3's top passed with 2,967 s (summary as above), and
``make merged-lvs-bad`` refused the swapped nets with the same FAIL line.

Not judged
----------

- The SRAMs' insides. Each SRAM is compared with its own extraction, so only
  its pins and what the top connects to them are judged. The kit's GDS does
  not match the kit's CDL, as listed above.
- Metal resistors inside the SRAMs. The deck writes them into the extracted
  netlist under names that begin with a digit (``14506$14506 ... res_metal2``),
  and its reader skips those lines (``Line ignored``) when the netlist is
  read back for the comparison. The comparison of the kit's 512x16 macro
  read back this way lacks the resistor of ``RSC_IHPSG13_CDLYX1_DUMMY``. On
  the top, six such lines are skipped, in the same cells on both sides,
  and the summary counts them. Any other line that the reader skips fails
  the run. Outside the SRAMs the layout has no resistor.
- Fill cells, which hold no device, and the floating nets that the deck
  purges.
- The run is not part of ``make signoff``, so a later change of either
  level's layout needs ``make merged-lvs`` again.

Release 1.4
-----------

``make merged-lvs GDS=build/nlm_top/results/ihp-sg13g2/nlm_top/load_reset/6_final.gds
LVS_THREADS=1`` ran on the working build of commit ``4b6cefd``, whose
release 1.4 database (``9bd77d4d3f7fe5ed``) is that of the eighth release
run. The extraction took 5,254 s beside the release run. The summary::

    NLM_TOP                              Match        12,858        0    13,027     67  -
    NLM_SLICE                            Match        27,695        0    27,599    150  -
    110 of 110 circuits match; over all circuits 55,550 nets matched and 0 unmatched, 1,148 devices matched and 0 unmatched, 41,118 instances matched and 0 unmatched
    merged lvs: PASS (6_final.gds of nlm_top/load_reset)

The counts equal those of releases 1.2 and 1.3.
