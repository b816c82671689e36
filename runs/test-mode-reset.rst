Reset pins in scan test
=======================

With ``test_mode`` at 1 the reset synchronizer is bypassed and ``reset`` is
``!rst_n`` straight from the pin, so in shift and capture ``rst_n`` reaches
the synchronous reset of every ``clk`` register without passing a
synchronizer. The top's constraints still bounded ``rst_n`` and ``trst_n`` to
1,000 ps from the pin without a hold check in every mode, because "the
synchronizers resolve their release", which does not hold in those two
modes. In the top's last full sign-off (``signoff-t08``) this bound gave the
worst setup path of shift and capture, from ``rst_n`` through the bypass to
``u_read_issue1.u_credit.credit_q`` and ``u_tag_tracker.pick_mask[6]``,
+239.9 ps at SS.

Decision
--------

The test program holds ``rst_n`` high through scan shift and capture, so the
core is reset only in operation and self-test, through the synchronizer. It
holds ``trst_n`` low over the same time. The test access port and every
synchronizer are unscanned, and ``trst_n`` low keeps the port in
Test-Logic-Reset with its start toggle at 0 whatever ``tck`` and ``tms`` do.
Nothing from the ``tck`` domain then changes during scan, and the port
captures nothing from ``clk``. The scan shift check already ties ``rst_n``
high and ``trst_n`` and ``tck`` low, so its bench is unchanged. The interface,
the plan's modes table and the integration notes state the pin values.

Constraint change
-----------------

====================================  ====================  ==============================================
Constraint of the top                 Modes                 Reason as now written
====================================  ====================  ==============================================
``set_case_analysis 1 rst_n``         shift, capture        new: held high by the test program
``set_case_analysis 0 trst_n``        shift, capture        new: held low by the test program
Bound from ``rst_n`` and ``trst_n``   func, bist (was all)  in ``resets.sdc``: the assertion of ``rst_n``
                                                            runs through the synchronizer's set to the
                                                            registers and is held for many cycles, each
                                                            release reaches ``clk`` through a
                                                            synchronizer, and ``trst_n`` is released
                                                            with ``tms`` high
Bounds between ``tck`` and ``clk``    all                   unchanged, and it now says that in scan
                                                            ``trst_n`` holds the port in reset
====================================  ====================  ==============================================

The old reason also said that the synchronizers resolve the release of
``trst_n`` at the test access port, where it clears the port's registers
directly. The new one gives the reason that holds there, release with
``tms`` high. Every other exception of both levels (the case analysis of
``test_mode``, ``scan_en`` and the BIST select registers) was read and its
reason holds in each mode where it applies.

The partition's ``reset`` input is driven by the top's ``partition_reset``
register, which is a scan flop (chain 16), in every mode. The bypass does
not reach it, so it stays a timed command input and the partition's
constraints are unchanged.

Sign-off's configuration of the top drops the ``rst_n`` crossing entry of
shift and capture, whose reason (the tester drives ``rst_n`` as a pin timed
to ``clk``) no longer holds, and lists the two ``trst_n`` entries for func
and bist only. The qualified crossing of the fail flags into the port says
why it also holds in scan.

Runs
----

Both levels were timed on the present layouts (the build folder of main at
commit ``5c795b0``) with the constraints of this change:

- ``slack-p01``: ``signoff run signoff/reduce_partition.toml --only slack``,
  out folder ``/var/cache/reduce_slice/wt-reset-so-part``, 72 of 72 passed.
- ``slack-t01``: ``signoff run signoff/reduce_slice.toml --only slack``,
  out folder ``/var/cache/reduce_slice/wt-reset-so-top``, 78 of 78 passed
  (84 before: the recovery items of shift and capture have no path left,
  since both resets are constant there).
- ``signoff run signoff/reduce_slice.toml --only
  crossings,sdc,constrained,exceptions``, out folder
  ``/var/cache/reduce_slice/wt-reset-so-top-checks``: crossings 13 of 13
  (14 before, one entry fewer), sdc 39 of 39, constrained 33 of 33 and
  exceptions 3 of 3 passed. The exceptions count 19 in place of 15 and
  cover 3,244 endpoints in place of 6,156, and 67,902 endpoints are timed
  in place of 67,932. These figures were written to ``runs/signoff.csv`` by
  a run of constrained and exceptions with ``--record``
  (``/var/cache/reduce_slice/wt-reset-so-top-record``).
- ``flat-t03``: ``scripts/flat_timing.tcl`` in every mode at SS and FF on the
  same inputs as ``flat-t02`` (same MD5s), run by hand into
  ``/var/cache/reduce_slice/wt-reset-out/flat`` rather than by
  ``make check-timing-flat``, which writes into the build folder.

Shift and capture slack in ps, before (``signoff-p08``, ``signoff-t08``,
``flat-t02``) and after:

=========  =======  ======  ==============  ==============
Level      Mode     Corner  Setup           Hold
=========  =======  ======  ==============  ==============
partition  shift    SS      4214.3, 4214.3  35.0, 35.0
partition  shift    FF      4590.0, 4590.0  14.2, 14.2
partition  capture  SS      27.0, 27.0      35.0, 35.0
partition  capture  FF      272.3, 272.3    14.2, 14.2
top        shift    SS      239.9, 726.0    31.9, 31.9
top        shift    FF      573.9, 871.0    12.4, 12.4
top        capture  SS      79.1, 79.1      31.9, 31.9
top        capture  FF      247.5, 247.5    12.4, 12.4
flat       shift    SS      220.4, 723.0    32.3, 32.3
flat       shift    FF      566.3, 869.7    12.5, 12.5
flat       capture  SS      15.3, -14.0     32.3, 32.3
flat       capture  FF      242.7, 242.7    12.5, 12.5
=========  =======  ======  ==============  ==============

The worst setup path of shift is now the bound of the ``clk`` to ``tck``
crossing, from ``u_bist.result[31]`` to ``u_tap.data_shift[32]``. Capture at
the top keeps its ``clk`` path from ``u_lookup.table_fields[15]`` into group
table B, and func and bist read as before at both levels.

Flat capture at SS
------------------

The flat check fails capture at SS: -13.96 ps, TNS -384.15 ps, in each
partition from ``u_reorder_buffer.bist_address_q[0]`` to the write data of
``u_rob_member7``'s memory (``wdata_in[5]``), the path that reads +15.28 ps in
func. The whole difference lies in one gate, ``_20526_`` (``OA332x1``), whose
B3 to Y arc takes 100.8 ps in place of 72.2 ps. Its inputs B3 and C2 carry one
signal and its complement, and the timer of the flat check, by default, adds
a delay where two inputs of a gate carry one signal and switch at once. Here
it adds 27.65 ps rising and 21.93 ps falling, against 0.44 ps and 0.54 ps in
func, although the arrival windows of all eight inputs are the same in both
modes. The adder follows ``trst_n`` at 0 alone. Capture with only the ``rst_n`` case passes at
+15.28 ps, capture with ``trst_n`` at 1 passes at +15.28 ps, and func with
``trst_n`` at 0 added fails at -13.96 ps.

No constraint reaches this path, which lies inside the partition and is the
same in every mode, so one of the two estimates of the gate is wrong in the
modes that use it. Sign-off's timer has no such adder and passes the path
at +27.0 ps in the partition's own run. Which estimate holds, and whether
the partition needs that gate rebuilt, is open. The check stays failing
as a listed miss.

Not run
-------

The full sign-off of either level, the scan shift simulation (its bench and
the netlists are unchanged) and the bench were not run again. The layouts
were not rebuilt. The flow reads ``shift.sdc`` and ``capture.sdc`` for its
hold repair, and ``rst_n`` and ``trst_n`` had no hold check there before.
