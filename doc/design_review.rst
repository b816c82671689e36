Design review
=============

The plan was reviewed before design work by engineers who had no part in it
and were given only the requirements and the plan. Each finding below was
shown with a concrete failing case and checked against the plan, which was then
corrected. A second reading of the corrected plan added the cases S1 to S4, and the
protocol models (``protocol.rst``) added M1. The gated clocks of revision 1.1
(``plan.rst``, section "Clock gating") were read the same way and gave R15 to
R18. R19 and R20 came from tracing a change of the project's drop check
between releases 1.0 and 1.1 (``runs/ir-partition-draw.rst``), and R21 from
tracing the flat timing miss of release 1.2
(``runs/port-budget-reference.rst``).
The last column names the testbench run (``+test=`` argument of
``tb/tb_reduce_slice.sv``) or the flow run that covers each one.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Back-to-back flits of one tag on channel 0 (member 1, then member 0):
       the data passed one register fewer than the write command, so member
       1's command wrote member 0's data.
     - serious
     - The partition delays the data by exactly the stages of the command
       path, and the cycle budget counts every boundary register (23 cycles).
     - ``random``: back-to-back flits on both channels for one tag in every
       member order, compared with the model
   * - R2
     - A complete tag stayed ready until its result left and was picked a
       second time.
     - serious
     - Per-tag state (free, waiting, picked). Ready needs waiting, a
       non-empty expected mask and arrived equal to expected.
     - ``uncontended``: exactly one result per request. Assertion in the
       tracker's unit test that no tag is picked twice.
   * - R3
     - One or two response credits limited each channel to a flit every three
       cycles and a result every 12 cycles.
     - serious
     - 8 credits on each response channel, one returned per accepted flit.
     - ``workload``: figure ``result_interval_cycles`` at most 4
   * - R4
     - At one result every four cycles a read round trip over about 480
       cycles lowers the result rate.
     - minor
     - The bound is stated in the interface document.
     - ``workload`` within the bound, ``long_latency`` shows the rate falling
       without a hang
   * - R5
     - Credits held by the port logic let requests enter while the macros
       were under test, and "wait until every tag is free" never ended under
       traffic.
     - serious
     - A start stops the request FIFO and its credit return, the controller
       drains, then takes the macros.
     - ``bist``: start in mid-traffic with request credits held
   * - R6
     - After a reset, find-first allocation reused tag 0 at once and a stale
       response was summed as valid.
     - serious
     - Least recently released allocation and a generation bit in tag bit 7,
       checked by the tracker.
     - ``config``: a late response after its tag came round again
   * - R7
     - A partner's first credit pulse met a counter still in reset, and the
       link ran one credit short for good.
     - serious
     - First credit eight cycles after the receiver's own reset ends, partners
       within four cycles of each other.
     - ``credits``: release skews of -4 to +4 cycles, then full rate
   * - R8
     - A loaded BIST_CONTROL restarted the test after ``rst_n``, and clearing
       the fail flags while the synchronized done was high showed a false
       pass.
     - serious
     - One-shot toggle start, ``trst_n`` abort through its own synchronizer,
       ``rst_n`` and a start clear done alone, and the fail flags change only
       as done is set.
     - ``bist_resets``: ``rst_n`` after one and two finished runs with the
       instruction loaded, status captures in every TCK cycle around ``rst_n``
   * - R9
     - March C- left background patterns in the group table that could pass
       parity as a group whose members never answer.
     - minor
     - The last step writes every entry empty with correct parity, and an
       empty group or a parity error gives an error result.
     - ``bist``: a request right after the test. ``config``: a forced parity
       error
   * - R10
     - A chain stitched in placement order could end on the first stage of a
       synchronizer.
     - minor
     - No synchronizer flop is scanned.
     - ``make check-scan-partition`` and ``make check-scan-top``: no
       synchronizer flop in a chain or at its end
   * - R11
     - Eight 8.36 by 33.6 um reorder buffer macros do not fit in one row of a
       72 um partition.
     - serious
     - Two rows of four upright macros, mirrored in pairs around a shared pin
       channel.
     - ``make check-floorplan`` (orientation, shared channels, keep-outs),
       global route of the partition without overflow
   * - R12
     - North input registers 80 ps late on a tree entering from the south put
       the mean 57 ps from the output registers, beyond sign-off's 50 ps.
     - serious
     - Port registers planned within 30 ps of the slice's mean arrival and
       checked after each tree build.
     - ``make check-clock-partition`` after each tree build, then sign-off's
       clocks check
   * - R13
     - Alternating bumps at 50 um give about 3.4% of drop at 2.1 W/mm2,
       beyond the top's share.
     - serious
     - Top share 2.0%, partition 0.4%, wide and dense M8 and M9 mesh, bumps
       modeled across their pads, early estimate on the first floorplan.
     - ``runs/ir-estimate.rst`` (1.08% at the top, 0.29% in the partition),
       then sign-off's ir check at each level
   * - R14
     - W of 1 takes eight cycles per result against the required four.
     - minor
     - W is set to 2 or 3 after the first synthesis.
     - ``runs/synth-sizing.rst``, ``workload``
   * - S1
     - ``trst_n`` low for 100 cycles in mid-traffic stopped the response
       channels, lost up to 16 flits and hung both channels.
     - serious
     - A TAP reset alone blocks only the test access port and aborts the
       self-test. The functional ports follow ``rst_n`` alone.
     - ``resets``: ``trst_n`` alone in traffic, which goes on
   * - S2
     - A read outstanding across ``rst_n`` answered a reallocated tag of the
       same generation, and a wrong sum was returned.
     - serious
     - After each ``rst_n`` the slice drops every flit and takes no request for
       the response lifetime (1024 cycles).
     - ``resets``: stale responses after ``rst_n``
   * - S3
     - After one BIST run the toggle flop held 1, and ``rst_n`` alone reset
       the ``clk`` side to 0, which then saw a start.
     - serious
     - The edge register is loaded from the settled synchronizer after
       ``rst_n`` and armed only then.
     - ``bist_resets``: ``rst_n`` alone after one and after two runs
   * - S4
     - Table B held random bits after power-up that passed parity one time in
       four, so reads went to random destinations.
     - serious
     - A valid bit per entry in flops, cleared by ``rst_n`` and when the
       self-test takes the macros, set by a write. An invalid entry has no
       members.
     - ``config``: empty and invalid groups
   * - M1
     - A member answers one read twice. After the tag is released twice
       within the response lifetime (the second life an error result), the
       copy matches the third life's generation and is summed.
     - serious
     - None in the design. A hold of the tag for the response lifetime was
       built and lowered the sustained rate to 4.53 cycles per result, so the
       interface requires that a member never answers a read twice.
     - Directed duplicate in the testbench (``config``), listed as a miss;
       ``runs/tag-reuse-hold.rst``
   * - R15
     - With the self-test and status registers gated by their load enable, a
       ``rst_n`` pulse in ``func`` gives them no edge, so the status still
       reads done with every macro passing. A gated free-tag queue keeps
       stale slots and hands one tag out twice.
     - serious
     - A bank's gate is enabled by its load enable or its reset, so a bank
       that is reset is clocked in every reset cycle. No bank with a reset is
       gated. The gated banks (the lanes' hold registers, the partition's
       result register and the top's banks of ``plan.rst``, section "Clock
       gating") have no reset.
     - Unit test ``unit/top reset`` (done cleared and all 39 fail flags set
       after ``rst_n``, 128 distinct tags after a reset in traffic), the
       gate counts of ``unit/gates``, ``make check-x-reset-placed``
   * - R16
     - The plan's power figures left out that a single-port macro has one
       clock pin and that the result FIFO and tag metadata ports are used one
       cycle in four.
     - minor
     - Corrected: about 51 mW for the memory clock pins after gating, about
       115 mW for the slice and about 1.5% of drop at the top.
     - Sign-off's power and drop checks of both levels before and after
       (``runs/clock-gating.rst``)
   * - R17
     - The member masks were listed for gating, but they lie on the one-cycle
       pick loop, and a gate's clock pin arrives ahead of the registers'
       own, which takes time from the top's tightest loop.
     - minor
     - The masks and every other bank on the pick loop stay ungated.
     - Top sign-off setup at SS in every mode
   * - R18
     - The memory clock pins behind the new gates had no clock limit, since
       insertion and skew were held at registers only.
     - minor
     - The insertion limit of 595 ps and the skew limits of 100 ps and 80 ps
       hold at every sink of ``clk``, memory clock pins included.
     - ``make check-clock-partition`` and ``check-clock-top``, which report
       the memory clock pins with the registers (``runs/clock-check-memory-pins.rst``)
   * - R19
     - The top's drop check handed each partition's current to the solver as
       one load, which the solver ties to each supply pin at the height of the
       partition's terminal. Each pin took 2.7 mA at one point, and the drop
       at the partitions moved by 2.5 to 3 mV when the partition's height
       changed by 1.6 um. The plan read that crowding as the place where the
       partitions draw their current.
     - serious
     - The partition's current enters the top's solution at the points of its
       pins, and in the shares, that its own solution draws from them.
     - ``make check-ir-loads`` and ``check-ir-loads-bad``
   * - R20
     - A partition's M5 strap that falls in a macro's keep-out meets no row,
       so the rows that end at the keep-out were fed over up to 4 um of M2
       rail. Clock gates and repair buffers placed at such row ends raised
       the partition's drop from 2.33 to 2.67 mV.
     - minor
     - The partition's M5 straps of each rail stand 2.16 um apart, so every
       row end lies within 2.16 um of a strap of each rail wherever the macros
       stand.
     - ``make check-ir-loads`` (the partition's share)
   * - R21
     - The port budgets count from the register nearest the mean clock
       arrival of the registers that a session sees: the top's own in the
       top's sign-off and hand-off constraints, the whole slice in flat
       timing. In release 1.2 the top's own registers arrived 16.9 ps ahead
       of the slice's mean at SS, and flat timing missed setup by 18.5 ps on
       an input that the top's sign-off passed at +6.2 ps.
     - serious
     - The top's tree brings its own registers within 5 ps of the slice's
       mean at every corner, with the partitions placed by the mean arrival
       of their own registers, so that every session counts from the same
       instant.
     - ``make check-clock-top`` (the top's mean against the slice's),
       ``make clock-trace`` and ``check-timing-flat``
