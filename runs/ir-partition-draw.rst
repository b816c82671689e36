Partition current in the top's drop check
=========================================

From release 1.0 (``24cc66e``) to 1.1 (``2516574``) the top's own drop in
``make check-ir-loads`` rose from 15.53 to 18.08 mV on VDD and fell from 15.17
to 12.10 mV on VSS, each at a partition's supply terminal, while the grid,
the via counts and the loads stayed within 2%. The partition had become
1.62 um shorter, which moved its terminal 0.81 um down. The cause is the way
the check handed each partition's current to the drop solver, not the grid.

How the solver takes a block's current
--------------------------------------

The solver's command reference (entries ``analyze_power_grid``,
``set_pdnsim_inst_power`` and ``write_pg_spice``) says that the analysis
takes each instance's power, set or computed, writes the voltage of each
instance pin, and can write the whole network as a SPICE deck. It does not
say at which nodes an instance's current enters the grid. The deck shows it.
Written for the top's VDD on the release 1.1 inputs, it gives
``u_partition1`` one current source::

    * Sink for u_partition1/VDD
    I34467 ITermNode_M1_145488_100288 0 DC 4.861e-02

and ties that node through 1 mOhm to 18 nodes, one on each of the
partition's M5 VDD pins, all at y = 100.288 um, the middle of the partition
(37.776 + 125.01 / 2). Each pin thus takes 2.7 mA at one point, and from there
the current runs along 0.12 um of M5 and up one via stack to the M8 straps.
The partition's own solution draws the same 48.61 mA from 3,602 points
spread along its pins, at most 0.059 mA at any one.

The largest drops on the first pin of each terminal (I times R from the deck
and the solver's wire currents):

====  ======  =================  ======================================  ==========
Rail  Run     Injection row, um  Largest pieces                          I x R, mV
====  ======  =================  ======================================  ==========
VDD   1.0     101.040            M5 101.04 to 98.96 (0.54 mA, 8.0 Ohm)   4.30
                                 M5 to M6 at 101.04 (0.93 mA)            2.74
VDD   1.1     100.288            M5 100.29 to 98.96 (0.98 mA, 5.1 Ohm)   5.03
                                 M5 100.29 to 101.04 (1.35 mA, 2.9 Ohm)  3.92
                                 M5 to M6 at 101.04 (0.72 mA)            2.11
VSS   1.0     101.084            M5 101.08 to 102.24 (1.07 mA, 4.5 Ohm)  4.76
                                 M5 101.08 to 100.16 (1.16 mA, 3.6 Ohm)  4.12
VSS   1.1     100.160            M5 100.16 to 102.24 (0.52 mA, 8.0 Ohm)  4.16
                                 M5 to M6 at 99.84 (0.24 mA, 11.8 Ohm)   2.82
====  ======  =================  ======================================  ==========

In release 1.0 the VDD row lay on a via landing (101.040) and the VSS row
between two (0.92 and 1.16 um away). In release 1.1 the VDD row lies 0.75 um
from the nearest landing and the VSS row on one (100.160). The M8 straps of
the two rails interleave every 1.2 um, so a move of 0.81 um takes the row off
one rail's vias and onto the other's, which is the rise on VDD and the fall on
VSS.

Corrected model
---------------

The partition step of ``scripts/ir_loads.tcl`` now also writes the solver's
wire currents (``-em_outfile``) and sums, at each point of the partition's
M5 pins, the current of the pieces that leave M5 there. The sum must match
the partition's load current within 0.5%. The top step gives each partition
instance no power and puts its load instead on small loads of its own, one at
each of those points on the partition's pins, in the shares of the partition's
own solution, and the top's drop at a partition is the worst of those loads.
A load is a block of 24 by 24 nm with one supply pin on M5, written as LEF
before the layout is read. The method of the check stays: the partition's own
worst drop is added to the top's drop at each partition.

On the same inputs, the figures of the two models (mV, 1.25 times the
workload; the top's own share counts its cells, memories and the partitions'
pins):

======================================  =========  =========  =========  =========
Figure                                  1.0 old    1.1 old    1.0 new    1.1 new
======================================  =========  =========  =========  =========
VDD at ``u_partition1``                 15.53      18.08      7.42       7.14
VSS at ``u_partition3``                 15.17      12.10      7.80       7.30
VDD worst of the top's own cells        8.95       8.33       10.06      10.14
VSS worst of the top's own cells        7.74       7.17       9.59       9.32
Top's share, VDD                        15.53      18.08      10.06      10.14
Top's share, VSS                        15.17      12.10      9.59       9.32
Sum with the partition, VDD             17.86      20.75      10.32      10.38
Sum with the partition, VSS             17.53      14.46      10.15      9.91
======================================  =========  =========  =========  =========

With the load spread along the pins, the 0.81 um move changes the drop at a
partition by -0.3 mV on VDD and -0.5 mV on VSS, against +2.6 and -3.1 mV
before. The crowded model's excess over the spread one was 8.1 and 10.9 mV on
VDD and 7.4 and 4.8 mV on VSS. The top's own cells read about 2 mV more than
before, since the partitions' current now enters the M8 straps along their
whole height, up to the north strip, and no longer along their middle.

The old figures are those of the release runs. The decks and wire currents
were written by the release 1.1 script with ``write_pg_spice`` and
``-em_outfile`` added, and the new figures by the present script, on the
inputs of the two release runs.

The check was seen to fail on a bad input: ``make check-ir-loads-bad`` now
also removes the largest point from the partition's VDD draw, and the top
step stops with::

    ir-loads: FAIL draw points of VDD give 48.396 mA at 6834 points, the partition's solution 48.443 mA at 6835

A first version compared the draw's total with the solution's within 0.5%,
and that bad input passed (0.05 mA of 48.4 mA). The top now takes the count
of points and the total current that the partition's step recorded and
compares them exactly (within 1e-6 for the current).

Sign-off's own drop check of the top also reads its worst at the partitions'
terminals (``runs/reduce_slice-drop.rst``), and its figures were not changed.

The partition's rise
--------------------

The partition's own VDD drop rose from 2.33 to 2.67 mV. Its worst cells in
release 1.1 stand at the east end of the rows of the west channel, between
the upper reorder buffer macros of members 0 and 1, at x = 24.3 to 25.6 um and
y = 116.9 um, where the rows stop at member 1's keep-out (25.65 to 26.73 um).
The VDD strap at 25.92 um lies in that keep-out and meets no row, so the row
ends are fed over 4.0 um of M2 rail from the strap at 21.60 um. Release 1.1
placed the write and read clock gates of member 1 and three repair buffers
there, 33 uW in the 4 by 3 um corner against 11.6 uW in release 1.0, and the
rail's resistance over that length gives the 2.67 mV.

Fix
---

The partition's M5 straps of each rail now stand 2.16 um apart, in place of
4.32 um, so straps of the two rails alternate every 1.08 um. Every row end
beside a keep-out then lies within 2.16 um of a strap of each rail wherever
the macros stand, and a strap that falls in a keep-out leaves its neighbours
1.08 um away. The floorplan's rule that widened the core until no VDD strap
fell in the east pair's keep-outs cannot hold at this pitch and is no longer
needed, so the core is 77.22 um wide again (77.65 um in release 1.1).

The width was also tried at 77.65 um with the new straps, to tell the two
changes apart. Both partitions were taken through the flow and judged by
sign-off's slack and drop checks alone (``--only``), on the same netlist:

==========================================  ============  ============  ============
Partition                                   1.1           2.16 um,      2.16 um,
                                                          77.22 um      77.65 um
==========================================  ============  ============  ============
Sign-off setup, hold (ps)                   +35.4, +13.2  +27.2, +9.2   +36.9, +13.4
Sign-off drop at its own load, VDD          0.26%         0.13%         0.17%
``check-ir-loads``, partition's VDD, VSS    2.67, 2.36    1.08, 1.32    not run
==========================================  ============  ============  ============

The 77.22 um core was kept, since the rule that gave 77.65 um has no reason
left, and both meet every limit with margin.

The top needs no change of its grid. With the partitions' current where they
draw it, the check on the final layouts of revision 1.2 reads (mV, 1.25 times
the workload, release run of ``f13ee6d``):

============================  ======  ======  ======  =====================
Figure                        VDD     VSS     Limit   Target with 1 mV spare
============================  ======  ======  ======  =====================
Top's own share               9.74    9.54    17.5    16.5
Partition's own share         1.08    1.32    3.5     2.5
Both levels                   9.74    9.54    21.0    20.0
Top at the partitions' pins   7.65    7.30
============================  ======  ======  ======  =====================

The worst point of the top is the group table A macro in the north strip's
west end, and the worst sum with a partition is 8.73 mV on VDD at
``u_partition2``. The release run's layouts are those of ``signoff-p15`` and ``signoff-t15``. A move of the partition's pins by a
fraction of a micron now shifts where 3,602 small loads sit along each pin
relative to the via stacks every 2.4 um, which averages out, where before it
moved the one row that took all 48.6 mA.
