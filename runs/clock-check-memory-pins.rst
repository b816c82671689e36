Clock checks at the memory clock pins
=====================================

Both clock checks (``scripts/check_clock.tcl`` for the partition,
``flow/reduce_slice/check_clock_top.tcl`` for the top) took the memory clock
pins from the nets marked as clock nets. Their arrivals were already part of
the insertion delay and the skew. A pin whose net is not marked, as a clock
gate's output net can be, was left out without notice, and a pin off the
tree was measured at its data arrival (0 ps) instead of failing.

The checks now take every Liberty clock pin of the memory cells (``rclk``
and ``wclk`` of the register files, ``clk`` of the single-port memories)
whatever drives it, and fail on a pin that is not connected or that ``clk``
does not reach. The arrival is the one at the pin, through any clock gate
ahead of it. The partition counts every edge-triggered register, gated ones
included. The top counts the rising-edge registers of ``clk`` and fails on
any register that neither ``clk`` nor ``tck`` reaches, so that a register
behind a gate that the timer does not pass cannot drop out. Each check now
prints, at every corner it runs, the registers and the memory clock pins
apart (count, earliest and latest arrival, insertion delay and its pin),
and names the pins that set the insertion delay and the skew.

Release 1.0 layouts
-------------------

The layouts of release 1.0 (commit 24cc66e) were measured with the checks
before the change (commit 41a1157) and after it (commit 07ea1ab). The
judged figures are the same, since every memory clock pin of the release is
on a marked clock net. The old checks do not print the insertion delay of
each group. Final layouts, in ps:

===========================================  ===========  ===========  =====
Figure                                       SS, before   FF, before   Limit
                                             and after    and after
===========================================  ===========  ===========  =====
Partition, insertion delay over registers    204.8        123.6        300
Partition, insertion delay over memory pins  183.9        111.5        300
Partition, skew                              26.1         17.3         80
Partition, port register from the mean       17.0         9.6          35
Top, insertion delay over registers          424.6        263.0        595
Top, insertion delay over memory pins        439.3        270.8        595
Top, insertion delay, partitions included    439.3        270.8        595
Top, skew                                    60.7         32.9         100
Top, port register from the mean             20.1         12.1         35
===========================================  ===========  ===========  =====

After the clock tree stage the partition has 223.9 and 200.8 ps at SS
(registers, memory pins), 133.6 and 121.0 ps at FF, and a skew of 29.6 and
19.1 ps. The top has 501.1 and 515.5 ps at SS, 321.4 and 324.1 ps at FF, and
a skew of 70.1 and 33.1 ps. At the top the latest memory clock pin sets both
the insertion delay and the skew at every corner measured.

Failing inputs
--------------

``make check-clock-broken`` and ``make check-clock-top-broken`` keep their
slow tree buffer and add two copies of the tree stage's DEF, written by
``scripts/edit_clock_pins.tcl``. In the first, the first memory clock pin
by name is fed through an ``ICGx1_ASAP7_75t_R`` and two ``HB4xp67`` cells on
an unmarked net. In the second, it hangs on ``scan_en``. Each target passes
only when the check fails naming that pin::

    FAIL: SS insertion delay (u_reorder_buffer.u_rob_member0.g_macro.u_sram.u_macro/rclk) 530.6 ps, limit 300.0 ps
    FAIL: no clock arrival at u_reorder_buffer.u_rob_member0.g_macro.u_sram.u_macro/rclk
    FAIL: SS insertion delay to every register and memory, the partitions' included (u_group_table.u_group_table_a.u_sram.u_macro/clk) 816.0 ps, limit 595.0 ps
    FAIL: no clock arrival at u_group_table.u_group_table_a.u_sram.u_macro/clk

The old checks passed both copies of each level, with 15 of 16 and 11 of
12 memory clock pins.

Gated registers were tried by hand on the tree stage's DEF at SS. With 16
registers of one partition leaf and 8 of one top leaf moved behind an
``ICGx1_ASAP7_75t_R``, the register counts stayed at 3442 and 6754 and the
latest register arrival rose from 207.3 to 271.2 ps and from 470.1 to
507.2 ps. The partition then failed on skew (93.5 ps) and the top on its
port register (53.9 ps), each naming a gated register. With one register's
clock pin moved onto ``scan_en`` instead, the partition failed with ``no
clock arrival at u_reorder_buffer.write_data[11]$_DFF_P_/CLK`` and the top
with ``1 register clock pins without a clock``, naming
``u_status.group_error_count[2]$_SDFFE_PP0P_/CLK``.

Not checked
-----------

The new layouts with a clock gate at every memory clock pin did not exist
yet, so the checks have run only on the release layouts and the edited
copies above. The edits place their cells on the memory pin without
legalizing them, which the timer does not mind. The top's check does not
run at TT, as before.
