Tag reuse hold
==============

The message model of the tag protocol (``doc/protocol.rst``) found that one
generation bit does not stop a duplicated flit once its tag has been released
twice. A member answers a read of life L1 twice, the tag's second life L2 is a
quick error result, and the copy arrives in life L3, which has the generation
of L1 again, so it is summed.

A hold was built to close the case (commit ``cc82efc``). Each tag kept the
age of the last read of its present life and of the two lives before, in
32-cycle steps, and the head of the free list was allocated only once the
life before last had been quiet for 960 cycles. The tag tracker's unit test
passed with a directed case of the failing sequence, and the tracker grew from
15,574 to 23,879 cells in synthesis of the unit alone.

The testbench's workload run then missed its goal:

=====================================  ===============  ===========
Allocator                              Result interval   Goal
=====================================  ===============  ===========
no hold (commit ``c4cb263``)           3.998 cycles     at most 4.0
hold in 32-cycle steps, head only      4.526 cycles     at most 4.0
hold counted in cycles, head only      4.355 cycles     at most 4.0
hold that skips a held head            3.998 cycles     at most 4.0
=====================================  ===============  ===========

Without the hold, 233 of the workload's 2,000 allocations brought a tag back
to the generation of its life before last within 960 cycles of that life's
last read, the shortest after 768 cycles, because the crossbar latency varies
from 64 to 400 cycles and a tag can have two short lives in a row. The plan's
figure of 1,024 cycles between lives of one generation holds only on average.
A hold at the head of the free list stalls every allocation behind a held
tag. Skipping a held head keeps the rate but gives up the
least-recently-released order of allocation that the plan and the interface
state, and the testbench checks.

The last two variants were trial builds and were not committed. The hold was
taken out (commit ``3c77b4f``), and the interface now requires that a member
never answers one read twice. The directed duplicate stays in the testbench
as a listed miss.
