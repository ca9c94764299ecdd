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

**Release 1.6 is release 1.5 with a second metal-only step, commit `6527d71`.** Release 1.4's base
layers are on masks, so the last noise victims of its analysis are mended by metal alone: the ECO routes every net
near its receiver's immunity curve again at twice the spacing, widens the clock trunk drivers' taper pieces, and
fills the Metal2 density windows near the kit's minimum again more densely. `make crosstalk` finds no noise victim
on either grade's new layout, and every metal window keeps 25% (`make eco-density`). `signoff run` of each grade's
ECO configuration gave SIGNOFF PASS on the new layouts (run e07), and the release bars passed (run e08). No cell is
added, removed, resized or moved, and nine masks change against release 1.4 (Metal1 to Metal5, Via1 to Via4). Three
items stay open in [tb/pending](tb/pending): at 120 MHz the scan-shift recovery bound under doubled coupling ends
at -0.001 ns, because the clock's mean arrival that anchors `rst_n` moved 8 ps; 13 and 25 clock nets stay over the
RMS stand-in; and the tied SRAM inputs stay beyond the 10 um tie reach. The grade's register skew stays 12% over
release 1.2's. Ties and skew need cells moved or added in the base layers, so their fixes wait behind settings that
are off for a re-spin (runs r42 and r43). The notes are in [doc/release_1.6.rst](doc/release_1.6.rst).

**Release 1.5 is release 1.4's layouts (commit `afd7b67`) with a metal-only change, commit `b809bfc`.** It adds
`phase_limit` to the status word (bit 13: the loop filter clamped the phase correction sent with the codeword) as
an ECO through the spare cells of both grades. The RTL, model, bench and case changes are patches under `eco/`,
applied by `make eco` to copies under `build/`, so release 1.4 still rebuilds from main with its own DEF hashes,
which CI checks. Its sign-off passed on both grades (runs e04 and e05), and its notes are in
[doc/release_1.5.rst](doc/release_1.5.rst). The targets and results below are release 1.4's (run r40), which the
ECO layouts keep, unless a cell names release 1.6.

**Release 1.4 is commit `afd7b67`.** It keeps release 1.3's RTL, bench, outline and pins. The clock tree has a
rule designed from its structure, with two-cut vias swapped in after routing, the noise victims of release 1.3
were fixed at their causes, and the noise analysis now also judges the scan shift mode and follows glitches
through gates to the asynchronous pins. `make signoff` from a clean checkout of that commit gave SIGNOFF PASS for
the 120 MHz macro and for the 140 MHz grade (run r40), and the sign-off command's release bars passed on both
builds (run r41). Every project check passed on both grades but three, which end open and stand in
[tb/pending](tb/pending): a few noise victims behind size-16 drivers and on tie nets into SRAM pins, clock nets
over the average limit that stands in for the kit's missing RMS limit, and the tied SRAM inputs beyond the
registers' 10 um tie reach. The grade's register skew at the slow corner is 12% over release 1.2's, against a
target of 10%. So the block is signed off by the sign-off command, and its own noise, current and tie checks
leave those items open. The figures below are those of r40; the commits after the release add its records and
documents. The release notes are in [doc/release_1.4.rst](doc/release_1.4.rst), with those of
[1.3](doc/release_1.3.rst), [1.2](doc/release_1.2.rst), [1.1](doc/release_1.1.rst) and [1.0](doc/release_1.0.rst),
and the runs in [runs/](runs/README.rst). The outline is frozen with the RTL at commit `e3c74d7`, and both grades
keep release 1.0's die, rows and pins (`signoff/ambleside_fec.footprint.def`). The 140 MHz grade's layout is in
[doc/layout_140.png](doc/layout_140.png).

## Targets and results

| Target (specification) | 120 MHz macro (r40) | 140 MHz grade (r40) |
|---|---|---|
| Clock at slow, 1.08 V, 125 C, 5% OCV, 250 ps setup uncertainty: 8.333 ns, or 7.142 ns for the grade | setup slack +1.609 ns (func), +0.337 ns (shift, 25 MHz) | +0.383 ns (func), +0.338 ns (shift, 25 MHz) |
| The same with the metal fill counted (`make path_report`) | +1.621 ns | +0.412 ns |
| Hold at the fast corner, 50 ps uncertainty | +0.116 ns | +0.103 ns |
| Crosstalk bound (`make crosstalk`): setup at slow with couplings doubled on the late side, hold at fast with them doubled on the capture clock | setup +0.680 ns (func), +0.007 ns (shift); hold +0.061 ns. Release 1.6 (e07): +0.674, **-0.001** (shift, **open**), +0.060 ns | setup +0.231 ns (func), +0.182 ns (shift); hold +0.036 ns. Release 1.6: +0.229, +0.180, +0.042 ns |
| Noise (`make crosstalk`): no glitch past its receiver's immunity curve, into a clock or asynchronous pin at any time, into data inside a capture window, in the functional and the scan shift mode | release 1.6 (e07): none, 67 nets spaced by the ECO. Release 1.4: clock and asynchronous pins none, data **open** with 2 victims at slow and 2 at fast | release 1.6: none, 72 nets spaced. Release 1.4: data **open**, 2 and 2 |
| The glitch bound of 1.2 beside it, as a figure: every neighbour at once against 20% of the supply | 6,805 nets over at slow | 7,177 |
| Asynchronous pins held inactive on a tie cell of their own (`make ties`); tied SRAM inputs within the same reach | 4,337 pins, each within 10.0 um of its tie, no buffer; SRAM inputs **open**: 1,025 of 1,032 beyond 10 um, up to 59.4 um | 4,340 pins, 10.0 um; SRAM inputs **open**: 1,026 beyond, up to 57.5 um |
| Clock tree: a designed non-default rule, skew and insertion (`make clock_report`) not worse than 1.2 by more than 10% | rule on trunk, leaves and SRAM leaves with two-cut vias; skew 0.152 / 0.050 ns, insertion 1.591 / 0.684 ns (slow / fast), within 10% of 1.2 | the same rule; skew **0.137** / 0.044 ns, 12% over 1.2 at slow (**open**); insertion 1.620 / 0.699 ns |
| Electromigration, kit's average limits at 105 C (`make em`); RMS held to the average limit as the stand-in | grid 11.5%, clock net 15.0%, signal net 1.1% of the limit; RMS **open**: 20 clock nets over at fast, up to 158%, and 13 on release 1.6 (e07), up to 159%; not derated to 125 C (no rule in the kit) | grid 16.4%, clock net 20.1%, signal net 1.3%; RMS **open**: 29 clock nets over at fast (2 also at slow), up to 227%, and 25 on release 1.6, up to 228%; not derated to 125 C |
| Spare cells: every register within 150 um of a module (`make spares`) | 78 modules, 1,092 cells, farthest register 135.6 um | 81 modules, 1,134 cells, 135.1 um |
| Slot input 3.3 ns, phase output 4.2 ns, decoded output 3.7 ns | met in the slack and sdc checks; port skew 0.046 ns | met; port skew 0.055 ns |
| Modes: functional and scan shift, full scan, clock gating | both modes timed at three corners; eight chains of 749 and 750 flops; clock gates open on `scan_en` | the same |
| One codeword per 12,288 cycles: 5.0 Mb/s, or 5.8 Mb/s for the grade | 12,288 cycles, 5.0 Mb/s (sustained bench run) | 12,288 cycles, 5.83 Mb/s |
| First output word exactly 12,160 cycles after the last slot | 12,160 in every bench run, at the caps and with early stop | the same |
| About 32,000 cells (at most 64,000), eight SRAMs, 32 lanes | 38,154 cells after synthesis, 57,855 placed, spares and ties included | 36,628 after synthesis, 58,456 placed |
| Outline and pins of release 1.0 for both grades | die 2,006.4 by 1,345.68 um, 2,699,972 um² (goal at most 2,700,000), 60.6% placed; die, rows and pins equal to the footprint (`make footprint`) | the same, and pins, pin order and outline equal to the 120 MHz final layout (frozen check), 61.2% placed |
| Pin edges: slot and phase west, decoded output east, the rest south | every port on its edge, clock at the middle of the south edge | the same pins |
| Metal density windows of 800 um, Metal1 to Metal5, at least 25% (`make eco-density` on the ECO layouts) | release 1.6 (e07): lowest Metal3 26.48%, Metal2 window mended from 24.95% | release 1.6: lowest Metal3 26.06%; release 1.4 and 1.5 miss one Metal2 window at 24.15% |
| Signals on Metal1 to Metal5, grid on Metal5 and TopMetal1 | no signal above Metal5; supply pins on TopMetal1 | the same |
| Static IR drop at most 3% per rail | VDD 0.055%, VSS 0.051% with a TopMetal2 grid every 75.6 um | VDD 0.060%, VSS 0.065% |
| Power on the sustained workload, typical corner | 29.8 mW | 35.2 mW |
| DRC and LVS of the kit, routing and antennas clean | 0 DRC (main and extra rules), LVS clean, 0 router and antenna violations | the same |
| Coverage 90% of lines and branches; mutants 26 of 30 and 14 of 20 | 98.8% and 97.8%; 27 of 30 and 15 of 20 | the same RTL and bench |
| Shift network: worst path and wire share recorded | +1.621 ns by the flow's extraction, 23.0% of its delay in wires | +0.813 ns, 11.5% |

Known limits of these figures: the open items above stand in `tb/pending`, with their figures and causes, and
`make signoff` reports them as open only while each check finds nothing but misses of the kinds named open for the
grade. The noise analysis judges every coupled net in the functional and the scan shift mode against curves
simulated from the kit's cell netlists; it lets every neighbour whose timing window meets the others switch the
same way at once, takes the SRAMs' pins at a static 20% of the supply and their outputs at the Liberty's slope, and
leaves glitches at the output ports (up to 0.32 V at 120 MHz and 0.26 V in the grade) to the chip. Its method, and
the weaknesses found in its independent readings (design review R45 to R57), are in the implementation notes.
The clock current is judged at the workload's activity of the gated clocks (R57). The kit gives no RMS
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
| `eco/` | The metal-only changes: release 1.5's patches of the RTL, model, case generator and bench with the new cases, and the ECO stage (release 1.5's change, release 1.6's spacing step and density mending) with its net, mask and density checks |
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
| `make eco` | Release 1.5's change (status bit 13, `phase_limit`) through the spare cells of both grades: the patched sources in `build/eco_source`, the patched RTL synthesized, the ECO stage on each grade's final layout (`ECO_BASE_120`, `ECO_BASE_140` name another base, whose final DEF must match `signoff/base_def.sha256`, see `make eco-base-check`): the `phase_limit` change, which must give release 1.5's layout, then release 1.6's spacing step and the Metal2 windows filled again; the net check (`make eco-nets`: no other net moved than the change's, the listed spaced nets and widened clock tapers, no two-cut clock via lost), the mask check against the base and the density windows (`make eco-density`); the ECO's layout lies in `build/eco/` and `build/grade_140/eco/` |
| `make eco-views`, `make eco-signoff-run`, `make eco-signoff-scripts` | For one grade's ECO: its hand-off views, `signoff run` on `signoff/ambleside_fec_eco.toml` (`ambleside_fec_140_eco.toml` with `GRADE=140`), and the project's checks on its layout with the spare and mask checks; `make signoff` runs all three after the base unless `SIGNOFF_ECO=0` |
| `make eco-bench`, `make eco-bench-layout`, `make eco-bench-base`, `make eco-bench-netlist` | The bench with the new cases on the patched RTL and on the ECO's final netlist, and every case alone on the released RTL and on a base netlist, where exactly the new and changed cases must fail |
| `make eco_round` | The base's own routing round after fill (stage `11_eco`), which `make eco` named before release 1.5 |
| `make base-def-check` | Rebuilds the grade's base at 8 threads and compares its final DEF with the released hash in `signoff/base_def.sha256` |
| `make views` | Hand-off views of the final layout: LEF, Liberty and SDC of both modes, SPEF, netlist, feed points |
| `make scan-final`, `make xprop`, `make clock_report`, `make check` | The project's own checks, one at a time |
| `make crosstalk`, `make em` | Timing under the crosstalk bound and the noise analysis against the cells' immunity curves, with the old glitch bound and its window estimate beside it; electromigration against the kit's limits (`make em` reads the sign-off's output folder of the same layout) |
| `make spares`, `make footprint` | The spare modules of the final layout, and its die, rows and pins against release 1.0's |
| `make ties` | Every asynchronous pin held inactive on a tie cell of its own within 10 um, with no buffer, every tied SRAM input named in the settings held at its level against the same reach, and no tie cell without a load |
| `make noise_tables`, `make noise_tables_check` | Writes the noise tables `flow/noise/` from ngspice runs of the kit's cells (`scripts/characterize_noise.py`, about 56 minutes at four sessions), and checks a sample of cells against them, at the grid widths and between them |
| `make recount` | Cells and area of the final layout by the step that placed them, against an earlier release's final DEF (`RECOUNT_BEFORE`) |
| `make buffer_causes` | Each buffer and repeater of the final layout (or of `CAUSE_DB`) by the first bound that its removal would break, in both modes at both corners, plain and under the crosstalk bound |
| `make spare_trial`, `make trial_drc` | The metal-only trial change on a scratch copy of the 120 MHz final layout, judged by the sign-off's frozen and equivalence checks, and the kit's DRC on it against the final layout's |
| `make shift_path`, `make path_report`, `make lanes` | Reports for the implementation notes: the shift network's wire share, the worst path of each group, the lane groups |
| `make ir_ends` | The sign-off's power and drop checks with the straps fed at their ends only |
| `make em` | Electromigration of the final layout: grid and net currents against the kit's limits, after the sign-off run of that layout |
| `make survivors` | The model and differential RTL runs behind the answers to the mutants that survive the bench |
