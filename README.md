# Reduction slice

`reduce_slice` is the multicast-pull reduction slice of an AI scale-up switch,
built in ASAP7 for 1.0 GHz at the slow corner. In release 1.3 (see below) the
hardened partition `reduce_partition` and the top `reduce_slice` each end
SIGNOFF PASS, and every own check passes, flat timing of the slice included.
The top's clock tree now brings the top's own registers to the mean arrival
of the slice's registers, so that the top's sign-off, flat timing and the
hand-off constraints count every port budget from registers within 7 ps of
the slice's mean. Every
memory port, the partitions' hold and result registers and the top's
register banks are clocked through clock gates. One listed testbench miss
stays open (see Status).

A load-reduce request reads up to eight members of a group through the
crossbar, and the slice sums their 256-bit response flits element by element
in FP32 and returns one BF16 result flit. The slice is one top level with
seven SRAM macros and four copies of the partition, each with eight reorder
buffer macros and four element lanes.

![Final layout of the slice: four partitions in a row with their 32 memories, the top's seven memories in the north and south strips, and the channels between partitions](doc/images/reduce_slice_final.png)

## Release 1.3

Release 1.3 is commit `3a14552`. `make signoff` ran once on a fresh clone of it with an empty build folder and an empty HOME, in 75 minutes, and every figure came out as in the table below (`runs/release-1.3.rst`). Its final DEFs are byte for byte those that `record-t16` (top) and, for the partition, release 1.2 signed off.

| Item | Result |
|---|---|
| `reduce_partition` | SIGNOFF PASS (`signoff-p16`): setup +27.2 ps, hold +9.2 ps |
| `reduce_slice` (top) | SIGNOFF PASS (`signoff-t17`): setup +85.6 ps, hold +13.1 ps, 101.85 mW |
| Flat timing, every mode at SS and FF | pass: setup +16.82 ps at SS, inside a partition, hold +12.90 ps at FF (`flat-t11`) |
| Clock of the slice at SS on the final layout | insertion 430.1 ps, skew 42.4 ps, port registers within 13.3 ps of the slice's mean, the top's own mean 3.7 ps ahead of the slice's in flat timing |
| Scan shift through all 24 chains of the final netlists | pass, 41,855 bits compared at `scan_out`, 0 errors (`make check-scan-final`) |
| Self-test on the final netlist | `final/test=bist` passes from three random register states and from all ones, at both levels (sign-off's gate-level check) |
| Own checks | all pass |
| Static drop at 1.25 times the worse specified load (`make check-ir-loads`) | pass: top's own share 9.70 mV VDD, 9.49 mV VSS, partition's 1.08 and 1.32 mV, both levels 1.39% and 1.36% |
| Hand-off views | 23 files from `make handoff`, listed in `doc/integration.rst`; constraints read back equal to the project's and within 18.0 ps of sign-off (`handoff-05`); each file's reference pin 3.6 to 3.7 ps ahead of the slice's mean (`make clock-trace`) |

Rows of `signoff/pending` at release 1.3:

| Row | Figure | Cause |
|---|---|---|
| `check-timing-flat` (removed after the release run, which passed the check) | flat setup +16.82 ps at SS | the miss of release 1.2 came from the top's tree, which brought the top's own registers 16.9 ps ahead of the slice's mean (`runs/port-budget-reference.rst`) |
| `duplicate` | `+test=duplicate` fails (outside the twelve signed-off runs) | a copy of a flit that arrives after the second release of its tag is summed; the hold that closes it lowers the rate below one result in four cycles, and the interface requires members never to answer a read twice |

## Release 1.2

Release 1.2 is commit `f13ee6d`. `make signoff` ran once on a fresh clone of it with an empty build folder and an empty HOME, in 92 minutes, and every figure came out as in the table below (`runs/release-1.2.rst`).

| Item | Result |
|---|---|
| `reduce_partition` | SIGNOFF PASS (`signoff-p15`) |
| `reduce_slice` (top) | SIGNOFF PASS (`signoff-t15`) |
| Scan shift through all 24 chains of the final netlists | pass, 41,855 bits compared at `scan_out`, 0 errors (`make check-scan-final`) |
| Self-test on the final netlist | `final/test=bist` passes from three random register states and from all ones, at both levels (sign-off's gate-level check) |
| Own checks | all pass but flat timing at SS in func, capture and bist: setup -18.50 ps on one input port budget (`make check-timing-flat`, row `check-timing-flat`) |
| Static drop at 1.25 times the worse specified load (`make check-ir-loads`) | pass: top's own share 9.74 mV VDD, 9.54 mV VSS (17.5 mV), partition's 1.08 and 1.32 mV (3.5 mV), both levels 1.39% and 1.36% (3%) |
| Hand-off views | 23 files from `make handoff`, listed in `doc/integration.rst`; constraints read back equal to the project's and within 5.8 ps of sign-off (`handoff-04`) |

Rows of `signoff/pending` at release 1.2:

| Row | Figure | Cause |
|---|---|---|
| `check-ir-loads` (removed after the release run, which passed the check) | `make check-ir-loads` passes: 9.74 mV against 17.5 mV on the top's VDD | the miss of release 1.1 came from the check's model (`runs/ir-partition-draw.rst`) |
| `check-timing-flat` (added after the release run) | flat setup -18.50 ps at SS in func, capture and bist, `rsp1_tag[6]` through 12 hold buffers to `u_tag_tracker.header_tag[14]` | the flat analysis counts the port budget from a partition register's clock at 484.8 ps, the top's sign-off from a top register at 466.8 ps (+6.2 ps) |
| `duplicate` | `+test=duplicate` fails (outside the twelve signed-off runs) | a copy of a flit that arrives after the second release of its tag is summed; the hold that closes it lowers the rate below one result in four cycles, and the interface requires members never to answer a read twice |

## Release 1.1

Release 1.1 is commit `2516574`. `make signoff` ran once on a fresh clone of it with an empty build folder and an empty HOME, in 74 minutes, and every figure came out as in the table below (`runs/release-1.1.rst`). Its final DEFs are byte for byte those that `signoff-p11` and `signoff-t11` signed off.

| Item | Result |
|---|---|
| `reduce_partition` | SIGNOFF PASS (`signoff-p12`) |
| `reduce_slice` (top) | SIGNOFF PASS (`signoff-t12`) |
| Scan shift through all 24 chains of the final netlists | pass, 41,855 bits compared at `scan_out`, 0 errors (`make check-scan-final`) |
| Self-test on the final netlist | `final/test=bist` passes from three random register states and from all ones, at both levels (sign-off's gate-level check) |
| Own checks | all pass but the top's share of the drop at the specified load on VDD, 18.08 mV against 17.5 mV (`make check-ir-loads`) |
| Hand-off views | 23 files from `make handoff`, listed in `doc/integration.rst`; constraints read back equal to the project's and within 9.8 ps of sign-off (`handoff-03`) |

Rows of `signoff/pending` at release 1.1:

| Row | Figure | Cause |
|---|---|---|
| `check-ir-loads` (added after the release run) | `make check-ir-loads` fails: the top's own VDD drop is 18.08 mV against its 17.5 mV share at 1.25 times the workload, the sum over both levels 2.96% | not yet traced (see Status) |
| `duplicate` | `+test=duplicate` fails (outside the twelve signed-off runs) | a copy of a flit that arrives after the second release of its tag is summed; the hold that closes it lowers the rate below one result in four cycles, and the interface requires members never to answer a read twice |

The row `reduce_slice:ir` of release 1.0 is gone: the top's drop now meets its
share at sign-off's own load.

## Release 1.0

Release 1.0 is commit `24cc66e` and stays buildable from it. `make signoff`
ran once on a fresh clone of it with an empty build folder and an empty HOME,
in 96 minutes (`runs/release-1.0.rst`). The partition ended SIGNOFF PASS
(`signoff-p10`) and the top SIGNOFF OPEN with only its static drop open, 3.51%
on VDD and 3.44% on VSS at sign-off's 268.9 mW (`signoff-t10`), of which the
free-running memory clock pins drew 204.8 mW. Flat timing of capture at SS
missed by 13.96 ps (`flat-t05`).

## Targets and results

Figures come from the release run of revision 1.3, `make signoff` on a fresh
clone of commit `3a14552` with an empty build folder (`signoff-p16`,
`signoff-t17`, `flat-t11`, `handoff-05` and `trace-t11` in `runs/runs.csv`),
and from the runs named in the last column. Its layouts are byte for byte
those of `signoff-p13` (partition) and `record-t16` (top). Later commits
change documents only.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Result interval, sustained eight-member workload | 4 cycles | 3.998 cycles | testbench `+test=workload` |
| Last member's flit to result, no contention | 30 cycles | 24 cycles | testbench `+test=uncontended` |
| Memory self-test of all 39 macros | 20,000 cycles | 2,682 cycles | testbench `+test=bist` |
| Partition size (plan 26,000 cells) | 78,000 cells synthesized | 19,211 cells | partition sign-off |
| Top's own size (plan 16,000 cells) | 48,000 cells synthesized | 27,492 cells | top sign-off |
| Cells of the final layouts, fill, tap and decap cells apart (statement about 120,000) | estimate | partition 21,487, top 40,197, slice 126,145 | `make check-cells` |
| Partition setup and hold slack, all modes, SS and FF | 0 | +27.2 ps, +9.2 ps | partition sign-off, `runs/signoff.csv` |
| Top setup and hold slack, all modes, SS and FF | 0 | +85.6 ps, +13.1 ps | top sign-off, `runs/signoff.csv` |
| Flat setup and hold slack across the hierarchy | 0 | +16.82 ps (SS), +12.90 ps (FF) | `make check-timing-flat`, `flat-t11` |
| Insertion delay, slice, registers and memory clock pins | 595 ps | 430.1 ps at SS | `make check-clock-top` on the final layout |
| Skew, slice, registers and memory clock pins | 60 ps | 42.4 ps at SS (47.9 ps at the tree stage) | `make check-clock-top` |
| Top's own mean clock arrival from the slice's mean | 5 ps | 1.0 ps at SS, 2.4 ps at FF (check), 3.7 and 3.6 ps (flat trace) | `make check-clock-top`, `make clock-trace` |
| Skew, partition, registers and memory clock pins | 80 ps | 45.1 ps at SS | `make check-clock-partition` on the final layout |
| Port registers from the mean arrival | 30 ps planned, 50 ps sign-off | partition 18.5 ps, top 13.3 ps from the slice's mean (26.8 ps at the tree stage) | `check-clock-partition`, `check-clock-top` |
| Partition utilization | 54% | 54.6% placed, within 2 points | `make check-floorplan` |
| Top outline | 2:1, channels at most 12 um | 380.27 x 190.13 um, channels 11.77 um | `doc/plan.rst`, `runs/reduce_slice-second-pass.rst` |
| Power of the slice on the workload, sign-off's load | none | 101.85 mW (102.3 mW at release 1.2, 105.2 mW at 1.1, 268.9 mW at 1.0) | top sign-off |
| Static drop, top, at sign-off's load | 2.0% | 1.08% VDD, 0.75% VSS | top sign-off |
| Static drop, partition, at sign-off's load | 0.4% | 0.12% VDD, 0.13% VSS | partition sign-off |
| Static drop, top's own share, 1.25 times the worse specified load | 17.5 mV (2.0% at the load) | 9.70 mV VDD, 9.49 mV VSS | `make check-ir-loads`, `runs/ir-partition-draw.rst` |
| Static drop, partition's own share, 1.25 times the worse specified load | 3.5 mV (0.4% at the load) | 1.08 mV VDD, 1.32 mV VSS | `make check-ir-loads` |
| Static drop, both levels, 1.25 times the worse specified load | 3% | 1.39% VDD, 1.36% VSS | `make check-ir-loads` |
| Scan chains | at most 24, longest within 10% of average | 24, longest 0.7% over | `make check-floorplan`, `make check-scan-final` |
| SLVT cells | at most 35% | 3.0% over the slice | `make check-cells` |
| Hold buffers | under 10% of cell area | 2.36% over the slice | `make check-cells` |
| Acceptance: scan shift through all 24 chains of the final netlists | pass | pass, 41,855 bits | `make check-scan-final` in the release run |
| Acceptance: memory self-test on the final netlist, from three random register states and from all ones | pass | pass at both levels | sign-off's gate-level item `final/test=bist` |
| Hand-off constraints read back alone, worst setup and hold of every mode at SS, TT and FF | project's figures; sign-off's within 20 ps | equal to the project's; sign-off's within 18.0 ps (setup) and 1.1 ps (hold) | `make handoff`, `make check-handoff-signoff` |

Power, drop and the timing of paths through the SRAMs rest on the SRAMs'
typical-only model and are estimates.

## Status

Closed:
- Specification (`doc/plan.rst`, `doc/interface.rst`, `doc/protocol.rst`),
  the review table with R1 to R21 (`doc/design_review.rst`) and the
  integration notes (`doc/integration.rst`).
- The whole RTL at full size with W = 3, the reference model and its
  arithmetic vectors, the self-checking testbench (twelve runs, coverage and
  mutant bars met at both levels) and the two protocol models. The
  testbench, the reference model, the macro models and the vectors are
  locked as they stand at release 1.0.
- Revision 1.1: 76 memory clock gates and 9 register bank gates in each
  partition, enabled from registers or at most two levels of logic after one, opened by
  `scan_en` in shift. The bench's twelve runs pass unchanged (3.998 cycles,
  24 cycles, 2,682 cycles). Unit tests count every gate's clock pulses
  against the accesses, shift and reset cycles, and each is seen to fail on a
  gate tied open or shut; the reset unit test covers R15 (`tests/README.rst`).
  The memory clock pins fell from 204.8 to 43.1 mW (`runs/clock-gating.rst`).
- Revision 1.2: the own drop check puts each partition's current into the
  top's grid at the points of its pins where the partition's own solution
  draws it, in place of one row of its straps (R19,
  `runs/ir-partition-draw.rst`); the partition's M5 straps stand 2.16 um
  apart on each rail (R20). The top's register banks are gated where the
  power table showed their clock power: 110 gates over 2,247 registers, with
  trees and feeds of their own (`runs/top-bank-gates.rst`). The unit test
  `unit/gates top` counts every pulse of the 110 gates against the loads of
  its unit, in shift and in reset cycles, and fails on each of seven gates
  tied open (`tests/README.rst`). The bench's twelve runs pass unchanged.
- Revision 1.3: the top's clock tree brings the top's own registers, banks
  and memory pins to the mean arrival of the slice's registers, with the
  partitions placed by the mean of their own registers (R21,
  `runs/port-budget-reference.rst`). The top's sign-off, flat timing and the
  hand-off constraints now count every port budget from registers within
  7 ps of the slice's mean (hand-off 3.7 ps, sign-off 6.9 ps at SS). The slice's insertion delay fell from 514.6 to
  430.1 ps and its skew from 79.4 to 42.4 ps, the hold buffers on the top's
  input ports from 254 to 139, and the top's setup at sign-off rose from
  +6.2 to +85.6 ps. `make clock-trace` reports the clock arrival by tree
  branch and partition in the flat session.
- The clock checks of both levels count the memory clock pins in the
  insertion delay and the skew, and fail on a pin the clock does not reach
  (`runs/clock-check-memory-pins.rst`).
- The flat capture miss of release 1.0 came from the router's joint-input
  model at a gate fed by one signal and its complement; the partition's ECO
  stage rebuilds such gates (`runs/flat-capture.rst`). Flat timing passes
  every mode at SS and FF in releases 1.1 and 1.3; release 1.2 missed setup
  by 18.50 ps at SS (R21).
- Synthesis, equivalence, floorplans, power grids, scan, placement, clock
  trees, routing, extraction and GDS of both levels, and both levels' full
  sign-off (SIGNOFF PASS). The release run of `make signoff` on a fresh clone
  of commit `3a14552` took 75 minutes, ran every own check, the hand-off and
  the clock trace (`runs/release-1.3.rst`).
- The hand-off views of the slice from one target, `make handoff`
  (`doc/integration.rst`, `runs/handoff.rst`).
- The project's own checks, each seen to fail on a bad input: scan shift
  through all 24 chains and the four-state reset check on the final
  netlists, flat timing, clock figures of both levels, static drop at both
  loads with each level's share, cell use, floorplan and scan targets. All
  pass in the release run of revision 1.3.

Open (the first is the row of `signoff/pending`):
- `duplicate`: a duplicated flit that arrives after the second release of
  its tag is summed (`runs/tag-reuse-hold.rst`). The interface requires
  members never to answer a read twice.
- Mutants: sign-off's draw leaves survivors at both levels, over the bars.
  None shows at a port, and `tb/README.rst` gives the reason for each and
  names the unit test that now catches the ones that only change when a
  memory is clocked.
- The lookup's hold buffer stays ungated, since its registers are placed in
  both strips (`runs/top-bank-gates.rst`).
- The partitions' registers land about 5 ps after the top's own in the flat
  session, which the tree stage, balancing on estimates, does not see; the
  top's mean stays within 3.7 ps of the slice's.
- Sign-off's timer picks its own reference pins from its session of the
  top, which lie 5.4 to 6.9 ps ahead of the slice's mean in flat timing,
  where the hand-off constraints' pins lie 3.6 to 3.7 ps ahead
  (`runs/release-1.3.rst`).
- The hold buffers on the tag and member input paths (six or seven a port)
  are set at the tree stage, where hold at SS binds, and leave 45 ps of hold
  at FF on the final layout; they were not trimmed.
- The layout tool counts output budgets from the reference pin's early
  arrival and sign-off's timer from its late one, so the project's own
  timing of the top reads 18.0 ps below sign-off at SS, near the hand-off
  comparison's 20 ps. The top's ECO stage keeps 75 ps of setup in hand for
  that reason.
- The slice's mutant survivor 10 (bit 6 of free list entry 11 set on its hold
  path) changes a stored tag only on a release of a free tag with the free
  list full, which the slice never makes, so no port shows it; the tag
  tracker's unit test makes that release and catches it, and a proof shows
  the allocator unchanged while only busy tags are released (`tb/README.rst`).
- Weaknesses that the unit tests showed and that were left as they are: the
  group tables' self-test access in range comes from the top's bus register
  and no RTL assertion compares it with the collar's own range check (the
  slice's table clock and reset tests do); the valid and credit outputs clear
  at the first `clk` edge of an asynchronous `rst_n`, not at its fall; the
  gated registers keep stale data after a reset until their next load.
- The levels still differ in four settings of the shared clock tree, global
  route and ECO scripts (self-test select free in every repair at the top
  only, its port buffers held, its rows legalized before the first repair,
  and its larger ECO setup margin). The hand-off views were read back only
  by this project's timer.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the unit tests,
the sign-off command's lock, design, bench, mutant and coverage checks at both
levels, the partition's flow through global placement with its equivalence
check, the floorplan check and the early sign-off of both levels, and ends
with a line `ci: N passed, N failed`. The function checks of the two levels
run side by side with six jobs each, beside the unit tests and the layout
checks. On a fresh clone of commit `3a14552` with an empty HOME it passed
all 21 checks in 15 minutes 19 seconds, while the release run of revision
1.3 shared the machine.

| Target | What it does |
|---|---|
| `make synth` | synthesis of both levels |
| `make place-partition`, `make place-top` | floorplan, power grid, scan and placement |
| `make finish-partition`, `make finish-top` | clock tree, routing, ECO, fill and GDS of each level |
| `make views-partition`, `make views-top` | LEF abstract and Liberty views of each level, one session a corner |
| `make checks`, `make checks-final` | scan shift, reset X check and cell use on the placed and the final netlists |
| `make check-clock-partition`, `make check-clock-top` | insertion delay, skew and port registers at every corner |
| `make check-timing-flat` | flat timing of the slice in every mode at SS and FF |
| `make clock-trace` | clock arrival by tree branch, bank gate and partition in the flat session, the reference pins of the port budgets and of the hand-off constraints, and the port paths with their hold buffers (after `make handoff`) |
| `make check-ir-loads` | static drop of both levels at 1.25 times the worse of the two loads |
| `make ir-bump-origins`, `make ir-maps` | the top's drop at other bump positions, and its drop maps |
| `make check-floorplan` | floorplan and scan targets of the placed levels |
| `make handoff` | every hand-off view in `build/handoff/views`, with the constraints of each mode and corner written out and read back (`doc/integration.rst`) |
| `make check-handoff-signoff` | the hand-off constraints' worst slack against the slice's sign-off report |
| `make model` | the protocol models (needs the `rumur` package; outside CI) |
| `make signoff` | every level from a clean checkout to GDS, then sign-off and the checks above |

Each own check has a `-bad` target (`check-handoff-bad` for the hand-off constraints, or `check-floorplan-turned`,
`check-floorplan-turned-top`, `check-clock-broken`, `check-clock-top-broken`)
that runs it on a deliberately broken input and passes only when it fails.

The project needs the sign-off command `signoff`, OpenROAD, KLayout,
Verilator and Python 3, and the four tools of the flow named in
`tools/README.rst`, which also says which tool runs each step. Build results
go to `build/`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file |
| `sim/macros/` | behavioural models of the SRAM macros |
| `model/` | reference model and protocol models |
| `tb/` | the self-checking top-level testbench |
| `tests/` | unit tests, arithmetic vectors, scan and reset checks |
| `constraints/` | constraints of both levels by mode |
| `flow/` | floorplan, power grid, placement, clock tree, routing and ECO scripts |
| `tools/` | the synthesis script and the make include of the flow's tools |
| `signoff/` | sign-off configuration and limits of both levels |
| `doc/` | specification, interface, review table and integration notes |
| `runs/` | run table and run records |
