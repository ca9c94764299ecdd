# Ambleside-FEC

Ambleside-FEC is the photon-counting demapper and layered LDPC decoder macro of the optical ground-station
receiver. It takes one slot of early and late photon counts every eight cycles from the detector front end,
estimates the link's signal and background, decodes each 1,536-bit codeword of the rate-1/3 quasi-cyclic code with
offset min-sum over at most three estimation rounds and 18 iterations, and sends the 512 information bits and a
status word to the framer exactly 12,160 cycles after the codeword's last slot. A phase correction goes back to
the front end once per codeword. The block is one flat macro on IHP SG13G2 with eight SRAMs and 32 check-node
lanes. It comes in two grades from the same sources: the 120 MHz macro, and a 140 MHz grade for links at
17.5 Mslot/s in the same outline and with the same pins.

![Routed layout of the 120 MHz macro, spare modules marked by squares](doc/layout.png)

**Release 1.3 is commit `1b60fd6`.** It keeps release 1.2's RTL, bench, outline and pins, decides glitches by a
noise analysis against the cells' own immunity curves and holding resistance, simulated from the kit's netlists,
and changes the layout at the causes that the analysis found. `make signoff` from a clean checkout of that commit
gave SIGNOFF PASS for the 120 MHz macro and for the 140 MHz grade (run r35), and the sign-off command's release
bars passed on both builds (run r36). Every project check passed on both grades but two, which end open and stand
in [tb/pending](tb/pending): the noise analysis still fails a few dozen bus victims in each grade, and the grade's
scan-shift reset recovery misses the crosstalk bound by 0.037 ns; and the clock tree has no designed non-default
rule, so its RMS current stays over the average limit that stands in for the kit's missing RMS limit. So the block
is signed off by the sign-off command, and its own noise and current checks leave those items open. The figures
below are those of r35; the commits after the release add its records and documents. The release notes are in
[doc/release_1.3.rst](doc/release_1.3.rst), with those of [1.2](doc/release_1.2.rst), [1.1](doc/release_1.1.rst)
and [1.0](doc/release_1.0.rst), and the runs in [runs/](runs/README.rst). The outline is frozen with the RTL at
commit `e3c74d7`, and both grades keep release 1.0's die, rows and pins (`signoff/ambleside_fec.footprint.def`).
The 140 MHz grade's layout is in [doc/layout_140.png](doc/layout_140.png).

## Targets and results

| Target (specification) | 120 MHz macro (r35) | 140 MHz grade (r35) |
|---|---|---|
| Clock at slow, 1.08 V, 125 C, 5% OCV, 250 ps setup uncertainty: 8.333 ns, or 7.142 ns for the grade | setup slack +1.571 ns (func), +0.401 ns (shift, 25 MHz) | +0.448 ns (func), +0.260 ns (shift, 25 MHz) |
| The same with the metal fill counted (`make path_report`) | +1.602 ns | +0.448 ns |
| Hold at the fast corner, 50 ps uncertainty | +0.114 ns (+0.115 ns with the fill) | +0.105 ns (+0.107 ns) |
| Crosstalk bound (`make crosstalk`): setup at slow with couplings doubled on the late side, hold at fast with them doubled on the capture clock | setup +0.796 ns (func), +0.200 ns (shift); hold +0.010 ns | +0.023 ns (func); shift **open**: -0.037 ns on 49 reset recovery endpoints; hold +0.029 ns |
| Noise (`make crosstalk`): no glitch past its receiver's immunity curve, into a clock or asynchronous pin at any time, into data inside a capture window | clock and asynchronous pins: none; data **open**: 8 victims at slow, 21 at fast (143 and 71 on the release 1.2 layout) | none; data **open**: 17 and 40 (161 and 56 on 1.2) |
| The glitch bound of 1.2 beside it, as a figure: every neighbour at once against 20% of the supply | 5,294 nets over at slow | 5,655 |
| Asynchronous pins held inactive on a tie cell of their own (`make ties`) | 4,337 pins, each within 10.0 um of its tie, no buffer | 4,340 pins, 10.0 um |
| Clock tree: a designed non-default rule, skew and insertion (`make clock_report`) not worse than 1.2 by more than 10% | **open**: no designed rule; skew 0.118 / 0.064 ns, insertion 1.508 / 0.671 ns (slow / fast), better than 1.2 | **open**: no designed rule; skew 0.157 / 0.091 ns, 29% and 82% worse than 1.2; insertion 1.712 / 0.744 ns |
| Electromigration, kit's average limits at 105 C (`make em`); RMS held to the average limit as the stand-in | grid 11.3%, clock net 21.3%, signal net 1.4% of the limit; RMS **open**: 60 clock nets over at fast, up to 235%; not derated to 125 C (no rule in the kit) | grid 16.7%, clock net 27.2%, signal net 1.5%; RMS **open**: 99 clock nets over at fast, up to 275%; not derated to 125 C |
| Spare cells: every register within 150 um of a module (`make spares`) | 78 modules, 1,092 cells, farthest register 135.5 um | 81 modules, 1,134 cells, 135.1 um |
| Slot input 3.3 ns, phase output 4.2 ns, decoded output 3.7 ns | met in the slack and sdc checks; port skew 0.055 ns | met; port skew 0.095 ns |
| Modes: functional and scan shift, full scan, clock gating | both modes timed at three corners; eight chains of 749 and 750 flops; clock gates open on `scan_en` | the same |
| One codeword per 12,288 cycles: 5.0 Mb/s, or 5.8 Mb/s for the grade | 12,288 cycles, 5.0 Mb/s (sustained bench run) | 12,288 cycles, 5.83 Mb/s |
| First output word exactly 12,160 cycles after the last slot | 12,160 in every bench run, at the caps and with early stop | the same |
| About 32,000 cells (at most 64,000), eight SRAMs, 32 lanes | 38,154 cells after synthesis, 56,546 placed, spares and ties included | 36,628 after synthesis, 56,200 placed |
| Outline and pins of release 1.0 for both grades | die 2,006.4 by 1,345.68 um, 2,699,972 um² (goal at most 2,700,000), 59.5% placed; die, rows and pins equal to the footprint (`make footprint`) | the same, and pins, pin order and outline equal to the 120 MHz final layout (frozen check), 59.8% placed |
| Pin edges: slot and phase west, decoded output east, the rest south | every port on its edge, clock at the middle of the south edge | the same pins |
| Signals on Metal1 to Metal5, grid on Metal5 and TopMetal1 | no signal above Metal5; supply pins on TopMetal1 | the same |
| Static IR drop at most 3% per rail | VDD 0.067%, VSS 0.076% with a TopMetal2 grid every 75.6 um | VDD 0.062%, VSS 0.066% |
| Power on the sustained workload, typical corner | 29.3 mW | 34.4 mW |
| DRC and LVS of the kit, routing and antennas clean | 0 DRC (main and extra rules), LVS clean, 0 router and antenna violations | the same |
| Coverage 90% of lines and branches; mutants 26 of 30 and 14 of 20 | 98.8% and 97.8%; 27 of 30 and 15 of 20 | the same RTL and bench |
| Shift network: worst path and wire share recorded | +1.602 ns by the flow's extraction, 22.2% of its delay in wires | +0.734 ns, 14.1% |

Known limits of these figures: the open items above stand in `tb/pending`, with their figures and causes, and
`make signoff` reports them as open only while each check finds nothing but misses of the kinds named open for the
grade. The noise analysis judges every coupled net in the functional mode against curves simulated from the kit's
cell netlists; it lets every neighbour whose timing window meets the others switch the same way at once, takes the
SRAMs' pins at a static 20% of the supply and their outputs at the Liberty's slope, and leaves glitches at the
output ports (up to 0.31 V at 120 MHz and 0.33 V in the grade) to the chip. Its method, and the weaknesses found
in its independent reading (design review R45 to R48), are in the implementation notes. The kit gives no RMS
current limit and no rule to derate its 105 C limits to the timing corner's 125 C, so the current check holds RMS
to the average limit and keeps 105 C. The SRAM macros are the kit's black boxes in DRC and LVS. The kit's density
rules are not in the default sign-off: with the block's metal fill every metal meets them, but the chip-wide
minimums of Activ (32.5% against 35%) and TopMetal2 (the chip's layer) fail at the block, so the density deck runs
on its own (runs r15, r20 and r25) and the chip's fill must make them up. The sign-off's extraction leaves the
fill out, so its slack does not count the fill's 6% of wire capacitance; `make path_report` and `make crosstalk`
time the hand-off parasitics, which count it. The IR figures hold for the feeds named in the integration notes.
The closed timing loop settles within 12 units from the seventh codeword on, a bound derived in the specification
from 1,000 model sets (largest 11).

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | Specification, interface, design-review table, integration notes, implementation notes, release notes |
| `rtl/` | Verilog, one module per file; `rom_base_matrix.v` is generated by `scripts/gen_rom.py` |
| `model/` | Bit-exact reference model in Python, with its unit tests |
| `tb/`, `tests/` | Top-level testbench, generated cases (`tests/gen_cases.py`), scan, reset and differential benches; `tb/pending` lists the open items |
| `constraints/` | SDC by mode: `func.sdc`, `shift.sdc`, and `flow.sdc` for synthesis and layout; the functional period comes from `CLOCK_PERIOD` |
| `flow/` | Layout scripts, one stage each, from floorplan to GDS, and the crosstalk, electromigration and spare-cell checks |
| `tools/` | Everything that names a tool of the flow: synthesis script, tool commands, versions |
| `signoff/` | Sign-off configuration of each grade, their shared settings and locked limits, and release 1.0's footprint (`scripts/gen_footprint.py`) |
| `eco/` | Release 1.5's change: patches of the RTL, model, case generator and bench, the new cases, and the ECO stage with its mask check |
| `trials/` | The metal-only trial change through a spare inverter (`make spare_trial`), not part of the design |
| `design.json`, `design_140.json` | Design description of each grade for the sign-off; the second is written from the first by `scripts/gen_grade_design.py` |
| `runs/` | Table of runs and a record of each run that decided something |

## Tools

The sign-off command `signoff` judges the design; only its SIGNOFF PASS signs the block off. The flow also needs
a synthesis tool, a router, a simulator and an equivalence checker, named with their versions in
[tools/README.rst](tools/README.rst), and OpenROAD, Verilator, Yosys, KLayout and Python 3 with NumPy. The noise tables are written with ngspice
and the kit's models, which the rest of the flow does not need.

## Use

| Command | What it does |
|---|---|
| `make ci` | The test command: model tests, bench, coverage and mutants, the flow through placement, equivalence of the placed netlist, the early sign-off, the floorplan and scan check, the footprint, spare-cell and tie checks, scan shift and four-state reset simulations, then the base rebuilt to its final layout and its DEF against the released hash; for the 140 MHz grade the same but the four-state simulation; the ECO's model, cases and bench (`make ci-eco`) |
| `make gds` | Synthesis to GDS of the 120 MHz macro under `build/` |
| `make GRADE=140 gds` | The same for the 140 MHz grade under `build/grade_140/`; every target below takes `GRADE=140` |
| `make signoff` | Rebuilds both grades from nothing, then runs `signoff run` on `signoff/ambleside_fec.toml` and `signoff/ambleside_fec_140.toml` and the project's own checks on each; a check that ends open is reported as such when `tb/pending` lists it |
| `make eco` | Release 1.5's change (status bit 13, `phase_limit`) through the spare cells of both grades: the patched sources in `build/eco_source`, the patched RTL synthesized, the ECO stage on each grade's final layout (`ECO_BASE_120`, `ECO_BASE_140` name another base, whose final DEF must match `signoff/base_def.sha256`, see `make eco-base-check`), the net check (`make eco-nets`: no other net moved, no two-cut clock via lost) and the mask check against the base; the ECO's layout lies in `build/eco/` and `build/grade_140/eco/` |
| `make eco-views`, `make eco-signoff-run`, `make eco-signoff-scripts` | For one grade's ECO: its hand-off views, `signoff run` on `signoff/ambleside_fec_eco.toml` (`ambleside_fec_140_eco.toml` with `GRADE=140`), and the project's checks on its layout with the spare and mask checks; `make signoff` runs all three after the base unless `SIGNOFF_ECO=0` |
| `make eco-bench`, `make eco-bench-layout`, `make eco-bench-base`, `make eco-bench-netlist` | The bench with the new cases on the patched RTL and on the ECO's final netlist, and every case alone on the released RTL and on a base netlist, where exactly the new and changed cases must fail |
| `make eco_round` | The base's own routing round after fill (stage `11_eco`), which `make eco` named before release 1.5 |
| `make base-def-check` | Rebuilds the grade's base at 8 threads and compares its final DEF with the released hash in `signoff/base_def.sha256` |
| `make views` | Hand-off views of the final layout: LEF, Liberty and SDC of both modes, SPEF, netlist, feed points |
| `make scan-final`, `make xprop`, `make clock_report`, `make check` | The project's own checks, one at a time |
| `make crosstalk`, `make em` | Timing under the crosstalk bound and the noise analysis against the cells' immunity curves, with the old glitch bound and its window estimate beside it; electromigration against the kit's limits (`make em` reads the sign-off's output folder of the same layout) |
| `make spares`, `make footprint` | The spare modules of the final layout, and its die, rows and pins against release 1.0's |
| `make ties` | Every asynchronous pin held inactive on a tie cell of its own within 10 um, with no buffer |
| `python3 scripts/characterize_noise.py` | Writes the noise tables `flow/noise/` from ngspice runs of the kit's cells (about 40 minutes on six sessions; `--holding-only` for the holding table alone, `--check` to compare a sample with the tables) |
| `make spare_trial`, `make trial_drc` | The metal-only trial change on a scratch copy of the 120 MHz final layout, judged by the sign-off's frozen and equivalence checks, and the kit's DRC on it against the final layout's |
| `make shift_path`, `make path_report`, `make lanes` | Reports for the implementation notes: the shift network's wire share, the worst path of each group, the lane groups |
| `make ir_ends` | The sign-off's power and drop checks with the straps fed at their ends only |
| `make em` | Electromigration of the final layout: grid and net currents against the kit's limits, after the sign-off run of that layout |
| `make survivors` | The model and differential RTL runs behind the answers to the mutants that survive the bench |
