# Ollerton ordered append unit

The ordered append unit (OAU) lets a GPU wave reserve space in an append buffer before its data exists, and writes the data that arrives later, in any order, to L2 as one contiguous stream in ticket order. This repository holds one unit at full size in ASAP7 at 1.35 GHz: the top level `oau` with one intake partition (`oau_intake`) and four copies of one slice partition (`oau_slice`), 66 register file macros in all.

![Top level at its clock tree, on the routed partitions](runs/oau_cts_trunk.png)

**Status: not signed off.** Both partitions are routed to GDS with no router violation. The top is laid out on the routed partitions' views through its clock tree, built from trunks of our own that balance the top's registers against the partitions' insertion delay; its global route still overflows after timing repair, so it is not routed. The layout figures below come from the runs named in the last column (`runs/runs.csv` gives each run's commit; route-3 and cts-3 are a clean build of commit dde92e1 in CI's checkout, and cts-2 and groute-1 the best runs of the top before it, at commit ce2631a), and the bench and mutant figures from commit 3ef809d. The open items stand in `signoff/pending`.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 740 ps at SS, 0.63 V, 100 C | slice +3.5 ps, intake +5.8 ps (routed, extracted, functional mode, flow's report); top -438.1 ps at its clock tree (-74.2 ps in the best run) | route-3, cts-3, cts-2 |
| Sign-off slack on the routed partitions | 0 ps in every mode | slice +8.5 ps setup, +5.2 ps hold; intake +6.7 ps, +12.3 ps (every mode and corner) | route-7 |
| Hold | 0 ps | slice +10.2 ps, intake +7.6 ps; top +8.0 ps at its clock tree | route-3, cts-3 |
| Cells | about 290,000 as placed | 141,798 synthesized, 185,120 placed before the clock tree (`LANES` = 32, its largest value) | synth-1, place-2 |
| Macros | 66 | 66 | synth-1 |
| Starting utilization | 62% slices, 57% intake | 61.8% (the slice widened to its macro row), 57.0% | route-7 |
| Die | rectangle 1.4:1 | 353.1 x 252.3 um | place-2 |
| Router violations | 0 | 0 in both partitions | route-3 |
| Top clock tree | registers balanced against the partitions' | branches within 533 to 562 ps (slow) and 290 to 331 ps (fast), against 535 ps of skew from the stock tree | cts-3, cts-1 |
| Static IR drop, partition share | 1.0% | slice 1.53% at a register file's clock buffer | signoff-1 |
| Record beats and L2 lines per kcycle | 1000 each | 1000 and 1000 (contiguous stream, not line-aligned) | bench, test=workload |
| Reservation hit to response | 5 cycles | 4 | bench, test=workload |
| Last write to release on L2 | 12 cycles | 9 | bench, test=workload |
| BIST of all 66 macros | 20,000 cycles | 3,589, all passing | bench, test=bist |
| Scan chains | 1,000 flops at most | 945 at most, 62 chains | place-2, scan check |
| SLVT share | 25% at most | 0% (SLVT not used) | synth-1 |
| Equivalence of the layout netlists | proved | proved at every level | CI |
| Mutants caught by the bench | 26 of 30, and 14 of 20 in control logic | slice 21, intake 25, top 27 of 30; control logic passes at every level | mutants-2 |
| Static IR drop, top share | 1.5% | not measured (the top is not routed) | |
| Flat timing across both levels | met in all three modes | not run (the top is not routed) | |

## Open

- The top's global route overflows after timing repair in the channel under the third slice, where the east strip's scan enable tree stands outside the regions (run record `runs/top_trunk.rst`); the top's setup at its clock tree is -438.1 ps in a clean build (-74.2 ps in the best run), from the intake to the shader ports and the top's register stages, through repair buffers that the legalizer puts far from their nets.
- The slice's BIST-mode setup (-66.6 ps), the slice's static IR drop (1.53%), gate simulation from a random start and the slice's and intake's mutant scores stand in `signoff/pending` with their causes.
- The partitions' record, shader and east-bound budgets are now taken from the top's balanced clock tree (`constraints/`); the rest are still first estimates. `make port-budgets` measures every budget against the routed top, and `doc/budgets.rst` proposes the values that follow (not yet written into the constraints); the intake's shader inputs and east-bound outputs and the slices' release data miss at the top's pins. RTL freeze is not declared and coverage is not run in CI.
- Flat timing across both levels, the top's static IR drop and its GDS and views wait for the top to route.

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

`make` synthesizes and lays out every level as far as the flow goes (the partitions to GDS, the top through its clock tree); `make synth`, `make slice-final`, `make intake-final`, `make top-cts`, `make top-final` and `make views` run parts of it, `make handoff` gathers each level's hand-off views once the top routes, and `make signoff` rebuilds everything and runs the sign-off command and the project's own checks on every level. `make timing-checks` runs the project's own timing checks on the layouts as they stand (`doc/timing_checks.rst`). `make port-budgets` measures the partitions' port budgets against the routed top (`doc/budgets.rst`). `make model` runs the protocol models (it needs Debian's `rumur` package). The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the sign-off command on the sources and bench of every level, the flow at full size, the equivalence check of every level's last netlist, the early sign-off of every placed level, sign-off's layout checks on the routed partitions, the floorplan and scan check, the four-state reset check and the scan shift check, and shows each of the project's own checks failing on its bad input.

The sign-off command `signoff` (installed on the machine) is the project's sign-off: `signoff run signoff/LEVEL.toml` for LEVEL in `oau_slice`, `oau_intake` and `oau`. Only SIGNOFF PASS at every level is signed off.
