Flow steps: blocks on the tracks in the floorplan, one script a stage
=====================================================================

The top's clock tree stage used to move the partitions and memories by less
than a track onto the routing tracks, shrink their keep-outs by the move and
build the supply grid again. The top's floorplan now places each block on
the tracks when it is placed, before the rows are cut and the grid is built,
so the keep-outs stay whole and the grid is built once. The moves are the
same as before::

    floorplan: u_partition0 moved by 12, -24 nm onto the tracks
    floorplan: u_result_fifo.u_result_fifo0.g_macro.u_sram.u_macro moved by 18, 24 nm onto the tracks

The partition moves no block, since its reorder buffer macros stand on the
2.16 um grid, where their M4 pins already lie on the tracks. Its clock pin is
now placed as wide as its M5 track in the floorplan, where global route used
to narrow it.

The clock tree, global route and ECO stages of both levels run one script
each (``flow/cts.tcl``, ``flow/route_global.tcl``, ``flow/eco.tcl``), which
reads the level's settings and sources the level's own steps. Before the
blocks were moved, both levels rebuilt from synthesis gave final DEFs and
views byte for byte equal to those of commit ``5c795b0``.

Results
-------

Both levels were rebuilt from an empty build folder at commit ``619d3b9``
and compared with the build of commit ``3840c6a``, whose layouts are those
of commit ``5c795b0`` byte for byte.

==============================  ==================  ==================
Figure                          ``3840c6a``         ``619d3b9``
==============================  ==================  ==================
Top setup, hold at groute       +53.1 ps, +12.5 ps  +72.4 ps, +14.2 ps
Top setup, hold after the ECO   +68.2 ps, +12.5 ps  +82.7 ps, +13.4 ps
Top setup, hold, final          +68.0 ps, +12.5 ps  +83.2 ps, +14.1 ps
Top cell area                   47,673 um2          47,686 um2
Top router violations           0                   0
Top insertion delay, final SS   439.4 ps            441.3 ps
Top skew, final SS              72.3 ps             58.4 ps
Top port registers, final SS    28.5 ps             17.0 ps
Top rows                        3,214               3,218
M5 to M6 vias into partitions   7,488               7,488
M4 to M5 vias into memories     527                 527
Partition final DEF             (reference)         byte for byte equal
==============================  ==================  ==================

The partition's layout did not move, so its figures and clock check stay as
they were (setup +22.1 ps and hold +13.9 ps at the final stage, skew 26.1 ps
at SS). The top's did. The rows are now cut around each block where it
stands, so the row just below each partition and below the group tables is
cut under the keep-out that the move brought over it, where before the
keep-out was shrunk instead. Four more row pieces and a slightly different
set of free sites gave another placement, and the top's slack moved with it
as it does with any change of placement. The grid keeps every via stack into
the partitions and every M4 to M5 via into the memories. Its 77 fewer M4 to
M5 vias lie on the cut rows.

The slack figures are those of the stage logs, the clock figures those of
``make check-clock-top``. ``make check-floorplan``, ``check-clock-partition``,
``check-clock-top`` and ``checks`` passed on the new layouts. The partition's sign-off
slack and electrical checks passed on the rebuilt layout (setup +27.0 ps,
hold +14.2 ps, as before). The top's sign-off was not run for this record.
Both levels were signed off on these steps in ``runs/closure-signoff.rst``.
