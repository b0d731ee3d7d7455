# Ollerton ordered append unit

The ordered append unit (OAU) lets a GPU wave reserve space in an append buffer before its data exists, and writes the data that arrives later, in any order, to L2 as one contiguous stream in ticket order. This repository holds one unit at full size in ASAP7 at 1.35 GHz: the top level `oau` with one intake partition (`oau_intake`) and four copies of one slice partition (`oau_slice`), 66 register file macros in all.

![The routed top level on the routed partitions](runs/oau_route.png)

**Status: not signed off.** Every level is routed to GDS with no router violation, and `make handoff` gathers the hand-off views of every level. The RTL is frozen at commit 8cdcde2, and the partitions' port budgets measured on the routed top are written into their constraints (`doc/budgets.rst`). The top misses setup by 89.2 ps in the flow's report, and the slice misses sign-off's setup by 8.0 ps on two record inputs; these and every other miss stand in `signoff/pending` with their figures. The layout figures below come from run route-11 (every level rebuilt from synthesis at commit 8b53040; `runs/runs.csv` gives each run's commit) and sign-off's whole run of each level on it (signoff-2), and the bench and mutant figures from the same sign-off runs.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 740 ps at SS, 0.63 V, 100 C | slice +10.6 ps, intake +11.2 ps, top -89.2 ps (routed, extracted, functional mode, flow's report) | route-11 |
| Sign-off slack | 0 ps in every mode and corner | slice -8.0 ps setup on 2 record inputs, +3.8 ps hold; intake +19.0 ps setup, +11.2 ps hold; top -81.9 ps setup on 71 of 13,870 endpoints (TNS -1.74 ns), +5.0 ps hold | signoff-2 |
| Hold | 0 ps | slice +7.9 ps, intake +12.6 ps, top +9.1 ps (flow) | route-11 |
| Flat timing across both levels | met in all three modes | setup -88.2 ps (TNS -18.1 ns) in func and bist, +491.7 ps in shift; hold +11.3, +5.4 and +5.4 ps | flat-1 |
| Cells | about 290,000 as placed | 190,795 placed and routed (slice 18,280 in each of four copies, intake 82,476, top 35,199), 140,081 synthesized; `LANES` = 32, its largest value | route-11 |
| Macros | 66 | 66 | synth |
| Starting utilization | 62% slices, 57% intake | 61.8% (the slice widened to its macro row), 57.0% | route-11 |
| Die | rectangle 1.4:1 | 353.1 x 252.3 um | route-11 |
| Router violations | 0 | 0 at every level | route-11 |
| DRC and LVS | no class of error beyond a stock block's | no rule violation and LVS clean at every level | signoff-2 |
| Static IR drop | 1.0% a partition, 1.5% at the top, 2.5% a rail | slice 0.53%, intake 1.31% (VDD) and 1.38% (VSS); top 12.0% (VDD) and 8.9% (VSS) | signoff-2 |
| Port skew | sign-off's limit | slice 13.2 ps, intake 13.5 ps; top 38.2 ps at one register against 37.0 ps (sign-off); the top's L2 port registers lie 72 ps from the mean over both levels (timing-skew) | signoff-2 |
| Record beats and L2 lines per kcycle | 1000 each | 1000 and 1000 (contiguous stream, not line-aligned) | bench, test=workload |
| Reservation hit to response | 5 cycles | 4 | bench, test=workload |
| Last write to release on L2 | 12 cycles | 9 (11 for 32 tickets of 4 bytes in one line, record 0 last) | bench, test=workload, test=records |
| BIST of all 66 macros | 20,000 cycles | 3,589, all passing | bench, test=bist |
| Scan chains | 1,000 flops at most | 944 at most, 62 chains (8 in each slice, 22 in the intake, 8 of the top's own) | route-11, scan check |
| SLVT share | 25% at most | 0% at every level | timing-slvt |
| Functional register file paths | 30 ps setup slack | slice 10.3 ps at 2 read address pins, intake 283.5 ps | timing-macro |
| Equivalence of the layout netlists | proved | proved at every level | signoff-2, CI |
| Coverage | 90% of lines and branches | slice 98.1% and 97.3%; intake 99.3% and 98.3%; top 99.5% and 98.7% | signoff-2 |
| Mutants caught by the bench | 26 of 30, and 14 of 20 in control logic | slice 26 and 17; intake 30 and 18; top 27 and 17 | signoff-2 |

## Open

- The top misses setup (run signoff-2: -81.9 ps on 71 endpoints, TNS -1.74 ns; flat timing across both levels -88.2 ps). Its worst paths are the intake's descriptors into the descriptor queue, the shader inputs into the intake behind their hold cells, and the tail stage into the find-first. After routing the top's own registers reach their clock about 40 ps before the partitions' registers, while the trunk was balanced before routing (run record `runs/top_route.rst`).
- The top's scan enable tree breaks the slew limit at 23 flops of the west fill request stage (469.8 ps against 320 ps), since the top repairs slew only before routing; the repair on its global routes added 3,000 buffers in the channels and lost 500 ps.
- The slice misses sign-off's setup by 8.0 ps on two record inputs, where the flow reads +10.6 ps; the difference is not traced.
- The intake's static drop is 1.31% (VDD) and 1.38% (VSS) at its register files' clock buffer, against the partition's share of 1.0%.
- The top's static drop is 12.0% (VDD) and 8.9% (VSS) against its share of 1.5%, at the slices' supply pins; the same check passed on route-9, before the grid's via pitch change and the slices' new outline, and the cause is not traced.
- One register of the top is 38.2 ps from the mean clock against sign-off's 37.0 ps, and the top's L2 port registers lie 72 ps from the mean over both levels against our own check's 30 ps.
- Two read address pins of the slice's register files keep 10.3 ps of setup slack against the specification's 30 ps (own check, route-11).
- The partitions' budgets are frozen only where the partition keeps its slack (`doc/budgets.rst`); the intake's shader inputs and east-bound outputs and the slices' release data miss at the top's pins whatever the split.
- The slice's mutant score is 26 of 30 with its own unit bench and 23 of 30 by the top's bench alone; the three survivors in the BIST controller need a bench with a faulty register file model.
- The floorplan and scan check fails on route-11 in three items: the slices' scan enable tree reaches its flops through 2 to 6 buffer levels and the intake's through 2 to 8, most likely because the partitions' repairs now add repeaters on the tree's upper levels, which are no longer kept from them; and one slice register file (`u_bank1_col0`) has 44% of its input drivers on its pin side, where the check asks for half (72% in the run before the BIST copies' fence grew to ten rows; the cause is not traced). CI (`make ci` at commit 27cdd18) passed 21 of 22 steps and failed on this check.
- The register file has a typical Liberty view only, so every figure that rests on it (macro paths, the partitions' views) is an estimate.

## Layout of the repository

- `rtl/`: the SystemVerilog RTL, one module per file, and `rtl/models/` with the register file's simulation model.
- `tb/`: the self-checking top-level testbench. `model/`: the Python reference model and the Murphi protocol models. `tests/`: directed cases, unit tests of the partitions, the four-state reset check, the scan shift check and the floorplan check's bad cases.
- `constraints/`: the timing constraints of every level in the modes `func`, `bist` and `shift`.
- `flow/`: the layout flow, one script per stage (floorplan, scan, power grid, placement, clock tree, global and detailed route, ECO, final, views).
- `tools/`: synthesis, the stage runner and the simulator and equivalence commands; `tools/README.rst` names the tools and their versions.
- `signoff/`: the sign-off configuration of every level, the specification's limits and the pending list. `design.json` and `designs/` describe each level to the sign-off command (generated by `scripts/gen_designs.py`).
- `doc/`: the plan, the interface specification, the design review, the integration notes, the test map, the timing checks of our own (flat timing, port skew, SLVT share, register file paths) and the partitions' port budgets.
- `runs/`: the runs table and a record of every run that decided something.

## Building and testing

`make` synthesizes and lays out every level to GDS and writes every level's views; `make synth`, `make slice-final`, `make intake-final`, `make top-cts`, `make top-final`, `make views` and `make top-views` run parts of it, `make handoff` gathers each level's hand-off views (GDS, LEF, Liberty for each corner, netlist, SPEF and the constraints of every mode) in `build/handoff`, and `make signoff` rebuilds everything and runs the sign-off command and the project's own checks on every level. `make timing-checks` runs the project's own timing checks on the layouts as they stand (`doc/timing_checks.rst`). `make port-budgets` measures the partitions' port budgets against the routed top (`doc/budgets.rst`). `make model` runs the protocol models (it needs Debian's `rumur` package; at commit 8cdcde2 the four configurations passed, the largest with 12,561,115 states in 52 s, and each of the twelve broken variants failed on its own check). The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the sign-off command on the sources, bench, mutants and coverage of every level, the flow at full size, the equivalence check of every level's last netlist, the early sign-off of every placed level, sign-off's layout checks on every routed level, the floorplan and scan check, the four-state reset check and the scan shift check, and shows each of the project's own checks failing on its bad input.

The sign-off command `signoff` (installed on the machine) is the project's sign-off: `signoff run signoff/LEVEL.toml` for LEVEL in `oau_slice`, `oau_intake` and `oau`. Only SIGNOFF PASS at every level is signed off.
