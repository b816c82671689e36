Reduction slice interface
=========================

The reduction slice (``reduce_slice``) takes load-reduce requests from the
switch port logic, reads the members of a group through the crossbar, sums
their response flits element by element and returns one result flit for each
request. This document specifies what is seen at the ports and at the
registers that software reads. It is written so that the slice can be verified
from it alone.

All ports are synchronous to the rising edge of ``clk`` except the test access
port, which is synchronous to ``tck``. Every output is driven from a register.
No output depends combinationally on an input.

Numbers used throughout:

========================================  =========
Quantity                                  Value
========================================  =========
Tags                                      128
Members in a group                        1 to 8
Groups                                    32
Response credits on each channel          8
Request credits                           4
Result FIFO entries                       64
Response lifetime                         1024 cycles
Quiet period after ``rst_n``              1024 cycles
Members read per lane per cycle (W)       3
========================================  =========

Ports
-----

Response channels (crossbar side, north edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Channel 0 carries members 0 to 3 and channel 1 carries members 4 to 7. The
ports of channel 1 are named with ``rsp1_``.

=====================  =========  =====  ===============================================
Port                   Direction  Width  Meaning
=====================  =========  =====  ===============================================
``rsp0_valid``         in         1      a flit is presented in this cycle
``rsp0_tag``           in         8      bit 7 generation, bits 6:0 tag number
``rsp0_member``        in         2      member within the channel (member = 4c + value)
``rsp0_data``          in         256    16 BF16 elements, element e in bits 16e+15:16e
``rsp0_credit``        out        1      one pulse returns one flit credit
=====================  =========  =====  ===============================================

Read-request channels (crossbar side, north edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Channel 0 reads members 0 to 3, channel 1 (``rrq1_``) members 4 to 7.

=======================  =========  =====  ==============================================
Port                     Direction  Width  Meaning
=======================  =========  =====  ==============================================
``rrq0_valid``           out        1      a read request is presented in this cycle
``rrq0_tag``             out        8      bit 7 generation, bits 6:0 tag number
``rrq0_member``          out        2      member within the channel
``rrq0_destination``     out        10     destination from the group table
``rrq0_address``         out        48     address from the load-reduce request
``rrq0_credit``          in         1      one pulse returns one read-request credit
=======================  =========  =====  ==============================================

Request channel (port logic side, south edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

================  =========  =====  =========================================
Port              Direction  Width  Meaning
================  =========  =====  =========================================
``req_valid``     in         1      a request packet is presented
``req_data``      in         64     the packet, formats below
``req_credit``    out        1      one pulse returns one request credit
================  =========  =====  =========================================

Result channel (port logic side, south edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

================  =========  =====  ==============================================
Port              Direction  Width  Meaning
================  =========  =====  ==============================================
``res_valid``     out        1      a result or a reply is presented
``res_data``      out        256    16 BF16 result elements, or reply data
``res_info``      out        64     kind and identification, formats below
``res_credit``    in         1      one pulse returns one result credit
================  =========  =====  ==============================================

Clock, reset and test (west edge, clock at the southwest corner)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

================  =========  =====  ==============================================
Port              Direction  Width  Meaning
================  =========  =====  ==============================================
``clk``           in         1      core clock, 1.0 GHz
``rst_n``         in         1      core reset, active low, asserted asynchronously
``tck``           in         1      test clock, 50 MHz, asynchronous to ``clk``
``trst_n``        in         1      test access port reset, active low
``tms``           in         1      test mode select
``tdi``           in         1      test data in
``tdo``           out        1      test data out, changes on the falling edge of ``tck``
``test_mode``     in         1      0 in operation, 1 during scan test
``scan_en``       in         1      scan shift enable, 0 in operation
``scan_in``       in         24     scan chain inputs
``scan_out``      out        24     scan chain outputs
================  =========  =====  ==============================================

In operation ``test_mode`` and ``scan_en`` are held at 0. The scan chains are
described by the chain definition file that is delivered with the netlist.
Through scan shift and capture the test program holds ``test_mode`` at 1,
``rst_n`` high and ``trst_n`` low, so the core is reset only in operation and
self-test, through the synchronizer, and the test access port stays in
Test-Logic-Reset.

Links
-----

Every channel carries one transfer per cycle at most, marked by its valid
signal, and is flow-controlled by credits. A sender holds a count of credits,
sends only while the count is above zero, and decrements it for each transfer.
The receiver returns each credit as a one-cycle pulse on the channel's credit
signal, at most one pulse per cycle.

After reset every sender holds no credit. Each receiver sends its first credit
pulse eight cycles after its own reset ends, and then returns its whole credit
count as consecutive pulses, one per cycle. Link partners are reset by
``rst_n`` and must leave reset within four cycles of the slice, so that no
pulse meets a counter still in reset.

==============  ===========  ===========  ================================================
Channel         Receiver     Credits      When a credit returns
==============  ===========  ===========  ================================================
``rsp0_``       slice        8            in the cycle after the flit is accepted
``rsp1_``       slice        8            in the cycle after the flit is accepted
``req_``        slice        4            when the packet leaves the request FIFO
``rrq0_``       crossbar     its own      as the crossbar frees a buffer
``rrq1_``       crossbar     its own      as the crossbar frees a buffer
``res_``        port logic   its own      as the port logic frees a buffer
==============  ===========  ===========  ================================================

A credit that falls due while earlier ones are still owed follows them, one
pulse per cycle without a gap.

The slice counts up to 31 credits on ``rrq0_``, ``rrq1_`` and ``res_``. A
partner must not grant more. The slice's own reset ends on the third rising
edge of ``clk`` after ``rst_n`` rises, with ``test_mode`` at 0.

A response flit is always accepted, even when it is dropped, and its credit is
always returned. A flit sent without a credit is a protocol error of the
sender, and its effect is undefined.

Request packets
---------------

A request is one 64-bit packet. Bits 63:62 give the opcode. Every packet
carries a request identifier in bits 61:53, which is returned with its result
or reply.

Load-reduce
~~~~~~~~~~~

======  =====================  ==============================
Bits    Field                  Value
======  =====================  ==============================
63:62   opcode                 ``01``
61:53   request identifier     any
52:48   group                  group table index, 0 to 31
47:0    address                sent with every read request
======  =====================  ==============================

Group table write
~~~~~~~~~~~~~~~~~

======  =====================  ==============================================
Bits    Field                  Value
======  =====================  ==============================================
63:62   opcode                 ``10``
61:53   request identifier     any
52      table                  0 for table A (members 0 to 3), 1 for table B
51:47   group                  group table index
46:44   reserved               0
43:0    member fields          field i in bits 11i+10:11i, i = 0 to 3
======  =====================  ==============================================

Each member field holds an enable in its bit 10 and a 10-bit destination in
bits 9:0. Field i of table A describes member i, and field i of table B
member 4 + i. The slice adds two parity bits and stores 46 bits. A write also
marks the entry valid.

Read
~~~~

======  =====================  ==============================================
Bits    Field                  Value
======  =====================  ==============================================
63:62   opcode                 ``11``
61:53   request identifier     any
52:51   space                  ``00`` table A, ``01`` table B, ``10`` status
50:46   index                  group index, or status register number
45:0    reserved               0
======  =====================  ==============================================

A packet with opcode ``00``, or a read of space ``11`` or of a status register
that does not exist, is answered with a configuration error reply.

Result and reply formats
------------------------

Bits 63:62 of ``res_info`` give the kind.

======  ====================  ================================================
Kind    Meaning               ``res_data``
======  ====================  ================================================
``00``  result                the 16 BF16 sums
``01``  error result          zero
``10``  configuration reply   reply data in bits 63:0, zero above
``11``  configuration error   zero
======  ====================  ================================================

For results and error results ``res_info`` holds the kind, the request
identifier in bits 61:53, the group in bits 52:48 and the address in bits
47:0. For replies and configuration errors it holds the kind, the request
identifier in bits 61:53, and bits 52:0 of the request packet.

Reply data:

=====================  =====================================================
Request                Reply data (``res_data[63:0]``)
=====================  =====================================================
group table write      zero
read of a table entry  bits 45:0 the stored entry with its parity in 45:44,
                       bit 46 the entry's valid bit
status register 0      response error count, including every flit dropped
                       four or more cycles before the read's request credit
                       pulse and none presented after its reply
status register 1      group error count of every earlier request
status register 2      bits 3:0 W, bits 15:8 tags, bits 23:16 result FIFO
                       entries, bits 31:24 response credits
=====================  =====================================================

The two counts are 32 bits wide, saturate at their maximum, and are cleared by
``rst_n``.

Group table
-----------

The group table has 32 entries in two tables, A and B. An entry of 46 bits
holds four member fields (bits 43:0) and two parity bits. Bit 44 makes bits
21:0 and 44 together odd, and bit 45 makes bits 43:22 and 45 together odd. An
entry of all-zero fields with both parity bits set is an empty entry.

Each entry has a valid bit in flip-flops. The valid bit is cleared by ``rst_n``
and when memory self-test takes the macros, and set by a write to the entry. An
entry whose valid bit is clear counts as having no member enabled, whatever
the macro holds. A valid entry that fails parity makes the request an error.

A load-reduce request looks up both tables of its group. Its members are those
enabled in the valid entries. If there is none, or if a valid entry fails
parity, the request is answered with an error result, counted in the group
error count, and no read is issued.

Requests are processed in the order in which they were received. A
load-reduce request therefore uses the entries as written by every earlier
table write, and by no later one. Replies leave in the order of their
requests. Results, error results and replies may leave in any order relative
to one another and to the requests.

Load-reduce operation
---------------------

A load-reduce request is taken from the request FIFO and allocated a tag. Tags
are handed out from a free list, least recently released first. Each tag has a
generation bit, which is toggled each time the tag is released, and which is
sent in bit 7 of the tag field. After reset every tag is free, every
generation bit is 0, and the free list holds the tags in order 0 to 127.

A read request is issued on the member's channel for every enabled member, in
ascending member order within each channel. Reads of different requests leave
each channel in request order. Each channel issues at most one read request per
cycle, while it holds a credit.

A response flit is accepted for (tag, member) when all of the following hold:

* the tag is waiting for responses,
* its generation bit equals bit 7 of the flit's tag field,
* the member is enabled in the request's group,
* no flit for that member has been accepted yet.

Any other flit is dropped, and the response error count is incremented. A
dropped flit has no other effect.

Once a flit has been accepted for every enabled member, the tag is ready. One
ready tag is picked at a time, in round-robin order of tag number, and its
members are summed. A tag is picked only while the result FIFO has a free
entry for it.

The result element e is the sum of element e of every enabled member, formed
as described below. The result leaves on the result channel with the request
identifier, group and address of its request. The tag is released when its
result or error result leaves the slice.

Arithmetic
~~~~~~~~~~

Each BF16 element is widened exactly to IEEE 754 binary32. An absent member
enters as -0.0, which is the additive identity. The eight members are summed
in the fixed tree ``((m0 + m1) + (m2 + m3)) + ((m4 + m5) + (m6 + m7))``.
Every addition is binary32 with round to nearest even, subnormal inputs and
outputs, and the sign rules of IEEE 754 (the sum of +0.0 and -0.0 is +0.0).
The binary32 result is rounded once to BF16 with round to nearest even. An
overflow becomes an infinity of its sign. Any NaN result, from a NaN input or
from adding infinities of opposite sign, is returned as ``0x7FC0``. The result
does not depend on W or on the order in which flits arrive.

Timing
~~~~~~

Without contention a result reaches ``res_valid`` at most 30 cycles after the
last member's flit is presented at the pins. The design takes 24. Sustained,
the slice accepts two response flits per cycle and returns one eight-member
result every four cycles.

At one result every four cycles the 128 tags give each tag 512 cycles. The
round trip from a read request at the pins to its response at the pins must
stay within 480 cycles for that rate. A longer round trip lowers the rate in
proportion and does not stop the slice.

Every response must reach the slice within 1,024 cycles of its read request
(the response lifetime), which is also the length of the quiet period after
reset. The generation bit tells two successive lives of a tag apart, so a late
or duplicated flit is dropped and counted while its tag has been released at
most once since the read. A copy that arrives after the second release of its
tag can be taken for a response of the tag's third life. A member must
therefore never answer one read twice. The slice does not hold tags back to
close this case, because such a hold lowers the sustained rate below one
result every four cycles.

Resets
------

``rst_n`` resets the ``clk`` domain. ``trst_n`` resets the test access port.
The two may be asserted alone or together.

=====================  ==============================  ===============================
Affects                ``rst_n`` low                   ``trst_n`` low
=====================  ==============================  ===============================
Minimum length         16 cycles of ``clk``            2 cycles of ``tck``
Functional ports       accept nothing, return no       unaffected
                       credit, valid outputs and
                       credits low from the first
                       rising edge of ``clk``
Tags, tables, counts   all tags free, generation bits  unaffected
                       0, table entries invalid,
                       counts zero
Memory self-test       run aborted, done cleared,      a run in progress is aborted,
                       every macro reads as failed     a completed run is kept
Test access port       unaffected (state and           Test-Logic-Reset, instruction
                       instruction kept)               IDCODE. ``trst_n`` rises with
                                                       ``tms`` at 1, or with ``tck``
                                                       stopped.
=====================  ==============================  ===============================

``rst_n`` is asserted asynchronously and released through a three-stage
synchronizer. With ``test_mode`` at 1 the synchronizer is bypassed.

Quiet period after reset
~~~~~~~~~~~~~~~~~~~~~~~~

Reads issued before a reset can still be answered after it. For
1,024 cycles after its reset ends the slice therefore accepts
and drops every response flit, returns its credit, does not count it as an
error, and takes no packet out of the request FIFO. Request credits are
returned as usual, so up to four requests wait in the FIFO. Memory self-test
can run during this period.

Test access port
----------------

The test access port follows IEEE 1149.1. The instruction register is 4 bits
wide and captures ``0101``. Test-Logic-Reset selects IDCODE. Data is shifted
least significant bit first.

============  ========  =============  ====================================================
Instruction   Code      Data register  Use
============  ========  =============  ====================================================
IDCODE        ``0001``  32 bits        captures ``0x0A5E0001``
BIST_CONTROL  ``1000``  1 bit          captures 0, and Update-DR with 1 starts memory
                                       self-test
BIST_STATUS   ``1001``  40 bits        captures done and the fail flags
BYPASS        ``1111``  1 bit          captures 0; every other code also selects BYPASS
============  ========  =============  ====================================================

The IDCODE manufacturer field (bits 11:1) is zero and is set at chip
integration.

BIST_STATUS captures bit 0 as done and bit 1 + k as the fail flag of macro k.
Before a run has completed, after ``rst_n`` and after an aborted run, every
fail flag reads 1. ``trst_n`` after a completed run keeps its result. A fail flag of 0 therefore always means that the macro passed the last
completed run.

======  ==============================================
k       Macro
======  ==============================================
0-7     partition 0 reorder buffer, members 0 to 7
8-15    partition 1 reorder buffer, members 0 to 7
16-23   partition 2 reorder buffer, members 0 to 7
24-31   partition 3 reorder buffer, members 0 to 7
32      group table A
33      group table B
34      tag metadata
35-38   result FIFO, partitions 0 to 3
======  ==============================================

Memory self-test
~~~~~~~~~~~~~~~~

A start stops the request FIFO, so that no packet is taken out and no packet's
credit is returned. The credits after reset are returned as usual. The
controller waits until every tag is free and the result path is empty, takes
all 39 macros, clears every table valid bit, and runs
March C- (up w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; up r0) with a
solid and then a checkerboard background. It then writes every group table
entry as an empty entry, which stays invalid until a packet writes it. Last, it
gives the macros back, sets done, and lets the request FIFO go on. The run
takes fewer than 3,000 cycles of ``clk`` after the drain, against a limit of
20,000.

A run starts on the falling edge of ``tck`` in Update-DR, and ``tck`` may stop
there. A packet can leave the request FIFO up to 7 cycles of ``clk`` after that
edge, and no later one leaves until the run ends. A start while a run is going
on is ignored. A start whose Update-DR falls before the core's reset ends is
ignored, and one in the first eight cycles after it may be ignored. ``rst_n``
alone never starts a run, whatever the instruction register holds. ``trst_n`` aborts a run: the macros
are given back, done stays 0 and every fail flag reads 1. Test-Logic-Reset
reached through ``tms`` does not abort a run. A run aborted after it has taken
the macros leaves the table entries invalid until written. A run aborted during
the drain has not taken them, and the tables keep their entries.
