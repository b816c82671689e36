Leakage recovery
================

Release 1.3 closed timing with slack to spare on most paths. The top read
+85.6 ps at sign-off, and the cells kept the flavours that timing repair had
given them on the way, so SLVT and LVT cells stood on paths that later gained
slack. The recovery gives such cells a lower-leakage flavour of the same
footprint on the final layout of each level (``flow/leakage.tcl``,
``plan.rst`` section "Leakage recovery"). The figures below are from the
stage's runs on the release 1.3 layouts (rows ``leakage-p01`` and
``leakage-t01``) and from the sign-off runs of the recovered layouts
(``record-p17``, ``record-t18``). The release run of 1.4 rebuilt the same
layouts byte for byte (``runs/release-1.4.rst``).

What there was to recover
-------------------------

Sign-off's power tables of release 1.3 (``signoff-p16``, ``signoff-t17``) give
the leakage at TT on the workload. The memories' views give 1,031.2 uW in each
partition and 902.3 uW in the top. No layout change moves them, and they are
98.5% of the slice's 5.10 mW. The standard cells leak 9.675 uW in a partition
and 35.716 uW in the top, most of it in SLVT cells:

=========  ========  ========  =========  ===============
Level      RVT       LVT       SLVT       Standard cells
=========  ========  ========  =========  ===============
Partition  2.139 uW  2.338 uW  5.199 uW   9.675 uW
Top        4.338 uW  6.262 uW  25.115 uW  35.716 uW
=========  ========  ========  =========  ===============

The stage's own timing session gives each cell's leakage at TT and SS, and
the worst setup slack through it at SS over the four modes. At SS the
standard cells leak 75.97 uW in a partition and 271.73 uW in the top, 8.6 and
7.8 times the TT figures. ``make leakage-table`` (``scripts/leakage_table.py``)
sorts them by kind, flavour and slack. The partition, from ``leakage-p01``::

   kind      flavour  cells  below +30  +30 to +60  +60 to +100  above +100  TT uW
   logic     RVT      14647  29         769         1521         12328       1.049
   logic     LVT      1906   55         696         290          865         0.978
   logic     SLVT     492    8          155         44           285         3.419
   hold      RVT      870    0          1           0            869         0.072
   register  RVT      3110   4          113         384          2609        0.842
   register  LVT      291    1          58          100          132         0.773
   register  SLVT     43     1          18          17           7           1.272
   clock     LVT      128    16         63          16           33          0.407

and the top, from ``leakage-t01``::

   kind      flavour  cells  below +30  +30 to +60  +60 to +100  above +100  TT uW
   logic     RVT      25863  0          0           71           25792       2.161
   logic     LVT      3580   0          0           107          3473        3.641
   logic     SLVT     1647   0          0           64           1583        24.034
   hold      RVT      1715   0          0           24           1691        0.149
   hold      LVT      7      0          0           0            7           0.005
   register  RVT      6614   0          0           0            6614        1.839
   register  LVT      193    0          0           18           175         0.502
   register  SLVT     25     0          0           1            24          0.722
   clock     RVT      6      0          0           0            6           0.002
   clock     LVT      546    0          0           27           519         1.852
   clock     SLVT     1      0          0           0            1           0.028

``clock`` counts the clock tree's cells and the clock gates together here; the
stage now lists the gates apart as ``gate``. The hold buffers are RVT already.
With every cell of a path of 30 ps or more in RVT at once, whatever its paths
then read, the standard cells would leak 2.721 uW in a partition (69.1% below
the session's 8.813 uW) and 6.710 uW in the top (80.8% below 34.935 uW). That
is the floor's reach, and both exceed the 40% target.

The stage
---------

The stage reads the routed final database and the final extraction of a
level, and times the four modes at SS and FF as scenes of one session. A cell
may change if every path through it has 30 ps of setup slack at SS in every
mode; for a register its data pins count as well. Cells are tried one at a
time, the leakiest first, first from SLVT to LVT and then from LVT to RVT. A
step stays if the paths through the cell keep the floor, and a register also
keeps its hold slack, or 20 ps of it. A last loop finds endpoints that fell
under the floor, or below their own slack where they were under it before,
and steps cells on their worst paths back. The stage then requires each
scene's worst setup and hold to be no worse than before (to 0.05 ps), and
no slew, capacitance or fanout violation at any corner. The clock tree's
cells and the clock gates keep their flavour.

Three ways were tried on the partition:

=========================================================  ================  =============
Way                                                        Leakage at TT     Cut
=========================================================  ================  =============
Every cell with 30 ps to RVT at once, then steps back      7.669 uW          13.0%
One cell at a time, logic and hold buffers only            5.902 uW          33.0%
One cell at a time, registers too                          4.979 uW          43.5%
=========================================================  ================  =============

The first broke 789 endpoints at once and took 1,810 steps back among its
2,335 cells, most of them to the old flavour. The second kept 33% but left the
registers, a fifth of the partition's leakage, as they were. The third is the
stage. A register's clock pin differs by about 3% between flavours (0.448 fF
RVT, 0.462 fF LVT at SS for SDFHx1), and the clock checks read the same
figures as release 1.3 to 0.1 ps.

An endpoint under the floor keeps its cells, but its neighbours' swaps change
its loads and input slews. On the partition's
``g_first_level[0].u_adder.sum[30]`` they moved the slack from 28.79 to
28.72 ps, with no swapped cell on its path or its nets. Stepping back the
swapped cells up to four levels ahead of the path's side inputs brought it to
28.77 ps, and the stage accepts 0.05 ps.

Results
-------

=====================================  ====================  ====================
Figure                                 Partition             Top
=====================================  ====================  ====================
Cells swapped, LVT to RVT              1,187                 2,577
Cells swapped, SLVT to LVT             144                   542
Cells swapped, SLVT to RVT             228                   1,081
Standard cells at TT, sign-off         9.675 -> 5.316 uW     35.716 -> 9.469 uW
Cut at TT, sign-off                    45.1%                 73.5%
Standard cells at TT, own session      8.813 -> 4.979 uW     34.935 -> 9.150 uW
Standard cells at SS, own session      75.97 -> 51.30 uW     271.73 -> 107.62 uW
Cut at SS, own session                 32.5%                 60.4%
Leakage with the memories, sign-off    1.0409 -> 1.0365 mW   0.9380 -> 0.9118 mW
Power at sign-off's load               20.295 -> 20.253 mW   101.85 -> 101.58 mW
Setup at sign-off                      +27.2 -> +27.8 ps     +85.6 -> +32.1 ps
Hold at sign-off                       +9.245 -> +9.206 ps   +13.067 -> +13.067 ps
Own setup at SS, func                  +16.82 -> +17.44 ps   +74.18 -> +30.00 ps
Own hold at FF, worst mode             +10.05 -> +10.04 ps   +13.04 -> +13.04 ps
=====================================  ====================  ====================

The slice's standard cells leak 74.4 uW at TT in release 1.3 (four partitions
and the top) and 30.7 uW after, 59% less. With the memories, the slice's
leakage at TT goes from 5.10 to 5.06 mW and its power at sign-off's load from
101.85 to 101.58 mW. The memories have only a typical view, so their leakage
at SS is not known. The standard cells' at SS goes from 575.6 to 312.8 uW.

Sign-off's ``frozen`` check compared each recovered layout with the final DEF
of release 1.3: ports, logic, clock tree, placement, pins, pin order, outline
and every routing and via layer unchanged, with ``cells_resized`` 1,559 in the
partition and 4,200 in the top, and ``cells_added``, ``cells_removed``,
``cells_moved`` and ``nets_rerouted`` 0.

The partition's worst hold moved from +9.245 to +9.206 ps at FF, on the scan
input path to ``g_lane[2].u_lane.g_first_level[0].u_adder.sum[5]``. No cell of
that path changed. The swapped registers' smaller clock pins moved the mean
clock arrival, and with it the register that the scan inputs' budget counts
from, and the capture arrival, each by hundredths of a ps. It meets the
+9.2 ps of release 1.3 as that figure is stated, not its unrounded value.

The top's setup at sign-off falls from +85.6 to +32.1 ps, since the top's
cells used the slack down to the floor in the project's own timing
(+30.00 ps). The hand-off comparison (``runs/release-1.4.rst``) reads both.

The top's floor in release 1.5
------------------------------

Release 1.5 laid the top out again from its RTL, with the test access port
mended (``runs/self-test-start-status.rst``). The stage's first run on that
layout kept every path at 30 ps or more in its own session, but sign-off read
+23.0 ps at SS on the path from ``u_read_issue1.count[1]`` to
``u_bist.bist_clear``, which the session read at +32.7 ps. Sign-off's own
extraction and its model of the clock port put the launch clock 5.4 ps later,
the 17 cells of the data path 5.0 ps slower and the capture clock 1.0 ps later,
a few tenths of a picosecond at each cell. The top now keeps 40 ps in the
stage's session, and the partition 30 ps as before:

===================================  ======================  ======================
Top, release 1.5 layout              Floor 30 ps             Floor 40 ps
===================================  ======================  ======================
Standard-cell leakage at TT (own)    28.49 -> 8.63 uW        28.49 -> 9.06 uW
Setup at SS, own session             +30.04 ps               +40.00 ps
Setup at SS, sign-off                +23.0 ps                +34.0 ps
Hold at FF, sign-off                 +12.183 ps              +12.183 ps
===================================  ======================  ======================

Not done
--------

The leakage at SS is the own session's, since sign-off's power check runs at
TT. No cell was downsized, which would move cells. The floor was judged in
the project's own timing with the flow's extraction, which reads the
partition about 10 ps below sign-off, so sign-off's paths keep more than
30 ps where the own session shows 30.
