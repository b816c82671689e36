Integration notes
=================

These notes are for the chip integrator who places sixteen reduction slices
beside the crossbar and the port logic. The ports and their protocols are
specified in ``interface.rst``. The structure, budgets and floorplan are in
``plan.rst``.

Hand-off views
--------------

``make finish-partition views-partition finish-top views-top`` writes the views below
into ``build/`` from the committed sources.

==========================  ============================================================
View                        File
==========================  ============================================================
GDS                         ``build/reduce_slice/final/reduce_slice.gds``
Netlist of the top          ``build/reduce_slice/final/reduce_slice.v``
Netlist of the partition    ``build/reduce_partition/final/reduce_partition.v``
Parasitics of the top       ``build/reduce_slice/final/reduce_slice.spef``
Parasitics of the partition ``build/reduce_partition/final/reduce_partition.spef``
Slice abstract, timing      ``build/reduce_slice/views/reduce_slice.lef`` and
                            ``reduce_slice_{SS,TT,FF}.lib``
Partition abstract, timing  ``build/reduce_partition/views/reduce_partition.lef`` and
                            ``reduce_partition_{SS,TT,FF}.lib``
Constraints by mode         ``constraints/reduce_slice/{func,shift,capture,bist}.sdc``
Scan chain definition       ``build/reduce_slice/final/reduce_slice.chains`` and
                            ``build/reduce_partition/final/reduce_partition.chains``
TAP instruction table       ``interface.rst``, section "Test access port"
==========================  ============================================================

One extraction serves every corner. The slice's Liberty views are written
from its final layout and parasitics in one session a corner, from the
functional constraints without their input drivers, by ``make views-top``.
They leave out the path exceptions that name internal pins, so they can be
tighter than the layout.

The partition is a hardened block inside the top's GDS. It is not delivered on
its own.

Clock and reset
---------------

``clk`` must arrive at the pin in the southwest corner, where the switch's
clock spine lands. The slice's insertion delay from that pin is at most 595 ps
and its skew at most 100 ps, so neighbouring slices can share one spine tap
without balancing between them.

``rst_n`` may be asserted asynchronously. It must stay low for at least 16
cycles of ``clk``, and every link partner must be reset by the same signal and
leave reset within four cycles of the slice. ``trst_n`` must stay low for at
least two cycles of ``tck``. Either reset may be asserted alone.

After ``rst_n`` the slice drops every response flit for 1,024 cycles, so that
answers to reads issued before the reset are never summed into a new request.
The crossbar and the members must answer every read within that lifetime.

Test
----

The test access port and the scan pins are on the west edge. ``test_mode`` and
``scan_en`` must be held at 0 in operation. Through scan shift and capture
``test_mode`` must be held at 1, ``rst_n`` high and ``trst_n`` low. The slice has 24 scan chains with
inputs ``scan_in[23:0]`` and outputs ``scan_out[23:0]``. Chains 0 to 15 are in
the partitions, four each, and chains 16 to 23 in the top. The chain
definition file gives the length and order of each chain.

Memory self-test is started with the BIST_CONTROL instruction and read with
BIST_STATUS. A run takes about 2,700 cycles of ``clk`` after the slice has
drained. While it runs the slice takes no request, so it should be started
with the port logic quiet.

Power
-----

The slice expects bumps of VDD and VSS alternating on a 50 um grid over its
outline, landing on its M9 straps. M8 and M9 are the slice's own power mesh
and carry no signal. Signals route up to M7.

The slice must be placed with the centre of a VDD bump on its origin, the
lower left corner of its outline as drawn, so that a row of bumps of both
rails runs along the middle of the partitions 100 um above the origin. The
static drop was judged there, 2.55% on VDD and 2.50% on VSS with both levels
added at 1.25 times the worse load. Positions within 12.5 um of it in x or y
were also checked and stay within the top's share of the drop. At the worst
position of the grid against the slice (a VDD bump 37.5 um east and 25 um
north of the origin) the sum reaches 3.08% on VSS and misses the 3% limit
(``runs/reduce_slice-drop.rst``). A mirrored or rotated slice keeps the rule
in its own coordinates.
