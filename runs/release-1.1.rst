Release 1.1
===========

Release 1.1 is commit ``2516574``. ``make signoff`` ran once on a fresh clone
of it, with an empty build folder, an empty HOME and ``THREADS=4``, from
07:11 to 08:25 UTC (74 minutes). It rebuilt both levels from the RTL to
GDS and their views, ran both sign-off configurations, every own check and
the hand-off. Rows ``signoff-p12``, ``signoff-t12``, ``flat-t08`` and
``handoff-03`` in ``runs.csv``.

Verdicts
--------

::

   SIGNOFF PASS reduce_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS reduce_slice: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The make target ended with an error, as expected, because one own check
failed:

::

   ir-loads: FAIL share reduce_slice VDD drop 18.08 mV, share 17.50 mV (2.0% at 1.25 times the load)
   make[1]: *** [scripts/power.mk:39: check-ir-loads] Error 2

Every other own check passed, and the hand-off ran after it.

Comparison with the sign-off runs
---------------------------------

The final DEFs of both levels are byte for byte those of the build that
``signoff-p11`` and ``signoff-t11`` signed off (commit ``1359193``), and both
sign-off record checks passed, so every recorded figure lies within 2% of
``signoff.csv``.

==============================================  ======================  ======================
Figure                                          ``signoff-p11/t11``     Release run
==============================================  ======================  ======================
Partition verdict                               SIGNOFF PASS            SIGNOFF PASS
Top verdict                                     SIGNOFF PASS            SIGNOFF PASS
Partition setup, hold                           +35.4 ps, +13.2 ps      +35.4 ps, +13.2 ps
Top setup, hold                                 +48.5 ps, +4.9 ps       +48.5 ps, +4.9 ps
Slice power at sign-off's load                  105.24 mW               105.24 mW
Top drop at sign-off's load, VDD, VSS           1.55%, 1.04%            1.55%, 1.04%
Partition drop, VDD, VSS                        0.26%, 0.24%            0.26%, 0.24%
Flat setup at SS, hold at FF                    +6.52 ps, +12.42 ps     +6.52 ps, +12.42 ps
Slice insertion delay and skew at SS            467.8 ps, 50.2 ps       467.8 ps, 50.2 ps
Partition skew at SS                            50.9 ps                 50.9 ps
Top's own drop, 1.25 times the workload         18.08 mV, 12.10 mV      18.08 mV, 12.10 mV
Both levels, 1.25 times the workload            2.96%, 2.07%            2.96%, 2.07%
Result interval, latency, self-test cycles      3.998, 24, 2,682        3.998, 24, 2,682
==============================================  ======================  ======================

Acceptance runs
---------------

The shift simulation of all 24 chains on the final netlists of both levels
(``make check-scan-final``)::

   scan: 24 chains, lengths 844 to 861, bench in build/checks/scan/reduce_slice_final/scan_setup.svh
   scan: 24 chains, 2598 shifts, 41855 bits compared at scan_out, 0 errors
   scan shift passed

The testbench's self-test run on the final netlist, in sign-off's gate-level
check at both levels: items ``final/test=bist`` and ``final/test=bist_resets``
passed from three random register states and from all ones.

Hand-off
--------

``make handoff`` wrote 23 files into ``build/handoff/views``. Read back alone,
the hand-off constraints gave the project's worst setup and hold in all
twelve modes and corners, and ``make check-handoff-signoff`` passed against
this run's sign-off report, within 9.8 ps on setup and 5.9 ps on hold (func
at TT and FF).

Open at the release
-------------------

At the run, the one row of ``signoff/pending``, ``duplicate``, was the listed testbench
miss: a copy of a flit that arrives after the second release of its tag is
summed, and the interface requires members never to answer a read twice.
The row ``reduce_slice:ir`` of release 1.0 is gone, since the top's drop at
sign-off's own load now meets its share (1.55% on VDD against 2.0%).

The project's drop check at the specified loads misses the top's share on
VDD (18.08 mV against 17.5 mV at 1.25 times the workload), while its sum over
both levels stays within 3% (2.96%). It is a row of ``signoff/pending``,
``check-ir-loads``, added after this run, since every miss of a project's
own check stands there with its figure. Mutants survive at both levels over
the bars (``tb/README.rst``). The top's register banks are not gated.

Not run
-------

The protocol models (``make model``) are outside ``make signoff`` and were
not run. CI is a separate run (README). The hand-off views were not read
into a chip-level flow.
