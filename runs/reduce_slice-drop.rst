Static drop of the top
======================

The top's first full sign-off after the memories were stood upright
(``signoff-t06``, commit ``41afd66``) passed every check but ir::

    FAIL  ir           0 of 2 items passed, 1910 s
            fail drop/VDD: 3.975 % (at most 2), 27.8 mV at u_partition0 (53.904, 101.098)
            fail drop/VSS: 4.708 % (at most 2), 33 mV at u_partition2 (234.912, 101.084)

The load is sign-off's power of the workload, 268.8 mW, of which the 39
memories take 210 mW: each partition counts with the 54.95 mW of its own run
(44.2 mW of it in its eight memories), and the top's seven memories with
33.3 mW. The memories have no power model beyond the Liberty energy of their
clock pins, 1.345 pJ an edge, so a 1R1W memory with two clock pins takes
5.4 mW at 1 GHz whatever it does. The specification takes 2 mW a 1R1W and
1 mW a single-port memory, 76 mW for all 39, so the specified workload is
about 135 mW. The first pass read 1.88%. Its grid on the present floorplan
read 2.23% with the partitions at their Liberty views' power, which is small,
and 3.63% and 5.80% with their own runs' power, so the first pass had most
likely not counted the partitions' own runs.

Grid experiments
----------------

Each variant was built from the top's floorplan in a work tree of its own
and judged by ``signoff run --only power,ir`` with the partitions' sign-off
run beside it. The M9 straps under each bump pad were written again by
``scripts/bump_sources.py`` for every variant.

==========================================  =======  ========  =====================
Top grid (M8, M9: width at pitch, um)       VDD, %   VSS, %    Detailed route
==========================================  =======  ========  =====================
0.6 at 2.4, 2.0 at 6.0 (``signoff-t06``)    3.98     4.71      clean
1.5 at 6.0, 2.0 at 6.0 (first pass)         3.63     5.80      M6.W.2 at the stacks
0.6 at 2.4, 2.0 at 4.5                      3.47     4.18      167 M9 spacing
0.6 at 2.4, 2.0 at 4.2                      not run  not run   179 M9 spacing
0.6 at 1.8, 2.0 at 4.2                      not run  not run   387 M8 and M9 spacing
0.6 at 2.4, 0.48 at 1.04                    3.52     4.16      clean
0.6 at 2.2, 0.48 at 1.04                    3.83     not read  clean
==========================================  =======  ========  =====================

The technology LEF asks 0.5 um between straps 0.5 um wide or wider, and
1.0 um between straps of 1.0 um and more, over a parallel run of 1.8 um.
Straps of 2.0 um therefore cannot stand closer than 6 um a pair, while
straps under 0.5 um need only 40 nm. Straps of 0.48 um every 1.04 um put
92% of M9 under supply metal, against 67% before, and each 16 um pad now
feeds 15 straps of its rail. The M8 straps stay 0.6 um wide, since the M6
pad of each M5 to M8 stack is as tall as the M8 strap and M6 may be at most
0.64 um across, and every 2.4 um, since each stack closes the M6 tracks
that cross it. The top was rebuilt with the new M9 straps (commit
``c463c09``) and gave the same final DEF as the work tree.

Sign-off's load and the specified one
-------------------------------------

``power.macro_mw`` adds its figure to what Liberty gives. With 2, 2 and 1 mW
given for the three memory types, sign-off read 280.8 mW in place of
268.8 mW, 12 mW more for the seven memories of the top. The command can
therefore not judge the drop at the specified memory power, and the row
``reduce_slice:ir`` in ``signoff/pending`` says so. The project's own check
``make check-ir-loads`` (``runs/ir-loads.rst``) takes the specified figures,
the activity of both loads and the factor of 1.25, adds the partition's own
drop and holds each rail to 3%. On the grid with the 0.48 um M9 straps it
passed:

=====  ==========  ================  ==========  ========  =====
Rail   Partition   Top at partition   Sum, mV    Sum, %    Limit
=====  ==========  ================  ==========  ========  =====
VDD    2.33        15.49             17.82       2.55      3.0
VSS    2.36        18.44             20.79       2.97      3.0
=====  ==========  ================  ==========  ========  =====

The margin on VSS is 0.2 mV. The top's own share is tighter: its VSS drop at
the partition, 18.44 mV at 1.25 times the workload, is 14.75 mV (2.1%) at
the workload itself, over the top's share of 2.0%, while the partition's
2.36 mV (0.34%) stays under its 0.4%. The sum meets the requirement, but the
top's share would stay open even if sign-off could judge the specified load.
The top's full sign-off on this grid (``signoff-t07``, rebuilt at commit
``dd27375``) read 3.52% on VDD and 4.16% on VSS at its own load. Both checks find the worst drop at a
partition's supply terminal, where the partition's whole current enters the
top's grid, and the worst VSS at the partitions farthest from the VSS bumps
of the rows above and below them.

Where the drop sits
-------------------

The maps of the own check's solution (``make ir-maps``, which writes
``doc/images/reduce_slice_drop_*.png``) show the top's drop in two parts.
On M9 it reaches about 9.3 mV at 1.25 times the workload, between the bumps
of a rail. On the partitions' M5 supply straps it rises to 18.4 mV on VSS
along one line across every partition at the middle of its straps
(y = 101.08 um). The solver takes a partition's current into each of its
supply straps at the strap's middle, 19 points a rail for each partition,
about 2.6 mA each, so that current reaches the M8 straps through the 0.12 um
M5 strap and the nearest via stacks (six or seven cuts on each of V5, V6 and
V7, about 4 ohm). An M8 VDD strap crossed that line at y = 101.28 um, while
the nearest VSS straps were 1.0 and 1.4 um away, which is why VSS was about
3 mV worse than VDD. Both sign-off and the own check report their worst
figure at one of those points.

Grid attempts
-------------

Each attempt rebuilt the top from its floorplan with the present partition
and was judged by ``make check-ir-loads`` with the bumps as they were
(centred on the die). The first two rows were estimated on the final layout
of ``signoff-t07`` with the grid built again and the signal wiring taken
off, which reproduced the check's figures at the partitions exactly. Top
drop is the worst over the four partitions' terminals at 1.25 times the
workload; the share is 17.5 mV.

=================================================  ========  ========  ====================================================
Top grid (M8: width at pitch per rail, um)          VDD, mV   VSS, mV   Layout (``runs.csv``)
=================================================  ========  ========  ====================================================
0.6 at 2.4, as signed off (``signoff-t07``)         15.49     18.44     routed clean, setup +68.0 ps, hold +12.5 ps
0.6 at 2.4, centred on the feed line (estimate)     17.85     17.16     not built
0.48 at 1.2 everywhere, centred (A1)                14.39     14.42     ``final-t08``: setup +29.6 ps, hold +4.7 ps; with
                                                                        the scan reset constraints ``final-t09``: +7.3 ps,
                                                                        +3.0 ps
0.48 at 2.4, partitions' grid at 2.4 (A2)           19.24     20.76     ``final-t10``: the partitions' grid replaces the
                                                                        core's straps over them, so only half remained
0.48 at 2.4, partitions' grid 0.48 at 1.2 (A3)      15.93     15.82     ``final-t11``: port registers 38.5 ps from the mean
0.6 at 2.4, partitions' grid 0.48 at 1.2 (A4)       15.39     15.18     ``final-t12``: port registers 37.8 ps from the mean
=================================================  ========  ========  ====================================================

Denser M8 with a strap of each rail 0.3 um either side of the feed line
lowered the drop at the partitions by 1 to 4 mV, as the map predicts. None
was taken. With dense stacks on the top's own M5 straps (A1) each stack's M6
pad closes the M6 tracks that cross the straps in the strips, and setup fell
from +68 to +7 ps. With the dense straps only over the partitions (A3, A4)
timing held, but registers on port paths ended 37.8 to 38.5 ps from the
mean at SS, over the plan's 35 ps. In A4 the north tap's registers arrived
about 35 ps before the mean already at the tree stage, a spread of 70 ps
against 28 ps on the present grid. The cause of that
spread was not found, and a grid whose tree misses a planned figure was not
taken for a drop that the bump position also meets.

Position of the bump grid
-------------------------

The outline, 380.27 x 190.13 um, is not a multiple of the 50 um bump pitch,
so the slices of a chip land on different positions of the chip's grid. On
release 1.0, with each partition's current entering the top at one row of its
supply straps, a VDD bump 37.5 um east and 25 um north of the origin gave
21.56 mV (3.08%) on VSS with the partition's drop added, and a VDD bump on the
origin became a rule for the chip (``doc/integration.rst``).

``make check-ir-loads`` now solves the top at 32 positions of a VDD bump, 0 to
37.5 um east and 0 to 87.5 um north of the origin in steps of 12.5 um, which
samples one period of the alternating grid, six positions at a time on one
partition run. Each position is held to 3% with the partition's drop added
and to the top's share, and the check fails on a position without figures and
when sign-off's ``[power]`` sources are not those of the worst position. On
the layouts of release 1.4, rebuilt from commit ``7b014ac``, with the check at
commit ``e41575a`` (mV at 1.25 times the workload, the top's own drop and the
sum with the partition's 1.08 mV on VDD and 1.29 mV on VSS):

=========================  ========  ========  ============  ============  =======
VDD bump at (x, y), um     Top VDD   Top VSS   Sum VDD       Sum VSS       Verdict
=========================  ========  ========  ============  ============  =======
(0, 0), the rule               9.69      9.49          9.69          9.49  pass
(0, 12.5)                      8.68      7.87          8.68          7.87  pass
(0, 25)                        8.35      7.38          8.35          7.38  pass
(0, 37.5)                      8.17      7.95          8.17          7.95  pass
(0, 50)                        9.53     10.02          9.53         10.02  pass
(0, 62.5)                      8.02      8.94          8.02          8.94  pass
(0, 75)                        7.26      8.53          7.36          8.53  pass
(0, 87.5)                      7.69      8.42          7.69          8.42  pass
(12.5, 0)                     11.11      8.05         11.11          8.27  pass
(12.5, 12.5)                   9.73      7.20          9.73          7.20  pass
(12.5, 25)                     8.78      7.30          8.78          7.35  pass
(12.5, 37.5)                   7.72      7.52          7.72          7.52  pass
(12.5, 50)                     7.78     11.35          8.41         11.35  pass
(12.5, 62.5)                   6.66      9.97          7.32          9.97  pass
(12.5, 75)                     6.28      9.02          7.29          9.02  pass
(12.5, 87.5)                   6.93      8.05          7.37          8.05  pass
(25, 0)                       12.46      8.57         12.46          8.57  pass
(25, 12.5)                    10.75      7.52         10.75          7.52  pass
(25, 25)                       9.35      6.75          9.35          7.45  pass
(25, 37.5)                     7.78      6.62          7.78          7.46  pass
(25, 50)                       7.95     12.83          8.44         12.83  pass
(25, 62.5)                     6.83     11.08          7.24         11.08  pass
(25, 75)                       6.29      9.68          7.37          9.68  pass
(25, 87.5)                     6.33      8.15          7.41          8.15  pass
(37.5, 0)                     14.46      8.91         14.46          8.91  pass
(37.5, 12.5)                  12.63      7.40         12.63          7.40  pass
(37.5, 25)                    11.04      7.87         11.04          7.93  pass
(37.5, 37.5)                   9.34      8.88          9.34          8.88  pass
(37.5, 50), worst              8.54     14.72          8.61         14.72  pass
(37.5, 62.5)                   7.31     12.88          7.43         12.88  pass
(37.5, 75)                     8.06     11.29          8.06         11.29  pass
(37.5, 87.5)                   8.94      9.57          8.94          9.57  pass
=========================  ========  ========  ============  ============  =======

Every sampled position passes. The worst, a VDD bump 37.5 um east and 50 um
north of the origin, gives 14.72 mV on VSS at the group table memory in the
north-west corner (``u_group_table.u_group_table_a``, at 18.1, 182.3 um),
2.78 mV within the top's share. The top's drop at the partitions' pins stays
between 4.85 and 10.78 mV over all positions, so the top's own memories and
cells set the worst figure. The worst VDD, 14.46 mV with a VDD bump 37.5 um
east of the origin, has the same geometry with the rails exchanged. In both,
the two bumps of the rail nearest that corner, at (-12.5, 150) and
(37.5, 200) um, have their centres off the die. ``scripts/bump_sources.py``
counts only bumps whose centre lies on the die, so the corner is fed from
bumps of its rail about 80 um away. Sign-off's ``[power]`` sources were
written again at the worst position. Sign-off's power and ir checks were not
run on them, since they need the partition's sign-off report, which the build
of this run did not hold.

The check took 29.6 min (8.8 min for the activity, the power and the
partition, 20.8 min for the positions) and 37.9 min in a second run beside
other work on the machine. A position takes 3.4 min on one core with 2.1 GB,
so six jobs cover the 32 positions in six rounds.

Between the samples
-------------------

Positions between the samples were solved with the check's own step
(``make POSITIONS_DIR=... DIR/X_Y/status``) on the same run:

=========================  ========  ========  ===================
VDD bump at (x, y), um      Top VDD   Top VSS   Verdict
=========================  ========  ========  ===================
(43.75, 43.75)              10.24     17.10     pass
(43.75, 40.5)               10.68     17.98     top's share missed
(47.5, 42.5)                11.39     18.11     top's share missed
(49.5, 43.75)               11.64     18.09     top's share missed
(48.75, 41.25)              11.78     18.76     top's share missed
(49.5, 40.5)                11.97     19.03     top's share missed
(49.5, 90.5)                18.77     12.21     top's share missed
=========================  ========  ========  ===================

With a VDD bump 49.5 um east and 40.5 um north of the origin, the VSS bump at
(-0.5, 140.5) um covers 7.5 um of the die but is not counted, and the one at
(49.5, 190.5) um lies 0.4 um beyond the north edge. The corner memory then
drops 19.03 mV on VSS, 1.53 mV over the top's share of 17.5 mV. No partition
drop is added there, so the sum stays within 3% (21.0 mV). A variant of the
script that feeds the straps under every pad overlapping the die, which was
not committed, gave 8.37 mV at that position and at most 15.70 mV at the seven
positions tried (a VDD bump 42 um east and 48 um north of the origin). Because
a position between the samples misses the share, the rule of a VDD bump on
the origin stays, and the grid was not changed.

Pads across the die edge
------------------------

As a first attempt at the gap between the samples, ``scripts/bump_sources.py``
was changed by hand to feed the straps under every pad that overlaps the die,
at the points of the overlap, and ``make check-ir-loads`` solved the top on the
layouts of release 1.5 at 163 positions: the 32 samples, every position where
a pad's edge or centre crosses the die's west or north edge within one
period, and the seven positions above. Every position passed both limits:

=========================  ========  ========  ================================
VDD bump at (x, y), um      Top VDD   Top VSS   Note
=========================  ========  ========  ================================
(37.5, 50)                  8.45      14.57     worst sample, sources unchanged
(42, 47.27)                 9.45      15.59     worst of all, pad edge on edge
(42, 97.27)                 15.52     9.42      worst on VDD
(49.5, 40.5)                8.49      8.35      19.03 mV VSS with the old model
=========================  ========  ========  ================================

The change was not taken into the flow, so the check and sign-off's sources
still use the centre rule, and the gap stays open in ``signoff/pending``.
Points 4 um apart miss a pad that covers less than about 2 um of the die, and
positions where a strap enters or leaves a pad's overlap were not swept.

Result
------

At the chosen position ``make check-ir-loads`` gives the top 15.53 mV on
VDD and 15.17 mV on VSS at 1.25 times the workload (2.2% and 2.2% there, 1.8%
at the workload itself), within the top's share of 17.5 mV by 2.0 mV, and
17.86 mV and 17.53 mV with the partition's drop added, 3.1 mV under 3%. The
check now fails when either level exceeds its share as well as when the sum
exceeds 3%.

Not done
--------

M6 and M7 straps over the partitions were not tried. Over the partitions
the stacks already close half the M6 tracks, and the top's north-south
signals use M7 over ``u_partition0`` and the middle channel. Sign-off's
power and ir checks were run on the chosen layout only, in ``make signoff``;
the attempts above were judged by the own check alone.
