Partition floorplan and placement
=================================

The partition's outline is derived by ``flow/reduce_partition/floorplan.tcl``
from the synthesized netlist: standard cells with every flop counted at the
size of its scan twin, the eight reorder buffer macros and the taps, at 54%
of the core. The eight ``fakeregfile_128x64`` macros stand upright in two rows
of four at the north edge, mirrored in pairs so that the pin edges of members
0 to 3 share the west channel and those of members 4 to 7 the east one. Runs
``place-p01`` to ``place-p06`` in ``runs.csv`` decided the channel width, a
soft blockage below the macros and the partition's width. Every run was
judged after global placement and a global route of the placed database with
the platform's layer adjustment of 0.25. Slack is at the slow corner with
ideal clocks, scan flops, OCV derates and 30 ps of uncertainty.

Pin channels
------------

With 15.12 um channels (``place-p01``) five gcell edges were over the adjusted
capacity, the tightest at the read data pins of member 4 in the upper row::

    [INFO GRT-9010] 5 gcell edges exceed the adjusted capacity by 5 tracks; all have free tracks.
    [INFO GRT-9011] Tightest area (44.5, 92.3) (46.7, 94.6) um: 101% of what detailed routing can fill

A channel of 16.2 um (``place-p02``) moved the overflow to the mouths of the
channels below the lower row, where the read data of all eight macros turns
towards the lanes and the placer had filled the rows with logic. A soft
placement blockage of 4.32 um across the partition below the lower row
cleared the mouths (``place-p03``), and the remaining edges sat at the pin
edges themselves, where 64 read data pins leave within 9.1 um. Back at
15.12 um with the blockage (``place-p04``) two edges remained, at 17.28 um one
(``place-p05``). The blockage was kept, and the channel width is left to the
partition's width below.

Partition width
---------------

The width was first the minimum for two pairs of macros. The top is 2:1 and
is about four partitions wide, so a narrow, tall partition leaves the top's
north and south strips low, and at the top the tag tracker failed in a north
strip of 13.5 um (``runs/top-floorplan.rst``). The floorplan script therefore
widens the core, one site at a time, until a slice of four partitions with
12 um channels leaves 50 um of strips, and places the macro pairs against the
west and east edges. The width in between is a column below the read
command pins in the middle of the north edge.

==========  ==============  =========  ===========  ========  ========
Run         Die, um         Channels   Cells        Overflow  WNS, ps
==========  ==============  =========  ===========  ========  ========
place-p01   68.04 x 133.92  15.12      15,680       5         >= 0
place-p04   68.04 x 132.03  15.12      15,680       2         46.4
place-p05   72.36 x 123.93  17.28      15,680       1         38.4
place-p06   76.57 x 132.03  17.28      19,512       0         41.7
==========  ==============  =========  ===========  ========  ========

``place-p06`` took the synthesized netlist at three members per cycle
(19,512 cells, 3,442 flops). Its utilization is 53.9% at the floorplan and
55% after tie cells and electrical repair. The pairs stand 6.4 um apart,
4.2 um of it rows. The four lanes hold the worst setup paths::

    g_lane[2].u_lane    41.7  g_lane[2].u_lane.g_first_level[1].u_adder.sum[30]$_DFF_P_/D
    g_lane[0].u_lane    53.0  g_lane[0].u_lane.g_first_level[0].u_adder.sum[29]$_DFF_P_/D
    g_lane[1].u_lane    68.6  g_lane[1].u_lane.g_first_level[0].u_adder.sum[30]$_DFF_P_/D

Scan
----

The 3,442 flops become ``SDFH`` after the floorplan and form four chains of
860 and 861 flops, each running east along the lower half of its slice of
rows and back west, so that both ends lie near the scan pins on the west
edge. No lockup latch was needed, since every flop sits on the one clock net
before the tree.

Checks
------

The placed netlist of ``place-p06``, with its scan flops and chains, was
proved equal to the RTL with ``scan_en`` at 0 (``make equivalence-partition-place``,
verdict EQUIVALENT), and the early sign-off run on its DEF passed its five
groups (lock, placement with taps, exceptions, constrained, sdc) with the
verdict SIGNOFF PARTIAL.

Not run
-------

The worst hold slack of -6.6 ps is with ideal clocks and no hold repair.
``place-p01`` to ``place-p03`` printed a clamped worst slack of 0.00, so only
its sign is known. No detailed route or DRC was run at this stage.
