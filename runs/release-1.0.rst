Release 1.0
===========

Release 1.0 is commit ``24cc66e``. ``make signoff`` ran once on a fresh clone
of it, with an empty build folder, an empty HOME and ``THREADS=4``, from
22:08 to 23:44 UTC (96 minutes). It rebuilt both levels from the RTL to GDS
and their views, ran both sign-off configurations, every own check and the
hand-off. Rows ``signoff-p10``, ``signoff-t10``, ``flat-t05`` and
``handoff-02`` in ``runs.csv``. The release stays buildable from its
commit.

Verdicts
--------

::

   SIGNOFF PASS reduce_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF OPEN reduce_slice (not signed off): 29 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults

   OPEN  ir           0 of 2 items passed, 1930 s
           fail drop/VDD: 3.5091 % (at most 2), 24.6 mV at u_partition0 (53.904, 101.098) [open: tool: ...]
           fail drop/VSS: 3.4379 % (at most 2), 24.1 mV at u_partition3 (326.496, 101.084) [open: tool: ...]

The make target ended with an error, as expected, because one own check
failed:

::

   flat timing capture SS: FAIL setup -13.96 ps at u_partition0/u_reorder_buffer.u_rob_member7.g_macro.u_sram.u_macro/wdata_in[5]
   make[1]: *** [scripts/timing.mk:42: check-timing-flat] Error 1

Every other own check passed. Both sign-off record checks passed (20 of 20
items at the partition, 21 of 21 at the top), so every recorded figure lies
within 2% of ``signoff.csv``.

Comparison with the README
--------------------------

Every figure of the README's targets table that this run gives came out
equal to the figure there, which came from ``make signoff`` on commit
``fe8e5b9`` (``signoff-p09``, ``signoff-t09``). The final DEFs of both levels
and the top's SPEF are byte for byte those of that run.

=============================================  =====================  =====================
Figure                                         README                 Release run
=============================================  =====================  =====================
Partition verdict                              SIGNOFF PASS           SIGNOFF PASS
Top verdict                                    SIGNOFF OPEN, ir       SIGNOFF OPEN, ir
Partition setup, hold                          +27.0 ps, +14.2 ps     +27.0 ps, +14.2 ps
Top setup, hold                                +90.0 ps, +13.6 ps     +90.0 ps, +13.6 ps
Top power and drop at sign-off's load          268.9 mW, 3.51%,       268.9 mW, 3.51%,
                                               3.44%                  3.44%
Partition drop                                 0.26%                  0.26%
Flat setup, capture at SS                      -14.0 ps               -13.96 ps
Flat setup, other modes at SS                  +15.3 ps               +15.28 ps
Flat hold                                      +8.3 ps                +8.26 ps
Slice insertion delay and skew at SS           439.3 ps, 60.7 ps      439.3 ps, 60.7 ps
Port registers from the mean                   17.0 ps, 20.1 ps       17.0 ps, 20.1 ps
Top's own drop, 1.25 times the workload        15.53 mV, 15.17 mV     15.53 mV, 15.17 mV
Both levels, 1.25 times the workload           2.55%, 2.50%           2.55%, 2.50%
SLVT cells, hold buffers                       3.1%, 2.0%             3.1%, 2.0%
Placed cells, partition, top, slice            21,603, 41,303,        21,603, 41,303,
                                               127,715                127,715
Scan shift, 24 chains of the final netlists    pass                   pass, 41,861 bits
Self-test on the final netlist                 pass                   pass from seed1, seed2,
                                                                      seed3 and ones
Hand-off constraints against sign-off          within 7.9 ps          within 7.9 ps
Result interval, latency, self-test cycles     3.998, 24, 2,682       3.998, 24, 2,682
=============================================  =====================  =====================

Acceptance runs
---------------

The shift simulation of all 24 chains on the final netlists of both levels
(``make check-scan-final``)::

   scan: 24 chains, lengths 843 to 861, bench in build/checks/scan/reduce_slice_final/scan_setup.svh
   scan: 328240 flop states read in place over the last 16 shifts of the random load
   scan: 24 chains, 2598 shifts, 41861 bits compared at scan_out, 0 errors
   scan shift passed

The testbench's self-test run on the final netlist, in sign-off's gate-level
check at both levels: items ``final/test=bist`` and ``final/test=bist_resets``
passed from three random register states and from all ones.

Hand-off
--------

``make handoff`` wrote 23 files into ``build/handoff/views``. The hand-off
constraints, read back alone, gave the project's worst setup and hold in all
twelve modes and corners, and ``make check-handoff-signoff`` passed against
this run's sign-off report with the figures of ``runs/handoff.rst``.

Open at the release
-------------------

The rows of ``signoff/pending``:

* ``reduce_slice:ir``: 3.51% on VDD and 3.44% on VSS against the top's 2.0%,
  at sign-off's 269 mW, whose memories count 210 mW of Liberty clock energy
  against the specified 76 mW. The own check at the specified load passes
  (15.53 and 15.17 mV against the top's 17.5 mV, 2.55% and 2.50% with the
  partition against 3%).
* ``duplicate``: the listed testbench miss. A copy of a flit that arrives
  after the second release of its tag is summed. The interface requires
  members never to answer a read twice.

Also open, outside the pending list: flat timing of capture at SS misses by
13.96 ps inside each partition (``runs/test-mode-reset.rst``), and eight
mutants survive, five at the top and three in the partition
(``tb/README.rst``).

Not run
-------

The protocol models (``make model``) are outside ``make signoff`` and were
not run. CI is a separate run (README). The hand-off views were not read
into a chip-level flow.
