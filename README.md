# Reduction slice

`reduce_slice` is the multicast-pull reduction slice of an AI scale-up switch.
A load-reduce request reads up to eight members of a group through the
crossbar, and the slice sums their 256-bit response flits element by element
in FP32 and returns one BF16 result flit. It is built in ASAP7 for 1.0 GHz at
the slow corner, as one top level with seven SRAM macros and four copies of
the hardened partition `reduce_partition`, each with eight reorder buffer
macros and four element lanes.

![Placed slice: four partitions in a row, north and south strips](doc/images/reduce_slice_place.png)

The design is **not signed off**. The function, the floorplan and placement of
both levels, and the partition's layout through routing are in place; the
top's clock tree, routing and the full sign-off runs are open (see Status).

## Targets and results

Figures come from commit `aaeb8e4` unless a row names another run.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Result interval, sustained eight-member workload | 4 cycles | 3.998 cycles | testbench `+test=workload` |
| Last member's flit to result, no contention | 30 cycles | 24 cycles | testbench `+test=uncontended` |
| Memory self-test of all 39 macros | 20,000 cycles | 2,682 cycles | testbench `+test=bist` |
| Partition size (plan 26,000 cells) | 78,000 cells synthesized | 19,504 cells | `runs/synth-sizing.rst` |
| Top's own size (plan 16,000 cells) | 48,000 cells synthesized | 28,132 cells | `runs/synth-sizing.rst` |
| Placed setup slack at SS, partition | no worse than -50 ps | +41.7 ps | run `place-p06`, `runs/runs.csv` |
| Placed setup slack at SS, top | no worse than -50 ps | +57.1 ps | run `place-t07`, `runs/runs.csv` |
| Partition utilization | 54% | 53.9% at floorplan | `runs/partition-floorplan.rst` |
| Top outline | 2:1, channels at most 12 um | 368.4 x 184.2 um, channels 11.99 um | `runs/top-floorplan.rst` |
| Static drop, top (estimate) | 2.0% | 1.08% VDD, 0.70% VSS | `runs/ir-estimate.rst` |
| Static drop, partition (estimate) | 0.4% | 0.26% VDD, 0.29% VSS | `runs/ir-estimate.rst` |
| Scan chains | at most 24, longest within 10% of average | 24, longest 0.7% over | `make check-scan-top` |
| SLVT cells | at most 35% | 3.0% over the slice | `make check-cells` |
| Hold buffers | under 10% of cell area | 2.3% in the partition; top not yet built | `make check-cells` |
| Insertion delay, skew | 595 ps, 100 ps (80 ps in a partition) | partition only, see `runs/` | `make check-clock-partition` |

The drop figures are estimates from the first floorplan with an assumed
logic activity, and every figure that involves the SRAMs rests on their
typical-only model.

## Status

Closed:
- Specification (`doc/plan.rst`, `doc/interface.rst`, `doc/protocol.rst`) and
  the review table (`doc/design_review.rst`).
- The whole RTL at full size, with the reference model, its arithmetic
  vectors, the self-checking testbench (twelve runs) and the protocol models.
- Synthesis and equivalence of both levels, the floorplans and placement of
  both levels, scan insertion and stitching, the early static drop estimate.

Open:
- The top's clock tree, routing and GDS, the hand-off views of the top, and
  the full sign-off at both levels (`make signoff`). The items that fail are
  listed in `signoff/pending` as runs record them.
- The mutant bar at the partition level: 25 of 30 mutants caught against 26
  (the survivors are rounding corners of the adders), see `tb/pending`.
- Coverage has not been measured yet.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the unit tests,
the sign-off command's lock, design, bench and mutant checks at both levels,
the partition's flow through global placement with its equivalence check, the
floorplan check and the early sign-off of both levels, and ends with a line
`ci: N passed, N failed`.

| Target | What it does |
|---|---|
| `make synth` | synthesis of both levels |
| `make place-partition`, `make place-top` | floorplan, power grid, scan and placement |
| `make cts-partition`, `make route-partition`, `make finish-partition` | clock tree, routing and GDS of the partition |
| `make checks` | the project's own checks (scan shift, reset X check, cell use) |
| `make check-floorplan` | floorplan and scan targets of the placed levels |
| `make model` | the protocol models (needs the `rumur` package; outside CI) |
| `make signoff` | every level from a clean checkout to GDS, then sign-off |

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
