The reference of the port budgets across the levels
===================================================

Every port budget counts from the mean clock arrival at the registers
(``doc/plan.rst``, section "Timing budgets"). The constraints name the
register clock pin nearest that mean as the ``-reference_pin`` of each input
and output delay. Which registers make up the mean depends on the session.
The top's sign-off and the hand-off constraints are written from a session
of the top with the partitions as timing views, so they count the top's own
6,760 registers. Flat timing reads both netlists and counts all 20,567
registers of the slice. The two instants agree only when the top's own
registers arrive with the partitions' registers.

In the release run of revision 1.2 they did not, and flat timing missed setup
by 18.50 ps at SS (``flat-t09``) on the input port ``rsp1_tag[6]``, whose
path to ``u_tag_tracker.header_tag[14]`` held 12 hold buffers. This record
traces the cause on the layouts of releases 1.1 and 1.2 and gives the fix.

Trace
-----

``make clock-trace`` (``scripts/clock_trace.tcl``) reads the flat session of
the flat timing check and reports, in the functional mode, the arrival of
``clk`` at every register, midway between early and late as the budgets
count it, grouped by trunk tap, bank gate and partition. It also reports the
reference pins of the flat analysis and of the hand-off constraints, and the
port paths with the hold buffers in series at each port. The traces of the
older layouts ran on the flat inputs of their release runs (``trace-r11``,
``trace-r12``), the new one on the layout of commit ``a779e69``
(``trace-t10``).

Mean arrival less the slice's mean, in ps:

=====================================  ========  ========  ========  ========  ========  ========
Group                                  1.1 SS    1.2 SS    new SS    1.1 FF    1.2 FF    new FF
=====================================  ========  ========  ========  ========  ========  ========
Slice, all registers (absolute)        408.9     452.7     380.4     255.8     284.1     240.0
Top's own registers                    -5.5      -16.9     -3.7      -4.9      -11.2     -3.6
Partitions' registers                  +2.7      +8.3      +1.8      +2.4      +5.5      +1.8
North tap, ungated                     -1.4      -11.2     -3.9      -0.5      -5.1      -2.7
South taps 0 to 3, ungated             -12.4     -38.4     -5.6      -13.6     -25.4     -7.3
                                       to -6.5   to -12.5  to +5.1   to -7.3   to -11.4  to +4.2
Tag allocator free list (896, gated)   (none)    -36.7     -7.9      (none)    -25.7     -7.2
Result FIFO tag queue (448, gated)     (none)    -27.6     -1.7      (none)    -20.7     -3.4
=====================================  ========  ========  ========  ========  ========  ========

In release 1.2 the top's own mean lay 16.9 ps ahead of the slice's at SS and
11.2 ps at FF, where release 1.1 had 5.5 and 4.9 ps. Four parts of the tree
stage moved it:

* The tree builder balanced each tap's registers against the partition pin
  on the same tap, whose view carries the partition's insertion delay. South
  tap 0's registers sat ten buffers below their tap, and south tap 1's
  registers landed 38.4 ps ahead of the slice.
* The 96 small gates of the free list and the tag queue (14 registers each)
  hang on leaf nets of south taps 1 and 2 and took no correction, and the
  larger banks were fed anywhere within 20 ps of the mean. The free list's
  896 registers came out 36.7 ps early.
* The partitions were placed at the middle of their view's earliest and
  latest tree paths (187.0 ps at SS, late derate). Their registers' mean,
  from the partition's own final layout, lies at 194.9 ps.
* The tree was balanced on the layers' default resistance and capacitance.
  On the final layout of release 1.2 that estimate read the top's paths about
  6% slower than extraction, while the partition's part came from its extracted
  view, so a balance made on the estimate left the partitions late.

Reference pins
--------------

==========================  ====================================================  =======
Session, corner             Reference pin                                         Offset
==========================  ====================================================  =======
1.2 flat, SS                ``u_partition1/...u_adder.scale[4]``                  0.0
1.2 flat, FF                ``u_partition2/...u_third_level.floor_mark[16]``      0.0
1.2 hand-off, SS            ``u_result_fifo.g_tag_pair[1].g_slot[1].tag_q[6]``    -16.9
1.2 hand-off, FF            ``u_result_output.release_tag[5]``                    -11.1
1.2 sign-off, SS            ``u_lookup.command_packet[54]``                       -15.0
1.1 hand-off, SS and FF     ``u_read_issue0...``, ``u_result_fifo.tags[21][6]``   -5.5, -4.9
new flat, SS                ``u_result_output.res_info[38]``                      0.0
new flat, FF                ``u_result_fifo.g_tag_pair[1].g_slot[0].tag_q[6]``    0.0
==========================  ====================================================  =======

The offset is the pin's arrival less the slice's mean in the flat session.
The sign-off and hand-off pins are the top's own registers nearest the top's
mean. The flat pin is the register nearest the slice's mean, a partition's or
the top's. The release run gives the new hand-off and sign-off pins
(``runs/release-1.3.rst``).

Hold on the port paths
----------------------

The hold buffers on an input port path make up the difference between the
reference pin's early arrival and the capturing register's late arrival,
plus the hold uncertainty (8 ps) and the register's hold time. The input
delay's minimum is 0. The timer credits no common clock path between a
reference pin and the capturing register, so the early and late derates of
5% apply to the whole insertion delay, shared trunk included. At the tree
stage of the new layout, before repair, the worst hold path was at SS::

    rsp0_tag[5] to u_tag_tracker.header_tag[5], func, SS
    reference u_tag_tracker.picked[72]/CLK, early      346.6 ps
    header_tag[5]/CLK, late                            401.1 ps
      of which the shared tree to clkbuf_3_5__f        43.7 ps (early 304.6, late 348.4)
    uncertainty 8.0 ps, hold time 12.3 ps, data 1.3 ps
    slack                                              -73.4 ps

Of the 74.7 ps asked for, 43.7 ps is derate on a tree that both pins share,
and the hold at SS binds before that at FF, where the derate is 10% of a
shorter tree. On the final layout at FF the worst input hold path,
``rsp0_data[180]`` into ``u_partition2``, asks for 37.9 ps between the
reference and the capturing register (14.8 ps of it on the shared trunk),
8 ps of uncertainty and 8 ps of hold time, and its three hold buffers inside
the partition give 49.4 ps at FF. On release 1.2, the 12 buffers of
``rsp1_tag[6]`` took 343.4 ps of the 420 ps left inside the slice at SS.

Hold buffers in series at the top's input ports (outputs have one at most):

=====================  ====  ====  ====
Port group             1.1   1.2   new
=====================  ====  ====  ====
``rsp0_tag``, 8        48    91    52
``rsp1_tag``, 8        38    95    56
``rsp*_member``, 4     18    40    24
``rsp*_valid``, 2      2     7     1
``rsp*_data``, 512     0     14    0
``req_*``, 65          0     6     6
Other                  1     1     0
Total                  107   254   139
=====================  ====  ====  ====

The shorter tree (insertion 430 ps at SS against 515 ps) and the reference at
the slice's mean took 115 buffers off. The tag and member paths keep six or
seven each, set at the tree stage by the derate above.

Fix
---

The tree stage of the top (``flow/reduce_slice/cts.tcl``) was changed at each
cause:

* The partitions' pins stay off the tree while the builder runs and are then
  connected to their taps, so the builder balances only the top's own
  registers, and each tap's tree is as shallow as its registers need.
* The partition's view step writes the mean arrival of its registers on its
  own final layout (``views/reduce_partition_CORNER.clock``), which the top
  uses in place of the middle of the view's range.
* The top's tree is estimated from the kit's extraction rules (the layout
  estimate hook in ``tools/``), which read its clock paths within 2 to 3.5%
  of extraction.
* Buffer chains of sized buffers (``tap_delay_*``, ``partition_delay_*``) set
  each tap's ungated registers and each partition's registers to one
  instant, the later of the taps' natural means and 20 ps past the mean of
  the partitions' earliest arrivals, so that every partition takes a buffer
  whose size sets its arrival.
* The banks and memory gates are fed towards that instant within 5 ps, a
  small bank that lands early takes delay buffers from its own feed, and
  after the feeds each tap's chain and each gate's delay buffers are set
  again, since later feeds load the nets above earlier ones.

Each change was judged on the flat clock trace of a trial layout before the
next:

=============================================================  ==========  ==========  =================
Trial                                                          Top, SS     Top, FF     Slice skew, SS
=============================================================  ==========  ==========  =================
Release 1.2                                                    -16.9       -11.2       84.8
Pins off the tree, taps and partitions to one instant,         -3.5        -4.1        broken south tap 3
extraction-rule estimate                                                               (-50.6)
Taps set again on ungated registers after the feeds            -4.5        -4.3        85.4
Small banks delayed, target at the partitions' mean            -5.0        -5.1        65.0
Partitions 20 ps past their floor, chains set on their loads   -3.5        -3.6        67.6
Bank tolerance 5 ps                                            -3.5        -3.2        65.8
Gates' delay buffers set again (this layout)                   -3.7        -3.6        47.5
=============================================================  ==========  ==========  =================

The skew column is the flat spread from the earliest top register to the
latest partition register, memory clock pins included. ``make
check-clock-top``, which places the partitions' registers by their views,
reads on this layout:

========================================  =====  =====  =====  =====  ========
Figure, ps                                Tree   Final  Tree   Final  Limit
                                          SS     SS     FF     FF
========================================  =====  =====  =====  =====  ========
Insertion delay                           376.6  430.1  232.7  273.6  595
Skew, memory clock pins included          47.9   42.4   35.1   31.4   60
Port register furthest from slice mean    26.8   13.3   18.3   10.8   30
Top's own mean from the slice's mean      3.1    1.0    2.2    2.4    5
========================================  =====  =====  =====  =====  ========

Release 1.2 read 514.6 ps of insertion, 79.4 ps of skew and 25.3 ps for the
port registers at SS on its final layout (33.9 ps at the tree stage).

Output ports and the layout's margin
------------------------------------

With the inputs relieved, the worst path of the layout tool's own timing of
the top became the partitions' scan outputs, ``scan_out[11]`` at +34.8 ps
(func, SS), which OpenSTA, sign-off's timer, reads at +73.4 ps. The layout tool takes the early
arrival of an output budget's reference pin as the capture edge and
sign-off's timer the late one, which differs by the derate on the whole
insertion delay. The hand-off comparison allows 20 ps between the two, so the
top's ECO stage now repairs every path under 75 ps on extracted wires
(``eco_setup_margin``); on the final layout no functional path at SS reads
under 60 ps in the layout tool.

Flat timing on this layout passes every mode at SS and FF (``flat-t10``):
setup +16.82 ps at SS, inside a partition, and hold +12.90 ps at FF.

Not covered
-----------

The partition's layout did not change; its views gained the clock file only.
The hold buffers on the tag and member input paths were set by the tree
stage's repair at SS and were not trimmed afterwards; at FF they leave 45 ps
of hold slack. The partitions land 5 ps after the top's own registers in
the flat session, which the tree stage, balancing on estimates, does not
see.
