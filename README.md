# Ambleside-FEC

Ambleside-FEC is the photon-counting demapper and layered LDPC decoder macro of the optical ground-station
receiver. It takes one slot of early and late photon counts every eight cycles from the detector front end,
estimates the link's signal and background, decodes each 1,536-bit codeword of the rate-1/3 quasi-cyclic code with
offset min-sum over at most three estimation rounds and 18 iterations, and sends the 512 information bits and a
status word to the framer exactly 12,160 cycles after the codeword's last slot. A phase correction goes back to
the front end once per codeword. The block is one flat macro on IHP SG13G2 with eight SRAMs and 32 check-node
lanes. It comes in two grades from the same sources: the 120 MHz macro, and a 140 MHz grade for links at
17.5 Mslot/s in the same outline and with the same pins.

![Routed layout of the 120 MHz macro](doc/layout.png)

**Release 1.1 is commit `f762f34`.** It holds both grades. `make signoff` from a clean checkout of that commit
gave SIGNOFF PASS for the 120 MHz macro and for the 140 MHz grade, with every project check passing on both (run
r26), and the sign-off command's release bars passed on both builds (run r27). The design is that of commit
`b202940`, where both grades were first signed off and the grade's figures recorded (run r25); the commits
between change documents, run records and the make target of the ends-only drop, and no stage's result. The
120 MHz macro is the layout of release 1.0 (commit `c810c77`), rebuilt to the same final DEF. The release notes
are in [doc/release_1.1.rst](doc/release_1.1.rst) and [doc/release_1.0.rst](doc/release_1.0.rst), and the runs in
[runs/](runs/README.rst). The outline is frozen
with the RTL at commit `e3c74d7`. The RTL changed after the freeze only for the review cases R11, R14 and R18, as
the specification's RTL freeze section lists, and not for the 140 MHz grade. No item is pending, so there is no
`tb/pending`. The 140 MHz grade's layout is in [doc/layout_140.png](doc/layout_140.png).

## Targets and results

| Target (specification) | 120 MHz macro (r19, repeated in r25 and r26) | 140 MHz grade (r25, repeated in r26) |
|---|---|---|
| Clock at slow, 1.08 V, 125 C, 5% OCV, 250 ps setup uncertainty: 8.333 ns, or 7.142 ns for the grade | setup slack +1.399 ns (func), +0.418 ns (shift, 25 MHz) | +0.355 ns (func), +0.228 ns (shift, 25 MHz) |
| The same with the metal fill counted (`make path_report`) | +1.194 ns | +0.226 ns |
| Hold at the fast corner, 50 ps uncertainty | +0.091 ns | +0.080 ns |
| Slot input 3.3 ns, phase output 4.2 ns, decoded output 3.7 ns | met in the slack and sdc checks; port skew 0.043 ns | met; port skew 0.089 ns |
| Modes: functional and scan shift, full scan, clock gating | both modes timed at three corners; eight chains of 749 and 750 flops; clock gates open on `scan_en` | the same |
| One codeword per 12,288 cycles: 5.0 Mb/s, or 5.8 Mb/s for the grade | 12,288 cycles, 5.0 Mb/s (sustained bench run) | 12,288 cycles, 5.83 Mb/s |
| First output word exactly 12,160 cycles after the last slot | 12,160 in every bench run, at the caps and with early stop | the same |
| About 32,000 cells (at most 64,000), eight SRAMs, 32 lanes | 38,154 cells after synthesis, 45,370 placed | 36,628 after synthesis, 45,781 placed |
| Outline frozen at RTL freeze, the same for both grades | die 2,006.4 by 1,345.68 um, 2,699,972 um² (goal at most 2,700,000), 51.9% placed | the same die, pins, pin order and outline as the 120 MHz final layout (frozen check), 51.9% placed |
| Pin edges: slot and phase west, decoded output east, the rest south | every port on its edge, clock at the middle of the south edge | the same pins |
| Signals on Metal1 to Metal5, grid on Metal5 and TopMetal1 | no signal above Metal5; supply pins on TopMetal1 | the same |
| Static IR drop at most 3% per rail | VDD 0.067%, VSS 0.058% with a TopMetal2 grid every 75.6 um; 0.216% and 0.198% fed at the straps' ends (r20) | VDD 0.059%, VSS 0.059% with the same grid; 0.249% and 0.241% fed at the straps' ends (r25) |
| Power on the sustained workload, typical corner | 28.6 mW | 33.1 mW |
| DRC and LVS of the kit, routing and antennas clean | 0 DRC (main and extra rules), LVS clean, 0 router and antenna violations | the same |
| Coverage 90% of lines and branches; mutants 26 of 30 and 14 of 20 | 98.8% and 97.8%; 27 of 30 and 15 of 20 | 98.8% and 97.8%; 27 of 30 and 15 of 20 (the same RTL and bench) |
| Shift network: worst path and wire share recorded | +1.206 ns by the flow's extraction, 25.4% of its delay in wires; 66.2% on the longest bus | +0.320 ns, 22.9%; 68.2% on the longest bus |

Known limits of these figures: the SRAM macros are the kit's black boxes in DRC and LVS. The kit's density rules
are not in the default sign-off. With the block's metal fill every metal meets them, but the chip-wide minimums of
Activ (32.5% against 35%) and TopMetal2 (the chip's layer) fail at the block, so the density deck runs on its own
(runs r15 and r20 on the 120 MHz layout, r25 on the grade's) and the chip's fill must make them up. The
sign-off's extraction leaves the fill out, so its slack does not count the fill's 6% of wire capacitance. `make path_report` times the final
layout on the hand-off parasitics, which count the fill, and fails on a negative slack (second row of the table).
The IR figures hold for the feeds named, which the integration notes describe. The closed timing loop settles
within 12 units from the seventh codeword on, a bound derived in the specification from 1,000 model sets
(largest 11).

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | Specification, interface, design-review table, integration notes, implementation notes, release notes |
| `rtl/` | Verilog, one module per file; `rom_base_matrix.v` is generated by `scripts/gen_rom.py` |
| `model/` | Bit-exact reference model in Python, with its unit tests |
| `tb/`, `tests/` | Top-level testbench, generated cases (`tests/gen_cases.py`), scan, reset and differential benches |
| `constraints/` | SDC by mode: `func.sdc`, `shift.sdc`, and `flow.sdc` for synthesis and layout; the functional period comes from `CLOCK_PERIOD` |
| `flow/` | Layout scripts, one stage each, from floorplan to GDS |
| `tools/` | Everything that names a tool of the flow: synthesis script, tool commands, versions |
| `signoff/` | Sign-off configuration of each grade, their shared settings and locked limits |
| `design.json`, `design_140.json` | Design description of each grade for the sign-off; the second is written from the first by `scripts/gen_grade_design.py` |
| `runs/` | Table of runs and a record of each run that decided something |

## Tools

The sign-off command `signoff` judges the design; only its SIGNOFF PASS signs the block off. The flow also needs
a synthesis tool, a router, a simulator and an equivalence checker, named with their versions in
[tools/README.rst](tools/README.rst), and OpenROAD, Verilator, Yosys, KLayout and Python 3 with NumPy.

## Use

| Command | What it does |
|---|---|
| `make ci` | The test command: model tests, bench, coverage and mutants, the flow through placement, equivalence of the placed netlist, the early sign-off, the floorplan and scan check, scan shift and four-state reset simulations; for the 140 MHz grade the flow through placement, its equivalence, early sign-off, floorplan and scan check and scan shift |
| `make gds` | Synthesis to GDS of the 120 MHz macro under `build/` |
| `make GRADE=140 gds` | The same for the 140 MHz grade under `build/grade_140/`; every target below takes `GRADE=140` |
| `make signoff` | Rebuilds both grades from nothing, then runs `signoff run` on `signoff/ambleside_fec.toml` and `signoff/ambleside_fec_140.toml` and the project's own checks on each |
| `make views` | Hand-off views of the final layout: LEF, Liberty and SDC of both modes, SPEF, netlist, feed points |
| `make scan-final`, `make xprop`, `make clock_report`, `make check` | The project's own checks, one at a time |
| `make shift_path`, `make path_report`, `make lanes` | Reports for the implementation notes: the shift network's wire share, the worst path of each group, the lane groups |
| `make ir_ends` | The sign-off's power and drop checks with the straps fed at their ends only |
| `make em` | Electromigration of the final layout: grid and net currents against the kit's limits, after the sign-off run of that layout |
| `make survivors` | The model and differential RTL runs behind the answers to the mutants that survive the bench |
