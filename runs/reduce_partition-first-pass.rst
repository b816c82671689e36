Partition to GDS and its first sign-off
=======================================

The partition is taken from its placed database (``place-p06``, three
members per cycle, 19,512 cells) to GDS by five scripted stages, each of
which reads the database of the one before it:

=========  =====================================  ==========================================
Stage      Script in ``flow/reduce_partition``    What it does
=========  =====================================  ==========================================
cts        ``cts.tcl``                            clock tree, macro clock buffers, chains
                                                  stitched again with lockup latches, port
                                                  buffers, hold in scan shift, setup and hold
                                                  at SS and FF
groute     ``route_global.tcl``                   global route on M2 to M5, repair on routed
                                                  estimates, incremental route
route      ``route.tcl``                          detailed route, antenna check
eco        ``eco.tcl``                            extraction, repair of what fails on
                                                  extracted wires in scan shift and in
                                                  operation, incremental detailed route
final      ``finish.tcl``, ``finish_image.tcl``   fill, final DEF, netlist and parasitics;
                                                  GDS merged by KLayout, picture
=========  =====================================  ==========================================

The make targets are ``cts-partition``, ``groute-partition``,
``route-partition`` and ``finish-partition``, and ``views-partition`` now
writes the timing views and the abstract from the final database. The
sign-off command ran on the result with ``-j 8`` into
``build/signoff/reduce_partition``.

Clock tree
----------

The tree is built from the clock pin in the middle of the south edge with a
skew bound of 40 ps and a register slew aim of 60 ps at SS, in LVT buffers,
with clock wires estimated on M5 and routed on M4 and M5. It has a root
buffer near the pin, one buffer in the middle of the partition and three
branches (south, middle, north) over eight subtrees and 60 leaf buffers.
The 16 macro clock pins (25 fF each) are taken off the clock net before the
build. Each macro then gets its own ``BUFx12f``, fed from the net that feeds
the nearest leaf buffer, so that its pins arrive with the registers.

The chains of the placement crossed between branches 159 times, which would
have needed as many lockup latches. They are stitched again by branch, south
to north, each branch in bands of ten rows, so that four chains of 860 and
861 flops need two latches (``DLLx1``). The chain file is
``build/reduce_partition/final/reduce_partition.chains``.

``scripts/check_clock.tcl`` (``make check-clock-partition``) measures the
tree after the clock tree stage and on the final layout, at SS and FF. On
the final layout of ``final-p03``:

=============================================  ========  ========  =====
Figure                                         SS, ps    FF, ps    Limit
=============================================  ========  ========  =====
Insertion delay, clock pin to any clock pin    197.7     118.3     300
Skew over registers and macros                 25.8      16.1      80
Skew over registers                            17.4      12.8
Port register furthest from the mean arrival   7.4       4.9       35
=============================================  ========  ========  =====

The partition keeps 300 ps of the slice's 595 ps, and the top's trunk to
the far partition's pin has the rest. ``make check-clock-broken`` turns one
leaf buffer into an ``HB4xp67`` in a copy of the clock tree's DEF and passes
only when the check fails. It failed on all three figures (insertion delay
525.8 ps, skew 291.6 ps, port register 279.9 ps from the mean).

First pass
----------

The first pass (``signoff-p01``) ended with SIGNOFF FAIL. Placement, grid,
routing (no router violation), DRC (no rule beyond the stock markers), LVS,
clocks and the constraint checks passed. The failures fell into five
classes:

* Netlist. The lockup latch and its output net had the same name, which
  the netlist reader refused::

      ERROR: Cannot add cell `\scan_lockup_1_0' because a signal with the same name was already created

  Every check that reads the final netlist stopped on it (rtl, structure,
  crossings, equiv, gatesim, power, ir, parasitics).
* Hold in scan shift. ``scan_en`` to the ``SE`` pin of a flop next to the
  west edge missed by 40.5 ps at SS. The flow had repaired hold in the
  functional mode only, where ``scan_en`` is held at 0.
* Slew. One net driven by an ``INVx1`` with 23 loads read 0.342 ns against
  the 0.32 ns limit at SS.
* Port buffers. 15 inputs (``read_mask``, ``read_tag`` and others) reached
  gates with no buffer between.
* Mutation coverage at 83.3% (25 of 30 caught) against 85%, which is the
  testbench's.

The clock pin came from the floorplan 48 nm wide, which the M5 width table
does not allow (24 or 120 nm), and the router reported it as its only two
violations. The groute stage narrows it to 24 nm before routing.

Fixes
-----

Each cause was fixed in the stage where it arises:

* the latch output net is named ``scan_lockup_N_M_q``;
* the clock tree stage repairs hold in scan shift before the functional
  repair, with the functional case values taken off, and the eco stage
  does the same on extracted wires;
* every port whose net reaches a gate gets a ``BUFx2`` next to its pin. An
  output port keeps its own net behind the buffer. The first try moved the
  port to a new net, and the netlist then gave the old net the port's name,
  which the sign-off structure check read as 72 loops and 72 nets with two
  drivers in a run that was stopped there;
* repair of slew and capacitance keeps a tenth of each limit in hand after
  the tree, at global route and on extracted wires. The slow net was not
  found by the functional repair, because the self-test case value makes it
  constant there, so the eco stage repairs slew in scan shift as well;
* the router left two M4 spacing violations between the read address net
  and the obstruction of the two west macros, from a via on the M5 track
  just inside their pin edge. A 0.2 um strip of M5 along the inside of each
  macro's pin edge is now an obstruction, and nets that the router still
  names are routed again from scratch, up to three times.

Results
-------

Slack is in ps at the slow corner for setup and the worse of both corners
for hold. Stage figures are the flow's own (estimates up to global route,
extraction from the eco stage on). The sign-off figures are the worst over
the four modes and three corners. ``p02`` is the flow with the fixes above
but the last one, ``p03`` adds the slew repair in scan shift.

============  =========  ===========  ==========  ==================  ==========  ========
Run           Setup WNS  Hold WNS     Overflow    Router violations   DRC rules   Area um2
============  =========  ===========  ==========  ==================  ==========  ========
cts-p01       27.0       14.8                                                     5,363
groute-p01    17.2       12.4         7 edges                                     5,375
final-p01     26.2       10.5                     0                               5,375
signoff-p01   14.2       -40.5                    0                   0           5,375
cts-p02       34.4       14.9                                                     5,366
groute-p02    23.8       14.1         2 edges                                     5,377
final-p02     39.7       14.1                     0                               5,378
signoff-p02   38.0       14.0                     0                   0           5,378
final-p03     39.7       14.5                     0                               5,378
signoff-p03   47.3       14.0                     0                   0           5,378
============  =========  ===========  ==========  ==================  ==========  ========

The overflow counts gcell edges over the capacity less the layer
adjustment of 0.25. Every such edge still had free tracks, so no edge was
over its real capacity. Before the eco stage of ``p03`` the worst hold in
scan shift was -29.5 ps, and the stage repaired 9 cells and routed 16 nets
again. In ``signoff-p03`` the clock latency at SS is 170 ps, the skew 19.5 ps,
the port registers lie within 9.6 ps of the mean and the clock pin slew at
TT is 38 ps. Slew, capacitance and port buffers passed, as did slack in
every mode and corner.

Open
----

``signoff-p03`` ended with SIGNOFF FAIL on these items:

=================  =========================================================  ==========================
Item               Sign-off report                                            Next
=================  =========================================================  ==========================
structure/latch    2 latches not listed under [[allow]]: scan_lockup_1_0,     an allow entry for the
                   scan_lockup_2_1                                            lockup latches
gatesim, power,    test=workload gave one result every 4.526 cycles against   the run again once the
ir, mutants        4, on the RTL and on both netlists                         testbench and top settle
record             no row for reduce_partition in runs/signoff.csv            a recorded run
=================  =========================================================  ==========================

The workload test failed on the RTL as well as on the synthesized and final
netlists, while the top's RTL and the testbench had changes in progress in
the working tree, so power and drop were not measured on ``p03``. On
``p02``, whose layout differs by one buffer, the run passed the gate-level
simulations and measured:

=================  =========================================================  ==========================
Item               Sign-off report                                            Next
=================  =========================================================  ==========================
ir/VDD, ir/VSS     drop 0.77% on VDD and 0.45% on VSS, limit 0.4%, at the     power grid over the north
                   top of the west pin channel (24.9, 123.9)                  band and channels
mutants            83.3%, limit 85% (25 of 30 caught)                         testbench
=================  =========================================================  ==========================

The drop is largest at the top of each macro row in the west pin channel,
5.4 mV at (24.9, 123.9) against 1 to 1.5 mV over the lanes. The power
report gives the eight macros 44.2 mW of the partition's 55.0 mW from their
Liberty at the workload's activity, where the plan takes 2 mW for each. The
macro timing views are typical only, so every slack on a path through a
macro is an estimate.

Not checked
-----------

Hold at the top with the final views, flat timing across the slice and the
partition's figures inside the top's tree have not been run. The slice's
insertion delay therefore rests on the partition's 197.7 ps and an estimate
of the top's trunk.
