Integration notes
=================

These notes are for the chip integrator who places sixteen reduction slices
beside the crossbar and the port logic. The ports and their protocols are
specified in ``interface.rst``. The structure, budgets and floorplan are in
``plan.rst``.

Hand-off views
--------------

``make handoff`` builds both levels from the committed sources and collects
the views below in ``build/handoff/views``, with their SHA-256 sums in
``build/handoff/MANIFEST.sha256``. Each view can also be built on its own by
the target in the last column, which leaves it at the path given there.

==============================  ================================  ==============================================================
View                            File in ``build/handoff/views``   Target, and where it writes
==============================  ================================  ==============================================================
Layout, partitions merged in    ``reduce_slice.gds``              ``leakage-top``, ``build/leakage/reduce_slice/final/``
Abstract                        ``reduce_slice.lef``              ``leakage-top``, ``build/leakage/reduce_slice/views/``
Timing at SS, TT and FF         ``reduce_slice_{SS,TT,FF}.lib``   ``leakage-top``, ``build/leakage/reduce_slice/views/``
Netlist of the top              ``reduce_slice.v``                ``leakage-top``, ``build/leakage/reduce_slice/final/``
Netlist of the partition        ``reduce_partition.v``            ``leakage-partition``, ``build/leakage/reduce_partition/final/``
Parasitics of the top           ``reduce_slice.spef``             ``leakage-top``, ``build/leakage/reduce_slice/final/``
Parasitics of the partition     ``reduce_partition.spef``         ``leakage-partition``, ``build/leakage/reduce_partition/final/``
Constraints by mode and corner  ``reduce_slice_MODE_CORNER.sdc``  ``handoff-sdc``, ``build/handoff/sdc/``
Scan chains of the top          ``reduce_slice.chains``           ``leakage-top``, ``build/leakage/reduce_slice/final/``
Scan chains of the partition    ``reduce_partition.chains``       ``leakage-partition``, ``build/leakage/reduce_partition/final/``
TAP instructions                none                              ``interface.rst``, section "Test access port"
==============================  ================================  ==============================================================

Since release 1.4 the views are those of the leakage recovery, which gives
cells of the final layouts a lower-leakage flavour of the same footprint and
changes no cell position and no wire (``plan.rst``, section "Leakage
recovery"). The parasitics are therefore the final layouts' extraction. The
final layouts themselves stay in ``build/reduce_slice/final/`` and
``build/reduce_partition/final/``, and ``RELEASE_SLICE_DIR`` and
``RELEASE_PARTITION_DIR`` point the checks and the hand-off at them instead.

The top's netlist instantiates the partition four times as
``u_partition0`` to ``u_partition3``. For flat timing the partition's netlist
is read beside it and its SPEF is annotated on each instance. One extraction
serves every corner, since the kit has one set of RC rules.

The Liberty views are written from the recovered layout and its parasitics in one
session a corner, from the functional constraints without their input
drivers, so that a driver's delay is not counted into every arc. They carry
the functional mode only, and leave out the path exceptions that name
internal pins, so they can be tighter than the layout.

Constraints
~~~~~~~~~~~

There is one constraint file for each mode (``func``, ``shift``, ``capture``
and ``bist``) and corner (``SS``, ``TT`` and ``FF``). Each is written by the
timer from the session that times the final layout for sign-off, so every
number, port and pin is resolved and the file sources nothing. Times are in ps
and capacitances in fF, as in the ASAP7 Liberty views. Port budgets are given
against a register clock pin (``-reference_pin``), which is why each corner
has a file of its own. The pin is the top's own register nearest the mean
clock arrival of the top's 6,760 registers at that corner, since the files
are written from the top's session, where the partitions are timing views
and the memories macros. The top's tree holds that mean within 5 ps of the
mean of all 20,567 registers of the slice. In release 1.3 the pin of every
file lies 3.6 to 3.7 ps ahead of the slice's mean in flat timing
(``make clock-trace``, ``runs/release-1.3.rst``).

``make handoff`` reads each file back alone into a fresh session of the
final netlist and SPEF and requires the same worst setup and hold slack as
the project's constraints give. ``make check-handoff-signoff`` compares them
with sign-off's figures, within 20 ps (2% of the period). The comparison is
recorded in ``runs/handoff.rst``.

Left out of the views
~~~~~~~~~~~~~~~~~~~~~

* The memory macros have an abstract and a timing view only. Their cells in
  the GDS are empty and must be replaced by the memory compiler's layouts
  before tape-out.
* The partition is delivered inside the slice's GDS, netlist and SPEF. Its
  abstract, Liberty and constraints are build intermediates of the top and
  are not part of the hand-off.
* There is no power intent file, since the slice has one supply. There is no
  SDF, since every view is meant for static timing with the SPEF.
* Test patterns are not delivered. The chain files and the netlist are the
  input of the chip's pattern generation.

Clock
-----

``clk`` enters at the pin in the southwest corner, where the switch's clock
spine lands. The slice's tree brings the top's registers, its seven memories
and the registers of the four partitions to one mean arrival, the partitions
measured by the mean of their own registers. Every memory clock pin is driven
by its own clock gate, and the figures count the memory pins with the
registers. They are from ``make check-clock-top`` on the final layout of
release 1.3, except the last row, which is from the flat clock trace
(``make clock-trace``).

=========================================  =============  =============  ======
Figure                                     SS             FF             Limit
=========================================  =============  =============  ======
Insertion delay from ``clk`` to the        430.1 ps       273.6 ps       595 ps
latest register, partitions included
Mean arrival at the slice's registers      380.4 ps       240.0 ps
(flat)
Skew over every register and memory        42.4 ps        31.4 ps        60 ps
Port register furthest from the mean       13.3 ps        10.8 ps        30 ps
Top's own mean from the slice's (flat)     -3.7 ps        -3.6 ps        5 ps
=========================================  =============  =============  ======

Neighbouring slices can share one spine tap without balancing between them.
The port budgets of ``interface.rst`` count from the mean arrival, so the
crossbar and the port logic see the slice as a register clocked at that
delay after the pin.

``tck`` runs at up to 50 MHz, clocks only the test access port and is
asynchronous to ``clk``.

Resets
------

``rst_n`` may be asserted asynchronously. It must stay low for at least 16
cycles of ``clk``, and every link partner must be reset by the same signal
and leave reset within four cycles of the slice. The slice releases it
through a three-stage synchronizer, so the core leaves reset on the third
rising edge of ``clk`` after ``rst_n`` rises.

After ``rst_n`` the slice drops every response flit for 1,024 cycles, so that
answers to reads issued before the reset are never summed into a new request.
The crossbar and the members must answer every read within that lifetime.

``trst_n`` must stay low for at least two cycles of ``tck``. It resets the
test access port to Test-Logic-Reset with IDCODE selected, and aborts a
memory self-test in progress. It may be held low whenever the test access
port is not used.

Either reset may be asserted alone. ``rst_n`` leaves the test access port
unchanged, and ``trst_n`` leaves the core's traffic unchanged. The full table is in ``interface.rst``, section "Resets".

Power
-----

The slice has one supply, VDD and VSS at 0.70 V nominal. The slice expects
bumps of VDD and VSS alternating on a 50 um grid over its outline, landing on
its M9 straps. M8 and M9 are the slice's own power mesh and carry no signal.
Signals route up to M7.

The slice must be placed with the centre of a VDD bump on its origin, the
lower left corner of its outline as drawn. A mirrored or rotated slice keeps
the rule in its own coordinates. At some other positions of the grid the top's
drop exceeds its share, as given below.

The power of the two specified loads, before the factor of 1.25, is from
``make check-ir-loads`` at the typical corner, with every memory at its
specified power (2 mW a 1R1W, 1 mW a single-port memory), on the layouts of
release 1.5:

========================================  ============  ============  ==========
Load                                      Partition     Top           Slice
========================================  ============  ============  ==========
Sustained eight-member reduction          27.08 mW      25.50 mW      133.82 mW
Memory self-test on all 39 macros         22.75 mW      22.47 mW      113.47 mW
========================================  ============  ============  ==========

The static drop was solved at 1.25 times the worse load (the reduction), each
partition's current entering the top's grid at the points of its M5 pins where
the partition's own solution draws it (``runs/ir-partition-draw.rst``). The
partition is fed at its own pins, so its drop, 1.08 mV on VDD and 1.29 mV on
VSS against its share of 3.5 mV, does not depend on the bumps. With a VDD bump
on the origin the top's own drop is 9.65 mV on VDD and 9.38 mV on VSS, against
its share of 17.5 mV, and with the partition's drop added at each partition
the worst of the slice is 9.65 mV (1.38% of the supply) on VDD and 9.38 mV
(1.34%) on VSS, against a limit of 3%.

The check also solves the top with a VDD bump at 32 positions, 0 to 37.5 um
east and 0 to 87.5 um north of the origin in steps of 12.5 um, which samples
one period of the alternating grid. Every one of them stays within both the
top's share and 3%. The worst is a VDD bump 37.5 um east and 50 um north of
the origin, with 14.57 mV (2.08%) on VSS at a group table memory in the
north-west corner, and sign-off's drop check feeds the top at that position.
Between the samples the drop rises where a bump of one rail near that corner
has its centre just off the die, since the bump model counts only bumps whose
centre lies on the die. A VDD bump 49.5 um east and 40.5 um north of the
origin gave 19.03 mV on VSS on the layouts of release 1.4, over the top's
share though within 3% (``runs/reduce_slice-drop.rst``).

The partition's M5 supply pins are straps 0.12 um wide, 2.16 um apart on each
rail, with the rails alternating every 1.08 um, and the top joins each of them
from every M8 strap of its rail that crosses it, every 2.4 um.

Sign-off's power model counts each memory at the Liberty energy of its clock
pins, which with the gated clocks comes to 101.3 mW for the slice's workload.
At that load, at the worst sampled position, the top drops 1.08% on VDD and
0.81% on VSS, within its share of 2.0% (release 1.5, ``runs/release-1.5.rst``).

The leakage at TT on that workload is 5.06 mW for the slice, 5.03 mW of it in
the memories' views, which give no other corner. The standard cells leak
30.7 uW at TT and 309.7 uW at SS (the top 9.4 and 104.5 uW, each partition 5.3
and 51.3 uW), after the leakage recovery of release 1.5, against 74.4 and
575.6 uW in release 1.3 (``runs/leakage-recovery.rst``). The SS figures are the
project's own timing session's, at the SS library's 100 C and 0.63 V.

Scan test
---------

The slice has 24 scan chains, with inputs ``scan_in[23:0]`` and outputs
``scan_out[23:0]`` on the west edge. Chains 0 to 15 are in the partitions,
four in each (partition p holds chains 4p to 4p + 3), and chains 16 to 23 in
the top. Every scan flop is ``SDFHx1``, which has only an inverted output, so
the data is inverted at every flop of a chain. The chain files list the flops
of each chain from ``scan_in`` to ``scan_out``.

=====================  ===============  =====
Chains                 Level            Flops
=====================  ===============  =====
4p and 4p + 1          partition p      861
4p + 2 and 4p + 3      partition p      860
16                     top              845
17 to 23               top              844
=====================  ===============  =====

Each partition holds 2 lockup latches and the top 15. Registers behind a clock
gate share their chain with the others without a latch, since one tree
balances both. A lockup latch (``DLLx1``, open while its clock is low) stands wherever a
chain passes from one branch of the clock tree to another, so that shift is
safe against the skew between branches. A latch adds no shift cycle: a full
load takes 861 shift cycles.

The test program runs as follows:

===========  =============  ===========  =========  ==========  ======================
Phase        ``test_mode``  ``scan_en``  ``rst_n``  ``trst_n``  ``clk``
===========  =============  ===========  =========  ==========  ======================
Shift        1              1            1          0           up to 100 MHz
Capture      1              0            1          0           pulses at up to
                                                                1.0 GHz
Operation    0              0            driven     driven      1.0 GHz
===========  =============  ===========  =========  ==========  ======================

``test_mode`` bypasses the reset synchronizer, so that ``rst_n`` held high
keeps the core out of reset in both phases and no unscanned synchronizer flop
reaches a scanned one. ``scan_en`` opens every clock gate (``ICGx4``, on its
test enable), the memories' gates included, and selects the scan input of every flop. In capture the clock
gates follow their functional enables. Since every memory's gates are open in
shift, the memories are clocked with whatever enables the shifted state
gives, so their contents are undefined after scan test, as after power-up. ``trst_n`` held low keeps the test
access port in Test-Logic-Reset, where it samples nothing from ``clk``. The
``tck`` domain and the synchronizer flops are not scanned. The acceptance
run of the shift is ``make check-scan-final``, which shifts through all 24
chains of the final netlists.

Memory self-test
----------------

Memory self-test runs March C- on all 39 macros and is controlled through the
test access port. Instruction codes and data registers are given in
``interface.rst``, section "Test access port". Data is shifted least
significant bit first. The steps are:

#. Hold ``trst_n`` low for two ``tck`` cycles (or hold ``tms`` high for five)
   and release it. ``trst_n`` rises with ``tms`` at 1, or with ``tck`` stopped.
   The TAP is in Test-Logic-Reset with IDCODE selected.
   Optionally, shift the 32-bit data register and compare it with
   ``0x0A5E0001`` to prove the TAP path.
#. Shift the instruction ``1000`` (BIST_CONTROL) into the 4-bit instruction
   register. The captured value shifted out is ``0101``.
#. Shift the 1-bit data register with 1. The run starts on the falling edge of
   ``tck`` in Update-DR, and ``tck`` may stop there.
#. Wait. The slice first stops taking requests and waits until every tag is
   free, which takes at most the response lifetime of 1,024 cycles of ``clk``
   while the port logic takes the results. The run itself takes 2,682 cycles of ``clk``
   in the testbench, and fewer than 3,000 by design. After 4,100 cycles of
   ``clk`` (205 cycles of ``tck`` at 50 MHz) the run is over.
#. Shift the instruction ``1001`` (BIST_STATUS) and then its 40-bit data
   register. Bit 0 is done and bit 1 + k is the fail flag of macro k (the
   table in ``interface.rst`` maps k to the macros). Done can also be polled
   by capturing the register repeatedly.

A passing slice reads ``0x00_0000_0001``: done set and every fail flag 0.
Done at 0 means that the run has not completed, or was aborted by
``trst_n``, and then every fail flag reads 1. With done at 1, a fail flag of 1
means that macro k returned a wrong value in the last completed run. A fail
flag of 0 always means that the macro passed the last completed run.

Start the run with the port logic quiet. While it runs, the slice takes no
request and returns no credit for a packet. ``rst_n`` during a run aborts it. The
acceptance run of the self-test is sign-off's gate-level simulation of the
testbench's ``+test=bist`` run on the final netlist, which starts from three
random register states and from all ones.
