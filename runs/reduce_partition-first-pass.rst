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
                                                  extracted wires in scan shift and under
                                                  the capture constraints, incremental
                                                  detailed route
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
build. Each pin then gets its own ``BUFx12f``, fed from the net that feeds
the nearest leaf buffer, so that it arrives with the registers.

The chains of the placement crossed between branches 159 times, which would
have needed as many lockup latches. They are stitched again by branch, south
to north, each branch in bands of ten rows, so that four chains of 860 and
861 flops need two latches (``DLLx1``). The chain file is
``build/reduce_partition/final/reduce_partition.chains``.

``scripts/check_clock.tcl`` (``make check-clock-partition``) measures the
tree after the clock tree stage and on the final layout, at SS, TT and FF,
with the kit's via resistances in the extraction. On the final layout of
``final-p05``:

=============================================  ======  ======  ======  =====
Figure, ps                                     SS      TT      FF      Limit
=============================================  ======  ======  ======  =====
Insertion delay, clock pin to any clock pin    203.0   153.4   126.4   300
Skew over registers and macros                 23.0    19.0    17.4    80
Port register furthest from the mean arrival   11.7    9.3     8.3     35
Clock pin slew                                 51.4    38.5    34.4    60 at TT
=============================================  ======  ======  ======  =====

The partition keeps 300 ps of the slice's 595 ps, and the top's trunk to
the far partition's pin has the rest. ``make check-clock-broken`` turns one
leaf buffer into an ``HB4xp67`` in a copy of the clock tree's DEF and passes
only when the check fails. It failed on all three figures at SS (insertion
delay 526.5 ps, skew 292.6 ps, port register 279.6 ps from the mean).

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

Static drop
-----------

``signoff-p02`` measured 0.77% on VDD and 0.45% on VSS against the
partition's 0.4%. The map in 10 um squares showed 1 to 1.5 mV over the
lanes and 2.5 to 5.4 mV at the top of each macro row in the pin channels,
each at a macro clock buffer or a leaf buffer. Those rows end at a macro's
keep-out, where no strap reaches them, so the buffer's current runs along up
to 4 um of the thin M1 and M2 rails to the last strap. A macro clock buffer
draws 31 uW, against 1 to 4 uW for most cells. The clock tree stage now
moves each clock buffer between the nearest VDD and VSS straps, gives each
macro clock pin a buffer of its own, and keeps the macro clock buffers off
the rail ends. The power and drop checks ran alone on each layout:

=================================================  ========  ========
Clock buffer placement                             VDD, %    VSS, %
=================================================  ========  ========
as built (``signoff-p02``)                         0.77      0.45
centred on the nearest VDD strap                   pass      0.51
centred between VDD and VSS straps                 0.42      pass
and one buffer for each macro clock pin            0.41      pass
and every clock buffer off the rail ends           0.27      0.24
and only macro clock buffers off them (``p05``)    0.29      0.33
=================================================  ========  ========

Moving every tree buffer off the rail ends (``signoff-p04``) stretched the
leaf wires, and 22 clock pins read up to 62 ps of slew at TT against 60,
with 40 ps of skew. ``p05`` moves the tree buffers only to the nearest pair
of straps. The macros draw 44.2 mW of the partition's 55.1 mW in the power
report, from their Liberty at the workload's activity, where the plan takes
2 mW for each, so the drop rests on the typical-only macro model and is an
estimate.

Extraction
----------

The technology LEF gives the cuts no resistance, and the flow's extraction
left them out, while sign-off adds the platform's values. From ``p05`` on
the eco and final stages and the clock check set the same values (17.2 ohm
a cut up to V3, 11.8 on V4) before they extract. Before that, one clock pin
slew read 54 ps here and 62 ps in sign-off.

Results
-------

Slack is in ps at the slow corner for setup and the worse of both corners
for hold. Stage figures are the flow's own (estimates up to global route,
extraction from the eco stage on). The sign-off figures are the worst over
the four modes and three corners.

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
final-p04     5.2        13.3                     0                               5,407
signoff-p04   10.0       12.1                     0                   0           5,407
cts-p05       40.4       14.8                                                     5,371
groute-p05    35.2       12.4         7 edges                                     5,387
final-p05     43.6       14.2                     0                               5,387
signoff-p05   51.3       13.8                     0                   0           5,387
============  =========  ===========  ==========  ==================  ==========  ========

``p02`` is the flow with the fixes above but the slew repair in scan shift,
which ``p03`` adds. ``p04`` and ``p05`` are the drop fixes. The overflow
counts gcell edges over the capacity less the layer adjustment of 0.25.
Every such edge still had free tracks, so no edge was over its real
capacity. In ``p04`` hold buffers on the ``read_valid`` input left 5 ps of
setup, and ``p05`` recovered it.

``signoff-p05`` passed slack in every mode and corner, clocks (latency
173 ps at SS, skew 23 ps, port registers within 14 ps of the mean, clock pin
slew 40 ps at TT), electrical, drop (0.29% on VDD, 0.33% on VSS), power
(55.1 mW), routing, DRC (no rule beyond 11,796 stock markers), LVS,
equivalence, the gate-level simulations of both netlists, crossings and
the RTL checks.

Open
----

``signoff-p05`` ended with SIGNOFF FAIL on these items:

=================  =========================================================  ==========================
Item               Sign-off report                                            Next
=================  =========================================================  ==========================
structure/latch    2 latches not listed under [[allow]]: scan_lockup_1_0,     an allow entry for the
                   scan_lockup_2_1                                            lockup latches
bench, coverage,   test=config: element 0 is 4021, expected becf, on the      testbench or RTL
mutants            RTL                                                        
record             no row for reduce_partition in runs/signoff.csv            a recorded run
=================  =========================================================  ==========================

The config test fails on the RTL itself, after new testbench cases landed,
so coverage and mutation could not run; ``signoff-p02`` had measured
mutation coverage at 83.3% (25 of 30 caught) against 85%. The macro timing
views are typical only, so every slack on a path through a macro is an
estimate.

Not checked
-----------

Hold at the top with the final views, flat timing across the slice and the
partition's figures inside the top's tree have not been run. The slice's
insertion delay therefore rests on the partition's 203.0 ps and an estimate
of the top's trunk.
