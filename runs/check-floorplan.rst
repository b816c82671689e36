Floorplan check
===============

``scripts/check_floorplan.tcl`` (``make check-floorplan``) reads the placed
DEF of a level and the flow's settings for that level, and fails on any of
these:

* the partition's utilization (cells, taps and macros over the core) more
  than 2 points from 54%, or a top that is not 2:1;
* a macro without a keep-out of at least 1 um, or a cell inside one;
* a pin on the wrong edge: crossbar ports north, request and result south,
  test pins west, the top's clock within 5 um of the southwest corner, the
  partition's clock at the middle of its south edge, and at the top the data
  bits 64p+63:64p of each crossbar and result bus within the width of
  partition p;
* a reorder buffer macro that is turned, lies in the south half, or does not
  share a pin channel of 14 to 20 um with a mirrored neighbour; a partition
  that is turned, a channel between partitions over 12 um, or a result FIFO
  that is not below its partition with its pins towards it;
* signal routing or signal pins above M5 in a partition or M7 at the top,
  supply pins off M5 in a partition or off M8 and M9 at the top, supply wires
  above M5 in a partition;
* a scan chain that does not run from ``scan_in[k]`` to ``scan_out[k]``
  through SI and QN, a scan flop outside the chains, a synchronizer flop in
  a chain, more than 24 chains in the slice, or a longest chain more than
  10% over the average of all of them.

The partition's check leaves its chain lengths beside its DEF, and the top's
check counts them four times. A check that finds nothing to judge, such as
no chain at all, fails.

Demonstration
-------------

``make check-floorplan-turned`` turns member 3 of the placed partition to
``E`` in a copy of its DEF and passes only if the check exits with a failure
that names that macro's orientation, so that a crash does not count. On the
layout of ``place-p06``::

    FAIL: 655 cells in macro keep-outs
    FAIL: member 2 shares a pin channel of 57.68 um
    FAIL: member 3 upright (R270), pins on its north edge
    FAIL: member 3 in the north half
    FAIL: member 3 shares a pin channel of none um
    check_floorplan: reduce_partition FAILED 5 checks

On the same run the unchanged layouts of both levels pass, with 24 chains
whose longest (861 flops) is 0.7% over the average.

With the partition synthesized at two members per cycle the top's check
failed on the balance (844 flops, 13.2% over the average of 745.6), which
``runs/top-floorplan.rst`` records.

Not checked
-----------

Routed signal wires are judged only by the flow's layer setting and the pin
layers, since the placed DEF holds no signal routing. Lockup latches are
counted as chain elements but not judged against the clock tree, which does
not exist at placement.
