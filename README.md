# Reduction slice

`reduce_slice` is the multicast-pull reduction slice of an AI scale-up switch, built in ASAP7 for 1.0 GHz at the slow corner. A load-reduce request reads up to eight members of a group through the crossbar, and the slice sums their 256-bit response flits element by element in FP32 and returns one BF16 result flit. The top holds seven SRAM macros and four copies of the hardened partition `reduce_partition`, each with eight reorder buffer macros, in all 39 macros and about 120,000 placed cells. See `doc/plan.rst`, `doc/interface.rst`, `doc/protocol.rst` and `doc/integration.rst`.

![Final layout of the slice with its four partitions and 39 memories](doc/images/reduce_slice_final.png)

## Targets and results

The figures are those of release 1.5, from `make signoff` on a fresh clone of commit `ca33f9c` (`runs/release-1.5.rst`). Its top was laid out again with the test access port mended, and both levels were recovered for leakage (`runs/leakage-recovery.rst`). The partition's layouts are release 1.4's byte for byte. The last column names the `runs/runs.csv` row or the own check. Power, drop and timing through the SRAMs rest on their typical-only model.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Result interval, eight-member workload | 4 cycles | 3.998 | `signoff-t19` |
| Last flit to result, uncontended | 30 cycles | 24 | `signoff-t19` |
| Self-test of all 39 macros | 20,000 cycles | 2,682 | `signoff-t19` |
| Cells synthesized, partition and top's own | 78,000 and 48,000 | 19,211 and 27,424 | `signoff-p18`, `signoff-t19` |
| Final cells, no fill, tap or decap | about 120,000 | partition 21,487, top 39,920, slice 125,868 | `check-cells` |
| Standard-cell leakage at TT, partition | 40% below release 1.3 | 5.316 uW, 45.1% below 9.675 uW | `signoff-p18` |
| Standard-cell leakage at TT, top | 40% below release 1.3 | 9.433 uW, 73.6% below 35.716 uW | `signoff-t19` |
| Cells moved, nets rerouted by the recovery | 0 | 0, 0 (1,559 and 3,630 resized) | `signoff-p18`, `signoff-t19` |
| Partition setup, hold, all modes, SS and FF | 27.2 ps, 9.2 ps (release 1.3) | +27.8 ps, +9.2 ps | `signoff-p18` |
| Top setup, hold, same modes | 30 ps after the recovery, 0 ps | +34.0 ps, +12.18 ps | `signoff-t19` |
| Flat setup (SS), hold (FF) | 0 ps | +17.44 ps, +12.44 ps | `flat-t13` |
| Slice insertion delay at SS | 595 ps | 440.0 ps | `check-clock-top`, final part by hand |
| Slice skew at SS | 60 ps | 54.4 ps, tree stage 67.7 ps (over) | `check-clock-top`, final part by hand |
| Top's own mean from the slice's | 5 ps | 0.0 ps SS, 2.1 ps FF, tree stage 5.6 ps (over), flat hand-off reference pins 2.4 to 3.2 ps ahead | `check-clock-top`, `trace-t13` |
| Partition skew at SS | 80 ps | 45.1 ps | `check-clock-partition` |
| Port registers from the mean | 30 ps planned, 50 ps sign-off | partition 18.5 ps, top 14.6 ps (tree stage 28.9 ps) | `check-clock-partition`, `check-clock-top` |
| Partition utilization, top outline | 54% within 2 points, 2:1 | 54.6%, 380.27 x 190.13 um | `check-floorplan`, `runs/reduce_slice-second-pass.rst` |
| Slice power at sign-off's load | none | 101.26 mW | `signoff-t19` |
| Drop at sign-off's load, top, worst sampled bump position | 2.0% | 1.08% VDD, 0.81% VSS | `signoff-t19` |
| Drop at sign-off's load, partition | 0.4% | 0.12% VDD, 0.12% VSS | `signoff-p18` |
| Top's own drop, 1.25 times the worse specified load, worst of 32 bump positions | 17.5 mV | 14.32 mV VDD, 14.57 mV VSS | `check-ir-loads` |
| Partition's own drop, same load, any position | 3.5 mV | 1.08 mV VDD, 1.29 mV VSS | `check-ir-loads` |
| Both levels' drop, same load, worst of 32 bump positions | 3% | 2.05% VDD, 2.08% VSS | `check-ir-loads` |
| Scan chains | at most 24, longest within 10% of average | 24, longest 0.7% over | `check-floorplan` |
| SLVT cells | 35% | 0.6% | `check-cells` |
| Hold buffers | 10% of cell area | 2.14% | `check-cells` |
| Scan shift, 24 chains, final netlists | pass | pass, 41,855 bits | `check-scan-final` |
| Self-test, final netlists | pass | pass at both levels | `signoff-p18`, `signoff-t19` |
| Hand-off constraints read back alone | project's slack, sign-off's within 20 ps | equal, sign-off's within 6.0 ps (setup), 0.5 ps (hold) | `handoff-07` |

## Status

Closed:
- Specification and review table R1 to R21 (`doc/design_review.rst`).
- RTL with W = 3, reference model, vectors, testbench (twelve runs, coverage and mutant bars met) and protocol models. The testbench, reference and macro models and vectors are locked as at release 1.0.
- Clock gates on every memory port and on register banks (`runs/clock-gating.rst`, `runs/top-bank-gates.rst`, `tests/README.rst`).
- The top's tree balanced to the slice's mean (R21, `runs/port-budget-reference.rst`), the drop check's partition current (R19, `runs/ir-partition-draw.rst`), memory pins in the clock checks (`runs/clock-check-memory-pins.rst`) and the flat capture fix (`runs/flat-capture.rst`).
- Flow, sign-off and hand-off (`runs/handoff.rst`) of both levels, and the own checks, each seen to fail on a bad input.
- Leakage recovery on the routed layouts of both levels, signed off with the start layout frozen (`runs/leakage-recovery.rst`).
- The test access port updates its instruction register and the self-test start on the falling edge of `tck`, so a start with `tck` stopped runs and one during the core's reset is ignored, and a BIST_STATUS capture around `rst_n` reads the last completed run or done 0 with every flag 1 (`runs/self-test-start-status.rst`, unit tests `unit/tap` and `unit/bist`).
- The drop at 1.25 times the worse load is judged at 32 positions of the bump grid, one period in steps of 12.5 um, in `make signoff`, and sign-off's drop check feeds the top at the worst of them (`runs/reduce_slice-drop.rst`).

Open (`runs/release-1.5.rst`, `runs/leakage-recovery.rst`, `runs/reduce_slice-drop.rst`):
- The testbench miss `duplicate` (`signoff/pending`): a duplicated flit after the second release of its tag is summed (`runs/tag-reuse-hold.rst`). Members must never answer a read twice.
- The top's clock tree misses the clock check at the tree stage, before routing (`check-clock-top` in `signoff/pending`): skew 67.7 ps at SS against 60 ps, and the top's mean 5.6 ps from the slice's against 5 ps. The check stops there, so `make signoff` of release 1.5 ended with exit 2. Its final part, run by hand on the release build, passes (54.4 ps, 0.0 ps). The cause was not traced.
- The drop between the sampled bump positions (`ir-positions` in `signoff/pending`). On the layouts of release 1.4 the top's own drop reached 19.03 mV on VSS with a VDD bump 49.5 um east and 40.5 um north of the origin, over its share of 17.5 mV (2.72% of the supply, within 3%). The bump model leaves out a pad whose centre lies just off the die. A model that feeds the straps under every pad overlapping the die, tried on the layouts of release 1.5 and not yet in the flow, gave at most 15.59 mV over 163 positions, every edge crossing included. The slice keeps the rule of a VDD bump on its origin (`doc/integration.rst`), under which the figures above hold.
- Mutants survive at both levels over the bars, none at a port (`tb/README.rst`). Survivor 10 needs a release of a free tag, which the slice never makes; the tracker's unit test catches it and a proof bounds it.
- The recovery's session reads the top's long paths with about 10 ps more slack than sign-off, and takes its port budgets from another reference pin, so the top keeps 40 ps there.
- The partition's worst hold is +9.206 ps against release 1.3's +9.245 ps, moved by the swapped registers' clock pins.
- The leakage at SS is the project's own session's. The memories have no SS view.
- The lookup's hold buffer is ungated. The partitions' registers land about 5 ps after the top's in flat timing. Sign-off's reference pins lie 5.4 to 6.9 ps ahead of the slice's mean (release 1.3).
- The tag and member input hold buffers leave 45 ps of hold at FF and were not trimmed.
- Unit-test weaknesses and the top-only settings listed in `runs/release-1.5.rst` and `runs/release-1.4.rst`. Only this project's timer has read the hand-off views.
- Sign-off's Yosys stopped once with a segmentation fault reading the slice's RTL for mutants, in a CI trial of `2691089`, and passed in 25 runs by hand and the CI trials since.

## Building, testing and sign-off

`make signoff` runs the flow of each level, partition first (`synth`, `place-*`, `finish-*`, `views-*`), then the leakage recovery of both (`leakage`, into `build/leakage`), sign-off of the recovered layouts (`signoff/*_leakage.toml`), the own checks on them, the hand-off, the clock trace and the leakage table. `make signoff-partition signoff-top` judge the layouts before the recovery. `make ci`, which `.ci/run` calls, runs the unit tests, sign-off's lock, design, bench, mutant and coverage items, the partition's flow to global placement with equivalence, the floorplan check and early sign-off. On a fresh clone of `ca33f9c` with an empty HOME it passed 21 of 21 in 29 min 47 s, beside the release run. `make bench` runs only sign-off's lock, design and bench.

The own checks are `checks`, `checks-final` and the `check-*` targets, each with a target (such as `check-ir-loads-bad`) that passes only when it fails on a broken input. `make model` (needs `rumur`) is outside CI.

## Tools

The project needs the sign-off command `signoff`, OpenROAD, KLayout, Verilator and Python 3. `tools/README.rst` lists the tools for synthesis, layout, simulation and equivalence, their versions and the step each runs.

## Releases

Each release is one `make signoff` on a fresh clone of its commit.

| Release | Commit | Partition sign-off | Top sign-off | Own checks | Record |
|---|---|---|---|---|---|
| 1.0 | `24cc66e` | PASS (`signoff-p10`) | OPEN, drop 3.51% VDD (`signoff-t10`) | flat capture -13.96 ps (`flat-t05`) | `runs/release-1.0.rst` |
| 1.1 | `2516574` | PASS (`signoff-p12`) | PASS (`signoff-t12`) | top's drop share 18.08 mV | `runs/release-1.1.rst` |
| 1.2 | `f13ee6d` | PASS (`signoff-p15`) | PASS (`signoff-t15`) | flat setup -18.50 ps (`flat-t09`) | `runs/release-1.2.rst` |
| 1.3 | `3a14552` | PASS (`signoff-p16`) | PASS (`signoff-t17`) | all pass | `runs/release-1.3.rst` |
| 1.4 | `0e3b11c` | PASS (`signoff-p17`) | PASS (`signoff-t18`) | all pass | `runs/release-1.4.rst` |
| 1.5 | `ca33f9c` | PASS (`signoff-p18`) | PASS (`signoff-t19`) | tree-stage clock check over (`check-clock-top`) | `runs/release-1.5.rst` |
