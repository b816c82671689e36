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

==========================================  =======  =======  ====================
Top grid (M8, M9: width at pitch, um)       VDD, %   VSS, %   Detailed route
==========================================  =======  =======  ====================
0.6 at 2.4, 2.0 at 6.0 (``signoff-t06``)    3.98     4.71     clean
1.5 at 6.0, 2.0 at 6.0 (first pass)         3.63     5.80     M6.W.2 at the stacks
0.6 at 2.4, 2.0 at 4.5                      3.47     4.18     167 M9 spacing
0.6 at 2.4, 2.0 at 4.2                      not run  not run  179 M9 spacing
0.6 at 1.8, 2.0 at 4.2                      not run  not run  387 M8 and M9 spacing
0.6 at 2.4, 0.48 at 1.04                    3.52     4.16     clean
0.6 at 2.2, 0.48 at 1.04                    3.83     not read clean
==========================================  =======  =======  ====================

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

=====  ==========  ===============  ==========  ========  =====
Rail   Partition   Top at partition  Sum, mV    Sum, %    Limit
=====  ==========  ===============  ==========  ========  =====
VDD    2.33        15.49            17.82       2.55      3.0
VSS    2.36        18.44            20.79       2.97      3.0
=====  ==========  ===============  ==========  ========  =====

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

Not done
--------

M6 and M7 straps between the M5 straps and the M8 mesh were not tried,
because the top routes its crossbar signals over the partitions on those
layers. A bump grid shifted against the partitions was not tried either.
