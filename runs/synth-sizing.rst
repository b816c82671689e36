Synthesis sizing
================

The first synthesis of the whole RTL sets the number of members that each
lane reads per cycle (W, ``MEMBERS_PER_CYCLE`` in ``reduce_pkg``). Both levels
were synthesized from the RTL of commit ``71276ff`` with the constraints of
commit ``5c87841`` and the synthesis script of commit ``b9b9286``, at the slow
corner (SS, 0.63 V, 100 C), with the functional-mode constraints, RVT, LVT and
SLVT cells, and an aim of 850 ps of the 1000 ps period. W = 3 was set in a copy of the RTL in the build
folder, and the repository keeps W = 2. The partitions are black boxes at the
top, so the top's figures are its own logic. The log lines behind the table
are kept in ``tools/logs/synth-sizing.txt``.

Results
-------

=============  ===  ==============  ==========  ==============  ================  ====  ===========
Level          W    Standard cells  Flip-flops  Cell area, um2  Macros, um2       SLVT  Slack, ps
=============  ===  ==============  ==========  ==============  ================  ====  ===========
Partition      2    15,620          2,787       2,101           8, 2,202          5.7%  150
Partition      3    19,504          3,442       2,646           8, 2,202          7.2%  150
Top, own       2    27,879          6,802       4,035           7, 1,316          1.8%  152
Top, own       3    28,132          6,802       4,038           7, 1,316          1.7%  151
=============  ===  ==============  ==========  ==============  ================  ====  ===========

The slack is the synthesis estimate of the 1000 ps clock with wires, clock
tree and port buffers, and it reflects the aim of 850 ps. At W = 3 the slice
holds 106,148 standard cells and 39 macros before scan, clock tree, hold
buffers and taps.

The partition at W = 3 is nearest to the planned 26,000 cells. The top's own
logic changes by 253 cells with W, so it does not decide the choice, and it
is 74 to 76% over the planned 16,000. W = 3 is therefore chosen. A
result then takes three read cycles instead of four, the partition's latency
from its read command register to its result register
(``PARTITION_LATENCY``) falls from 15 to 14 cycles, and the result interval
stays input-bound at four cycles. The change of W in ``reduce_pkg`` is left
to the RTL.

The top's size follows from registers that the plan keeps in flops. The tag
tracker holds 3,442 flip-flops (per-tag masks, states and generations, the
free list and the picker), the result FIFO 760, the lookup pipeline 717, the
result output 608 and the request input 347. The strips therefore need about
4,040 um2 of cells, where the plan's estimate gave 1,920 um2.

Worst paths
-----------

The worst path into each unit, from the synthesis report of every endpoint
(ideal clocks, wires estimated from the area):

=========================================  =========  =========================================================
Unit (endpoint)                            Slack, ps  Path
=========================================  =========  =========================================================
Top: tag metadata read address             96         result FIFO read pointer through the 64-entry tag FIFO
                                                      read to ``raddr_in`` of the metadata macro
Top: status counters                       141        32-bit increment of the response error count
Top: lookup                                150        group table macro output (240 ps after derate) to the
                                                      lookup hold buffer
Top: tag tracker                           156        busy flags through the round-robin pick to ``chosen_tag``
Top: response credit return, channel 0     162        ``rsp0_valid`` (550 ps budget) to the owed count
Top: result FIFO                           167        tracker pick to the tag FIFO write
Top: response credit return, channel 1     175        ``rsp1_valid`` to the owed count
Top: read-request issue                    176        lookup hold pointer to the channel 0 queue masks
Top: result output                         190        result FIFO read pointer to the output stage tag
Top: self-test controller                  203        synchronized reset to the March counter
Partition, W = 2: second adder level       97         ``total`` to ``sum`` inside the second-level adder
Partition, W = 2: third adder level        99         second-level sum to the third level's ``near`` flag
Partition, W = 2: first adder level        108        ``total`` to ``sum`` inside a first-level adder
Partition, W = 3: first adder level        67         ``total`` to ``sum`` inside the second first-level adder
Partition, W = 3: third adder level        85         ``total`` to ``sum`` inside the third-level adder
Partition, W = 3: second adder level       87         subtract flag to ``sum`` inside the second-level adder
Partition: read sequencer                  203        ``read_valid`` (550 ps budget) to the command mask
Partition: reorder buffer                  253        self-test compare to the fail flag
=========================================  =========  =========================================================

The FP32 adders and the tag metadata read are the first to watch after
placement. Every other unit has more than 140 ps at this stage.

Not covered
-----------

No layout was run for this record, so the slacks hold neither real wires nor
a clock tree, and hold was not timed. The counts leave out scan, clock tree,
hold buffers and tap cells. The synthesized netlists of both levels at both W
were proved equal to their RTL, and so was the placed partition that the
layout flow built from an earlier netlist at W = 2.
