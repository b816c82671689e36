Top from placement to GDS and its first sign-off
================================================

The top is taken from its placed database to GDS by five scripted stages
after placement, each of which reads the database of the one before it. The
partitions are timed by the Liberty views and placed by the abstract that
the partition's final layout gives.

=========  ================================  ===========================================
Stage      Script                            What it does
=========  ================================  ===========================================
cts        ``reduce_slice/cts.tcl``          blocks onto the routing tracks and the grid
                                             built again, clock trunk and trees, memory
                                             clock buffers, chains grouped by trunk tap
                                             with lockup latches, port buffers, hold in
                                             scan shift, setup and hold at SS and FF
groute     ``reduce_slice/route_global``     global route on M2 to M7, repair on routed
                                             estimates, incremental route
route      ``reduce_slice/route.tcl``        detailed route, antenna check
eco        ``reduce_slice/eco.tcl``          repair on extracted wires, as the partition's
final      ``reduce_slice/finish.tcl``       fill, final DEF and netlist; GDS merged with
                                             the cell layouts and the partition's GDS,
                                             picture
=========  ================================  ===========================================

The make targets are ``cts-top``, ``route-top`` and ``finish-top``, with
``check-clock-top`` for the clock figures and ``signoff-top``.

Blocks on the tracks
--------------------

The first detailed route stopped before it began (``DRT-0073``): 1,626 pins
of blocks had no access point. The floorplan had left the partitions' M5
pins 12 nm off the M5 tracks and their M4 scan pins 24 nm off the M4 tracks,
and the memories' M4 pins 8 to 18 nm off both. The clock tree stage now
moves each block by less than a track, keeps its keep-out where the rows were
cut around it, and builds the supply grid again::

    cts: u_partition0 moved by -12, -24 nm onto the tracks
    cts: u_result_fifo.u_result_fifo0.g_macro.u_sram.u_macro moved by -18, 40 nm onto the tracks

The grid's own M9 pins have to go with the old grid, or the new M9 straps
stop at them; the first rebuild came out without any M9 strap. The rebuilt
grid drops 68 via arrays between M5 and M8 at the top edge of the
partitions (``PDN-0195``) that the floorplan's grid had.

Clock tree
----------

The trunk is built by hand in the south strip's rows just below the
partitions' keep-out: a root buffer beside the clock pin, a buffer at the
foot of the middle channel, which feeds a west and an east buffer at the
feet of the channels either side of it, and a riser up the middle channel. Each half
feeds a tap below the clock pins of two partitions, and the riser a tap at
the top of the middle channel. Every tap is three buffers below the root.
The partition's clock pin hangs on the tap below it, each register on the
nearest south tap in x or on the north tap if it lies above the middle of
the partitions. The tree builder then builds a tree below each tap and
balances its registers against the partition's insertion delay from the
view. The seven memories come off the clock net before the build and each
gets its own buffer fed from the net of its nearest leaf buffer::

    cts: clock_trunk_south0_net takes 1122 clock pins
    cts: clock_trunk_north_net takes 3601 clock pins
    cts: clock_trunk_south3_net takes 134 clock pins

The chains of the placement ran along bands of rows, and one of them ran
along the line between the north and south taps: 184 lockup latches, 144 of
them in that chain. Each chain is now grouped by tap in the order of the
placement inside each group, with both ends kept at the scan pins, which
leaves 12 or 13 latches (``DLLx1``) for the eight chains of 843 and 844
flops.

``scripts/check_clock.tcl`` reads the top, but it counts every register,
the TAP's too, whose falling-edge output register it reads 10 ns late, so
its figures do not serve here. ``flow/reduce_slice/check_clock_top.tcl``
(``make check-clock-top``) takes the rising-edge registers of ``clk``, the
memories' clock pins, and the partitions' registers, which lie between the
earliest and the latest clock tree path of the view behind each partition's
pin. On the clock tree stage of ``cts-t03``, with estimated wires:

================================================  ========  ========  =====
Figure                                            SS, ps    FF, ps    Limit
================================================  ========  ========  =====
Insertion delay, partitions' registers included   489.1     321.2     595
Skew over registers, memories, partitions         75.6      54.2      100
Port register furthest from the mean              30.4      28.2      35
Top's registers, earliest to latest               384-445   247-302
Memory clock pins, earliest to latest             385-459   248-290
Partitions' registers, earliest to latest         402-422   264-278
================================================  ========  ========  =====

``make check-clock-top-broken`` turns the tap below the east partition into
a delay cell and passes only when the check fails; it failed on skew
(141.1 ps) and on the port register (90.2 ps). The latest memory clock pin
(459 ps at SS) sets most of the skew. The check was not run on the final
layout, since its extraction was refused (below). Sign-off measured the
routed tree of ``route-t02`` on its own extraction: the top's registers
within 88.3 ps, the port registers within 36.6 ps of the mean (its bar is
50 ps, the plan's 35 ps), and a mean arrival of 347 ps at SS.

Routing
-------

Global route leaves no edge over its capacity (87 edges over the capacity
less the layer adjustment of 0.25 in ``groute-t03``, all with free tracks).
Detailed route leaves 4,788 violations in ``route-t03``, 4,765 of them
within 1 um of the seven turned memories, along their pin edges::

    violation type: Lef58EolKeepOut
        srcs: net:_06994_ net:_06995_
        bbox = (40.0570, 9.4560) - (40.0690, 9.4560) on Layer M4

Each memory lies turned, so that its M4 pins stand 96 nm apart along a
horizontal edge. The router enters each pin from M5 with ``VIA45``, whose M4
pad is 46 nm across the row, and M4 needs 0.002 um2 of metal, 84 nm at the
width of 24 nm. Between two pins there is room for 72 nm, so every patch
reaches the next pin. Two tries in the route stage did not cure it: M4
stubs drawn out of the memory from each pin, which the router tore up, and
a via with an upright M4 pad given as further rules, which it did not use.
A memory that stands upright, with its pins on a vertical edge as in the
partition, is entered along the M4 tracks. That is a change of the
floorplan, whose check now asks the result FIFOs to face the partitions.

Extraction refuses a layout with shorts (``RCX-0577``, 28 faults in
``route-t03``), so the eco stage passes the routed database on unrepaired
and the final stage writes no figures on extracted wires; both say so in
their logs.

Supply and bumps
----------------

The ir check fed each rail at its pins, the M9 pins over every strap, which
shows little. The ``[power]`` table of ``signoff/reduce_slice.toml`` now
gives the bumps of ``build/reduce_slice/ir/*.bumps`` as sources, four points
4 um apart on each M9 strap of the rail under each 16 um pad, 152 points a
rail. The drop at sign-off was 13.2 mV, 1.88%, against the top's share of
2.0%.

First pass
----------

``signoff-t01`` ran on the layout of the run before the port buffers and
ended with SIGNOFF FAIL. Lock, design, size, equivalence, grid, placement,
parasitics, corners, rtl, power, macros, ir, exceptions, clocks,
constrained, sdc and goals passed. The failures by class:

==================  ===================================================  ===============================
Class               Sign-off report                                      Cause, next
==================  ===================================================  ===============================
routing, lvs, drc   5,735 router markers (M4 end-of-line keep-out         turned memories' pins (above);
                    2,996, M4 spacing 1,253); 13 shorts; M5.S.2 14,       floorplan
                    V4.S 12, V5.S 1, all at the memory pin rows
drc, grid           M6.W.2, 1,011 markers: the M5 to M8 via stacks of     grid script: narrower pads
                    the grids carry M6 pads as tall as the 1.5 um M8      or straps
                    strap, where M6 allows 0.64 um
slack               setup in capture -1.008 ns and in self-test           fixed in the flow
                    -0.341 ns at SS, from ``bus_select`` through the
                    memory collars
electrical          16 pins over 0.32 ns of slew at SS; 576 ports at      fixed in the flow
                    logic with no buffer
structure           12 lockup latches not under ``[[allow]]``             allowed since
crossings           770 unlisted crossings from ``rst_n``, ``trst_n``     configuration
                    and the self-test synchronizers
bench, coverage,    ``test=config`` fails on the RTL and on both          testbench or RTL
mutants, gatesim    netlists: result element 0 is 4021, expected becf
levels              the partition's GDS has no sign-off run of its own    partition's run
record              no row in ``runs/signoff.csv``                        a recorded run
==================  ===================================================  ===============================

The select of the self-test bus is constant in operation, so the repairs,
which ran in the functional mode, passed its net by, and capture and
self-test time it at speed across the south strip. The clock tree, global
route and eco stages now repair with the select free. Every port that meets
a gate, a block or a register's reset now gets a buffer, and the buffers are
held, since the repair after the tree took out the one at ``trst_n``. The
changed checks ran again on each new layout with ``--only``:
``signoff-t02`` and ``signoff-t03`` (electrical, slack, clocks) passed slack
and clocks and failed only on ``trst_n``, and ``signoff-t04`` (electrical,
slack) passed both::

    PASS  slack        84 of 84 items passed, 161 s
    PASS  electrical   25 of 25 items passed, 161 s

``signoff-t05`` (structure, grid, placement, ir, lvs, routing) on the same
layout passed structure, with the lockup latches now allowed, grid,
placement and ir (1.89%), and failed lvs (14 shorts) and routing (5,743
markers), all at the memory pin rows as before.

Results
-------

Slack is in ps at the slow corner for setup and the worse of both corners
for hold. Stage figures are the flow's own on estimated wires; the sign-off
figures are the worst over four modes and three corners.

============  =========  ========  ========  ==========  ==============  ========
Run           Setup WNS  TNS       Hold WNS  Overflow    Router markers  Area um2
============  =========  ========  ========  ==========  ==============  ========
place-t08     49.7       0         -5.0      137 edges                   47,228
cts-t01       34.2       0         15.0                                  47,229
groute-t01    28.7       0         13.0      97 edges                    47,626
route-t01                                                4,788
cts-t02       34.1       0         14.9                                  47,230
groute-t02    30.0       0         12.9      100 edges                   47,628
route-t02                                                4,783
cts-t03       34.1       0         14.9                                  47,231
groute-t03    30.1       0         12.8      87 edges                    47,631
route-t03                                                4,788
signoff-t01   -1008.3    -282,800  6.8                   5,735
signoff-t02   39.2       0         10.7
signoff-t03   36.5       0         10.6
signoff-t04   47.5       0         9.1
signoff-t05                                              5,743
============  =========  ========  ========  ==========  ==============  ========

``signoff-t01`` judged the layout before ``t01`` (no port buffers, repair in
the functional mode only), ``signoff-t02`` to ``t04`` the layouts of
``route-t01`` to ``t03``, and ``signoff-t05`` that of ``route-t03``. The
overflow counts edges over the capacity less the layer adjustment; none is
over its real capacity.

Not run
-------

Repair on extracted wires, the final figures and the clock check on the
final layout wait for a routing without shorts. Flat timing across the
slice was not run. The partitions' views and GDS were rebuilt several times
during this pass, and the top was placed again on each; the sign-off runs
used the views and GDS that stood at their start. The full sign-off has not
been repeated since the port buffers and the repair with the select free.
