# Ollerton ordered append unit

The ordered append unit (OAU) lets a GPU wave reserve space in an append buffer before its data exists, and writes the data that arrives later, in any order, to L2 as one contiguous stream in ticket order. This repository holds one unit at full size in ASAP7 at 1.35 GHz: the top level `oau` with one intake partition (`oau_intake`) and four copies of one slice partition (`oau_slice`), 66 register file macros in all.

![The routed top level on the routed partitions](runs/oau_route.png)

**Status: release 1.0. The sign-off command gives SIGNOFF PASS at `oau_slice`, `oau_intake` and `oau` under the release bars.** Our own checks pass, with two items listed in `signoff/pending` and under Open below: 18 groups of the partitions' port budgets and the routed top's scan enable tree. These two are not closed, so the exit criteria are not met in full. The figures below come from the release run signoff-10, a clean `make signoff SIGNOFF_FLAGS=--release` at commit 41c0748 (`runs/release_1_0.rst`): every level built from an empty build folder to GDS, the sign-off command on every level under the release bars, then our own checks. Its routed DEFs are byte for byte those of a second clean build of commit 7a5349c, and the flow and RTL are those of runs signoff-6 and signoff-8, whose timing figures it repeats. The design RTL is frozen at commit 8cdcde2; later commits change only its comments and the register file's simulation model (stuck bits by plusarg).

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 740 ps at SS, 0.63 V, 100 C | setup slack at sign-off: slice +15.3 ps, intake +5.9 ps, top +15.5 ps in every mode | signoff-10 |
| Hold | 0 ps in every mode and corner | slice +5.5 ps, intake +6.4 ps, top +6.3 ps | signoff-10 |
| Flat timing across both levels | met in all three modes at both corners | setup +15.5 ps (func and bist, slow), +175.4 ps (fast); hold +6.3 ps (func), +5.5 ps (bist and shift), at the fast corner | signoff-10, timing-flat |
| Cells | about 290,000 as placed | 209,727 placed and routed (slice 21,075 in each of four copies, intake 85,330, top 40,097, the flow's final reports); 140,516 cells synthesized; `LANES` = 32, its largest value | route-13 (same flow and RTL) |
| Macros | 66 | 66 | synthesis |
| Outline | slice 11,800, intake 20,300, top 89,100 um2 | 11,781, 20,288, 89,080 um2 | signoff-10 |
| Starting utilization | 62% slices, 57% intake | 61.8% (the slice widened to its macro row), 56.9% | floorplan check |
| Die | rectangle 1.4:1 | 353.1 x 252.3 um | signoff-10 |
| Router violations | 0 | 0 at every level | signoff-10 |
| DRC and LVS | no class of error beyond a stock block's | no rule violation and LVS clean at every level | signoff-10 |
| Static IR drop | 1.0% a partition, 1.5% at the top, 2.5% a rail | slice 0.55% (VDD) and 0.53% (VSS), intake 0.61% and 0.65%, top 0.55% and 0.48%; the sum per rail at most 1.10% at a slice and 1.16% at the intake | signoff-10 |
| Port skew | sign-off's limit, and the same across both levels by our own check | sign-off at the slow corner: slice 18.3 ps, intake 12.1 ps, top 19.8 ps, against 37.0 ps; our own check across both levels: `clk` 23.8 ps against 37.0 ps, `ring_clk` 26.4 ps against 200 ps | signoff-10, timing-skew |
| Clock slew | 60 ps at the typical corner | slice 26.1 ps, intake 30.3 ps, top 24.5 ps | signoff-10 |
| Record beats and L2 lines per kcycle | 1000 each | 1000 and 1000 (contiguous stream, not line-aligned) | bench, test=workload |
| Reservation hit to response | 5 cycles | 4 | bench, test=workload |
| Last write to release on L2 | 12 cycles | 9 (11 for 32 tickets of 4 bytes in one line, record 0 last) | bench, test=workload, test=records |
| BIST of all 66 macros | 20,000 cycles | 3,589, all passing; against stuck bits in a slice and the intake, exactly the faulty macros fail, on the RTL and on the final netlists | bench, bist-fault |
| Scan chains | 1,000 flops at most | 943 at most, 62 chains, each flushed on the placed netlists in `make signoff` and on the final netlists by hand after it | scan check, signoff-10 |
| SLVT share | 25% at most | 0% at every level | timing-slvt |
| Functional register file paths | 30 ps setup slack | slice 91.5 ps, intake 224.0 ps | timing-macro |
| Port budgets | written for every group, met on both sides | written for every group; in 18 groups the top takes more than the budget, listed after three attempts | budgets-3 to budgets-5 |
| Equivalence of the layout netlists | proved | proved at every level | signoff-10 |
| Coverage | 90% of lines and branches | slice 97.2% and 96.6% (its own testbench), intake 99.3% and 98.3%, top 99.5% and 98.7% | signoff-10 |
| Mutants caught by the bench | 26 of 30, and 14 of 20 in control logic | slice 26 and 18 (its own testbench), intake 30 and 18, top 27 and 17 | signoff-10 |

## What closed in this round

- The slice level is judged by its own testbench, which drives the slice's ports directly with traffic and resets that the top never makes, and BIST runs with stuck bits on both ports and values. It catches 26 of the slice's 30 mutants and 18 of 20 in control logic, where the top-level testbench caught 23, so the slice passes at a release (the verification plan, section Slice testbench). The top-level testbench still judges the whole design at the top.
- BIST against a faulty macro, on the RTL and in gate-level simulation of every level (`runs/bist_fault.rst`).
- The top's static drop, clock slew and setup at sign-off, from the top's own mesh, its tree buffers at their loads and extraction in the flow (`runs/top_mesh.rst`, `runs/top_setup_gap.rst`, `runs/route_13.rst`).
- The floorplan and scan check holds the routed scan enable tree of every level as well as the placed one.

## Open

- Port budgets: the top takes more than the written budget in 18 groups, although every pin keeps slack at the top and every partition keeps its own slack. The top times each partition through the view of its own layout, not through its budget. Holding the top's side in its flow (budgets-4) and a hold budget with a new ring split (budgets-5) closed up to eight groups each but cost the top 9 ps of setup, and were taken back (`doc/budgets.rst`).
- The routed top's scan enable tree: the repair on the global routes leaves its flops 7 to 31 buffers from the port. A tree balanced through routing (se-2, 8 levels at every flop) passed sign-off's slack but missed our flat timing by 7.3 ps, through a hold buffer the top put on `rsv_rsp_ready`, and was taken back (`runs/scan_enable_tree.rst`). The miss is listed.
- CI time: CI passes 29 of 29 steps from a fresh clone of `v1.0` in 110 minutes (ci-time-2), against an aim of about 30 (`runs/ci_time.rst`). The compile of the top-level testbench set it, and since ci-time-3 it takes under a minute at each level in place of about half an hour. CI as a whole has not been timed since.
- In signoff-10, `make signoff`'s scan shift check read the placed netlists, and we flushed the final netlists by hand with the same script afterwards (all chains pass). Since commit e6c0606 the check reads the final netlists, which no whole `make signoff` has run yet.
- The register file has a typical Liberty view only, so every figure that rests on it (macro paths, the partitions' views, power and drop) is an estimate.

## Layout of the repository

- `rtl/`: the SystemVerilog RTL, one module per file, and `rtl/models/` with the register file's simulation model.
- `tb/`: the self-checking top-level testbench. `model/`: the Python reference model and the Murphi protocol models. `tests/`: directed cases, unit tests of the partitions (the slice's is the slice level's sign-off testbench), the four-state reset check, the scan shift check, BIST against faulty macros, and the bad cases of the floorplan, test map, hand-off and keep-out checks.
- `constraints/`: the timing constraints of every level in the modes `func`, `bist` and `shift`.
- `flow/`: the layout flow, one script per stage (floorplan, scan, power grid, placement, clock tree, global and detailed route, ECO, final, views).
- `tools/`: synthesis, the stage runner and the simulator and equivalence commands; `tools/README.rst` names the tools and their versions.
- `signoff/`: the sign-off configuration of every level, the specification's limits and the pending list. `design.json` and `designs/` describe each level to the sign-off command (generated by `scripts/gen_designs.py`).
- `doc/`: the plan, the interface specification, the design review, the verification plan, the integration notes, the test map, the timing checks of our own (flat timing, port skew, SLVT share, register file paths) and the partitions' port budgets.
- `runs/`: the runs table, the sign-off record and a record of every run that decided something.

## Building and testing

`make` synthesizes and lays out every level to GDS and writes every level's views. `make synth`, `make slice-final`, `make intake-final`, `make top-cts`, `make top-final`, `make views` and `make top-views` run parts of it. `make handoff` gathers each level's hand-off views (GDS, LEF, Liberty for each corner, netlist, SPEF and the constraints of every mode), the port budgets, the test map and the integration notes in `build/handoff`, and fails where a file is missing or empty. `make signoff` rebuilds everything and runs the sign-off command and the project's own checks on every level (`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`, `--release` applies the release bars). `make timing-checks` runs the project's own timing checks on the layouts as they stand (`doc/timing_checks.rst`), `make port-budgets` measures the partitions' port budgets against the routed top (`doc/budgets.rst`), and `make bist-fault` and `make bist-fault-gates` run BIST against faulty macros. `make model` runs the protocol models (it needs Debian's `rumur` package). The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the sign-off command on the sources, bench, mutants and coverage of every level beside the flow at full size, the equivalence check of every level's last netlist, the early sign-off of every placed level, sign-off's layout checks on every routed level, the floorplan and scan check, the four-state reset check, the scan shift check and BIST against faulty macros, checks the committed test map against the routed netlists, and shows each of the project's own checks failing on its bad input.

The sign-off command `signoff` (installed on the machine) is the project's sign-off: `signoff run signoff/LEVEL.toml` for LEVEL in `oau_slice`, `oau_intake` and `oau`. Only SIGNOFF PASS at every level is signed off. The tools that build the design are named in `tools/README.rst`.
