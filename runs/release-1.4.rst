Release 1.4
===========

Release 1.4 is commit ``0e3b11c``: the layouts of release 1.3 with the
leakage recovery on both levels (``runs/leakage-recovery.rst``). ``make
signoff`` ran once on a fresh clone of it, with an empty build folder, an
empty HOME and ``THREADS=4``, from 00:11 to 01:37 UTC (85 minutes, beside a
CI trial for its first 16). It rebuilt both levels from the RTL to GDS and
their views, ran the leakage recovery on both, both leakage sign-off
configurations, every own check on the recovered layouts, the hand-off, the
clock trace and the leakage table, and ended with exit 0. Rows
``signoff-p17``, ``signoff-t18``, ``flat-t12``, ``handoff-06`` and
``trace-t12`` in ``runs.csv``.

A first run on ``2691089`` ended with exit 2: both sign-off runs passed, but
flat timing and the clock trace stopped on their check that a SPEF is no
older than its netlist, since the recovery copied the final extraction with
its old date. ``0e3b11c`` copies it by content, and changes nothing else.

Verdicts
--------

::

   SIGNOFF PASS reduce_partition_leakage: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS reduce_slice_leakage: 31 passed; not applicable: antenna, rebuilt, faults

The final DEFs of both levels before the recovery are byte for byte those of
release 1.3, and the recovered DEFs and views those of the record runs
``record-p17`` and ``record-t18``. Both record checks passed.

Flat timing passed in every mode at SS and FF::

   flat timing func SS: setup 17.44 tns 0.00 hold 37.52 tns 0.00 partition hold 37.52 ps, 125 drivers without load
   flat timing func FF: setup 217.71 tns 0.00 hold 13.27 tns 0.00 partition hold 13.27 ps, 125 drivers without load

Capture and self-test read as func at SS, and shift at +667.17 ps. The worst
path is the partition's, from ``u_read_sequencer.first_addend[1]`` to a
first-level adder, 0.62 ps better than in release 1.3.

Before and after
----------------

==============================================  ======================  ======================
Figure                                          Release 1.3             Release 1.4
==============================================  ======================  ======================
Partition standard-cell leakage at TT           9.675 uW                5.316 uW (-45.1%)
Top standard-cell leakage at TT                 35.716 uW               9.469 uW (-73.5%)
Partition standard-cell leakage at SS (own)     75.97 uW                51.30 uW (-32.5%)
Top standard-cell leakage at SS (own)           271.73 uW               107.62 uW (-60.4%)
Slice leakage at TT, memories included          5.10 mW                 5.06 mW
Slice power at sign-off's load                  101.85 mW               101.58 mW
Cells resized, partition and top                none                    1,559 and 4,200
Partition setup, hold                           +27.2 ps, +9.245 ps     +27.8 ps, +9.206 ps
Top setup, hold (sign-off)                      +85.6 ps, +13.067 ps    +32.1 ps, +13.067 ps
Flat setup at SS, hold at FF                    +16.82 ps, +12.90 ps    +17.44 ps, +13.27 ps
Top drop at sign-off's load, VDD, VSS           1.08%, 0.75%            1.07%, 0.75%
Partition drop at sign-off's load               0.12%, 0.13%            0.12%, 0.12%
Top's own drop, 1.25 times the workload         9.70 mV, 9.49 mV        9.69 mV, 9.49 mV
Partition's own drop, 1.25 times the workload   1.08 mV, 1.32 mV        1.08 mV, 1.29 mV
Both levels, 1.25 times the workload            1.39%, 1.36%            1.38%, 1.36%
Slice insertion delay, skew, port registers     430.1, 42.4, 13.3 ps    430.1, 42.4, 13.3 ps
Partition skew at SS                            45.1 ps                 45.1 ps
SLVT cells of the slice                         3.0%                    0.6%
Hold buffers of the slice's cell area           2.36%                   2.36%
Result interval, latency, self-test cycles      3.998, 24, 2,682        3.998, 24, 2,682
==============================================  ======================  ======================

Acceptance runs
---------------

The shift simulation of all 24 chains on the recovered netlists of both
levels (``make check-scan-final``)::

   scan: 24 chains, 2598 shifts, 41855 bits compared at scan_out, 0 errors
   scan shift passed

The testbench's self-test run on the final netlist passed in sign-off's
gate-level check at both levels (``final/test=bist``, ``final/test=bist_resets``).

Cell use (``make check-cells``): SLVT 0.6% of the slice's 126,145 cells, hold
buffers 2.36% of its cell area. The gate unit tests passed in the CI trial.

Hand-off
--------

``make handoff`` wrote 23 files into ``build/handoff/views``, from the
recovered layouts. Read back alone, the hand-off constraints gave the
project's worst setup and hold in all twelve modes and corners, and ``make
check-handoff-signoff`` passed against this run's sign-off report::

   mode     corner  setup project  setup hand-off  hold project  hold hand-off  setup sign-off  hold sign-off
   func     SS               23.7            23.7          40.3           40.3            32.1           39.0
   func     FF              222.5           222.5          13.5           13.5           225.3           13.1

The hand-off files' reference pins lie 3.7, 3.6 and 3.6 ps ahead of the
slice's mean at SS, TT and FF in the flat clock trace (``trace-t12``), as in
release 1.3. The project's setup at SS reads 8.4 ps below sign-off's, against
18.0 ps in release 1.3. Sign-off's worst is now a register path at +32.1 ps,
which the recovery took down to its floor. Which path gives the project's
+23.7 ps, under that floor, was not traced; the recovery's own session read
the top's ports against another reference pin (below).

Open at the release
-------------------

Rows of ``signoff/pending`` after the run: ``duplicate``, the listed
testbench miss. Mutants survive at both levels over the bars
(``tb/README.rst``), as in release 1.3.

The recovery's own session took the top's port budgets from another
reference pin than sign-off's (``u_result_output.res_data[192]`` against
``u_tag_tracker.generation[96]`` at SS), since it reads the constraints of a
mode before that mode's scenes exist. Its floor of 30 ps therefore held the
top's port paths against that pin. Sign-off reads every endpoint of the top at
+32.1 ps or more and every endpoint of the partition at +30 ps or more, but
for those it read under that in release 1.3, which read no worse now.

The unit tests left these weaknesses as they are: the group tables' self-test
access in range comes from the top's bus register, and no RTL assertion
compares it with the collar's own range check; valid and credit outputs
clear at the first ``clk`` edge after ``rst_n`` falls; and gated registers
hold stale data after a reset until they are loaded. Four settings of the
clock tree, global route and ECO stages apply at the top only: the free
self-test select, the held port buffers, early legalizing and the larger ECO
setup margin.

Not run
-------

The protocol models (``make model``) are outside ``make signoff`` and were
not run. The base configurations of release 1.3's layouts were not run again.
The hand-off views were not read into a chip-level flow.
