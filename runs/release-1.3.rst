Release 1.3
===========

Release 1.3 is commit ``3a14552``. ``make signoff`` ran once on a fresh clone
of it, with an empty build folder, an empty HOME and ``THREADS=4``, from
18:04 to 19:19 UTC (75 minutes, beside a CI trial for its first 15). It
rebuilt both levels from the RTL to GDS and their views, ran both sign-off
configurations, every own check, the hand-off and the clock trace, and ended
with exit 0. Rows ``signoff-p16``, ``signoff-t17``, ``flat-t11``,
``handoff-05`` and ``trace-t11`` in ``runs.csv``.

Verdicts
--------

::

   SIGNOFF PASS reduce_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS reduce_slice: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Every own check passed. Flat timing passed in every mode at SS and FF::

   flat timing func SS: setup 16.82 tns 0.00 hold 33.64 tns 0.00 partition hold 35.70 ps, 125 drivers without load
   flat timing func FF: setup 237.07 tns 0.00 hold 12.90 tns 0.00 partition hold 12.90 ps, 125 drivers without load

The worst flat setup path lies inside a partition, from
``u_read_sequencer.first_addend[1]`` to a first-level adder, the path that the
partition's sign-off reads at +27.2 ps. Capture and self-test read as func at
SS, and shift at +690.33 ps.

Comparison with the record runs
-------------------------------

The final DEFs of both levels are byte for byte those of the build that
``record-t16`` (top) read, and the partition's is that of release 1.2
(``signoff-p13``). Both sign-off record checks passed.

==============================================  ======================  ======================
Figure                                          Release 1.2             Release 1.3
==============================================  ======================  ======================
Partition setup, hold                           +27.2 ps, +9.2 ps       +27.2 ps, +9.2 ps
Top setup, hold (sign-off)                      +6.2 ps, +13.1 ps       +85.6 ps, +13.1 ps
Flat setup at SS, hold at FF                    -18.50 ps, +12.90 ps    +16.82 ps, +12.90 ps
Project's own timing of the top, SS             +0.4 ps                 +67.6 ps
Slice power at sign-off's load                  102.31 mW               101.85 mW
Top drop at sign-off's load, VDD, VSS           1.08%, 0.75%            1.08%, 0.75%
Partition drop                                  0.13%                   0.12%, 0.13%
Top's own drop, 1.25 times the workload         9.74 mV, 9.54 mV        9.70 mV, 9.49 mV
Partition's own drop, 1.25 times the workload   1.08 mV, 1.32 mV        1.08 mV, 1.32 mV
Both levels, 1.25 times the workload            1.39%, 1.36%            1.39%, 1.36%
Slice insertion delay at SS                     514.6 ps                430.1 ps
Slice skew at SS, tree stage and final          74.7 ps, 79.4 ps        47.9 ps, 42.4 ps
Port registers from the mean, SS, tree, final   33.9 ps, 25.3 ps        26.8 ps, 13.3 ps
Top's own mean from the slice's, SS and FF      -16.9 ps, -11.2 ps      -3.7 ps, -3.6 ps
Hold buffers in series at the top's ports       254                     139
Result interval, latency, self-test cycles      3.998, 24, 2,682        3.998, 24, 2,682
==============================================  ======================  ======================

The skew and port figures are ``make check-clock-top``'s, which places the
partitions' registers by their views and takes the slice's mean with the
partitions' registers at their own mean. The top's mean against the slice's
is the flat clock trace's (``runs/port-budget-reference.rst``).

Reference pins
--------------

From the clock trace of this run, in the flat session, midway between early
and late:

=========  ===========  =============================================  ========
Corner     Slice mean   Hand-off constraint files' pin                 Offset
=========  ===========  =============================================  ========
SS         380.4 ps     ``u_tag_tracker.generation[96]``               -3.7 ps
TT         290.8 ps     ``u_tag_tracker.missing[296]``                 -3.6 ps
FF         240.0 ps     ``u_request_input.g_entry[0].entry_q[13]``     -3.6 ps
=========  ===========  =============================================  ========

All four mode files of a corner name the same pin. Sign-off's timer, from
its own session of the top, names other pins, which the same flat session
puts further ahead:

=========  ==============================================  ========
Corner     Sign-off's pin                                  Offset
=========  ==============================================  ========
SS         ``u_tag_tracker.expected[515]``                 -6.9 ps
TT         ``u_read_issue1.entry_mask[0][1]``              -6.0 ps
FF         ``u_read_issue1.entry_address[0][23]``          -5.4 ps
=========  ==============================================  ========

These were read by a clock trace of the release's flat inputs with a
constraint file naming each pin, outside ``make signoff``.

Acceptance runs
---------------

The shift simulation of all 24 chains on the final netlists of both levels
(``make check-scan-final``)::

   scan: 24 chains, 2598 shifts, 41855 bits compared at scan_out, 0 errors
   scan shift passed

The testbench's self-test run on the final netlist, in sign-off's gate-level
check at both levels: items ``final/test=bist`` and ``final/test=bist_resets``
passed from three random register states and from all ones.

Cell use (``make check-cells``): SLVT 3.0% of the slice's 126,145 cells, hold
buffers 2.36% of its cell area (5,202 cells).

Hand-off
--------

``make handoff`` wrote 23 files into ``build/handoff/views``. Read back alone,
the hand-off constraints gave the project's worst setup and hold in all
twelve modes and corners, and ``make check-handoff-signoff`` passed against
this run's sign-off report::

   mode     corner  setup project  setup hand-off  hold project  hold hand-off  setup sign-off  hold sign-off
   func     SS               67.6            67.6          33.6           33.6            85.6           32.5
   func     FF              241.7           241.7          13.5           13.5           244.2           13.1

The 18.0 ps between the project's setup and sign-off's at SS lies within the
comparison's 20 ps. It comes from the output budgets, which the layout tool
counts from the reference pin's early arrival and sign-off's timer from its
late one (``runs/port-budget-reference.rst``).

Open at the release
-------------------

Rows of ``signoff/pending`` after the run: ``duplicate``, the listed
testbench miss. The row ``check-timing-flat`` of release 1.2 is gone, since
this run passed the check. Mutants survive at both levels over the bars
(``tb/README.rst``): the partition's 4, 92 and 98 and the slice's 7, 10, 24,
92 and 102, as in release 1.2.

Not run
-------

The protocol models (``make model``) are outside ``make signoff`` and were
not run. CI is a separate run (README). The hand-off views were not read
into a chip-level flow.
