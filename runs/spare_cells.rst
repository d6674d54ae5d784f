Spare cells in both levels
==========================

Both levels were built again with the spare-cell step after detailed
placement (working build, ``NUM_CORES=8``). The slice's figures are from
commit ``00ccc8a``, the top's from ``76533da``, which also puts a gap
between the two SRAMs of each bank (*DRC of the merged top* run record).

First attempts
--------------

The first slice build stopped in the clock tree hook::

    Error: cts.tcl, 90 invalid command name "NULL"

The hook isolates the far loads of every clock gate, and the spare
``sg13g2_slgcp_1`` drives no net. Gates without an output net are now passed
over.

The second build routed, but its sign-off failed in three ways. The tie
nets had the names of their tie cells, which the netlist readers refuse::

    ERROR: Cannot add cell `\spare_c00_tie_0' because a signal with the same name was already created

The extraction then left those nets without parasitics (``140 of 27193
loaded nets have no or partial parasitics``). The spares were also marked
``dont_touch`` before ``global_connect``, which leaves such cells alone::

    fail pins: 1200 supply pins are on no net of their kind (global_connect ties cells that were added late)

The tie nets are now named ``spare_c<NN>_low_<k>``, and the step connects
the supplies before it marks the spares. The spare check holds every
supply pin as well, and fails on that build's database with the same 1,200
pins.

Result
------

SLICE_AND_TOP

The slice's sign-off passed with the spares in and was recorded::

    SIGNOFF PASS nlm_slice: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record

The slice's power on the workload rose from 16.49 to 17.06 mW, because the
40 spare flops are clocked and their branch of the tree grew to drive them.
