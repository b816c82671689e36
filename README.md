# Reduction slice

`reduce_slice` is the multicast-pull reduction slice of an AI scale-up switch,
built in ASAP7 for 1.0 GHz at the slow corner. **The slice is not signed
off.** Release 1.0 (see below) signs off the hardened partition
`reduce_partition` (SIGNOFF PASS), while the top `reduce_slice` ends SIGNOFF
OPEN on the static drop, which the sign-off command judges at the memories'
Liberty power, more than twice the specified memory load, and the project's
flat timing check misses capture at SS by 14.0 ps inside each partition.

A load-reduce request reads up to eight members of a group through the
crossbar, and the slice sums their 256-bit response flits element by element
in FP32 and returns one BF16 result flit. The slice is one top level with
seven SRAM macros and four copies of the partition, each with eight reorder
buffer macros and four element lanes.

![Routed slice: four partitions in a row, north and south strips](doc/images/reduce_slice_final.png)

## Release 1.0

Release 1.0 is commit `24cc66e`. `make signoff` ran once on a fresh clone of
it with an empty build folder and an empty HOME, in 96 minutes, and every
figure came out as in the table below (`runs/release-1.0.rst`).

| Item | Result |
|---|---|
| `reduce_partition` | SIGNOFF PASS (`signoff-p10`) |
| `reduce_slice` (top) | SIGNOFF OPEN, with only ir open (`signoff-t10`): the slice is not signed off |
| Scan shift through all 24 chains of the final netlists | pass, 41,861 bits compared at `scan_out`, 0 errors (`make check-scan-final`) |
| Self-test on the final netlist | `final/test=bist` passes from three random register states and from all ones, at both levels (sign-off's gate-level check) |
| Own checks | all pass but flat timing of capture at SS, -13.96 ps (`flat-t05`) |
| Hand-off views | 23 files from `make handoff`, listed in `doc/integration.rst`; constraints read back equal to the project's and within 7.9 ps of sign-off (`handoff-02`) |

Rows of `signoff/pending` at the release:

| Row | Figure | Cause |
|---|---|---|
| `reduce_slice:ir` (tool) | 3.51% VDD, 3.44% VSS at 269 mW, against the top's 2.0% | sign-off counts the 39 memories at their Liberty clock energy, 210 mW, against the specified 76 mW, and `power.macro_mw` can only add to it; at the specified load the own check `make check-ir-loads` passes: 15.53 and 15.17 mV against the top's 17.5 mV, and 2.55% and 2.50% with the partition against 3% |
| `duplicate` | `+test=duplicate` fails (outside the twelve signed-off runs) | a copy of a flit that arrives after the second release of its tag is summed; the hold that closes it lowers the rate below one result in four cycles, and the interface requires members never to answer a read twice |

## Targets and results

Figures come from the release run, `make signoff` on a fresh clone of commit
`24cc66e` with an empty build folder (`signoff-p10`, `signoff-t10`,
`flat-t05` and `handoff-02` in `runs/runs.csv`), and from the runs named in
the last column. Its final DEFs and the top's SPEF equal those of commit
`fe8e5b9` byte for byte, and it gave the same figures as the run there
(`signoff-p09`, `signoff-t09`). Later commits change documents and records,
let `make handoff` build both levels' final layouts itself (as `make signoff`
did before it in the release run), and write the layout pictures without
time stamps. A clean `make handoff` of commit `b83f08e` rebuilt the same
hand-off comparison in 3 min 50 s.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Result interval, sustained eight-member workload | 4 cycles | 3.998 cycles | testbench `+test=workload` |
| Last member's flit to result, no contention | 30 cycles | 24 cycles | testbench `+test=uncontended` |
| Memory self-test of all 39 macros | 20,000 cycles | 2,682 cycles | testbench `+test=bist` |
| Partition size (plan 26,000 cells) | 78,000 cells synthesized | 19,504 cells | `runs/synth-sizing.rst` |
| Top's own size (plan 16,000 cells) | 48,000 cells synthesized | 28,166 cells | top sign-off |
| Placed cells, fill, tap and decap cells apart (statement about 120,000) | estimate | partition 21,603, top 41,303, slice 127,715 | `make check-cells` |
| Partition setup and hold slack, all modes, SS and FF | 0 | +27.0 ps, +14.2 ps | partition sign-off, `runs/signoff.csv` |
| Top setup and hold slack, all modes, SS and FF | 0 | +90.0 ps, +13.6 ps | top sign-off, `runs/signoff.csv` |
| Flat setup and hold slack across the hierarchy | 0 | -14.0 ps (capture at SS, +15.3 ps in the other modes), +8.3 ps | `make check-timing-flat`, `flat-t05`, `runs/test-mode-reset.rst` |
| Insertion delay, slice | 595 ps | 439.3 ps at SS | `make check-clock-top` on the final layout |
| Skew, slice | 100 ps | 60.7 ps at SS | `make check-clock-top` on the final layout |
| Skew, partition | 80 ps | 26.1 ps at SS | `make check-clock-partition` on the final layout |
| Port registers from the mean arrival | 35 ps planned, 50 ps sign-off | partition 17.0 ps, top 20.1 ps | `check-clock-partition`, `check-clock-top` |
| Partition utilization | 54% | 54.7% placed, within 2 points | `make check-floorplan` |
| Top outline | 2:1, channels at most 12 um | 380.27 x 190.13 um, channels 11.77 um | `doc/plan.rst`, `runs/reduce_slice-second-pass.rst` |
| Static drop, top, at sign-off's load | 2.0% | 3.51% VDD, 3.44% VSS at 269 mW | top sign-off, `runs/reduce_slice-drop.rst` |
| Static drop, top's own share, 1.25 times the worse specified load | 17.5 mV (2.0% at the load) | 15.53 mV VDD, 15.17 mV VSS | `make check-ir-loads`, `runs/reduce_slice-drop.rst` |
| Static drop, both levels, 1.25 times the worse specified load | 3% | 2.55% VDD, 2.50% VSS | `make check-ir-loads`, `runs/ir-loads.rst` |
| Static drop, partition | 0.4% | 0.26% | partition sign-off |
| Scan chains | at most 24, longest within 10% of average | 24, longest 0.7% over | `make check-floorplan`, `make check-scan-final` |
| SLVT cells | at most 35% | 3.1% over the slice | `make check-cells` |
| Hold buffers | under 10% of cell area | 2.0% over the slice | `make check-cells` |
| Acceptance: scan shift through all 24 chains of the final netlists | pass | pass | `make check-scan-final` in the release run |
| Acceptance: memory self-test on the final netlist, from three random register states and from all ones | pass | pass at both levels | sign-off's gate-level item `final/test=bist`, `signoff-p10` and `signoff-t10` |
| Hand-off constraints read back alone, worst setup and hold of every mode at SS, TT and FF | project's figures; sign-off's within 20 ps | equal to the project's; sign-off's within 7.9 ps | `make handoff`, `make check-handoff-signoff`, `handoff-02`, `runs/handoff.rst` |

Power, drop and the timing of paths through the SRAMs rest on the SRAMs'
typical-only model and are estimates.

## Status

Closed:
- Specification (`doc/plan.rst`, `doc/interface.rst`, `doc/protocol.rst`),
  the review table (`doc/design_review.rst`) and the integration notes
  (`doc/integration.rst`).
- The whole RTL at full size with W = 3, the reference model and its
  arithmetic vectors, the self-checking testbench (twelve runs, coverage and
  mutant bars met at both levels) and the two protocol models.
- RTL freeze, from commit `3c77b4f`, with the outline derived again when the
  top's memories were stood upright (`doc/plan.rst`).
- Synthesis, equivalence, floorplans, power grids, scan, placement, clock
  trees, routing, extraction and GDS of both levels.
- The hand-off views of the slice from one target, `make handoff`: merged
  GDS, abstract, Liberty at SS, TT and FF, both netlists, both SPEFs, both
  chain files, and constraints of each mode and corner that source nothing.
  Read back alone, the constraints give the project's worst setup and hold in
  all twelve cases, and sign-off's within 7.9 ps (`runs/handoff.rst`).
  `doc/integration.rst` lists every view with its target and path, and gives
  the clock, reset, power, scan and self-test rules for the chip.
- The partition's full sign-off (SIGNOFF PASS) and the top's full sign-off
  with every check passed but the static drop. The release run of `make
  signoff` on a fresh clone of commit `24cc66e` with an empty build folder
  took 96 minutes, ran every own check and the hand-off, and matched the
  README (`runs/release-1.0.rst`).
- The top's static drop within its share: the top's own drop is 15.53 mV on
  VDD and 15.17 mV on VSS at 1.25 times the workload, against 17.5 mV, with
  the slice placed on a VDD bump at its origin, a rule for the chip in
  `doc/integration.rst`. The drop was read from its maps, four grid changes
  were built and judged, and the bump position was analysed at 32 positions,
  the worst of which misses 3% (`runs/reduce_slice-drop.rst`).
- The test program holds `rst_n` high and `trst_n` low in scan shift and
  capture (`doc/interface.rst`), and both modes are constrained to match
  (`runs/test-mode-reset.rst`).
- Blocks are placed on the routing tracks in the floorplan, the grid is built
  once, and the clock tree, global route and ECO stages run one script each
  for both levels (`runs/flow-steps.rst`).
- The project's own checks, each seen to fail on a bad input: scan shift
  through all 24 chains and the four-state reset check on the final
  netlists, flat timing of the slice in every mode at SS and FF, clock
  figures of both levels, static drop at both loads with each level's share,
  cell use, floorplan and scan targets. All pass but flat timing of capture.

Open (the first and third are rows in `signoff/pending`):
- `reduce_slice:ir`: sign-off counts each memory at the Liberty energy of
  its clock pins (5.4 mW a 1R1W memory, 210 mW for the 39), where the
  specification takes 2 mW (76 mW), and its `power.macro_mw` only adds to
  that. At its load of 269 mW the top drops 3.51% on VDD and 3.44% on VSS,
  over the top's share of 2.0%. The own check `make check-ir-loads` stands in
  at the specified loads, and passes both the top's share and the
  requirement of 3% with both levels added.
- Flat timing of capture at SS misses by 14.0 ps (`flat-t05`). With
  `trst_n` held at 0 the flat timer adds 27.7 ps for two inputs switching at
  once at one gate on each partition's path from `bist_address_q[0]` to a
  reorder buffer memory, and it leaves this out in func. Sign-off times the
  partition alone, without the top's case values, and passes the path at
  +27.0 ps. Which estimate holds is open (`runs/test-mode-reset.rst`).
- `duplicate`: a duplicated flit that arrives after the second release of
  its tag is summed (`runs/tag-reuse-hold.rst`). The interface requires
  members never to answer a read twice.
- Eight mutants survive (slice 28 of 30 and 17 of 20, partition 29 of 30
  and 18 of 20, over the bars). None of them shows at a port, and
  `tb/README.rst` gives the reason for each, so none has a test.
- The levels still differ in four settings of the shared clock tree, global
  route and ECO scripts: the self-test select free in every repair at the
  top only, its port buffers held, its rows legalized before the first
  repair, and its smaller ECO setup margin. They were kept so that both
  layouts came out as before. The stage scripts still open with the same
  few lines each, and the reorder buffer writes out its eight memory
  collars.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the unit tests,
the sign-off command's lock, design, bench, mutant and coverage checks at both
levels, the partition's flow through global placement with its equivalence
check, the floorplan check and the early sign-off of both levels, and ends
with a line `ci: N passed, N failed`. The function checks of the two levels
run side by side with six jobs each, beside the unit tests and the layout
checks. On a fresh clone of commit `50b0c09` with an empty HOME it passed
all 15 checks in 16 minutes 50 seconds (19 minutes 24 seconds at commit
`1d03284`, which first ran them side by side), against 49 minutes with the
function checks one after the other.

| Target | What it does |
|---|---|
| `make synth` | synthesis of both levels |
| `make place-partition`, `make place-top` | floorplan, power grid, scan and placement |
| `make finish-partition`, `make finish-top` | clock tree, routing, ECO, fill and GDS of each level |
| `make views-partition`, `make views-top` | LEF abstract and Liberty views of each level, one session a corner |
| `make checks`, `make checks-final` | scan shift, reset X check and cell use on the placed and the final netlists |
| `make check-clock-partition`, `make check-clock-top` | insertion delay, skew and port registers at every corner |
| `make check-timing-flat` | flat timing of the slice in every mode at SS and FF |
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
