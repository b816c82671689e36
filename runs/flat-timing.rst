Flat timing across the hierarchy
================================

Sign-off times each level alone, and the top sees the partition only through
its Liberty views. ``scripts/flat_timing.tcl`` times the slice as one design
instead. The final netlists of the top and of ``reduce_partition`` are linked
together, the top's SPEF is read for the top and the partition's SPEF once for
each of ``u_partition0`` to ``u_partition3`` (``read_spef -path``). The mode
files of the top in ``constraints/reduce_slice`` are read as they are, after
the wires and with ``::clock_tree_built`` set, and every clock is propagated.
The derate of the specification (0.95 early, 1.05 late) is set again after the
mode file, and the memories keep their own 0.90 and 1.10. Both corners use the
one extraction that the kit allows.

Each mode and corner runs in a timer session of its own, so corners are never
mixed and no constraints are taken back between modes. The check fails on any
negative setup or hold slack, and on everything that would leave a part of
the design untimed:

- a missing netlist, SPEF or mode file,
- a cell other than fill, decap and tap cells without a timing view,
- a warning or error while a SPEF or a mode file is read,
- a driver with a load that has no parasitics or only some,
- a gap found by ``check_setup`` other than the input delays of ``rst_n`` and
  ``trst_n``, which are bounded by ``set_max_delay`` alone,
- a session that ends without its verdict.

The setup figures cover every late check (setup, recovery and the
``set_max_delay`` bounds), the hold figures every early one. Hold inside a
partition is the worst early slack at an input pin of a cell under
``u_partition*``.

Run
---

``make check-timing-flat`` copies the four inputs into
``build/checks/flat_timing/in`` and compares each copy with its source, so a
rebuild during the copy fails the run. It was run at commit ``0399334`` on
the final layouts of that moment, the top written at 03:50 and the partition
at 03:32, and is recorded as ``flat-t01`` in ``runs.csv``:

======================  ================================
File                    MD5
======================  ================================
reduce_slice.v          ``0e068128bcdf4976e458d721cb78881d``
reduce_slice.spef       ``21560ca7a3c5410099de7d43b8683256``
reduce_partition.v      ``4c801ee03ec38beb946258fd8b795356``
reduce_partition.spef   ``3b9720c8b0ef440f24cfd926e84080aa``
======================  ================================

The eight sessions took 47 s together with 4 threads, 5 to 6 s each, and each
needed about 1.0 GB. Every session passed:

=======  ======  ============  ==========  ===========  =========  ====================
Mode     Corner  Setup, ps     Setup TNS   Hold, ps     Hold TNS   Hold in partition
=======  ======  ============  ==========  ===========  =========  ====================
func     SS      15.28         0           32.23        0          35.66
func     FF      242.83        0           12.49        0          14.82
shift    SS      221.02        0           32.23        0          35.66
shift    FF      566.86        0           12.49        0          14.82
capture  SS      15.28         0           32.23        0          35.66
capture  FF      242.83        0           12.49        0          14.82
bist     SS      15.28         0           32.23        0          35.66
bist     FF      242.83        0           12.49        0          14.82
=======  ======  ============  ==========  ===========  =========  ====================

The worst setup path at SS runs inside each partition from
``u_reorder_buffer.bist_address_q[0]`` to the write data of
``u_rob_member7``'s memory (``wdata_in[5]``), in every mode but shift. The worst hold is at the
top, from ``u_result_output.release_tag[4]`` to ``release_tag[2]`` at SS and
from ``u_tag_tracker.busy[85]`` to ``picked[60]`` at FF. The four partitions
give the same figures to within 0.01 ps, since the clock paths that differ lie
before the common point of each pair.

Hold inside the partitions
--------------------------

The partition's own sign-off (``build/signoff/reduce_partition``, started at
03:39 on the same partition layout) had not written its report when this
record was made, so its figures are taken from its timing tables. In func
mode it gives 14.19 ps at FF and 34.96 ps at SS, both on the path from the
port ``scan_in[1]`` to ``g_lane[0].u_lane.u_second_level.sum[16]``, whose
input delay is 0 alone. Flat, the top's scan wiring drives that port, and the
same endpoint has 40.48 ps at FF.

To tell the flat effect from differences of extraction and timer, the
partition was also timed alone in the same timer, on the same SPEF, with its
own func mode file (a one-off run, not part of the check):

======  ==============  ==================  =====================  ======
Corner  Sign-off alone  Same timer, alone   Alone, register paths  Flat
======  ==============  ==================  =====================  ======
FF      14.19           13.88               14.82                  14.82
SS      34.96           34.32               35.66                  35.66
======  ==============  ==================  =====================  ======

All figures are in ps, and the flat column is the worst hold at an endpoint
inside any of the four partitions. Endpoint by endpoint, 7,517 of the 7,518
register and memory endpoints of the run alone were found flat. The 50 of
them with the least hold slack alone have exactly the same slack flat. Over
the 7,334 endpoints whose worst path starts at a register, flat differs from
alone by -1.29 to +3.44 ps at FF, and by more than 0.5 ps at only 10 of them. The largest loss is at
``g_lane[3].u_lane.u_third_level.floor_mark[16]`` (60.21 ps flat, 61.50 ps
alone). A register path inside the block starts and ends behind the
partition's clock pin, the common part of its clock is removed, and the top
adds only the slew at that pin, so the few ps that hold inside a block usually
loses flat do not show on this layout.

The sign-off timer differs from this one on single paths by more than that:
``g_lane[3].u_lane.g_first_level[0].u_adder.total[18]`` has 81.57 ps at FF in
sign-off and 61.55 ps here, alone and flat alike. Its worst figures are 0.3
and 0.6 ps better than this timer's.

Against the sign-off of the top
-------------------------------

No sign-off of the top has run on this top layout yet. The last slack run
(``build/signoff/top_slack``, on the top of 03:38) gave 88.4 ps setup at SS and
11.8 ps hold at FF, the hold from ``rsp1_data[63]`` into the view of
``u_partition0``. Flat, the same path had 19.97 ps at FF on that top and has
24.89 ps on this one. Three things differ between the runs and were not
separated. The partition is timed through its view there and through its
netlist here, sign-off extracts the wires afresh, and the port budgets count
from another register. The mean clock arrival is taken over every register of
the design, so flat it includes the partitions' registers. The flat reference
is ``u_partition0/result_data[2]`` (213.10 ps early at FF), and the register
that sign-off chose on the top of 03:38, ``u_lookup.hold[2][57]``, is at
209.86 ps here. Port figures of the two runs are therefore not comparable.

Bad inputs
----------

``make check-timing-flat-bad`` runs func at SS on four bad inputs, and
passes only when each fails with its own message:

- the func mode file with a period of 500 ps,
- the func mode file with ``bus_selected*/QN`` in place of
  ``bus_select*/QN``,
- the partition's SPEF without its first net, ``_00001_``,
- no partition SPEF.

::

    flat timing func SS: FAIL setup -484.72 ps at u_partition2/u_reorder_buffer.u_rob_member7.g_macro.u_sram.u_macro/wdata_in[5]
    flat timing func SS: FAIL constraints not read in full: [WARNING STA-0363] pin 'bus_selected*/QN' not found.
    flat timing func SS: FAIL 4 nets without parasitics, driven by u_partition0/result_data\[0\]$_DFFE_PP_/QN, u_partition1/result_data\[0\]$_DFFE_PP_/QN, u_partition2/result_data\[0\]$_DFFE_PP_/QN, u_partition3/result_data\[0\]$_DFFE_PP_/QN
    flat timing func SS: FAIL missing build/checks/flat_timing_bad/missing/in/reduce_partition.spef
    flat timing: every bad input failed as expected

Findings
--------

The top's mode files hold only the top's collars constant
(``bus_select*/QN``). The partitions' func and bist files also hold
``u_reorder_buffer.bist_select_q*/QN`` (1 and 0), and flat this case analysis
is missing, so func times the partitions' self-test paths and bist their
functional paths too. This adds paths and can only make the flat figures
worse. The worst setup
path above is one of them. The partition alone times it in bist mode only, at
16.40 ps at SS against 15.28 ps flat, and its worst setup in func mode is
22.10 ps at SS.

214 drivers have no load and so no wire in either SPEF. They are the unused
``CON`` outputs of full adders, 18 at the top and 47 in each partition, and
two inverters in each partition, ``rebuffer1170`` and ``rebuffer1174``, whose
outputs drive nothing.

Not checked
-----------

- The typical corner, which sign-off also times.
- Slew, capacitance and fanout limits, pulse widths and clock gating checks.
- Crosstalk: the coupling capacitance of both SPEFs is counted as ground.
- Sign-off extracts the wires afresh; this check reads the SPEF that the flow
  wrote at the end of each level.
- The same script was tried in OpenSTA 3.1, where
  ``report_parasitic_annotation`` lists most drivers as unannotated although
  ``report_net`` shows their wires, so the check fails there. This was not
  followed further, and no second timer confirms the figures.
