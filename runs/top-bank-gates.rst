The top's gated register banks
==============================

Revision 1.2 gates the top's register banks whose load is idle in most
cycles of the sustained workload, chosen from sign-off's power instance table
of release 1.1 (``signoff-t12``), where the top's own registers drew 7.9 mW of
internal power and its clock tree 4.5 mW. ``doc/plan.rst`` (section "Clock
gating") lists the 110 gates over 2,247 registers and the banks that stay
ungated with their reasons. The rules of revision 1.1 hold: at least eight
registers a gate, the enable from a register or one AND after one, the load
enable as the gate's enable (no gated bank has a reset, R15), ``scan_en``
opening every gate, and the member masks and the pick loop ungated (R17).

Tree
----

The first layout of the gated RTL failed the slice's clock limits at the
tree stage::

    FAIL: SS insertion delay to every register and memory, the partitions' included (u_result_output.res_data[7]$_DFF_P_/CLK) 741.4 ps, limit 595.0 ps
    FAIL: SS skew over registers, memories and the partitions' registers, from u_result_output.reply_infos[1][29]$_DFFE_PP_/CLK to u_result_output.res_data[15]$_DFF_P_/CLK 220.0 ps, limit 100.0 ps

Each gate hung on a leaf net of a trunk tap, and the builder gave each gated
net a tree of its own below it, so a bank of 256 registers arrived a whole
tree later than the registers around it. Three changes followed, each read
from the tree stage's log and the clock check:

* The result output register's 256 data registers span 285 um along the south
  edge, below the four partitions whose result pins they drive. They now take
  one gate for each partition's 64-bit slice. The lookup's hold buffer (three
  gates of 152 registers) was placed in both strips, from 17 to 185 um, and
  its tree reached them 140 ps after the slice's mean; it is no longer gated.
* A gate of at most 16 registers drives them without a tree of its own, since
  96 such gates (the free list and the tag queue, 14 registers each) would
  otherwise add a buffer level each. The 14 larger gates get trees.
* After the tree each gate's feed may climb up to seven nets, to the trunk
  tap. A large bank or a memory pin that still lands more than 20 ps from the
  registers' mean takes a buffer beside the driver of a higher net, which
  drives the long wire, and buffers in series after it. A climb that loads a
  net past 65 ps of slew at SS (about 56 ps at TT, where the limit of 60 ps is
  judged) is refused. Banks are fed before the memory pins, whose arrival the
  banks' feeds would otherwise move.

``make check-clock-top`` at SS (registers, memory clock pins and the
partitions' registers through their views):

=====================================  ===========  ==============  ===========  ======
Figure                                 Release 1.1  First gated,    Revision     Limit
                                                    tree stage      1.2, final
=====================================  ===========  ==============  ===========  ======
Insertion delay                        467.8 ps     741.4 ps        514.6 ps     595 ps
Skew                                   50.2 ps      220.0 ps        79.4 ps      100 ps
Port register furthest from the mean   14.4 ps      153.6 ps        25.3 ps      35 ps
=====================================  ===========  ==============  ===========  ======

At the tree stage, on estimated wires, revision 1.2 reads 570.7 ps, 74.7 ps
and 33.9 ps. The skew and the port registers are worse than in release 1.1,
and within their limits: the gated banks' arrivals fall in steps of a buffer
level (about 25 ps), and the north tap's delay chain lands 10.6 ps past the
south taps' mean.

Power
-----

From sign-off's power instance tables on the sustained workload at TT,
release 1.1 (``signoff-p12``, ``signoff-t12``) against revision 1.2
(``signoff-p13`` and the top's record run ``record-t14``), written by ``scripts/power_groups.py``,
which counts the new feed and delay buffers with the clock tree:

=================  ================  ===============  ============  ===========
Group, mW          Partition before  Partition after  Slice before  Slice after
=================  ================  ===============  ============  ===========
Memory clock pins  9.06              9.06             43.06         43.06
Register clocks    6.24              6.25             37.41         34.23
Logic              4.03              3.95             19.66         19.91
Leakage            1.04              1.04             5.11          5.12
Total              20.37             20.30            105.24        102.31
=================  ================  ===============  ============  ===========

The top's own register clocks, the slice's less four partitions, fell from
12.45 to 9.23 mW (26%), and the slice from 105.24 to 102.31 mW. Of the fall,
2.21 mW is the internal power of the top's registers (7.91 to 5.70 mW) and
1.00 mW that of its clock tree and gates (4.55 to 3.55 mW), whose branches
below the gates now switch only in load cycles. The gated banks had drawn
2.59 mW of register internal power. In the project's drop check, at the specified memory
loads, the top's logic fell from 16.91 to 14.63 mW on the workload.

Hold
----

Sign-off's worst hold of the top is +13.1 ps (func at FF), against +4.9 ps
in release 1.1, on ``u_read_issue1.rrq_destination[0]`` to
``rrq_destination[2]``, two ungated read request output registers. In
release 1.1 it was the port path from ``rsp0_valid`` to
``u_tag_tracker.header_valid[0]``. The worst setup is +6.2 ps (func and
capture at SS, +48.5 ps in release 1.1), from the input port ``rsp1_tag[6]``
to ``u_tag_tracker.header_tag[14]``, whose budget counts from the slice's
mean clock arrival: the header registers now lie further ahead of the mean
than before.
