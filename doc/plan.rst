Reduction slice implementation plan
===================================

The reduction slice serves the multicast pull of an AI scale-up switch. A
load-reduce request names a group of up to eight members. The slice allocates
a tag, sends one read to each member through the crossbar, keeps the
out-of-order response flits in a reorder buffer indexed by tag and member, and
once every member has answered sums the members element by element in FP32
and returns one BF16 result flit. The switch holds 16 such slices.

The block is built in ASAP7 for 1.0 GHz at the slow corner (SS, 0.63 V,
100 C), with about 120,000 placed cells and 39 SRAM macros, as one top level
and four copies of one hardened partition. The ports, packets and registers
are specified in the interface document (``interface.rst``). This document
is the rest of the specification: structure, pipeline, arithmetic, resets,
test, floorplan, clocking and budgets.

Levels and names
----------------

=====================================  ==============================================
Item                                   Name
=====================================  ==============================================
Top level (module and sign-off level)  ``reduce_slice``
Hardened partition                     ``reduce_partition``, instances
                                       ``u_partition0`` to ``u_partition3``, west to
                                       east
Core clock, 1.0 GHz                    ``clk``, pin at the southwest corner
Test clock, 50 MHz, asynchronous       ``tck``
Core reset, active low                 ``rst_n``
Test access port reset, active low     ``trst_n``
Modes                                  ``func``, ``shift``, ``capture``, ``bist``
Members read per lane per cycle (W)    ``MEMBERS_PER_CYCLE`` in ``reduce_pkg``
=====================================  ==============================================

Partition p handles bits 64p+63:64p of every flit, which are BF16 elements 4p
to 4p+3. The four instances are identical and take no parameter override.

Units
-----

=====================  =========  ====================================================
Unit                   Level      Contents
=====================  =========  ====================================================
Request input          top        4-entry request FIFO in flops, packet decode,
                                  credit return, quiet-period counter
Tag allocator          top        free list of 128 tags in flops, least recently
                                  released first
Group table            top        two ``fakeram_32x46`` single-port macros (table A
                                  members 0 to 3, table B members 4 to 7), 64 valid
                                  bits in flops, parity
Read-request issue     top        one queue of pending reads per channel, one read
                                  per cycle while a credit is held
Tag tracker            top        per tag a state (free, waiting, picked), a
                                  generation bit, expected and arrived masks in
                                  flops, header checks, ready detect, round-robin
                                  pick
Tag metadata           top        one ``fakeregfile_128x64`` holding request
                                  identifier, group and address of each tag
Result FIFO            top        four ``fakeregfile_64x64``, macro p below
                                  partition p, and a 64-entry tag FIFO in flops
Result output          top        merge of results, error results and replies,
                                  metadata join, credit counter, output register
Test access port       top, tck   IEEE 1149.1 controller, 4-bit instruction register
Memory self-test       top, clk   March C- controller for all 39 macros
Reorder buffer         partition  eight ``fakeregfile_128x64``, one per member,
                                  addressed by tag
Element lanes          partition  four lanes, one per BF16 element of the slice
Memory collars         both       BIST multiplexer, pattern generator, comparator
                                  and sticky fail flag around each macro
=====================  =========  ====================================================

SRAMs, clock gates and synchronizers stand behind wrappers (``sram_*``,
``clock_gate``, ``sync_*``). The kit's fakeram and fakeregfile Verilog models
do not match the LEF pins, so the project keeps its own behavioural models in
``sim/macros``. A read and a write of one address in one cycle give X in these
models, and the design never issues one.

Data flow and pipeline
----------------------

Response flits enter at the north edge. The header of each channel (valid,
tag, member) is registered in the top and checked by the tag tracker in the
next cycle against the tag's state, generation and masks. The data slice of
partition p goes straight down into partition p, where it is registered and
then delayed by two more registers, so that it meets the write command at the
reorder buffer. The command passes the top's header register, the tracker's
command register and the partition's input register, so the delay is exactly
three stages on both paths (review finding R1).

A tag is ready when it is waiting, its expected mask is not empty and its
arrived mask equals it. The pick moves the tag to picked and sends its
expected mask with the read command, so the lanes substitute -0.0 for absent
members. The pick waits while the result FIFO has no free entry. Picks are at
least 8/W cycles apart, and the pick of the next tag falls in the last read
cycle of the current one, so no cycle is lost between results.

Each lane reads W members per cycle from the reorder buffer and feeds a tree
of FP32 adders, each pipelined in three stages because two stages missed
1 GHz at the slow corner in synthesis. The result is rounded to BF16, leaves the
partition from a register, is registered again in the top, written into the
result FIFO, and joined with the tag's metadata at the output. The tag is
released when its result leaves the slice.

The cycle budget from the last member's flit at the pins to ``res_valid``
without contention counts every boundary register:

=========================================================  ======
Step                                                       Cycles
=========================================================  ======
Input register (header in the top, data in the partition)  1
Tracker check and write command register                   1
Partition command register, reorder buffer write           1
Ready detect and pick, registered                          1
Read command register in the top and in the partition      2
Reorder buffer reads (8/W rounded up, 3 at W = 3)          3
Macro read latency into the operand registers              1
Adder tree, three levels of three stages                   9
Rounding to BF16 into the partition output register        1
Result input register in the top                           1
Result FIFO write and read                                 2
Metadata join and output register                          1
Total (limit 30)                                           24
=========================================================  ======

The testbench measures 24 cycles (figure ``uncontended_latency_cycles``).
The first read of a tag comes at least two cycles after its last write, so a read never meets a write of the same address.

Throughput follows from the inputs. Two flits a cycle carry one eight-member
result every four cycles, and the reduction engine takes a new tag every 8/W
cycles, so the slice is input-bound at one result every four cycles for W of
2 or 3. W of 1 would halve that (R14) and is not used. At that rate the 128
tags give each tag 512 cycles, which bounds the read round trip through the
crossbar at about 480 cycles (R4).

W was planned at 2. The first synthesis gave 15,600 cells per partition at
W = 2 and 19,500 at W = 3 against the planned 26,000, so W is 3
(``runs/synth-sizing.rst``). The top's own logic is about 28,000 cells at
either W, against the planned 16,000, mostly in the tag tracker.

Placed and routed, a partition holds 21,603 cells and the top 41,303, fill,
tap and decap cells apart (``make check-cells`` on the final layouts of
commit ``fe8e5b9``). The top gains 12,786 buffers over its synthesized
netlist, for the clock tree, hold repair (1,412) and the long nets across
the die, and a partition gains 1,218 buffers and 371 inverters. The slice
holds 127,715 cells against the estimate of about 120,000.

Arithmetic
----------

Every BF16 member element is widened exactly to binary32. Absent members enter
as -0.0, which is the exact additive identity, so a group of fewer members
gives the same sum whatever W is. The tree is the same for every W:

``((m0 + m1) + (m2 + m3)) + ((m4 + m5) + (m6 + m7))``

Each addition is IEEE 754 binary32 with round to nearest even, subnormal
inputs and outputs, and the standard sign of a zero sum (+0.0 unless both
addends are -0.0). An overflow gives an infinity. The final binary32 value is
rounded once to BF16 with round to nearest even, and an overflow there also
gives an infinity. Every NaN result is returned as the quiet NaN ``0x7FC0``.
Results are therefore repeatable across W, partitions and arrival orders.

The reference model (``model/reduce_model_pkg.sv``) implements the same
arithmetic in integer operations and is checked against vectors made with
numpy's binary32 addition (``tests/cases``).

Tags and responses
------------------

A tag moves through three states. Allocation sets it waiting with its
expected mask and an empty arrived mask. Each accepted flit sets one arrived
bit. The pick sets it picked. The release, when its result leaves, frees it,
toggles its generation bit and appends it to the free list. A request answered
with an error result is allocated with an empty expected mask, so it is never
ready, and is released when its error result leaves.

A flit is accepted only for a waiting tag of the same generation, for an
expected member that has not arrived. Every other flit is dropped and counted.
Because each (tag, member) pair has its own reorder buffer slot, a flit is
never refused for space, and its credit returns in the cycle after it is
accepted, or after the credits still owed before it.

One generation bit tells only two lives of a tag apart. A copy of a flit
that arrives after the second release of its tag can match the third life
(``protocol.rst``). A hold that kept a tag from the generation of an earlier
life for the response lifetime was built and measured: it lowered the
sustained rate to one result every 4.53 cycles, because random crossbar
latencies bring a tag back to its generation within 768 to 960 cycles
(``runs/tag-reuse-hold.rst``). It was taken out, and the interface requires
that a member never answers one read twice.

Reads issued before an ``rst_n`` can be answered after it, and a tag can then
be reused with the same generation. For ``RESPONSE_LIFETIME`` (1024) cycles
after its reset ends the slice drops every flit without counting it and takes no request from
its FIFO. The protocol and its checks are described in ``protocol.rst``.

Resets
------

``rst_n`` is asserted asynchronously and released through a three-stage
synchronizer in the top. The synchronized reset is carried to each partition
through a register stage and registered again inside it. Every other flop of
the ``clk`` domain uses a synchronous reset or none, because the ASAP7 scan
flops have no asynchronous reset. With ``test_mode`` at 1 the synchronizer is
bypassed, so that its unscanned flops do not reach the scanned ones. The test
program holds ``rst_n`` high through scan shift and capture, and the core is
reset only in operation and self-test.

``trst_n`` resets the ``tck`` domain asynchronously. It reaches the ``clk``
domain through its own two-stage synchronizer, where it aborts a running
self-test.

=====================================  ==============================================
Reset                                  Effect
=====================================  ==============================================
``rst_n`` alone                        Every ``clk`` flop with a reset is cleared:
                                       tags free with generation 0, table entries
                                       invalid, counts zero, credit counters zero,
                                       self-test idle with done 0, so every fail flag
                                       reads 1. No port accepts a transfer, no credit is
                                       returned and every valid output is low until
                                       the reset ends. The quiet period follows. The
                                       test access port keeps its state and
                                       instruction.
``trst_n`` alone                       The test access port returns to
                                       Test-Logic-Reset with IDCODE selected, and a
                                       running self-test is aborted. The functional
                                       ports go on without a pause.
Both together                          Both of the above.
=====================================  ==============================================

The minimum length of ``rst_n`` is 16 cycles of ``clk``. It covers the
three-stage synchronizer, the partitions' two register stages and the deepest
pipeline that must be flushed before the valid bits of the next stage are
trusted. The minimum length of ``trst_n`` is two cycles of ``tck`` (40 ns),
which covers its two-stage synchronizer into ``clk`` many times over.

Each link partner is reset by ``rst_n`` and leaves reset within four cycles of
the slice. Every receiver sends its first credit eight cycles after its own
reset ends, so no credit pulse reaches a counter that is still in reset (R7).

Memory self-test
----------------

The controller runs March C- on all 39 macros at once:
up(w0), up(r0, w1), up(r1, w0), down(r0, w1), down(r1, w0), up(r0), which is
ten operations per address. It runs once with a solid background and once with
a checkerboard (each bit inverted by the parity of its bit index and of the
address). The address runs over 0 to 127, and each collar skips addresses
beyond its macro's depth. A final pass writes every group table entry as an
empty entry with correct parity (R9). The run takes 2 x 10 x 128 = 2,560
cycles of operations, 32 cycles for the final pass and a few cycles of
pipeline flush, about 2,600 cycles after the drain, against the limit of
20,000.

The start is a one-shot toggle handshake. Each Update-DR of BIST_CONTROL with
a 1 toggles a flop in the ``tck`` domain on the falling edge of ``tck``, as IEEE
1149.1 updates a data register, and the instruction register is loaded on the
falling edge in Update-IR. The ``clk`` domain synchronizes it in
two stages and compares it with an edge register. After ``rst_n`` the edge
register is loaded from the settled synchronizer output before edge detection
is armed, so a reset of ``clk`` alone never starts a run, whatever the toggle
flop holds (R8 and the second review's case 3).

On a start the request FIFO stops dequeuing and returns no credit for a packet
(R5). The controller waits until every tag is free, no lookup is in flight and
the result path and read queues are empty. It then takes the macros, clears
every group table valid bit, runs the test, gives the macros back, sets done
and releases the request FIFO. The fail flags are written only in the cycle in
which done is set and have no reset. ``rst_n`` and a start clear done alone.
BIST_STATUS shows every fail flag as 1 while its synchronized done is 0, so a
capture takes the flags at least two ``tck`` edges after they were written,
and one just after ``rst_n`` reads the last completed run whole. The
instruction scan from BIST_CONTROL to BIST_STATUS takes at least nine periods
of ``tck``, long after a start has cleared done, so no capture pairs a done
from before a run with flags from after it (R8).

Scan
----

The slice has 24 scan chains: four in each partition and eight in the top.
The counts are set in ``reduce_pkg`` and checked after each synthesis, so
that the longest chain stays within 10% of the average. Chains are stitched
in placement order after the first global placement. A lockup latch
(``DLLx1``) is inserted wherever a chain passes between two branches of the
clock tree. The ``tck`` domain and every synchronizer flop are not scanned, so
no chain ends on a synchronizer's first stage (R10). Clock gates (``ICGx4``)
take ``scan_en`` on their test enable. The chain definition file is a hand-off
view.

Modes
-----

=============  =======  =======  =====================================================
Mode           ``clk``  ``tck``  Case analysis
=============  =======  =======  =====================================================
``func``       1.0 ns   20 ns    ``test_mode`` 0, ``scan_en`` 0, BIST select 0
``shift``      10 ns    20 ns    ``test_mode`` 1, ``rst_n`` 1, ``trst_n`` 0, ``scan_en``
                                 free and timed
``capture``    1.0 ns   20 ns    ``test_mode`` 1, ``rst_n`` 1, ``trst_n`` 0, ``scan_en`` 0
``bist``       1.0 ns   20 ns    ``test_mode`` 0, ``scan_en`` 0, BIST select 1 on
                                 the select register's output
=============  =======  =======  =====================================================

Capture is timed at speed because the test program uses launch-on-capture
transition patterns. In shift mode every functional port is held to the shift
clock like a test pin.

Timing budgets
--------------

Uncertainty is 30 ps for setup and 8 ps for hold. Cells and nets carry a 5%
derate early and late, and the macros, which have only a typical view, carry
10%, which makes their clock-to-output 240 ps. Hold is also met at the fast
corner.

Each port budget counts from the mean clock arrival at the registers of the
slice, after the setup uncertainty. The constraints take the register clock
pin nearest the mean of the registers that the session sees: the top's own
registers in the top's sign-off and in the hand-off constraints, every
register of the slice in flat timing. The top's tree therefore brings the
top's own mean within 5 ps of the slice's at every corner, so that all three
count from the same instant (R21):

==========================  ==========  ======================================
Port group                  Outside     Left inside the slice
==========================  ==========  ======================================
Response inputs             550 ps      420 ps to the input register
Read-request outputs        500 ps      470 ps for clock to output and wire
Request input               400 ps      570 ps
Result outputs              450 ps      520 ps
Test pins                   40% of      60% of the period
                            the period
==========================  ==========  ======================================

The partition's own port budgets follow from the top's register-to-register
paths across the boundary and are derived with its constraints
(``constraints/reduce_partition/README.rst``).

Clocking
--------

``clk`` enters at the southwest corner, where the switch's spine lands. The
trunk runs east along the south strip to a clock pin in the middle of each
partition's south edge, with one branch up the first channel to the north
strip. Insertion delay is at most 595 ps from the pin to every register and
macro clock pin, and skew at most 60 ps over the slice and 80 ps within a
partition, to match the neighbouring slices.

Sign-off requires the registers on port paths to arrive within 50 ps (5% of
the period) of the mean arrival of all registers of the clock at every corner.
With the partition's clock entering at its south edge, the north input
registers sit at the far end of its tree, so the tree is built to hold them
within 30 ps of the slice's mean (R12), and this is measured after every tree
build.

The top's tree builder balances the top's own registers only. The partitions'
clock pins join their south taps after it has run, since a partition's view
carries its whole insertion delay and the builder would otherwise lengthen
the tap's register paths to match it. Sized buffer chains then set each tap's
ungated registers and each partition's registers to one instant: the later of
the taps' own means and 20 ps past the mean of the partitions' earliest
arrivals, which leaves each partition a buffer whose size sets its arrival.
A partition's registers are taken at the mean of their arrivals on its own
final layout, which its view step writes beside the view, and the top's tree
is estimated from the kit's extraction rules where the layout tool offers it.
Banks and memory gates are then fed towards that instant within 5 ps, and the
taps' chains and the gates' delay buffers are set again after the feeds. On
release 1.3 the insertion delay is 430.1 ps, the skew 42.4 ps and the port
registers within 13.3 ps of the slice's mean at SS, and the top's own mean
lies 3.7 ps ahead of the slice's in flat timing (``runs/release-1.3.rst``,
commit ``3a14552``).

Clock gating
------------

Every memory port is clocked through its own gate (``clock_gate``, an
integrated clock gate cell) in its collar. The write clock of a 1R1W macro is
enabled by the write enable that the collar presents to the macro, the read
clock by the read enable and the single-port clock by the chip enable, each
after the self-test multiplexer, so the self-test opens the gates it uses.
``scan_en`` opens every gate in shift, and in capture the gates follow their
functional enables. That gives 76 gates, 16 in each partition and 12 at the
top.

A gate's enable is set up at the gate's clock pin, which lies ahead of the
macro's, so each enable comes from a register or from at most two levels of
logic after one. The partition's write enables are registered decodes and its
read enables are one AND of the read timeline and the command mask. The result
port's arbiter chooses a cycle ahead from the state that the edge loads, so
the result FIFO and tag metadata read enables leave registers. The group
tables take the self-test access within their depth from the self-test bus
register. No port's cycle behaviour changes.

Register banks are gated where their load is idle in most cycles and their
clock power in the release 1.0 power table is at least 0.15 mW. In each
partition these are the four lanes' first and second hold registers (32 bits
each, loaded once a result), and the 64-bit result register is gated with
them, which gives nine gates of 32 to 64 registers. The member masks and every
bank on the one-cycle pick loop stay ungated (R17).

The top gates the banks below, chosen from sign-off's power instance table of
release 1.1 (``signoff-t11``, internal power of the top's own registers at TT
on the sustained workload). Rows that are written separately take a gate each,
and a gate clocks at least eight registers, so the two tag queues, whose
entries hold seven bits, take one gate for each pair of entries. A gated
register has no load multiplexer, because its gate alone decides when it
loads.

==========================================  =========  =====  ==============================================  =========
Bank                                        Registers  Gates  Enable                                          Clock, mW
==========================================  =========  =====  ==============================================  =========
Tag allocator free list                     896        64     release offered, write pointer at the pair      0.997
Result FIFO tag queue                       448        32     pick, tag write pointer at the pair             0.498
Result output register and release tag      327        5      stage valid                                     0.406
Result FIFO input registers                 256        4      the partition's result valid                    0.316
Request FIFO                                256        4      input valid, write pointer at the entry         0.293
Lookup access packet                        64         1      command valid                                   0.079
Total                                       2247       110                                                    2.589
==========================================  =========  =====  ==============================================  =========

Each enable leaves a register or one AND of a register and a pointer decode.
The partitions' result valid outputs come straight from their result
registers. Synthesis of the top gives at least 414 ps of slack at every gate's
enable pin (commit 23f6b33).

The remaining candidates of the table stay ungated:

==========================================  =========  ======================================================
Bank                                        Registers  Reason
==========================================  =========  ======================================================
Member masks, expected and missing          2048       on the pick loop (R17)
Lookup hold buffer                          456        placed in both strips, so one gate's tree spans the die
Tag states, picked, busy and generation     384        on the pick loop (R17)
Read issue queues, address, destinations    352        pushed by the lookup's dispatch, several levels deep
Read request output registers               136        loaded in nearly every cycle, eight reads a result
Reply queue                                 222        pushed by the dispatch, through the head select
Metadata write register                     71         loaded by the dispatch, several levels deep
Command register                            114        loaded by the dequeue, behind the lookup's occupancy
Request input register                      64         enabled by the request pin, not by a register
==========================================  =========  ======================================================

The result output register takes one gate for each partition's slice of the
flit, whose pins lie below that partition, and one for its information and
release tag. The lookup's hold buffer was gated at first, but its registers
were placed in both strips, from 17 to 185 um, and the bank's tree reached its
registers 140 ps after the slice's mean. The top's tree stage gives each gate
of more than 16 registers a tree of its own, and a smaller gate drives its
registers directly. After the tree each bank's gate is fed from the net that
brings its registers nearest the mean, up to seven nets above its own. A large
bank that still lands more than 5 ps from the mean is fed through a buffer
beside the driver of a higher net, with buffers in series after it, and a
small bank that lands early takes buffers in series from its own feed. Every ``clk`` register resets synchronously, so a gated
bank that is reset must be clocked in every reset cycle (R15). None of the
gated banks has a reset.

Each memory gate stands beside its macro's clock pin and replaces the leaf
buffer that drove that pin, so it is fed from a net of the tree chosen to bring
the pin to the registers' mean arrival. A bank's gate drives a small tree of
its own. The limits of the previous section hold at every sink of ``clk``,
memory clock pins included (R18).

The memories' Liberty views charge 1.345 pJ for each edge of each clock pin,
so a free-running pin draws 2.69 mW at 1 GHz, used or not. In the sustained
workload every port is used in one cycle of four: a reorder buffer macro is
written by two flits a cycle over eight members and read by the eight members
of each result, and each result writes and reads one entry of each result FIFO
macro, of the tag metadata and of the group tables. The memory clock pins then
draw

=========================================  =====  ===========  ==========
Memories                                   Pins   Before, mW   After, mW
=========================================  =====  ===========  ==========
Reorder buffer, 32 of 1R1W                 64     172.2        43.0
Result FIFO and tag metadata, 5 of 1R1W    10     26.9         6.7
Group tables, 2 single-port                2      5.4          1.3
Total                                      76     204.5        51.1
=========================================  =====  ===========  ==========

against 204.8 mW that sign-off measured at release 1.0, so the slice falls
from 268.9 mW to about 115 mW, and the top's drop at sign-off's load, which
grows with the current, from 3.51% to about 1.5%. The measured figures are in
``runs/clock-gating.rst``.

Floorplan
---------

The die is 2:1 wide. The four partitions stand in a row from west to east
with channels of at most 12 um between them, which follows the data flow:
flits drop from the north edge into each partition, and each partition's
results drop south into its own result FIFO macro. A north strip holds the tag
tracker, the read-request issue and the group table next to the crossbar pins.
A south strip holds the request input, the tag metadata, the four result FIFO
macros and the result output. The test access port and the self-test
controller sit at the west end of the south strip, next to the test pins.

================  ==================  =============================================
Interface         Edge                Pin order
================  ==================  =============================================
Response data     north               bits 64p+63:64p above partition p
Read requests     north               over the north strip
Request           south               west of the result pins
Result            south               bits 64p+63:64p below partition p
Test              west
``clk``           southwest corner
================  ==================  =============================================

A reorder buffer macro is 8.36 by 33.6 um with all its pins on one long edge,
so eight of them cannot stand in one row across a partition (R11). They stand
upright in two rows of four in the north half of each partition, mirrored in
pairs so that two pin edges share a channel of about 15 um for routing and
hold buffers. The lanes fill the south half.

The outline is derived from the synthesized cell counts
(``runs/synth-sizing.rst``) and from the memories of the top. A partition
holds 19,500 cells of logic (2,900 um2 with every flop at the size of its scan
twin) and eight macros (2,250 um2), which at 54% utilization with taps needs a
core of about 9,650 um2. The top's memories must stand upright, with their M4
pins along the rows, because the router cannot enter a pin row that runs
across the M4 tracks (``runs/reduce_slice-first-pass.rst``). The south strip
is therefore as tall as the tag metadata (33.6 um) with its keep-outs, 36.72 um
on the partitions' 2.16 um grid, and the north strip keeps about 25 um for the
tag tracker, which packs next to the crossbar header pins
(``runs/top-floorplan.rst``). The partition is then made wider, at the same
utilization, until the 2:1 die around four partitions, three channels and one
channel's width at each end leaves 62 um for the two strips.

=====================  ======================  ==========================
Item                   Size, um                Note
=====================  ======================  ==========================
Die                    380.27 x 190.13         2:1, 72,300 um2
Partition, outline     79.81 x 126.63          core 77.65 x 124.47
Channels               11.77                   limit 12
North strip            24.62                   tag tracker, read issue
South strip            36.72                   memories, result path
=====================  ======================  ==========================

The die is larger than the plan's first estimate of 330 by 165 um because
the top's own logic is 75% over the planned 16,000 cells and its memories
stand upright.

Partitions route on M1 to M5 and carry their power pins on M5. The top routes
up to M7 and crosses the partitions on M6 and M7. M8 and M9 form the top's
power mesh.

Power and static drop
---------------------

Bumps of the two supplies alternate on a 50 um grid over the outline, so each
bump feeds about 5,000 um2 of its rail. The static drop limit is 3% per rail
at 1.25 times the worse of two loads, the sustained eight-member reduction or
self-test on all macros. The drop grows linearly with current, so the limit at
the workload itself is 2.4%. It is shared as 2.0% for the top (bumps to the
partition pins and the top's cells) and 0.4% inside a partition, since the
drops of the levels add (R13).

The macro load is 2 mW per active 1R1W macro and 1 mW per single-port macro.
With every macro active, the 37 1R1W macros and 2 single-port macros take
76 mW. Both loads keep every macro active, and the sustained workload is the
worse one at both levels because of the lanes' logic (``runs/ir-loads.rst``).
The top's mesh is M8 straps 0.6 um wide every 2.4 um and M9 straps 0.48 um
wide every 1.04 um. M8 stays under 0.64 um because each M5 to M8 via stack
leaves an M6 pad as tall as the M8 strap, and M9 stays under 0.5 um because
wider straps need 0.5 to 1.0 um of spacing. Each bump is modeled across its
16 um pad on the straps of its rail rather than as a point
(``scripts/bump_sources.py``). The drop was estimated on the first floorplan
(``runs/ir-estimate.rst``) and is judged on the final layouts
(``runs/reduce_slice-drop.rst``). Each partition's current enters the top's
solution at the points of its M5 pins, and in the shares, that the
partition's own solution draws from them (R19, ``runs/ir-partition-draw.rst``).
The slice is placed with a VDD bump on its origin (``doc/integration.rst``).
The outline is not a multiple of the bump pitch, so the top's drop is also
judged with the chip's grid at 32 positions over one period, 12.5 um apart,
and sign-off's drop check feeds the top at the worst of them. Inside a
partition the M5 straps of each rail stand 2.16 um apart, so that every row
end beside a macro's keep-out lies within 2.16 um of a strap of each rail
(R20).

Cell use limits
---------------

SLVT cells are at most 35% of the cells and hold buffers take under 10% of
the cell area. Both, with skew, insertion delay, utilization and the scan
chain lengths, are measured by the project's own scripts.

Leakage recovery
----------------

The memories' leakage (about 5.0 mW of the slice's 5.1 mW at TT in release
1.3) is fixed by their views. What the layout can recover is the standard
cells' share, most of it in the SLVT and LVT cells that timing repair placed
on paths that later gained slack. After the final layout of each level, a
stage of its own (``flow/leakage.tcl``, ``make leakage``) gives cells a
lower-leakage flavour of the same footprint, so no cell moves and no wire
changes. A cell changes only where every path through it keeps 30 ps of setup
slack at SS in all four modes, and a register also keeps its hold slack, or
20 ps of it. Endpoints with less than 30 ps before the stage keep their cells.
The stage times the top with the layout's own extraction, which gives its long
paths up to 10 ps more setup slack than sign-off's, so there it keeps 40 ps.
The clock tree's cells and the clock gates keep their flavour, so the clock
figures stay those of the final layout. The partition's timing views are
written again from its recovered layout, and the top is recovered and timed
against them. The recovered layouts are the ones signed off
(``signoff/reduce_partition_leakage.toml``, ``reduce_slice_leakage.toml``) and
handed off. Their sign-off settings freeze the start layout's ports, logic,
clock tree, placement, pins, outline and every routing and via layer.
Figures are in ``runs/leakage-recovery.rst``.

RTL freeze
----------

The RTL is frozen from commit ``3c77b4f``, whose RTL equals that of the first
synthesis at W = 3 and that of the partition's first passing sign-off. From
then on an RTL change needs a reason from a report, a review or a failing
test, named in its commit. The outline derived above stands at the freeze. It
was derived again after the first full pass, when the top's memories had to
stand upright, and the RTL did not change.
