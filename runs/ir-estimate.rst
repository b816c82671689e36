Early static drop
=================

The static drop of both levels was estimated on the first floorplans, before
any cell is placed, by ``flow/ir_estimate.tcl`` (``make ir-estimate``). The
load is 1.25 times an estimate of the sustained workload at the typical
corner (0.70 V):

* each 1R1W memory macro 2 mW and each single-port one 1 mW, as the
  specification takes them, in place of their Liberty power;
* the logic from the timer's power report at an activity of 0.2 on every
  net with ideal clocks, spread evenly over the tap cells, which stand in
  every row at the tap pitch while the cells are still unplaced;
* at the top, each partition at its own estimate (logic and eight macros).

A partition is fed over its M5 supply pins, as in its own sign-off. The top
is fed from bumps of the two rails alternating on a 50 um grid centred on
the die, 16 per rail, each modelled as a 16 um pad over the M9 straps. The
kit gives M8 and M9 no resistance, so both were taken at 0.4 ohm a square.
The shares are 0.4% inside a partition and 2.0% at the top. The figures are
estimates: the memories have a typical view only and the logic's activity is
assumed.

Results
-------

The last run is on the floorplans of ``place-p06`` and ``place-t07``.

==================  =========  ==========  ==========  ==========  =====
Level               Load, mW   VDD drop    VSS drop    Worst, %    Share
==================  =========  ==========  ==========  ==========  =====
Partition           29.9       1.83 mV     2.02 mV     0.29        0.4%
Top                 151.0      7.56 mV     4.87 mV     1.08        2.0%
==================  =========  ==========  ==========  ==========  =====

The load of one partition is 7.9 mW of logic and 16.0 mW of macros, and that
of the top's own logic 13.1 mW, with 12.0 mW of macros and 95.7 mW in the
four partitions, all before the factor of 1.25. The top's worst VDD point is
at the group tables in the northwest corner, the farthest from a VDD bump;
the partition's worst VSS point lies in the row band above the macros.

Mesh
----

On the first top floorplan (333.72 by 166.86 um), with M8 straps 1.0 um wide
and M9 straps 2.0 um wide every 8 um, and bumps counted from 25 um inside the
die, VSS dropped 2.52% at the group tables in the northwest corner, 77 um from
the nearest VSS bump. Centring the bump grid on the die brought the corner
within reach of both rails, and widening M8 to 1.5 um and closing M9 to a
6 um pitch lowered the mesh's resistance:

=================================================  ========  ========
Top grid                                           VDD, %    VSS, %
=================================================  ========  ========
M8 1.0/6 um, M9 2.0/8 um, bumps from the corner    1.60      2.52
same, bumps centred                                1.85      1.16
M8 1.5/6 um, M9 2.0/6 um, bumps centred            1.29      0.81
the same grid on the 368.39 by 184.19 um die       1.08      0.70
=================================================  ========  ========

The pads matter: on the last grid, bumps of 2 um in place of 16 um dropped
1.80% on VDD and 1.57% on VSS.

Not run
-------

The self-test load was not compared here, since both loads keep every macro
active at the same figure and the logic's share is assumed. The clock tree's
own power is not in the logic estimate. Sign-off's ir check on the routed
layouts, with the workload's activity, replaces these figures.
