Top global route: detours round the slices
==========================================

The first global routes of the placed top, with its clock tree, had no
overflow, but repair after global routing then stopped in legalisation::

    [INFO DPL-0034] Detailed placement failed on the following 4 instances:
    [INFO DPL-0035]  wire5731
    [ERROR DPL-0036] Detailed placement failed.

The repair buffers stood at y = 1,614 um, in the strip north of the slices
where the top has no rows. Their nets ran from slice 0's return registers at
x of about 700 to 790 um to the merge logic at x of 1,460 to 1,920 um, all in
the spine, but the guides climbed the channel between slices 0 and 1 on
Metal2, ran east along the north edge on Metal3 and came down the channel
between slices 1 and 2. Six nets were routed so. Counting the Metal3 and
Metal5 guides that cross a vertical cut through the spine gave up to 433
nets at x = 1,000 um (244 on Metal3 and 189 on Metal5), against about 350
horizontal tracks left in a 100 um spine after the layer adjustments. The
spine carries the broadcast column, the read and write words of the upper
banks and of the lower banks from the gap, and the slice returns towards
the merge, so it was full where the west half of these meets the centre.
Closing the north strip to the router (a region adjustment of 1.0 outside
the ring's pocket) did not help, because the router overflows such a region
before it overflows the spine.

The spine was widened from 100 to 140 um (``NLM_SPINE``), which makes the die
37.8 um taller. The global route then needs no detour, repair places all its
buffers, and the total wire falls by a fifth.

=============================  =============  =============
Figure (global route)          100 um spine   140 um spine
=============================  =============  =============
die (um)                       2,959.68 x     2,959.68 x
                               1,632.96       1,670.76
total wire (um)                1,763,445      1,436,666
Metal3 usage                   27.6%          23.6%
Metal5 usage                   18.1%          11.6%
overflow                       0              0
nets routed north of slices    6              0
repair legalisation            DPL-0036       passed
worst setup slack, ns          not reached    +0.02
=============================  =============  =============

The same pass kept TopMetal1 from the global router (it is given as the top
layer with no capacity, because the router counts the top layer as unusable
over a macro that blocks the layer below), and the detailed router is set
back to Metal2 to Metal5 before it starts. Five nets that cross the channel
between slices 1 and 2 from the ring's pocket get a buffer at the channel's
south end.

The gap between the bank columns, from the guides of the 140 um run
(``make grt-top``)::

    gap from x 1429.76 to 1529.76 um, 100.00 um wide
    y   133.39 um total      4 nets on  416 tracks,   1.0%
    y   394.73 um Metal2    75 nets on  208 tracks,  36.1%
    y   394.73 um Metal4   151 nets on  208 tracks,  72.6%
    y   394.73 um total    226 nets on  416 tracks,  54.3%
