# Ollerton ordered append unit

The ordered append unit (OAU) lets a GPU wave reserve space in an append buffer before its data exists, and writes the data that arrives later, in any order, to L2 as one contiguous stream in ticket order. This repository holds one unit at full size in ASAP7 at 1.35 GHz: the top level `oau` with one intake partition (`oau_intake`) and four copies of one slice partition (`oau_slice`), 66 register file macros in all.

![The routed top level on the routed partitions](runs/oau_route.png)

**Status: the sign-off command gives SIGNOFF PASS at `oau_slice`, `oau_intake` and `oau` from one clean `make signoff` (run signoff-11, commit e1d6eaf, `runs/signoff_11.rst`), and our own checks pass.** One item stays listed in `signoff/pending` and under Open below: 17 groups of the partitions' port budgets, after three attempts. Signoff-11 built every level from an empty build folder to GDS, ran the sign-off command on every level with `--record` (which renews `runs/signoff.csv`), then our own checks. Release 1.0 (tag `v1.0`, run signoff-10, `runs/release_1_0.rst`) passed the release bars at commit 41c0748; since then the top's scan enable trunk is built again on the global routes (se-3) and the top-level testbench compiles in under a minute (ci-time-3). The release bars, applied to signoff-11's build one level at a time (release-2), pass at all three levels. The design RTL is frozen at commit 8cdcde2; later commits change only its comments and the register file's simulation model (stuck bits by plusarg).

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 740 ps at SS, 0.63 V, 100 C | setup slack at sign-off: slice +15.3 ps, intake +5.9 ps, top +7.5 ps in every mode | signoff-11 |
| Hold | 0 ps in every mode and corner | slice +5.5 ps, intake +6.4 ps, top +6.9 ps | signoff-11 |
| Flat timing across both levels | met in all three modes at both corners | setup +7.5 ps (func and bist, slow), +175.7 ps (fast); hold +6.9 ps (func), +5.5 ps (bist and shift), at the fast corner | signoff-11, timing-flat |
| Cells | about 290,000 as placed | 209,543 placed and routed (slice 21,075 in each of four copies, intake 85,330, top 39,913, the flow's final reports); 140,516 cells synthesized; `LANES` = 32, its largest value | route-13 partitions, se-3 top |
| Macros | 66 | 66 | synthesis |
| Outline | slice 11,800, intake 20,300, top 89,100 um2 | 11,781, 20,288, 89,080 um2 | signoff-11 |
| Starting utilization | 62% slices, 57% intake | 61.8% (the slice widened to its macro row), 56.9% | floorplan check |
| Die | rectangle 1.4:1 | 353.1 x 252.3 um | signoff-11 |
| Router violations | 0 | 0 at every level | signoff-11 |
| DRC and LVS | no class of error beyond a stock block's | no rule violation and LVS clean at every level | signoff-11 |
| Static IR drop | 1.0% a partition, 1.5% at the top, 2.5% a rail | slice 0.55% (VDD) and 0.53% (VSS), intake 0.61% and 0.65%, top 0.55% and 0.48%; the sum per rail at most 1.10% at a slice and 1.16% at the intake | signoff-11 |
| Port skew | sign-off's limit, and the same across both levels by our own check | sign-off at the slow corner: slice 18.3 ps, intake 12.1 ps, top 25.7 ps, against 37.0 ps; our own check across both levels: `clk` 24.7 ps against 37.0 ps, `ring_clk` 27.2 ps against 200 ps | signoff-11, timing-skew |
| Clock slew | 60 ps at the typical corner | slice 26.1 ps, intake 30.3 ps, top 24.3 ps | signoff-11 |
| Record beats and L2 lines per kcycle | 1000 each | 1000 and 1000 (contiguous stream, not line-aligned) | bench, test=workload |
| Reservation hit to response | 5 cycles | 4 | bench, test=workload |
| Last write to release on L2 | 12 cycles | 9 (11 for 32 tickets of 4 bytes in one line, record 0 last) | bench, test=workload, test=records |
| BIST of all 66 macros | 20,000 cycles | 3,589, all passing; against stuck bits in a slice and the intake, exactly the faulty macros fail, on the RTL and on the final netlists | bench, bist-fault |
| Scan chains | 1,000 flops at most | 943 at most, 62 chains, each flushed on the final netlists | scan check, signoff-11 |
| SLVT share | 25% at most | 0% at every level | timing-slvt |
| Functional register file paths | 30 ps setup slack | slice 91.5 ps, intake 224.0 ps | timing-macro |
| Port budgets | written for every group, met on both sides | written for every group; in 17 groups the top takes more than the budget, listed after three attempts | budgets-3 to budgets-5, signoff-11 |
| Equivalence of the layout netlists | proved | proved at every level | signoff-11 |
| Coverage | 90% of lines and branches | slice 97.2% and 96.6% (its own testbench), intake 99.3% and 98.3%, top 99.5% and 98.7% | signoff-11 |
| Mutants caught by the bench | 26 of 30, and 14 of 20 in control logic | slice 26 and 18 (its own testbench), intake 30 and 18, top 27 and 17 | signoff-11 |

## What closed in this round

- The routed top's scan enable tree is balanced: the global route stage takes the upper levels out down to the kept leaves and builds them again within 200 um, with a root buffer at the port, so every scan enable flop stands 9 buffers from the port once routed, where the repair had left 7 to 31 (se-3, `runs/scan_enable_tree.rst`). It costs the top 8 ps of setup against release 1.0, and every check still passes.
- The top-level testbench compiles in under a minute at the intake and the top, where it took about half an hour: a sweep over CAM entry pairs in the reservations test stays a loop, where the simulator had unrolled it into 33,000 inlined calls (ci-time-3, `runs/ci_time.rst`). Every run prints what it did before, and the mutant and coverage figures are unchanged.
- `make signoff` flushes every scan chain of the final netlists (signoff-11).
- Earlier rounds: the slice level judged by its own testbench, BIST against a faulty macro on the RTL and the final netlists, and the top's static drop, clock slew and setup at sign-off (`runs/release_1_0.rst`).

## Open

- Port budgets: the top takes more than the written budget in 17 groups, although every pin keeps slack at the top and every partition keeps its own slack. The top times each partition through the view of its own layout, not through its budget. Holding the top's side in its flow (budgets-4) and a hold budget with a new ring split (budgets-5) closed up to eight groups each but cost the top 9 ps of setup, and were taken back (`doc/budgets.rst`). The groups are listed.
- CI time: CI passes 29 of 29 steps from a fresh clone of commit aeed96c in 32 minutes (ci-time-4, `runs/ci_time.rst`), against an aim of about 30 and 110 minutes on `v1.0`. The intake's layout checks (12.5 minutes) and the flow beside the top's mutants (11.4 minutes) now set it.
- The top's flow times the shader inputs against the mean clock of the top's own registers, and flat timing against that of every register of both levels; the two stood 15.9 ps apart on se-2's top (`runs/scan_enable_tree.rst`). Flat timing passes on the top of record, but the gap is not closed in the constraints.
- The register file has a typical Liberty view only, so every figure that rests on it (macro paths, the partitions' views, power and drop) is an estimate.
- ECO 1 (release 1.1, the register `L2W_STALL_COUNT`) is not signed off. Its sign-off configuration (`signoff/oau_eco.toml`) and our own checks on its top (`eco/checks.mk`) are in place. `make signoff` and CI stop at the ECO's layout stage until `ECO_LAYOUT_TARGET` names it, and the bench's registers test fails on the patched RTL until the testbench's patch is in `eco/`. The ECO makes scan chain 3 return the complement of the data shifted in (Test map).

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

`make` synthesizes and lays out every level to GDS and writes every level's views. `make synth`, `make slice-final`, `make intake-final`, `make top-cts`, `make top-final`, `make views` and `make top-views` run parts of it. `make handoff` gathers each level's hand-off views (GDS, LEF, Liberty for each corner, netlist, SPEF and the constraints of every mode), the port budgets, the test map and the integration notes in `build/handoff`, and fails where a file is missing or empty. `make signoff` rebuilds everything and runs the sign-off command and the project's own checks on every level (`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`, `--release` applies the release bars). `make timing-checks` runs the project's own timing checks on the layouts as they stand (`doc/timing_checks.rst`), `make port-budgets` measures the partitions' port budgets against the routed top (`doc/budgets.rst`), and `make bist-fault` and `make bist-fault-gates` run BIST against faulty macros. `make model` runs the protocol models (it needs Debian's `rumur` package).

ECO 1 is made on the routed top of record, which `make` still rebuilds unchanged. `make eco-src` applies the patches in `eco/` to a copy of the sources, `make build/oau_eco/synth/oau.v` synthesizes the patched top, and `make eco-stage` runs the ECO's layout stage named by `ECO_LAYOUT_TARGET` into `build/oau_eco`. `make eco-checks` runs our own checks on the ECO's top with the partitions of record (flat timing, port skew, SLVT share, port budgets, floorplan and scan, test map, the reset check on the patched RTL, scan shift and BIST), `make eco-equiv` proves its final netlist against the patched RTL, and `make eco-test-map` writes `doc/test_map.rst` from it. `make handoff` hands over the ECO's top as the top level (`HANDOFF_TOP=build/oau` hands over the top of record instead). The map of release 1.0 stays in `doc/test_map_1_0.rst`, written and checked by `make test-map` and `make test-map-check`. The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the sign-off command on the sources, bench, mutants and coverage of every level, and on the patched sources and bench of the ECO's top, beside the flow at full size, the ECO's layout stage, the equivalence check of every level's last netlist, the early sign-off of every placed level, sign-off's layout checks on every routed level and the ECO's top, the ECO's own checks and equivalence, the floorplan and scan check, the four-state reset check, the scan shift check and BIST against faulty macros, checks the committed test map against the routed netlists, and shows each of the project's own checks failing on its bad input.

The sign-off command `signoff` (installed on the machine) is the project's sign-off: `signoff run signoff/LEVEL.toml` for LEVEL in `oau_slice`, `oau_intake` and `oau`, and `oau_eco` for the ECO's top. Only SIGNOFF PASS at every level is signed off. The tools that build the design are named in `tools/README.rst`.
