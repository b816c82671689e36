# Reduction slice

`reduce_slice` is the multicast-pull reduction slice of an AI scale-up switch.
A load-reduce request reads up to eight members of a group through the
crossbar, and the slice sums their 256-bit response flits element by element
in FP32 and returns one BF16 result flit. It is built in ASAP7 for 1.0 GHz at
the slow corner, as one top level with seven SRAM macros and four copies of
the hardened partition `reduce_partition`, each with eight reorder buffer
macros and four element lanes.

![Routed slice: four partitions in a row, north and south strips](doc/images/reduce_slice_final.png)

The partition is **signed off**: `signoff run signoff/reduce_partition.toml`
gave SIGNOFF PASS on the layout of commit `c083c58`, with every check in
every mode and corner passed or not applicable. The slice as a whole is
**not signed off**: the top reaches GDS, but its routing is not clean at the
pins of its seven memories (see Status).

## Targets and results

Figures come from the runs named in the last column, on commits `c083c58`
to `c5817a0`.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Result interval, sustained eight-member workload | 4 cycles | 3.998 cycles | testbench `+test=workload` |
| Last member's flit to result, no contention | 30 cycles | 24 cycles | testbench `+test=uncontended` |
| Memory self-test of all 39 macros | 20,000 cycles | 2,682 cycles | testbench `+test=bist` |
| Partition size (plan 26,000 cells) | 78,000 cells synthesized | 19,504 cells | `runs/synth-sizing.rst` |
| Top's own size (plan 16,000 cells) | 48,000 cells synthesized | 28,132 cells | `runs/synth-sizing.rst` |
| Partition setup and hold slack, all modes, SS and FF | 0 | +51.3 ps, +13.8 ps | partition sign-off, `runs/signoff.csv` |
| Top setup and hold slack on the routed top | 0 | +47.5 ps, +9.1 ps | `signoff-t04`, `runs/reduce_slice-first-pass.rst` |
| Insertion delay, slice | 595 ps | 489 ps at SS (estimated wires) | `cts-t03`, `make check-clock-top` |
| Skew, slice | 100 ps | 75.6 ps estimated, 88.3 ps routed (top registers) | `cts-t03`, `signoff-t04` |
| Skew, partition | 80 ps | 23.0 ps at SS | `make check-clock-partition` |
| Port registers from the mean arrival | 35 ps planned, 50 ps sign-off | partition 11.7 ps, top 36.6 ps | `check-clock-partition`, `signoff-t04` |
| Partition utilization | 54% | 53.9% at floorplan | `runs/partition-floorplan.rst` |
| Top outline | 2:1, channels at most 12 um | 368.4 x 184.2 um, channels 11.99 um | `runs/top-floorplan.rst` |
| Static drop, top | 2.0% | 1.88% | `signoff-t01` with the bumps as sources |
| Static drop, partition | 0.4% | 0.29% VDD, 0.33% VSS | partition sign-off |
| Scan chains | at most 24, longest within 10% of average | 24, longest 0.7% over | `make check-scan-top` |
| SLVT cells | at most 35% | 3.0% over the slice | `make check-cells` |
| Hold buffers | under 10% of cell area | 2.3% in the partition | `make check-cells` |

Power, drop and the timing of paths through the SRAMs rest on the SRAMs'
typical-only model and are estimates.

## Status

Closed:
- Specification (`doc/plan.rst`, `doc/interface.rst`, `doc/protocol.rst`),
  the review table (`doc/design_review.rst`) and the integration notes.
- The whole RTL at full size with W = 3, the reference model and its
  arithmetic vectors, the self-checking testbench (twelve runs, coverage and
  mutant bars met at both levels) and the two protocol models.
- Synthesis and equivalence of both levels, floorplans, power grids, scan,
  placement, clock trees, routing and GDS of both levels.
- The partition's full sign-off (SIGNOFF PASS).
- RTL freeze, from commit `3c77b4f` (`doc/plan.rst`).
- The project's own checks: scan shift through every chain, the four-state
  reset check, cell use, clock figures, floorplan and scan targets.

Open (rows in `signoff/pending`):
- The top's routing, LVS and DRC: the memories of the south strip are turned
  on their side to fit its 23.76 um, and the router cannot enter their pin
  rows (about 5,700 markers, 14 shorts). The strip must be made tall enough
  for upright memories. The top's grid also breaks M6.W.2 at its M5 to M8 via
  stacks.
- Extraction, flat timing and the clock check on the final top, which wait
  for a clean route.
- A duplicated flit that arrives after the second release of its tag is
  summed (`runs/tag-reuse-hold.rst`). The interface requires members never to
  answer a read twice.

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
