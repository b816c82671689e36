Flat timing of capture at the slow corner
=========================================

The flat check (``make check-timing-flat``) failed capture at SS on the
release 1.0 layouts by 13.96 ps (``flat-t05``), in each partition on the path
from ``u_reorder_buffer.bist_address_q[0]`` through gate ``_20526_``
(``OA332x1``) to the write data of ``u_rob_member7``'s memory
(``wdata_in[5]``). The check's timer is the router's own, run by
``scripts/flat_timing.tcl``. Sign-off passes the same path at +33.5 ps in
capture at SS, and the partition as a whole at +27.0 ps.

Cause
-----

``_20526_`` reads a copy of the register bit on C2 and its inverse on B3,
and each of its three signals on two or more pins: A1 and C1 carry one
signal, B1 its inverse, A2 and A3 a second signal and B2 its inverse. Over
its three signals the cell computes the first XOR the AND of the other two.

Case analysis reaches none of its pins. The timer reports all eight inputs as
X in func and in capture, so no arc is disabled by its ``when`` condition.
B3 to Y has 19 arcs in the library, a default arc without a condition and 18
arcs whose ``when`` holds B1 and B2 at 0 with the A and C inputs in every
state that lets B3 through. All 19 are timed in both modes. The path's
delay is that of the default arc, whose table equals that of the first
conditional arc (``!A1*!A2*A3*!B1*!B2*!C1*C2``). The ``sdf_cond`` strings
serve back-annotation only and play no part here.

=====================================  ==============  ============  ========
Run of the flat inputs, B3 rise        Table (ps)      Joint (ps)    Arc (ps)
=====================================  ==============  ============  ========
capture (``trst_n`` at 0)              68.34           27.65         100.79
capture with ``trst_n`` at 1           68.34           0.44          72.22
func                                   68.34           0.44          72.22
func with ``trst_n`` at 0              68.34           27.65         100.79
capture, joint-input model off         68.34           0             71.76
capture in OpenSTA 3.1.0 (``sta``)     68.40           none          71.82
=====================================  ==============  ============  ========

Each row is one timer session on the release inputs of ``flat-t05`` (same
MD5s), read as ``scripts/flat_timing.tcl`` reads them, with
``report_checks -fields``, ``report_edges``, ``report_dcalc`` and
``report_constant`` on the gate. That probe script stayed in the build folder
and is not part of the project. The arc column includes the 1.05 late
derate. The falling arc gets 21.93 ps in place of 0.54 ps. Arrival times and
slews at the eight inputs of the gate are equal in func and capture to every
printed digit.

The adder comes from the router's joint-input model, which is on by default.
Its command reference (entry for the setting) says that it times inputs of a
gate that carry one signal as switching together, and the reference's guide
(section "What moves results most") asks for it to be on where sign-off is by
tables alone. The model thus assumes that the cell's pins fed from one source
switch at the same moment, which single-input Liberty tables do not cover,
and it adds delay and slew to each arc of the cell. The exact wording is in
``tools/logs/flat-capture.txt``. The stock OpenSTA binary, with the same
script and the same ``sta_cond_default_arcs_enabled`` (1), adds nothing and
passes capture at +15.37 ps. No OpenSTA manual is installed on this machine
(the OpenROAD flow's documentation has no timer chapter), so the stock
behaviour was only observed.

Why ``trst_n`` at 0 alone raises the adder was not found. The documentation
does not say, no pin of the gate is constant, and holding ``tck`` or ``tms``
at 0 in func changes nothing. This stays open.

The model acts well beyond this gate. Compared with the model off, it adds
more than 5 ps at 297 cells of ``u_partition0`` in func and 325 in capture,
118 of which read a net and its inverse. The largest adders are 29.0 ps at
``_20526_`` and 23.5 ps at ``_20436_`` (also ``OA332x1``) in capture, and
XOR2 and AO221 cells without the pair get up to 19.9 ps. The largest in func
is 18.4 ps, at an OA332 without the pair.

Count of such cells
-------------------

``scripts/complement_inputs.py`` (``make count-complement-inputs``) counts the
cells with two inputs on a net and on the output of an inverter that reads
that net. ``make check-complement-inputs-bad`` must fail on three bad inputs:
a planted pair must be found, and a cell without a Liberty view or a
connection that is not read must stop the count. Its first run did not fail
on the unread connection (``.B2(c[)`` was taken as a net name), so the
connection pattern was narrowed, and the target now passes.

==============================  =========  ====================
Release 1.0 netlist             Instances  Cells with the pair
==============================  =========  ====================
partition, synthesis            19,510     3,163
partition, final                63,484     2,274
top, synthesis                  28,167     5,165
top, final                      171,107    1,263
==============================  =========  ====================

Instances include fill, tap and decap cells in the final netlists. Most are
AO32 and AO33 cells that serve as 2:1 multiplexers with enables (the library
has no multiplexer cell), so they read a select and its inverse by design.
The final netlists count fewer, most likely because the layout buffers many
selects, and a pair through a buffer is not counted.

Fix
---

The rule is a step of the partition's ECO stage
(``flow/reduce_partition/complement_inputs.tcl``, sourced by ``flow/eco.tcl``
after the routed extraction and before repair). It takes every cell that
reads a net and its inverse, reads each of its signals on two pins or more,
and has less than 50 ps of setup slack at its output in the stage's own
timing. The margin lies above the largest adder seen (29 ps). The cell is
rebuilt as NAND-NAND logic of its distinct signals: the cell's Liberty
function is evaluated over all values of those signals, the smallest cover
by prime implicants (at most three, of at most three literals) is wired with
NAND2 and NAND3 cells of the cell's own flavour, and the NAND form is checked
against the function in every row before the cell is removed. A prime
implicant never holds a signal and its inverse, so no new cell has the pair.
Cells of more than four signals, or whose cover does not fit, are kept and
named in the log. The step finds its cells by structure and slack, so it
follows a new netlist whatever the gate names.

A first version without the pin rule took every pair cell under 50 ps (90
cells) and rebuilt 81, mostly AO32 multiplexer chains in the adders'
alignment shifters. Two NAND levels are slower than an AO32 there, and the
partition ended the ECO at -3.45 ps. The pin rule leaves multiplexers alone.

A rule in synthesis was judged the less clean way. The synthesis tool has no
setting that forbids a cell reading a net and its inverse, and with no
multiplexer cell in the library it could not keep to one. Banning the
three-group cells would change the whole netlist and need a full rebuild of
both levels. The ECO step acts only where the routed timing says it matters,
seven cells of 63,484 instances here, and leaves the flat check's settings as
they are.

Results
-------

Inputs: a copy of the release's routed partition database and scan chain
file in this branch's build folder, the ECO and finish stages of this branch
(``THREADS=4``), and the release's top netlist and SPEF. The rebuilt cells
are ``_20436_`` and ``_20526_`` (``OA332x1``), ``_24068_`` (``AO33x2``) and
four ``AO332x1``. The step put in 27 NAND and inverter cells for the seven it
removed, the ECO's repair resized two more and 67 nets were routed again,
and the final netlist holds 63,496 instances against 63,484. Running the two
stages twice gave the same netlist, DEF and SPEF byte for byte.

=================================================  =================  =================
Figure (ps)                                        Release 1.0        This rule
=================================================  =================  =================
Flat capture SS setup, TNS                         -13.96, -384.15    +22.05, 0
Flat func, bist SS setup                           +15.28             +22.05
Flat shift SS, all modes FF setup                  +728.59, +236.78   +728.59, +236.77
Flat hold SS, FF                                   +35.66, +8.26      +35.70, +8.26
Flat capture SS at ``wdata_in[5]`` of member 7     -13.96             +34.62
Gate on that path (rise, derated)                  100.79             75.77
Partition, own timing after ECO and at the end     +16.77, +22.10     +22.34, +22.05
Sign-off partition setup, hold                     +27.0, +14.2       +26.9, +14.2
Sign-off capture SS at ``wdata_in[5]``             +33.54             +64.90
=================================================  =================  =================

In the flat run the gate is now ``pair_rebuild_6`` (NAND2, 42.63 ps) and
``pair_rebuild_7`` (NAND3, 33.14 ps). All eight modes and corners of the flat
check pass (``flat-t06``), and 220 drivers have no load, as in the release.
The stock OpenSTA binary, on the same inputs, gives +45.23 ps at that memory
pin in capture at SS. A first run of the step also put in inverters for literals that no product
used, which left 16 drivers without a load, and the step now adds only those
that its cover needs.

Sign-off ran its slack and equivalence items on the rebuilt partition
(``slack-p02``: ``signoff run signoff/reduce_partition.toml --only
slack,equiv``, out folder ``build/signoff_after`` of this branch): slack 72 of
72 and equiv 6 of 6 passed. The partition's worst setup path lies elsewhere
and moved by less than 0.1 ps. In capture at SS the memory pin of the failing
path now has +64.90 ps, from ``u_reorder_buffer.bist_select_q``.

Revision 1.1 layout
-------------------

Both levels were rebuilt from synthesis with the gated clocks and the step in
place (commit ``1359193``, row ``flat-t07``). The partition's ECO rebuilt one
cell with the pair, ``_20155_`` (``AO332x1``, -70.4 ps before the step).
Every mode and corner of the flat check passes. Setup at SS is +6.52 ps in
func, capture and bist, on each partition's path from
``u_reorder_buffer.bist_select_q`` to the enable of ``u_rob_member6``'s read
clock gate, a clock gating check, and hold is +12.42 ps at FF. Sign-off timed
the partition alone at +35.4 ps of setup (``signoff-p11``). The path's margin
in the flat check is thin because the gate's clock pin lies ahead of the
memory's own, and its enable passes the self-test select multiplexer.

Not run
-------

The step lives in the partition's folder, so the top's ECO is unchanged. For the
release 1.0 inputs above the layouts were not rebuilt from synthesis. Only the partition's slack and equivalence items
of sign-off ran, not the full sign-off of either level (DRC, LVS, antenna,
power and the rest), and the top was not rebuilt or signed off with the new
partition. The flat check ran by ``make check-timing-flat`` with the inputs
named on the command line, so its settings and script are unchanged.
