Release 1.5
===========

Release 1.5 is commit ``ca33f9c``. The top is laid out again from its RTL
with the test access port mended (``runs/self-test-start-status.rst``): the
instruction register and the self-test start update on the falling edge of
``tck``, and the fail flags change only as done is set. The leakage recovery
runs on both levels as in release 1.4, with a floor of 40 ps in its own
session for the top (``runs/leakage-recovery.rst``). ``make check-ir-loads``
judges the top's drop at 32 positions of the bump grid, and sign-off's drop
check feeds the top at the worst of them (``runs/reduce_slice-drop.rst``).

``make signoff`` ran once on a fresh clone of ``ca33f9c``, with an empty build
folder, an empty HOME and ``THREADS=4``, from 14:07 to 17:03 UTC (176
minutes, beside a CI trial for its first 30). It ended with exit 2. Rows
``signoff-p18``, ``signoff-t19``, ``flat-t13``, ``handoff-07`` and
``trace-t13`` in ``runs.csv``.

Verdicts
--------

::

   SIGNOFF PASS reduce_partition_leakage: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS reduce_slice_leakage: 31 passed; not applicable: antenna, rebuilt, faults

The partition's layouts, before and after the recovery, are byte for byte
those of release 1.4, and its sign-off figures equal them.

Both record checks passed against the rows of release 1.4, within 2%. The
top's own clock check (``check-clock-top``) failed at the tree stage, timed with
estimated parasitics before routing::

   FAIL: SS skew over registers, memories and the partitions' registers, from u_lookup.access_packet[10]$_DFF_P_/CLK to u_group_table.u_group_table_a.u_sram.u_macro/clk 67.7 ps, limit 60.0 ps
   FAIL: SS mean of the top's own registers from the slice's mean 5.6 ps, limit 5.0 ps

Release 1.4 read 47.9 ps there. The recipe stops at the first failure, so
its part on the final layout did not run. It was run by hand afterwards, with
the same script on the release build, and passed at SS and FF::

   pass: SS skew over registers, memories and the partitions' registers, from u_request_input.write_pointer[0]$_SDFFE_PP0P_/CLK to u_group_table.u_group_table_a.u_sram.u_macro/clk 54.4 ps, limit 60.0 ps
   pass: SS port register furthest from the slice's mean (u_status.response_error_count[18]$_SDFF_PP0_/CLK) 14.6 ps, limit 30.0 ps
   pass: SS mean of the top's own registers from the slice's mean 0.0 ps, limit 5.0 ps
   pass: FF skew over registers, memories and the partitions' registers, from u_request_input.write_pointer[0]$_SDFFE_PP0P_/CLK to u_group_table.u_group_table_a.u_sram.u_macro/clk 35.3 ps, limit 60.0 ps

The late pin in both is the clock of group table A's macro in the north-west
corner. Why the new top's tree spreads more than release 1.4's at that stage
was not traced. ``make signoff`` therefore ended with exit 2, and the miss
stands in ``signoff/pending`` as ``check-clock-top``.

Flat timing passed in every mode at SS and FF::

   flat timing func SS: setup 17.44 tns 0.00 hold 33.48 tns 0.00 partition hold 37.52 ps, 126 drivers without load
   flat timing func FF: setup 216.10 tns 0.00 hold 12.44 tns 0.00 partition hold 13.27 ps, 126 drivers without load

Before and after
----------------

==============================================  ======================  ======================
Figure                                          Release 1.4             Release 1.5
==============================================  ======================  ======================
Top cells synthesized                           27,492                  27,424
Top standard-cell leakage at TT                 9.469 uW                9.433 uW (-73.6% on release 1.3)
Top standard-cell leakage at SS (own)           107.62 uW               104.51 uW
Cells resized in the top                        4,200                   3,630
Top setup, hold (sign-off)                      +32.1 ps, +13.067 ps    +34.0 ps, +12.183 ps
Flat setup at SS, hold at FF                    +17.44 ps, +13.27 ps    +17.44 ps, +12.44 ps
Slice power at sign-off's load                  101.58 mW               101.26 mW
Top drop at sign-off's load, VDD, VSS           1.07%, 0.75% (origin)   1.08%, 0.81% (worst)
Slice insertion delay, skew at SS               430.1 ps, 42.4 ps       440.0 ps, 54.4 ps
Tree-stage skew at SS                           47.9 ps                 67.7 ps
SLVT cells, hold buffers of the slice           0.6%, 2.36%             0.6%, 2.14%
Result interval, latency, self-test cycles      3.998, 24, 2,682        3.998, 24, 2,682
==============================================  ======================  ======================

The partition's figures are release 1.4's. The top before the recovery read
28.49 uW at TT in the stage's own session, against 34.94 uW for release 1.4's
top.

Drop over the bump grid
-----------------------

``make check-ir-loads`` solved the top at all 32 positions (rows in
``build/checks/ir_loads/positions.txt``)::

   ir-loads: partition drop VDD 1.08 mV, VSS 1.29 mV, fed at its own supply pins, so the same at every position of the bumps
   (0, 0)                          9.65        9.38        9.65        9.38  PASS
   (37.5, 0)                      14.32        8.74       14.32        8.74  PASS
   (37.5, 50)                      8.45       14.57        8.63       14.57  PASS
   ir-loads: worst position 37.5 50, a VDD bump 37.5 um east and 50 um north of the slice's origin: VSS 14.57 mV with the partition, limit 21.00 mV
   ir-loads: PASS sign-off's sources are those of the worst position (scripts/bump_sources.py --origin 37.5 50)
   ir-loads: PASS every one of 32 positions, each rail within 21.00 mV with the partition, the top within 17.50 mV and the partition within 3.50 mV

The columns are the top's own drop and the sum with the partition, VDD and
VSS, in mV. The worst is 2.08% of the supply. Sign-off's drop check, fed at
that position, read 1.08% on VDD at ``u_partition2`` and 0.81% on VSS at
group table A's macro. Positions between the samples were not solved on this
layout; on release 1.4's they reached 19.03 mV on VSS for the top
(``runs/reduce_slice-drop.rst``), which stands in ``signoff/pending`` as
``ir-positions``.

Acceptance runs
---------------

The shift simulation of all 24 chains on the recovered netlists of both
levels (``make check-scan-final``)::

   scan: 24 chains, 2598 shifts, 41855 bits compared at scan_out, 0 errors
   scan shift passed

The testbench's self-test runs on the final netlists passed in sign-off's
gate-level check at both levels. The reset check passed on the RTL, the
synthesized, placed and final netlists (``x-reset: 200 clk cycles and 200 tck
cycles checked, 20 credit pulses, 10 ones on tdo, 0 errors``). Cell use: SLVT
0.6% of the slice's 125,868 cells, hold buffers 2.14% of its cell area.

Hand-off
--------

``make handoff`` wrote 23 files into ``build/handoff/views`` from the recovered
layouts. Read back alone, the hand-off constraints gave the project's worst
setup and hold in all twelve modes and corners, and ``make
check-handoff-signoff`` passed against this run's sign-off report::

   mode     corner  setup project  setup hand-off  hold project  hold hand-off  setup sign-off  hold sign-off
   func     SS               40.0            40.0          33.5           33.5            34.0           33.0
   func     FF              219.7           219.7          12.4           12.4           219.9           12.2

The project now reads 6.0 ps more setup than sign-off at SS, where release
1.4 read 8.4 ps less. The hand-off files'
reference pins lie 2.4, 3.1 and 3.2 ps ahead of the slice's mean at SS, TT and
FF in the flat clock trace (``trace-t13``).

Open at the release
-------------------

Rows of ``signoff/pending`` after the run: ``duplicate``, the listed
testbench miss, and ``ir-positions``, the drop between the sampled bump
positions. Mutants survive at both levels over the bars, the same five in the
slice as in release 1.4 (``tb/README.rst``).

The unit benches of the test access port model no metastability, so the
figure of 7 cycles for the last packet after Update-DR allows one cycle that
the simulation never shows. Starts around the end of the core's reset were
swept at two phases of ``tck`` only. The benches of the start with ``tck``
stopped read done and the flags at the controller, since ``tck`` must stay
stopped, and only the status test reads them through the TAP. Four of the 39
macros are modelled in the self-test bench.

The leakage stage's session still takes the top's port budgets from another
reference pin than sign-off's, and reads the top's long paths with more slack
than sign-off, which the top's floor of 40 ps covers on this layout.

Not run
-------

The protocol models (``make model``) are outside ``make signoff`` and were
not run. The top before the recovery was not signed off on its own. The
hand-off views were not read into a chip-level flow.
