Gated memory and register clocks
================================

At release 1.0 every memory clock pin toggled in every cycle, and the
memories' Liberty views charge 1.345 pJ for each edge of each clock pin,
used or not. Sign-off's power check counted the slice at 268.9 mW on the
sustained workload, 204.8 mW of it at the memory clock pins, and the top's
static drop at that load was 3.51% on VDD and 3.44% on VSS against 2.0%
(``signoff-t10``). In the workload every memory port is used in one cycle of
four.

Change
------

Each memory port is now clocked through its own gate, enabled by the enable
that its collar presents to the macro (76 gates). In each partition the four
lanes' first and second hold registers and the result register are gated by
their load strobes (9 gates). The result port's arbiter chooses a cycle
ahead, so that the read enables of the result FIFO and tag metadata leave
registers, and the group tables take the self-test access within range from
the self-test bus register. ``doc/plan.rst`` (section "Clock gating") gives
the structure and the expected power.

In layout, each memory gate is an ICGx4 in LVT placed in the row level with
its macro's clock pin, outside the keep-out. The clock tree stage takes the
memory gates off the clock net, builds the tree, and feeds each gate from the
nearest leaf's net, the net above it or the one above that, whichever brings
the memory pin closest to the registers' mean arrival. Each bank's gate keeps
the tree that the builder gives its registers and may be fed up to two nets
higher on the same rule. At the top, buffers in series then bring the north
tap's registers and each partition's registers to the mean arrival of the
south taps' registers. Without them the north tree came out 66 ps early and
the partitions 45 ps early, and the slice's skew read 101.6 ps at SS on the
final layout.

Power by group
--------------

From sign-off's power instance tables on the sustained workload at TT, before
(release 1.0, ``signoff-p10`` and ``signoff-t10``) and after (``signoff-p11``
and ``signoff-t11``). The table is written by ``scripts/power_groups.py``. The
memory clock pins are the memories' internal power, which their views put on
the clock pins. The register clocks are the internal power of the registers,
latches and clock gates and all power of the clock tree cells. Logic is the
rest, the registers' output switching included, and leakage is that of every
cell. The slice is the top's own cells and four partitions.

=================  ================  ===============  ============  ===========
Group, mW          Partition before  Partition after  Slice before  Slice after
=================  ================  ===============  ============  ===========
Memory clock pins  43.12             9.06             204.81        43.06
Register clocks    6.73              6.24             39.10         37.41
Logic              4.06              4.03             19.86         19.66
Leakage            1.04              1.04             5.10          5.11
Total              54.95             20.37            268.87        105.24
=================  ================  ===============  ============  ===========

The memory clock pins fell by a factor of 4.76, a little more than the four
of the plan, because the power workload's window holds slightly fewer
accesses than one in four cycles, and the slice came to 105.2 mW against the
115 mW of the plan. The register clocks fell by 1.7 mW over the slice,
mostly from the partitions' gated hold and result registers.

Static drop
-----------

From sign-off's drop check of each level at its own power, before and after,
with the bumps of ``signoff/reduce_slice.toml`` (a VDD bump on the slice's
origin).

===========================  =================  ==================  =====
Level and rail               Release 1.0        Revision 1.1        Limit
===========================  =================  ==================  =====
Top, VDD                     3.51% (24.6 mV)    1.45% (10.2 mV)     2.0%
Top, VSS                     3.44% (24.1 mV)    1.23% (8.6 mV)      2.0%
Partition, VDD               0.26% (1.8 mV)     0.35% (2.4 mV)      0.4%
Partition, VSS               0.26% (1.8 mV)     0.25% (1.7 mV)      0.4%
===========================  =================  ==================  =====

The top's worst points stay where they were, at the pins of partitions 0 and
3 along the middle of their supply straps (``u_partition0`` at 53.9,
100.7 um on VDD), and the drop fell with the current, as the plan expects
(about 1.5%). The top's sign-off drop now meets its share at sign-off's own
load, so the pending row on the command's memory power is gone.

The partition's VDD drop rose from 0.26% to 0.35% although its power fell
to 37%. The worst point is a cell at 25.2, 107.7 um, in the west channel
between the upper reorder buffer macros, 10 um below the gates of member 1's
memory. The memory clock pins are now driven by gates in the rows beside the
keep-outs, where the release's memory clock buffers were kept centred between
straps, but the rise was not traced point by point. It stays within the
partition's 0.4%.

Clock figures
-------------

From ``make check-clock-partition`` and ``make check-clock-top`` on the final
layouts, at SS.

=========================================  ==============  ==============  ======
Figure                                     Release 1.0     Revision 1.1    Limit
=========================================  ==============  ==============  ======
Partition insertion delay, registers       204.8 ps        213.7 ps        300 ps
Partition insertion delay, memory pins     183.9 ps        222.7 ps        300 ps
Partition skew                             26.1 ps         50.9 ps         80 ps
Slice insertion delay                      439.3 ps        467.8 ps        595 ps
Slice skew                                 60.7 ps         50.2 ps         100 ps
Port registers from the mean, top          20.1 ps         14.4 ps         35 ps
=========================================  ==============  ==============  ======

The partition's skew doubled. Its registers arrive from 155.1 to 195.1 ps,
40 ps apart against 26 ps before, and its memory pins, each behind one gate
fed from a choice of three nets, from 160.8 to 206.1 ps, which sets the skew.
It stays within the partition's 80 ps, and the slice's skew, which includes
it, fell, since the top's registers now arrive within 26 ps of each other
(391.7 to 417.8 ps).

Not run
-------

The top's register banks were not gated (``doc/plan.rst``). The power check
reads activity from a run without cell delays, so glitch power on the gated
clocks is left out.
