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

**Release 2.1 is commit `a48fdd1`, an all-layer revision of release 2.0.** The constraints now time the two
one-cycle paths of the SRAMs' switch to BIST: the change of `A_BIST_EN`, which the kit's SRAM views give no check,
by a setup and hold check at each macro's clock pin, and the clear of the functional enables, from the reset
synchronizer through the clear pins of the registers that drive `A_MEN`, with the timer's search through clear arcs
turned on for those registers alone (specification, Clocks, resets and port timing). Both apply from the clock tree
on, so synthesis and placement are release 2.0's, and the tree stage's repair and every stage after it see the new
checks. RTL, die, pins, pin order and the LEF outline are unchanged. `make signoff` from a clean clone of the
release commit rebuilt both grades and gave SIGNOFF PASS for the 120 MHz macro and for the 140 MHz grade, and
exited 0 with only the open items of [tb/pending](tb/pending) (run r59). The sign-off command's release bars passed
on both builds (run r60). Both paths are met at both corners: `A_BIST_EN` by +3.464 / +0.403 ns (setup at slow /
hold at fast) and the clear by +3.395 / +1.038 ns in the 120 MHz macro, and by +1.595 / +0.470 ns and +2.348 /
+1.008 ns in the grade (`make path_report`). Every other project check passed on both grades but `make em` (both)
and `make clock_report` (the grade), which stay open after three attempts each with a third item: clock nets over
the RMS stand-in at the caps' activity (24 and 21 nets, up to 192% and 197%), the grade's register skew against
release 1.2's (0.137 / 0.056 ns, +12.3% at slow and +11.4% at fast, where 10% is the target), and the overflow that
the router's repair on extracted wires counts in sessions of its own. So the block is signed off by the sign-off
command, and its own current, skew and overflow targets leave those items open. The notes are in
[doc/release_2.1.rst](doc/release_2.1.rst); the commits after the release add its records and documents.

Earlier releases: 1.0 to 1.4 built the base layouts ([1.4](doc/release_1.4.rst) is commit `afd7b67`, run r40),
[1.5](doc/release_1.5.rst) (`b809bfc`) and [1.6](doc/release_1.6.rst) (`6527d71`) were metal-only ECOs on release
1.4's layouts, built by `make eco` at commit `6527d71` (its notes say how; run r50 rebuilt both with their released
DEF hashes), and [2.0](doc/release_2.0.rst) (`19d48d7`, run r56) put status bit 13 in the sources and the
metal-only steps into the base flow. The runs are in [runs/](runs/README.rst). The 140 MHz grade's layout is in
[doc/layout_140.png](doc/layout_140.png).

## Targets and results

Sign-off and project check figures are those of run r59 (`make signoff` at the release commit).

| Target (specification) | 120 MHz macro | 140 MHz grade |
|---|---|---|
| Clock at slow, 1.08 V, 125 C, 5% OCV, 250 ps setup uncertainty: 8.333 ns, or 7.142 ns for the grade | setup slack +1.274 ns (func), +0.520 ns (shift, 25 MHz) | +0.401 ns (func), +0.235 ns (shift, 25 MHz) |
| The same with the metal fill counted (`make path_report`) | +1.157 ns | +0.429 ns |
| The switch to BIST: `A_BIST_EN` between the macros' hold at E3 and setup at E4, and the functional enables cleared through the enable registers' clear pins before E3 (`make path_report`, setup at slow / hold at fast) | `A_BIST_EN` +3.464 / +0.403 ns; clear +3.395 / +1.038 ns | `A_BIST_EN` +1.595 / +0.470 ns; clear +2.348 / +1.008 ns |
| Hold at the fast corner, 50 ps uncertainty | +0.109 ns | +0.105 ns |
| Crosstalk bound (`make crosstalk`): setup at slow with couplings doubled on the late side, hold at fast with them doubled on the capture clock | setup +0.344 ns (func), +0.279 ns (shift, the recovery from `rst_n`); hold +0.071 ns | setup +0.183 ns (func), +0.199 ns (shift); hold +0.041 ns |
| Noise (`make crosstalk`): no glitch past its receiver's immunity curve, into a clock or asynchronous pin at any time, into data inside a capture window, in the functional and the scan shift mode | none; 57 nets spaced by the routing stage | none; 76 nets spaced |
| The glitch bound of 1.2 beside it, as a figure: every neighbour at once against 20% of the supply | 6,790 nets over at slow | 7,701 |
| Asynchronous pins and tied SRAM inputs each held by a tie cell of its own within 10 um, with no buffer (`make ties`) | 4,335 pins within 10.0 um; 1,032 SRAM inputs on 1,032 ties, 8.7 um at most | 4,337 pins; the same SRAM ties |
| Clock tree: a designed non-default rule, skew and insertion at slow and fast within 10% of release 1.2, no size-1 cell driving an SRAM clock pin (`make clock_report`) | skew 0.149 / 0.046 ns (1.2: 0.175 / 0.067), insertion 1.687 / 0.729 ns (+8.4% / +6.6%); SRAM clock drivers of size 2 to 16 | skew **0.137 / 0.056** ns (1.2: 0.122 / 0.050, **12.3% and 11.4% over, open**), insertion 1.667 / 0.718 ns (+1.6% / -0.5%); SRAM pin skew 0.079 / 0.037 ns (1.2: 0.069 / 0.041) |
| Electromigration, kit's average limits at 105 C (`make em`); RMS held to the average limit as the stand-in, gated clocks at a codeword at the iteration cap | grid 14.5%, clock net 14.5%, signal net 1.3% of the limit; RMS **open**: 23 clock nets over at fast and 1 at slow, up to 192%; not derated to 125 C (no rule in the kit) | grid 17.4%, clock net 15.4%, signal net 1.7%; RMS **open**: 20 over at fast and 1 at slow, up to 197%; not derated to 125 C |
| Spare cells: every register within 150 um of a module (`make spares`) | 76 modules, 1,064 cells, farthest register 136.2 um | 78 modules, 1,092 cells, 136.8 um |
| Slot input 3.3 ns, phase output 4.2 ns, decoded output 3.7 ns | met in the slack and sdc checks; port skew 0.050 ns | met; port skew 0.045 ns |
| Modes: functional and scan shift, full scan, clock gating | both modes timed at three corners; eight chains of 749 and 750 flops; clock gates open on `scan_en` | the same |
| One codeword per 12,288 cycles: 5.0 Mb/s, or 5.8 Mb/s for the grade | 12,288 cycles, 5.0 Mb/s (sustained bench run) | 12,288 cycles, 5.83 Mb/s |
| First output word exactly 12,160 cycles after the last slot | 12,160 in every bench run, at the caps and with early stop | the same |
| About 32,000 cells (at most 64,000), eight SRAMs, 32 lanes | 37,707 cells after synthesis, 58,043 placed, spares and ties included | 36,658 after synthesis, 57,932 placed |
| Outline and pins of release 1.0 for both grades | die 2,006.4 by 1,345.68 um, 2,699,972 um² (goal at most 2,700,000), 60.9% placed; die and pins equal to release 1.0's footprint and every release 1.0 row kept, with 8 pin-edge row pieces added (`make footprint`); the LEF's outline and pins equal to release 1.0's (`make views`) | the same, and pins, pin order and outline equal to the 120 MHz final layout (frozen check), 60.8% placed |
| Pin edges: slot and phase west, decoded output east, the rest south | every port on its edge, clock at the middle of the south edge | the same pins |
| Metal density windows of 800 um, Metal1 to Metal5, at least 25% (`make density`, and the fill stage) | lowest Metal3 28.85%; the kit's density deck: Metal1 to Metal5 at 37.9% to 45.2% overall, only Activ (34.7% against 35%) and TopMetal2 (the chip's) under their chip-wide minimums | lowest Metal3 26.18%; the deck: Metal1 to Metal5 at 37.4% to 47.4%, Activ 34.6% |
| Signals on Metal1 to Metal5, grid on Metal5 and TopMetal1 | no signal above Metal5; supply pins on TopMetal1 | the same |
| Static IR drop at most 3% per rail | 0.055% on the worse rail, with a TopMetal2 grid every 75.6 um | 0.082% |
| Power on the sustained workload, typical corner | 30.5 mW | 35.9 mW |
| DRC and LVS of the kit, routing and antennas clean | 0 DRC (main and extra rules), LVS clean, 0 router and antenna violations | the same |
| Coverage 90% of lines and branches; mutants 26 of 30 and 14 of 20 | 98.9% and 98.2%; 27 of 30 and 15 of 20 | the same RTL and bench |
| Shift network: worst path and wire share recorded | +1.173 ns by the flow's extraction, 20.3% of its delay in wires | +0.873 ns, 13.0% |
| Every incremental global route without overflow (design review R55) | every session that the flow opens reads 0; the router's repair on extracted wires leaves 60 edges over capacity in sessions of its own (**open**) | the same, 97 edges (**open**) |

Known limits of these figures: the open items above stand in `tb/pending`, with their figures, causes and the
changes tried, and `make signoff` reports them as open only while each check finds nothing but misses of the kinds
named open for the grade. The noise analysis judges every coupled net in the functional and the scan shift mode
against curves simulated from the kit's cell netlists; it lets every neighbour whose timing window meets the others
switch the same way at once, takes the SRAMs' pins at a static 20% of the supply and their outputs at the Liberty's
slope, and leaves glitches at the output ports to the chip. Its method, and the weaknesses found in its independent
readings (design review R45 to R57 and V1 to V9), are in the implementation notes and the review table. The clock
current is judged with the gated clocks open as in two codewords at the caps (lanes 86.9% of the edges), taken from
the RTL's bench; the BIST clock gate stays shut in that run, so the BIST clock nets are judged at no activity. The
kit gives no RMS current limit and no rule to derate its 105 C limits to the timing corner's 125 C, so the current
check holds RMS to the average limit and keeps 105 C. The SRAM macros are the kit's black boxes in DRC and LVS. The
kit gives `A_BIST_EN` no setup or hold, so its check takes the largest of the macros' enable inputs in each
corner's Liberty; the layout stages and the project's one-corner reports, which set no sign-off corner, take the
slow corner's setup and the fast corner's hold. The hand-off functional SDC carries the checks but not the timer's
search through clear arcs, which a flat timing of the chip turns on (integration notes). The kit's density deck is
not in the default sign-off: it ran on both final GDS on its own (run r58, whose DEFs equal run r59's), where every
metal meets its rules and the chip-wide minimums of Activ and TopMetal2 (the chip's layer) fail at the block, so
the chip's fill must make them up. The sign-off's extraction leaves the fill out, so its slack does not count the
fill's wire capacitance; `make path_report` and `make crosstalk` time the hand-off parasitics, which count it. The
sign-off command's frozen table cannot hold the 120 MHz macro to release 1.0's footprint, which has no cells (it
stops with "start.v holds no cell"), so `make footprint` and the LEF check of `make views` hold die, pins and
outline to release 1.0 instead. The IR figures hold for the feeds named in the integration notes. At λs = 2.5 and
λb = 0.25 the closed timing loop settles within 12 units from the seventh codeword on, a bound derived in the
specification from 1,000 model sets (largest 11).

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | Specification, interface, design-review table, integration notes, implementation notes, release notes |
| `rtl/` | Verilog, one module per file; `rom_base_matrix.v` is generated by `scripts/gen_rom.py` |
| `model/` | Bit-exact reference model in Python, with its unit tests |
| `tb/`, `tests/` | Top-level testbench, generated cases (`tests/gen_cases.py`), scan, reset and differential benches, the project checks' bad inputs; `tb/pending` lists the open items |
| `constraints/` | SDC by mode: `func.sdc`, `shift.sdc`, and `flow.sdc` for synthesis and layout; the functional period comes from `CLOCK_PERIOD` |
| `flow/` | Layout scripts, one stage each, from floorplan to GDS, and the crosstalk, electromigration and spare-cell checks |
| `tools/` | Everything that names a tool of the flow: synthesis script, tool commands, versions |
| `signoff/` | Sign-off configuration of each grade, their shared settings and locked limits, and release 1.0's footprint (`scripts/gen_footprint.py`) |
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
| `make ci` | The test command: model tests, the committed cases against the model and the phase_limit cases on release 1.4's RTL (`make bench-release`), bench, coverage and mutants, the flow through placement, equivalence of the placed netlist, the early sign-off, the floorplan and scan check, the footprint, spare-cell and tie checks, scan shift and four-state reset simulations, then the final layout rebuilt and its DEF against the released hash in `signoff/base_def.sha256`; for the 140 MHz grade the same but the four-state simulation |
| `make gds` | Synthesis to GDS of the 120 MHz macro under `build/` |
| `make GRADE=140 gds` | The same for the 140 MHz grade under `build/grade_140/`; every target below takes `GRADE=140` |
| `make signoff` | Rebuilds both grades from nothing, then runs `signoff run` on `signoff/ambleside_fec.toml` and `signoff/ambleside_fec_140.toml` side by side and the project's own checks on each; a check that ends open is reported as such when `tb/pending` lists it |
| `make eco_round` | The base's own routing round after fill (stage `11_eco`) |
| `make bench-release`, `make bench-netlist`, `make bench-cases`, `make bench-final` | Every case alone on release 1.4's RTL (from git) or on a release 1.4 netlist (`NETLIST_FILE`), where exactly the six cases that bit 13 adds or changes must fail, each on the bit alone, and on this checkout's RTL or the grade's final netlist, where every case must pass |
| `make base-def-check` | Rebuilds the grade's final layout at 8 threads and compares its DEF with the released hash in `signoff/base_def.sha256` |
| `make views` | Hand-off views of the final layout: LEF, Liberty and SDC of both modes, SPEF, netlist, feed points |
| `make scan-final`, `make xprop`, `make clock_report`, `make check` | The project's own checks, one at a time |
| `make crosstalk`, `make em` | Timing under the crosstalk bound and the noise analysis against the cells' immunity curves, with the old glitch bound and its window estimate beside it; electromigration against the kit's limits (`make em` reads the sign-off's output folder of the same layout) |
| `make spares`, `make footprint` | The spare modules of the final layout, and its die, rows and pins against release 1.0's |
| `make density` | Every 800 um window of Metal1 to Metal5 of the final GDS at 25% or more, as the kit's density deck places them; the fill stage runs the same check |
| `make ties` | Every asynchronous pin held inactive on a tie cell of its own within 10 um, with no buffer, every tied SRAM input named in the settings held at its level against the same reach, and no tie cell without a load |
| `make noise_tables`, `make noise_tables_check` | Writes the noise tables `flow/noise/` from ngspice runs of the kit's cells (`scripts/characterize_noise.py`, about 56 minutes at four sessions), and checks a sample of cells against them, at the grid widths and between them |
| `make recount` | Cells and area of the final layout by the step that placed them, against an earlier release's final DEF (`RECOUNT_BEFORE`) |
| `make buffer_causes` | Each buffer and repeater of the final layout (or of `CAUSE_DB`) by the first bound that its removal would break, in both modes at both corners, plain and under the crosstalk bound |
| `make spare_trial`, `make trial_drc` | The metal-only trial change on a scratch copy of the 120 MHz final layout, judged by the sign-off's frozen and equivalence checks, and the kit's DRC on it against the final layout's |
| `make shift_path`, `make path_report`, `make lanes` | Reports for the implementation notes: the shift network's wire share, the worst path of each group (the two paths of the switch to BIST among them), the lane groups |
| `make ir_ends` | The sign-off's power and drop checks with the straps fed at their ends only |
| `make em` | Electromigration of the final layout: grid and net currents against the kit's limits, after the sign-off run of that layout |
| `make survivors` | The model and differential RTL runs behind the answers to the mutants that survive the bench |
