Static drop at both loads
=========================

The requirement bounds the static drop of each rail at 3% of the supply
(21.0 mV of 0.70 V at the typical corner) under 1.25 times the worse of two
loads, the sustained eight-member reduction and memory self-test on every
macro. ``make check-ir-loads`` finds the power of both loads on the final
netlists, takes the worse one at each level, solves the drop of each level's
final layout at 1.25 times it, and adds the partition's own drop to the top's
drop at each partition. It fails if either rail exceeds 21.0 mV or if any
step cannot run. The steps are ``scripts/power.mk``, ``scripts/ir_loads.tcl``,
``scripts/vcd_activity.py`` and ``scripts/activity_window.sv``, with the
simulator rule in ``tools/sim.mk``.

Activity
--------

Both loads are simulated at gate level. The testbench's ``workload`` and
``bist`` runs are taken on the final netlists of both levels with the kit's
cell models, and a second top, ``activity_window.sv``, dumps the nets of the
top netlist and of each partition netlist over a window and then ends the
run. The workload window is 4,000 cycles from the 300th eight-member result,
where the testbench starts to measure its result interval (edges 2,739 to
6,739, with a result every 4 cycles). The self-test window is 2,000
cycles from 300 cycles after the start on an idle slice (edges 1,844 to
3,844), inside the March run of 2,682 cycles. Gate level was chosen over RTL
activity mapped onto the netlist because it gives the clock tree, the
buffers and the combinational nets directly, and a run takes under a minute.

The netlists start from a random register state (seed 1). From X, the
self-test window left 9,238 of a partition's 22,674 nets unknown, since
the datapath registers have no reset and self-test never loads them. With
the random start every net takes a level (limit 1% unknown). The windows
open at the same edges on RTL and netlist.

``vcd_activity.py`` turns the dump into transitions per ns and time high for
every net, and every pin of a net takes that activity, so nothing is
propagated or assumed. The timer then gives the logic's power from the final
SPEF at the typical corner, in the mode of the load (``func.sdc`` or
``bist.sdc``). A macro counts as active when one of its enables (``wen_in``,
``ren_in``, ``ce_in``) is high in the window, and an active macro takes
2 mW (1R1W) or 1 mW (single port) in place of its Liberty power.

Loads
-----

All 39 macros are active in both loads: the 32 reorder buffer macros, the
four result FIFOs, the tag metadata and both group tables. The partition row
is the highest of the four partitions, which lie within 0.01 mW of each
other. Figures are before the factor of 1.25.

===========  =========  ==========  =============  ========  ======  ========  ========
Level        Load       Sequential  Combinational  Clock     Logic   Memories  Total
===========  =========  ==========  =============  ========  ======  ========  ========
Partition    workload   5.84        3.97           1.90      11.71   16.00     27.71
Partition    self-test  4.22        1.58           1.90      7.70    16.00     23.70
Top          workload   8.11        4.13           4.36      16.61   12.00     28.61
Top          self-test  8.24        1.96           4.36      14.56   12.00     26.56
Slice        workload                                                          139.43
Slice        self-test                                                         121.37
===========  =========  ==========  =============  ========  ======  ========  ========

All figures are in mW. The workload is the worse load at both levels, by
4.01 mW in a partition and 18.06 mW over the slice. Both loads keep every
macro at the same figure, so the difference is the logic alone.

Drop
----

The partition is fed over its M5 supply pins. The top is fed at the 152 points
per rail of ``[power] sources`` in ``signoff/reduce_slice.toml``, four along
each M9 strap under each 16 um pad of the 50 um grid, each given to the solver
as a 0.1 um source. In a first run, sources of 1 um and 4 um moved the top's
worst drop by at most 0.6 mV on VDD and 1.2 mV on VSS. Wires and vias take the
platform's resistances, and M8 and M9, which the kit leaves without
resistance, take 0.4 ohm a square, as in the early estimate. At the top each
partition draws 1.25 times its own load through its pins, and the top's drop
at a partition is the voltage of that partition's supply terminal in the top's
solution. The partition's drop is that of its highest partition
(``u_partition1``), added at each of the four.

======  =========  ================  ==============  ==========  ======
Rail    Partition  Top at partition  Top, own cells  Sum, worst  Sum, %
======  =========  ================  ==============  ==========  ======
VDD     2.33       17.77             8.87            20.10       2.87
VSS     2.36       21.15             9.40            23.51       3.36
======  =========  ================  ==============  ==========  ======

Drops are in mV, each the worst of its kind. The worst sums are at
``u_partition0`` (VDD) and ``u_partition2`` (VSS), the top's own worst at a
filler cell in the channel between ``u_partition1`` and ``u_partition2``
(VDD) and at the root buffer of ``tck`` (VSS).

::

    ir-loads: VSS u_partition2 top 21.15 mV + partition 2.36 mV = 23.51 mV
    ir-loads: PASS VDD worst drop 20.10 mV (2.87%) at u_partition0, limit 21.00 mV (3.0% of 0.70 V)
    ir-loads: FAIL VSS worst drop 23.51 mV (3.36%) at u_partition2, limit 21.00 mV (3.0% of 0.70 V)

The check fails on VSS by 2.51 mV. At the top the partitions' terminals drop
about twice as much as the top's own cells and memories. A run with M8 and M9
free of resistance, as the kit has them, read 9.44 mV (1.35%) on VDD and 12.62
mV (1.80%) on VSS, so about 11 mV of each rail lies in the two top layers at
the assumed 0.4 ohm a square. Wider or closer M8 and M9 straps, or more feed
points over the partitions, are where the margin can be found.

The drop solver adds, to the power set for each instance, the power that the
timer gives every instance with a timing view. A partition run with every set
power at zero still dropped 1.95 mV on VDD, and without timing views it
dropped nothing. The first runs of this check read 4.19 mV in the partition
and 23.36 mV at the top's group tables, whose Liberty power was counted on top
of the requirement's 1 mW. The drop step now reads no timing view of any cell
in either level and takes its units from the view of a memory that neither
level uses. The early estimate (``flow/ir_estimate.tcl``) reads the typical
views before it sets each instance's power, so its figures should hold the
same extra load, which was not measured there.

Bad input
---------

``make check-ir-loads-bad`` reuses the last run's inputs and activity and
passes only when both of these fail with their own message:

* the top's workload activity without one net (``_00001_``)::

    ir-loads: FAIL build/checks/ir_loads_bad/activity/workload/reduce_slice.activity gives 42500 nets of the layout's 42501

* both levels at four times the load, which scales every drop by 4.00::

    ir-loads: FAIL VDD worst drop 80.42 mV (11.49%) at u_partition0, limit 21.00 mV (3.0% of 0.70 V)
    ir-loads: FAIL VSS worst drop 94.03 mV (13.43%) at u_partition2, limit 21.00 mV (3.0% of 0.70 V)

Run
---

The run used the final layouts that the flow wrote at 04:09 (partition) and
04:10 (top) from the sources of commit ``0409b4f``, with the feed points of
``a7cfe01``. No source, constraint or flow script changed between those
commits and the check's own commit ``587d3b9``, whose scripts gave the
figures above. ``make check-ir-loads`` took 8.6 minutes with two jobs, and
``make check-ir-loads-bad`` 2.9 minutes.

Estimated and not checked
-------------------------

* The memories' figures are the requirement's, not a model, and their
  Liberty has a typical view only.
* The activity is one seed and one window of each test. Glitches are not
  counted, since the netlists run without delays, and registers that no
  reset reaches hold their random start.
* The top sees each partition as one terminal per rail that ties all its
  pins, so the spread of the top's drop along a partition's pins is not
  resolved. The partition's own drop assumes ideal pins.
* The highest partition's drop is added at all four, and a drop at the top
  and one inside a partition are added even where their worst points lie
  apart.
* M8 and M9 resistance is assumed. Current density, dynamic drop and the
  bumps' own resistance are not checked.
