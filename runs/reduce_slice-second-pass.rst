Top with upright memories
=========================

The first pass left the top's detailed route with 4,788 violations, nearly
all at the pin rows of the seven memories, which the floorplan had turned on
their side to fit a 23.76 um south strip (``runs/reduce_slice-first-pass.rst``).
Sign-off also found M6.W.2 (maximum M6 width across its direction, 0.64 um) at
1,011 via stacks between the M5 and M8 straps of the top's grid, whose M6 pads
were as tall as the 1.5 um M8 straps.

Outline
-------

Every memory of the top now stands upright with its M4 pins along the rows.
The tallest, the tag metadata (fakeregfile_128x64, 33.6 um), sets the south
strip at 36.72 um with its keep-outs on the partitions' 2.16 um grid. The
shared outline settings ask for 62 um of strips in place of 50 um, so the
partition floorplan widens the partition at 54% until the 2:1 die leaves them.

==================  ======================  ======================
Item                First pass, um          Now, um
==================  ======================  ======================
Die                 368.39 x 184.19         380.27 x 190.13
Partition           76.57 x 132.03          79.81 x 126.63
Channels            11.99                   11.77
South strip         23.76                   36.72
North strip         26.24                   24.62
==================  ======================  ======================

The result FIFO of each partition stands below the east end of the partition
with its pins to the west, under the partition's result pins and clear of the
clock tap below the partition's clock pin. The tag metadata stands below the
west end of the second partition with its pins to the west, across the first
channel. The group tables stand back to back near the west end of the north
strip. ``make check-floorplan`` now requires every memory of the top upright
and facing at least 8 um of open rows, and ``make check-floorplan-turned-top``
turns the tag metadata on its side and passes only when the check fails
(``FAIL: u_tag_metadata upright (R270), pins on its north edge``).

Supply grid
-----------

The M8 straps are now 0.6 um wide every 2.4 um, in place of 1.5 um every
6 um, the same share of the layer, so that the M6 pad of each M5 to M8 stack
stays under 0.64 um. The memories' M4 rails now run along the rows and join
the core's M5 straps directly; their own M6 and M7 straps are gone.

Pin access
----------

The move of each block onto the routing tracks had placed the centre of
each memory pin exactly on an M5 track. The router then entered the pin with
a via whose M4 pad reached the memory's supply rail, which the 128 by 64
memory starts 24 nm inside its edge (the 64 by 64 one 72 nm in). The memory
pins are now kept half an M5 pitch off the tracks, and the router enters them
from outside the memory.

===================================================  ==========
Detailed route                                       Violations
===================================================  ==========
first pass, memories turned                          4,788
upright, metadata below partition 0, pins east       422
upright, metadata below partition 1, pins west       322
pins half an M5 pitch off the tracks                 0
===================================================  ==========

The two middle runs left every violation at the metadata's pin edge
(``pins or wires hemmed in by obstructions or supply wires``), whatever its
place and side.

Clock tree
----------

On the routed top the tree builder's 40 ps bound on each tap's tree left the
slice's skew at 97.4 ps and a port register 46.9 ps from the mean arrival
(plan 35 ps). A bound of 20 ps halves the spread inside each tap's tree.
``make check-clock-top`` on the final layout:

=====================================  ==========  ==========  =====
Figure, SS                             40 ps       20 ps       Limit
=====================================  ==========  ==========  =====
Insertion delay, partitions included   446.5       439.4       595
Skew over the slice                    97.4        72.3        100
Port register furthest from the mean   46.9        28.5        35
=====================================  ==========  ==========  =====

At FF the same figures are 270.0, 36.1 and 15.7 ps. The 20 ps column is from the layout with the final M9 straps (commit ``dd27375``).

Scan
----

The shift simulation on the final netlists failed on four of the top's eight
chains (``scan_out[17]`` to ``[20]``, every bit inverted after the flush).
The clock tree stage groups each chain by trunk tap, and a chain whose first
and last flops hang on the same tap had its last flop moved into the middle,
while the scan output stayed on that flop. Such a chain now keeps the flops of
that tap up to its first change of tap at the front and the rest at the end.
``make check-scan-final`` then passed on all 24 chains (41,861 bits compared
at the outputs, 328,240 flop states read in place), with 18 lockup latches.

Results
-------

Both levels were rebuilt from the clock tree stage with 4 threads, as make
runs them, and gave the same final DEF, byte for byte, as with 6 and 8.
They were then built again from an empty build folder at commit ``dd27375``
and signed off (``signoff-p07``, ``signoff-t07`` in ``runs/runs.csv``). The
partition gave SIGNOFF PASS with the figures of its first passing run, so its
layout came out unchanged. The top passed every check but ir::

    OPEN  ir           0 of 2 items passed, 1773 s
            fail drop/VDD: 3.5206 % (at most 2), 24.6 mV at u_partition0 (53.904, 101.098)
            fail drop/VSS: 4.1566 % (at most 2), 29.1 mV at u_partition2 (234.912, 101.084)
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF OPEN reduce_slice (not signed off): 28 passed; open: ir

=====================================  ===========  ===========
Figure                                 Partition    Top
=====================================  ===========  ===========
Setup slack, all modes, SS             +27.0 ps     +79.1 ps
Hold slack, all modes, FF              +14.2 ps     +12.4 ps
Power at the workload                  54.95 mW     268.8 mW
Static drop, VDD and VSS               0.26%        3.52%, 4.16%
Router violations, DRC, LVS            0, pass      0, pass
=====================================  ===========  ===========

The drop stays open under ``reduce_slice:ir`` in ``signoff/pending``
(``runs/reduce_slice-drop.rst``). On the same layouts ``make checks
checks-final check-clock-partition check-clock-top check-floorplan
check-timing-flat check-ir-loads`` passed.

``make signoff`` then ran in one go on a fresh clone of commit ``3ff4577``
with an empty build folder and took 94 minutes. It gave the same verdicts and
figures (``signoff-p08``, ``signoff-t08``), and every own check passed.
