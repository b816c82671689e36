Release 1.2
===========

Release 1.2 is commit ``f13ee6d``. ``make signoff`` ran once on a fresh clone
of it, with an empty build folder, an empty HOME and ``THREADS=4``, from
13:08 to 14:40 UTC (92 minutes, beside a CI trial for its first 19). It rebuilt both levels from the RTL to
GDS and their views, ran both sign-off configurations, every own check and
the hand-off. Rows ``signoff-p15``, ``signoff-t15``, ``flat-t09`` and
``handoff-04`` in ``runs.csv``.

Verdicts
--------

::

   SIGNOFF PASS reduce_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS reduce_slice: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The make target ended with an error, because one own check failed, flat
timing at SS in three modes:

::

   flat timing func SS: FAIL setup -18.50 ps at u_tag_tracker.header_tag[14]$_DFF_P_/D
   flat timing capture SS: FAIL setup -18.50 ps at u_tag_tracker.header_tag[14]$_DFF_P_/D
   flat timing bist SS: FAIL setup -18.50 ps at u_tag_tracker.header_tag[14]$_DFF_P_/D

The path runs from the input port ``rsp1_tag[6]`` through 12 hold buffers to
``u_tag_tracker.header_tag[14]``. Its budget of 550 ps counts from a
reference clock pin near the slice's mean arrival. The flat analysis takes a
register of ``u_partition1`` whose real clock arrives at 484.8 ps, and the
top's sign-off, with the partitions' views, takes
``u_lookup.command_packet[54]`` at 466.8 ps and reads +6.2 ps. It stands as
the row ``check-timing-flat`` of ``signoff/pending``. Flat timing passed in
shift at SS and in every mode at FF (hold +12.90 ps).

Every other own check passed: the drop check at the specified loads, scan
shift and the four-state reset check on the final netlists, the clock checks
of both levels, cell use and the floorplan check, and the hand-off ran after
them.

Comparison with the sign-off runs
---------------------------------

The final DEFs of both levels are byte for byte those of the build that
``signoff-p13`` (partition) and ``record-t14`` (top) read, and both sign-off
record checks passed.

==============================================  ======================  ======================
Figure                                          Record runs             Release run
==============================================  ======================  ======================
Partition verdict                               SIGNOFF PASS            SIGNOFF PASS
Top verdict                                     record of slack, power  SIGNOFF PASS
Partition setup, hold                           +27.2 ps, +9.2 ps       +27.2 ps, +9.2 ps
Top setup, hold                                 +6.2 ps, +13.1 ps       +6.2 ps, +13.1 ps
Slice power at sign-off's load                  102.31 mW               102.31 mW
Top drop at sign-off's load, VDD, VSS           not run                 1.08%, 0.75%
Partition drop                                  0.13%                   0.13%
Top's own drop, 1.25 times the workload         not run                 9.74 mV, 9.54 mV
Partition's own drop, 1.25 times the workload   1.08 mV, 1.32 mV        1.08 mV, 1.32 mV
Both levels, 1.25 times the workload            not run                 1.39%, 1.36%
Slice insertion delay and skew at SS            514.6 ps, 79.4 ps       514.6 ps, 79.4 ps
Result interval, latency, self-test cycles      3.998, 24, 2,682        3.998, 24, 2,682
==============================================  ======================  ======================

Against release 1.1 the top's setup slack fell from +48.5 to +6.2 ps, on the
input port budgets into the tag tracker's header registers, and its hold
rose from +4.9 to +13.1 ps (``runs/top-bank-gates.rst``).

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
this run's sign-off report, within 5.8 ps. The project's own timing of the
top reads +0.4 ps of setup at SS, against sign-off's +6.2 ps, on the same
input port budgets.

Open at the release
-------------------

Rows of ``signoff/pending`` after the run: ``duplicate``, the listed
testbench miss, and ``check-timing-flat``, the flat setup miss above. The row
``check-ir-loads`` of release 1.1 is gone, since this run passed the check.
Mutants survive at both levels over the bars (``tb/README.rst``), the slice's
survivor 10 new in this revision and caught by the gate unit test.

Not run
-------

The protocol models (``make model``) are outside ``make signoff`` and were
not run. CI is a separate run (README). The hand-off views were not read
into a chip-level flow.
