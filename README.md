# Ollerton ordered append unit

The ordered append unit (OAU) lets a GPU wave reserve space in an append buffer before its data exists, and writes the data that arrives later, in any order, to L2 as one contiguous stream in ticket order. This repository holds one unit at full size in ASAP7 at 1.35 GHz: the top level `oau` with one intake partition (`oau_intake`) and four copies of one slice partition (`oau_slice`), 66 register file macros in all.

![The routed top level on the routed partitions](runs/oau_route.png)

**Status: release 1.1 (tag `v1.1`, `runs/release_1_1.rst`) gives SIGNOFF PASS at `oau_slice`, `oau_intake`, `oau` and `oau_eco` from one clean `make signoff SIGNOFF_FLAGS=--release` (run signoff-14, commit 5a7f8f9), and our own checks pass.** `oau` is the top of record, which `make` rebuilds byte for byte; `oau_eco` is the same top after ECO 1, which adds the register `L2W_STALL_COUNT` (interface specification, section L2 write stall count) and is the top handed over. One item stays listed in `signoff/pending` and under Open below: 17 groups of the partitions' port budgets, after three attempts. Signoff-14 built every level and the ECO from an empty build folder to GDS, ran the sign-off command on all four configurations under the release bars, with nothing open and the record compared, then our own checks on the top of record and on the ECO's top. Release 1.0 (tag `v1.0`, run signoff-10, `runs/release_1_0.rst`) passed the release bars at commit 41c0748. The design RTL of record is frozen at commit 8cdcde2; later commits change only its comments and the register file's simulation model (stuck bits by plusarg), and ECO 1's change is a patch in `eco/` that make applies to a copy of the sources.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 740 ps at SS, 0.63 V, 100 C | setup slack at sign-off: slice +15.3 ps, intake +5.9 ps, top +7.1 ps after ECO 1 (+7.5 ps the top of record) in every mode | signoff-14 |
| Hold | 0 ps in every mode and corner | slice +5.5 ps, intake +6.4 ps, top +6.9 ps (after ECO 1 and of record) | signoff-14 |
| Flat timing across both levels | met in all three modes at both corners | after ECO 1: setup +7.1 ps (func and bist, slow), +176.1 ps (fast); hold +6.9 ps (func), +5.5 ps (bist and shift), at the fast corner; the top of record +7.5 ps and the same hold | signoff-14 |
| Cells | about 290,000 as placed | 209,860 placed and routed after ECO 1 (slice 21,075 in each of four copies, intake 85,330, top 40,230, the flow's final reports; the top of record 39,913); 140,794 cells synthesized; `LANES` = 32, its largest value | signoff-14 |
| Macros | 66 | 66 | synthesis |
| Outline | slice 11,800, intake 20,300, top 89,100 um2 | 11,781, 20,288, 89,080 um2 (ECO 1 keeps the outline) | signoff-14 |
| Starting utilization | 62% slices, 57% intake | 61.8% (the slice widened to its macro row), 56.9% | floorplan check |
| Die | rectangle 1.4:1 | 353.1 x 252.3 um | signoff-14 |
| Router violations | 0 | 0 at every level and after ECO 1 | signoff-14 |
| DRC and LVS | no class of error beyond a stock block's | no rule violation and LVS clean at every level and after ECO 1 | signoff-14 |
| Static IR drop | 1.0% a partition, 1.5% at the top, 2.5% a rail | slice 0.55% (VDD) and 0.53% (VSS), intake 0.61% and 0.65%, top 0.55% and 0.48% (after ECO 1 and of record); the sum per rail at most 1.10% at a slice and 1.16% at the intake | signoff-14 |
| Port skew | sign-off's limit, and the same across both levels by our own check | sign-off at the slow corner: slice 18.3 ps, intake 12.1 ps, top 25.9 ps after ECO 1 (25.7 ps of record), against 37.0 ps; our own check across both levels after ECO 1: `clk` 24.9 ps against 37.0 ps, `ring_clk` 26.4 ps against 200 ps | signoff-14 |
| Clock slew | 60 ps at the typical corner | slice 26.1 ps, intake 30.3 ps, top 29.8 ps after ECO 1 (24.3 ps of record) | signoff-14 |
| Record beats and L2 lines per kcycle | 1000 each | 1000 and 1000 (contiguous stream, not line-aligned) | bench, test=workload |
| Reservation hit to response | 5 cycles | 4 | bench, test=workload |
| Last write to release on L2 | 12 cycles | 9 (11 for 32 tickets of 4 bytes in one line, record 0 last) | bench, test=workload, test=records |
| BIST of all 66 macros | 20,000 cycles | 3,589, all passing; against stuck bits in a slice and the intake, exactly the faulty macros fail, on the RTL and on the final netlists | bench, bist-fault |
| Scan chains | 1,000 flops at most | 943 at most, 62 chains, each flushed on the final netlists, after ECO 1 too | signoff-14 |
| SLVT share | 25% at most | 0% at every level | timing-slvt |
| Functional register file paths | 30 ps setup slack | slice 91.5 ps, intake 224.0 ps | timing-macro |
| Port budgets | written for every group, met on both sides | written for every group; in 17 groups the top takes more than the budget, listed after three attempts, on the top of record and after ECO 1 | budgets-3 to budgets-5, signoff-14 |
| Equivalence of the layout netlists | proved | proved at every level, and the ECO's netlist against the patched RTL | signoff-14 |
| Coverage | 90% of lines and branches | slice 97.2% and 96.6% (its own testbench), intake 99.3% and 98.3%, top 99.5% and 98.7% (after ECO 1 too) | signoff-14 |
| Mutants caught by the bench | 26 of 30, and 14 of 20 in control logic | slice 26 and 18 (its own testbench), intake 30 and 18, top 27 and 17 (after ECO 1 too) | signoff-14 |

## What release 1.1 changes

- ECO 1 adds `L2W_STALL_COUNT` at ring stop 0, address 0x06: the core cycles in which the oldest unreleased ticket is complete but `l2w` holds no credit, read and cleared like the other counters. No port changes. The interface specification (section L2 write stall count) gives the exact cycle that counts and what each reset does; the integration notes give the register and the two scan chains that it lengthens.
- The change is a functional ECO on the routed top of release 1.0: the RTL, bench, model and test changes are patches in `eco/`, the patched top is synthesized with the partitions as black boxes and proved equal to the patched RTL, and its changed registers' fan-in cones are placed into free sites of the routed top, with no cell of the start moved or resized (`runs/eco_1.rst`). It adds 389 cells (33 scan flops, 235 gates of the new cones, 7 isolating buffers and 114 repair and hold buffers) and removes 72; sign-off counts 878 nets routed again. Setup falls from +7.5 to +7.1 ps, hold stays at +6.9 ps, the drop and the power stay as they were (708.2 mW against 708.3 mW), and the clock slew at the top rises from 24.3 to 29.8 ps (eco1-signoff, signoff-14).
- The ECO's sign-off configuration (`signoff/oau_eco.toml`) holds the ports, pins, pin order, outline, placement and clock tree to the top of record, and bounds the cells added, moved and removed and the nets routed again. Our own checks run on its top too (`eco/checks.mk`), and the test map (`doc/test_map.rst`) is written from it: chain 1 grows from 237 to 269 flops and chain 3 from 942 to 943, and chain 3 now returns the complement of the data shifted in. The map of release 1.0 stays in `doc/test_map_1_0.rst`.
- The top-level bench checks the count exactly against the reference model from the port traffic (`+test=l2w_stall`, and in the workload and reset runs), and a unit test of the release block judges the stall flag in every cycle; it kills the one mutant in the new logic that the top bench let through (a flag one register late).
- The unit tests of every level's blocks, which had been run by hand, are now own checks of `make signoff` and steps of CI (`make unit-tests`, and `make eco-unit-top` on the ECO's patched copy).
- Earlier rounds: the top's scan enable tree built again on the global routes, the top-level testbench compiling in under a minute, the slice judged by its own testbench, BIST against faulty macros on the RTL and the final netlists (`runs/signoff_11.rst`, `runs/release_1_0.rst`).

## Open

- Port budgets: the top takes more than the written budget in 17 groups, although every pin keeps slack at the top and every partition keeps its own slack. The top times each partition through the view of its own layout, not through its budget. Holding the top's side in its flow (budgets-4) and a hold budget with a new ring split (budgets-5) closed up to eight groups each but cost the top 9 ps of setup, and were taken back (`doc/budgets.rst`). The groups are listed. ECO 1 moves no partition and leaves the same 17 groups listed.
- CI time: CI passes 36 of 36 steps from a fresh clone of commit d8cb0eb in 30.5 minutes, against an aim of about 30, with the ECO's steps and the unit tests (ci-time-6, `runs/ci_time.rst`). On the tag `v1.1` it failed one step, the ECO's unit tests, because the ECO's own checks made the patched copy of the sources again under it (ci-time-5); d8cb0eb, after the tag, fixes the copy's key and changes nothing else.
- The top's flow times the shader inputs against the mean clock of the top's own registers, and flat timing against that of every register of both levels; the two stood 15.9 ps apart on se-2's top (`runs/scan_enable_tree.rst`). Flat timing passes on the top of record and after ECO 1, but the gap is not closed in the constraints.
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

`make` synthesizes and lays out every level to GDS and writes every level's views. `make synth`, `make slice-final`, `make intake-final`, `make top-cts`, `make top-final`, `make views` and `make top-views` run parts of it. `make handoff` gathers each level's hand-off views (GDS, LEF, Liberty for each corner, netlist, SPEF and the constraints of every mode), the port budgets, the test map and the integration notes in `build/handoff`, and fails where a file is missing or empty. `make signoff` rebuilds everything and runs the sign-off command and the project's own checks on every level (`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`, `--release` applies the release bars). `make timing-checks` runs the project's own timing checks on the layouts as they stand (`doc/timing_checks.rst`), `make port-budgets` measures the partitions' port budgets against the routed top (`doc/budgets.rst`), `make bist-fault` and `make bist-fault-gates` run BIST against faulty macros, `make first-flops` checks that every register file output bit drives one flop's data pin and nothing else (Verification, section First flops after the register files), and `make unit-tests` runs the unit tests of every level's blocks (`doc/verification.rst`, section Unit tests). `make model` runs the protocol models (it needs Debian's `rumur` package).

ECO 1 is made on the routed top of record, which `make` still rebuilds unchanged. `make eco-src` applies the patches in `eco/` to a copy of the sources, `make build/oau_eco/synth/oau.v` synthesizes the patched top, and `make eco-stage` runs the ECO's layout stage named by `ECO_LAYOUT_TARGET` into `build/oau_eco`. `make eco-checks` runs our own checks on the ECO's top with the partitions of record (flat timing, port skew, SLVT share, port budgets, floorplan and scan, test map, the reset check on the patched RTL, scan shift and BIST), `make eco-equiv` proves its final netlist against the patched RTL, `make eco-unit-top` runs the top's unit tests on the patched copy, and `make eco-test-map` writes `doc/test_map.rst` from it. `make handoff` hands over the ECO's top as the top level (`HANDOFF_TOP=build/oau` hands over the top of record instead). The map of release 1.0 stays in `doc/test_map_1_0.rst`, written and checked by `make test-map` and `make test-map-check`. The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the sign-off command on the sources, bench, mutants and coverage of every level, and on the patched sources and bench of the ECO's top, beside the flow at full size, the ECO's layout stage, the equivalence check of every level's last netlist, the early sign-off of every placed level, sign-off's layout checks on every routed level and the ECO's top, the ECO's own checks and equivalence, the floorplan and scan check, the four-state reset check, the scan shift check, BIST against faulty macros, the first-flop check, the register file paths with their derated setup and hold, and the unit tests of every level and of the ECO's top, checks the committed test map against the routed netlists, and shows each of the project's own checks failing on its bad input.

The sign-off command `signoff` (installed on the machine) is the project's sign-off: `signoff run signoff/LEVEL.toml` for LEVEL in `oau_slice`, `oau_intake` and `oau`, and `oau_eco` for the ECO's top. Only SIGNOFF PASS at every level is signed off. The tools that build the design are named in `tools/README.rst`.
