# Reduction slice

`reduce_slice` is the multicast-pull reduction slice of an AI scale-up switch, built in ASAP7 for 1.0 GHz at the slow corner. A load-reduce request reads up to eight members of a group through the crossbar, and the slice sums their 256-bit response flits element by element in FP32 and returns one BF16 result flit. The top contains seven SRAM macros and four copies of the hardened partition `reduce_partition`, each with eight reorder buffer macros and four element lanes, in all 39 macros and about 120,000 placed cells. The specification is in `doc/plan.rst`, `doc/interface.rst` and `doc/protocol.rst`, the integration notes in `doc/integration.rst`.

![Final layout of the slice with its four partitions and 39 memories](doc/images/reduce_slice_final.png)

## Targets and results

The figures are those of release 1.3 until release 1.4 is recorded. They come from `make signoff` on a fresh clone of commit `3a14552` (`runs/release-1.3.rst`). The last column names the `runs/runs.csv` row or the own check's make target. Power, drop and timing through the SRAMs rest on their typical-only model and are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Result interval, eight-member workload | 4 cycles | 3.998 | `signoff-t17` |
| Last flit to result, uncontended | 30 cycles | 24 | `signoff-t17` |
| Self-test of all 39 macros | 20,000 cycles | 2,682 | `signoff-t17` |
| Partition cells synthesized (plan 26,000) | 78,000 | 19,211 | `signoff-p16` |
| Top's own cells synthesized (plan 16,000) | 48,000 | 27,492 | `signoff-t17` |
| Final cells, no fill, tap or decap | about 120,000 | partition 21,487, top 40,197, slice 126,145 | `check-cells` |
| Partition setup, hold, all modes, SS and FF | 0 | +27.2 ps, +9.2 ps | `signoff-p16`, `runs/signoff.csv` |
| Top setup, hold, same modes | 0 | +85.6 ps, +13.1 ps | `signoff-t17` |
| Flat setup (SS), hold (FF) | 0 | +16.82 ps, +12.90 ps | `flat-t11` |
| Slice insertion delay at SS | 595 ps | 430.1 ps | `check-clock-top` |
| Slice skew at SS | 60 ps | 42.4 ps (tree stage 47.9 ps) | `check-clock-top` |
| Top's own mean from the slice's | 5 ps | 1.0 ps SS, 2.4 ps FF, flat 3.7 and 3.6 ps | `check-clock-top`, `trace-t11` |
| Partition skew at SS | 80 ps | 45.1 ps | `check-clock-partition` |
| Port registers from the mean | 30 ps planned, 50 ps sign-off | partition 18.5 ps, top 13.3 ps (tree stage 26.8 ps) | `check-clock-partition`, `check-clock-top` |
| Partition utilization | 54%, within 2 points | 54.6% | `check-floorplan` |
| Top outline | 2:1, channels at most 12 um | 380.27 x 190.13 um, channels 11.77 um | `runs/reduce_slice-second-pass.rst` |
| Slice power at sign-off's load | none | 101.85 mW | `signoff-t17` |
| Drop at sign-off's load, top | 2.0% | 1.08% VDD, 0.75% VSS | `signoff-t17` |
| Drop at sign-off's load, partition | 0.4% | 0.12% VDD, 0.13% VSS | `signoff-p16` |
| Top's own drop, 1.25 times the worse specified load | 17.5 mV | 9.70 mV VDD, 9.49 mV VSS | `check-ir-loads` |
| Partition's own drop, same load | 3.5 mV | 1.08 mV VDD, 1.32 mV VSS | `check-ir-loads` |
| Both levels' drop, same load | 3% | 1.39% VDD, 1.36% VSS | `check-ir-loads` |
| Scan chains | at most 24, longest within 10% of average | 24, longest 0.7% over | `check-floorplan` |
| SLVT cells | 35% | 3.0% | `check-cells` |
| Hold buffers | 10% of cell area | 2.36% | `check-cells` |
| Scan shift, 24 chains, final netlists | pass | pass, 41,855 bits | `check-scan-final` |
| Self-test, final netlists | pass | pass at both levels | `signoff-p16`, `signoff-t17` |
| Hand-off constraints read back alone | project's slack, sign-off's within 20 ps | equal, sign-off's within 18.0 ps (setup), 1.1 ps (hold) | `handoff-05` |
| Standard-cell leakage at TT, partition | 40% below release 1.3 | — | release 1.4 |
| Standard-cell leakage at TT, top | 40% below release 1.3 | — | release 1.4 |

## Status

Closed:
- Specification and review table R1 to R21 (`doc/design_review.rst`).
- RTL with W = 3, reference model, vectors, testbench (twelve runs, coverage and mutant bars met) and protocol models. The testbench, reference and macro models and vectors are locked as at release 1.0.
- Clock gates on every memory port and on register banks (`runs/clock-gating.rst`, `runs/top-bank-gates.rst`, `tests/README.rst`).
- The top's tree balanced to the slice's mean (R21, `runs/port-budget-reference.rst`), the drop check's partition current (R19, `runs/ir-partition-draw.rst`), memory pins in the clock checks (`runs/clock-check-memory-pins.rst`) and the flat capture fix (`runs/flat-capture.rst`).
- Flow, sign-off and hand-off (`runs/handoff.rst`) of both levels, and the own checks, each seen to fail on a bad input.

Open (figures from `runs/release-1.3.rst` and `runs/port-budget-reference.rst`):
- The testbench miss `duplicate` (`signoff/pending`) sums a duplicated flit that arrives after the second release of its tag (`runs/tag-reuse-hold.rst`). Members must never answer a read twice.
- Mutants survive at both levels over the bars, none at a port (`tb/README.rst`).
- The slice's survivor 10 (bit 6 of free list entry 11 set on its hold path) changes a tag only on a release of a free tag with the list full, which the slice never makes. The tag tracker's unit test makes that release and catches it, and a proof bounds it (`tb/README.rst`).
- The lookup's hold buffer is ungated, since its registers lie in both strips.
- The partitions' registers land about 5 ps after the top's in flat timing, unseen by the tree stage's estimates.
- Sign-off's reference pins lie 5.4 to 6.9 ps ahead of the slice's mean, the hand-off files' 3.6 to 3.7 ps.
- The hold buffers on the tag and member inputs leave 45 ps of hold at FF and were not trimmed.
- The layout tool counts output budgets from the reference pin's early arrival and sign-off from its late one, so the top's own timing reads 18.0 ps below sign-off at SS and its ECO stage keeps 75 ps of setup in hand.
- Unit-test weaknesses: the group tables' self-test range has no RTL assertion against the collar's, valid and credit outputs clear at the first `clk` edge after `rst_n` falls, and gated registers hold stale data after a reset until loaded.
- Four clock tree, global route and ECO settings apply at the top only (free self-test select, held port buffers, early legalizing, larger ECO margin).
- Only this project's timer has read the hand-off views.

## Building, testing and sign-off

`make signoff` runs the flow of each level, partition first (`synth`, `place-*`, `finish-*`, `views-*`), then sign-off, the own checks, the hand-off and the clock trace. `make ci`, which `.ci/run` calls, runs the unit tests, sign-off's lock, design, bench, mutant and coverage items, the partition's flow to global placement with equivalence, the floorplan check and early sign-off. On a fresh clone of `3a14552` with an empty HOME it passed 21 of 21 in 15 min 19 s. `make bench` runs only sign-off's lock, design and bench.

The own checks are `checks`, `checks-final` (scan shift, reset and cell use) and the `check-*` targets. Each has a target (such as `check-ir-loads-bad`) that passes only when the check fails on a broken input. `make model` (protocol models, needs `rumur`) is outside CI.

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
