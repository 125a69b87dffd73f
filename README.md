# Corvus-RPE

Corvus-RPE is the die-level RAID parity accumulator of an SSD controller, in IHP SG13G2. Four
128-bit AXI4-Stream ingress ports carry pages bound for the NAND dies, and every beat is XOR-folded
into the 4 KB parity slot of its stripe, held in sixteen 1024x32 two-port SRAM macros in four banks.
When every member page of a stripe has arrived, the slot's 256 parity beats leave on a 128-bit
AXI4-Stream egress port. Firmware opens, frees and aborts slots over a 32-bit AXI4-Lite port. The
block is one flat level, `corvus_rpe`, planned for sign-off at 103 MHz and a timing ECO to 107 MHz.

![Routed layout, run r43](runs/r43_final.png)

Release 1.4 is not signed off as one build: no one clean build has yet passed both of its revisions
(`signoff/pending`, row release_build). Its layout is that of commit 53d13df, whose flow,
constraints and ECO rounds are those of 4aeb1ea. Its base revision was made twice by one `make
signoff THREADS=12` from a clean checkout into an empty build folder, r42 at ee490da and r43 at
53d13df, with equal figures in every stage report; both gave `SIGNOFF PASS` (29 checks) with equal
figures, and r42 passed the release bars (30 checks). Its 107 MHz revision passed sign-off only as
e13 (30 checks, 31 under the release bars), made by a second make, `make signoff-eco THREADS=12` at
4aeb1ea in r42's folder, after that make's own revision e12 had stopped 0.226 ns short at two clock
gate enables. The revision of the clean make r43, e14, repeated e13's rounds and gave SIGNOFF PASS
(30 checks) with every recorded figure equal to e13's, but its own checks and views and the release
bars of both revisions have no result yet. The clk_core register clock arrivals lie within 0.275 ns
of their mean at the slow corner, 0.204 ns at typical and 0.197 ns at fast on the base (0.274,
0.205 and 0.197 ns on e13, own clock check), inside the specification's 0.3 ns. The RTL is that of
release 1.2 (commit 0ad5958), which changed the egress credit count (specification section Egress);
release 1.3 is commit 6e79a93 (runs r40 and e10), release 1.1 commit 8cd7aa3 (runs r19 and e04). No
functional ECO or metal-change script has been written for any release, since each RTL change was
taken by building the base again from the RTL.

Every SRAM input that no tie cell drives has an antenna diode beside it, kept on its pin's net
through every repair, and two own checks read the result on the final database and the GDS
(specification section Antennas). Every setup repair after the tree stage keeps the ECO margin of
0.4 ns (specification section ECO margin), but the resizer does not reach it everywhere: the
closed base fails 13 endpoints at 9.346 ns, worst -0.167 ns, and the ECO rounds close them. The
run records are r42 and r43.

The second clock tree of the plan, behind `CLOCK_TREE=second`, met the arrival limit in its trials
but is not used: in r16 it failed 75 endpoints at 9.346 ns against the first tree's 48, and in r23,
carried on to the ECO rounds (e05) under the plan's later rule, its setup at 9.709 ns failed by
0.635 ns at the crossbar's bank 1 clock gate, where the closing stage's repair has a blind spot
that is not yet explained (record r23). The base's size (61,199 cells in r43 against about 31,000),
the ECO margin of 0.4 ns, one clean build that passes both revisions, and an antenna check in the
sign-off command that sees the metal inside an SRAM are open. Each open item stands in
`signoff/pending` with its figure and run.

## Targets and results

Release 1.4: base revision r42 and ECO revision e13 (see above); the clean make r43 gave the base
the same figures in every stage report and in the endpoint slack report.

| target | specification | base revision, 103 MHz (r42) | ECO revision, 107 MHz (e13) |
|---|---|---|---|
| core clock | 103 MHz (9.709 ns), then 107 MHz (9.346 ns), slow corner, 5% OCV, both modes | setup +0.196 ns (sign-off, func, slow); shift met | setup +0.202 ns (sign-off, func, slow, at 9.346 ns); shift met |
| hold | no negative slack at slow, typical and fast | met in both modes at every corner, worst +0.052 ns (fast) | met in both modes at every corner, worst +0.096 ns (fast) |
| setup margin for the ECO | 0.4 ns | not reached: 13 endpoints fail at 9.346 ns, worst -0.167 ns, TNS -0.596 ns; 9 under 0.35 ns at 9.709 ns (endpoint slack script) | |
| changed instances | at most 3% of the base's standard cells | | 425 cells changed (0.69% of the base) in sign-off's count (235 added, 125 resized, 65 moved); 426 in the rounds' count of 1,835 allowed (3% of 61,199) |
| sustained fold rate | at least 3.0 beats per cycle | 3.864 on the RTL; 3.847 to 3.873 on the synthesized and final netlists | 3.847 to 3.873 on the final netlist |
| egress rate | 1 beat per cycle | 1.000 on the RTL and both netlists | 1.000 on the final netlist |
| ingress to parity written | at most 8 cycles | 7, and 8 with a flush competing (own latency check) | same RTL |
| last member written to first egress beat | at most 6 cycles | 5 (own latency check) | same RTL |
| outline | near 3:2 at 56% starting utilization | 3717.12 x 2479.68 um core, 55.97% | frozen |
| size | about 31,000 placed cells | 61,199 routed standard cells | 61,435 standard cells |
| scan | 16 chains, one domain each, at most 700 flops | 12 x 681, 3 x 682 (clk_core), 1 x 92 (clk_cfg); every chain shifts on the final netlist | the base's chains; every chain shifts on the final netlist |
| clock tree | arrivals within 0.3 ns of the mean, macro branch about 0.85 ns early | met: up to 0.275 ns from the mean at slow, 0.204 ns at typical, 0.197 ns at fast; macro branch 1.24 ns early | frozen; up to 0.274 ns at slow, 0.205 ns at typical, 0.197 ns at fast |
| clock pin slew | at most 150 ps at typical (sign-off) | met, 140 ps at most of 10,310 register clock pins | met, 140 ps (frozen tree) |
| slew, capacitance, fanout | Liberty and SDC limits | met at every corner in both modes | met at every corner in both modes |
| antennas | the kit's rules | check_antennas passes (sign-off); in the GDS, macros included, no ratio over 220 and 8 items at 200.8 against 200 (own check); 928 SRAM inputs with a diode within 57.9 um (own check) | as for the base: check_antennas passes (sign-off); in the GDS the same 8 items at 200.8 and none over 220; 928 diodes within 57.9 um (own checks) |
| static IR drop | at most 3% per rail | 0.17% (2.05 mV) at worst, fed at the TopMetal1 pins; 245.6 mW on the workload, 59.6 mW of it in the clock network | 0.18% (2.13 mV) at worst; 255.3 mW on the workload at 9.346 ns, 61.9 mW of it in the clock network |
| DRC, LVS | no violation | pass (SRAM macros as the kit's black boxes; density not checked); LVS pass | pass (as for the base); LVS pass |
| equivalence, crossings, structure, gate-level bench | sign-off checks pass | pass | pass; frozen check pass |
| mutants, coverage | sign-off's bars | pass (30 of 30 and 20 of 20; 100% of lines, 98.75% of branches) | same RTL |
| TopMetal2 | no shape | none drawn (own check) | none drawn (own check) |

Figures come from the sign-off run named in the table, or from the flow's stage reports where the
run record says so. Run records are in `runs/`, and the figures of the recorded sign-off runs in
`runs/signoff.csv`.

## Checks of the project's own

The sign-off command does not trace scan chains, simulate in four states, measure the latency
limits or the clock arrivals that the specification sets, look for TopMetal2, compare the
revision's power grid on the layers that signal wires share, or see the metal inside an SRAM in
its antenna check. These scripts do, and `make signoff` runs them after each sign-off run (`make
own-checks`, `make own-checks-eco`). Each fails on the bad inputs in `tests/cases` (`make
own-checks-bad`). The two antenna checks stand in for the sign-off command's antenna check at the
SRAM inputs, which `signoff/pending` lists as the tool's gap (row antenna_gds).

| check | what it reads | base revision (r42) | ECO revision (e13) |
|---|---|---|---|
| scan shift through all 16 chains, traced from the netlist | final netlist, Icarus | pass: 16 chains, longest 682 | pass: 16 chains, longest 682 |
| no control output unknown after reset | RTL, Icarus, four-state | pass | same RTL |
| ingress to parity written at most 8 cycles, last write to first egress beat at most 6 | RTL, directed bench | pass: 8 and 5 at worst | same RTL |
| fold_rate and egress_rate on the synthesized and final netlists | the sign-off command's gate-level workload runs | pass: fold_rate 3.847 to 3.873, egress_rate 1.000 on both | pass: fold_rate 3.847 to 3.873, egress_rate 1.000 on both |
| starting utilization by the specification's definition | placed database | pass: 55.97% | same placement |
| register clock arrivals within 0.3 ns of their mean, each clock and corner; macro branch offset | routed database and its extraction | pass: clk_core up to 0.275 ns from the mean at slow, 0.204 ns at typical, 0.197 ns at fast; macro branch 1.24 ns early | pass: up to 0.274 ns at slow, 0.205 ns at typical, 0.197 ns at fast; macro branch 1.24 ns early (frozen tree) |
| a diode within 59 um of each SRAM input that no tie cell drives (`macro_diodes`) | final database | pass: 928 inputs, farthest 57.9 um | pass: 928 inputs, farthest 57.9 um |
| the kit's antenna deck, read stricter, macros' metal and gates included; a ratio up to 220 listed, above it a failure (`antenna_gds`) | final GDS | pass: no ratio over 220; 8 items listed at 200.8 (Metal4 to TopMetal2, two gate shapes of one flop by the west edge) | pass: no ratio over 220; the same 8 items at 200.8 |
| no TopMetal2 shape (TM2.bR if one is drawn) | GDS | pass: none drawn | pass: none drawn |
| supply wiring equal to the base's on every layer | both final databases | | pass: equal on 8 layers |

The constraints set no slew limit on clock paths, so no clock slew script of our own is needed;
the clock check fails if one is ever added.

## Using it

The project needs, on the machine image: the `signoff` command (the project's sign-off; only
`SIGNOFF PASS` is signed off), OpenROAD, OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with
`read_slang`, Verilator, Icarus Verilog, KLayout, and the IHP SG13G2 kit in `$PDK_ROOT`. The Murphi
models need Debian's `rumur`.

| command | what it does |
|---|---|
| `make ci` | the test command: bench, mutants, coverage, four-state and latency checks, flow through global placement, `signoff --early`, placement check |
| `make lint` | Verilator lint of the RTL |
| `make bench`, `make mutants`, `make coverage` | the sign-off command's function checks |
| `make model` | both Murphi protocol models (outside CI) |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make grt`, `make route`, `make eco`, `make close`, `make final` | the base flow's stages, each from the previous stage's database (`make grt` runs the clock leaf balance first, `make close` the closing rounds on the routed database) |
| `make eco-check` | the routed repair's closing check on its own extraction: root arrivals, register deviation at three corners, clock tree pin slew by kind, setup and hold between regions; with the second tree it stops the flow where a register lies more than 0.27 ns from the mean |
| `make eco-revision` | the 107 MHz ECO rounds on the base's final database, then fill, netlist and GDS, in `build/corvus_rpe_eco` |
| `make views`, `make views VIEWS_REVISION=eco` | the hand-off views of a revision: GDS, LEF, netlist, SPEF and Liberty at three corners, SDC per mode, timing and IR reports |
| `make signoff` | both revisions to GDS, a recorded whole sign-off run on each, the project's own checks and the views |
| `make release` | each revision's whole sign-off run under the release bars, after `make signoff` |
| `make own-checks`, `make own-checks-eco`, `make own-checks-bad` | the project's own checks on each revision, and each check on its bad inputs |
| `CLOCK_TREE=second` | on any flow target: the second clock tree (leaf groups, region trees, matched trunk) in place of the first, which is the default and the one released; a build folder keeps the tree it was built with, and make stops on a run that names the other |
| `make endpoint-slack` | setup endpoints by slack at 9.709 and 9.346 ns for a build folder, or any database and slow extraction |
| `make clock-leaves` | register arrivals by clock region, the part common to every register, the clock pin slews and the clock cells by kind at each corner, for a build folder or any database |
| `make trunk-report`, `make macro-clock`, `make gate-enables`, `make stage-cells`, `make clock-picture` | the second tree's root arrivals and trunk stages; each macro's clock offset and hold slack; each clock gate's copies and enable slack at both periods; standard cells and hold buffers by stage; a picture of the clock nets |
| `make region-paths` | failing setup paths at slow and hold paths at fast between clock regions, with both region roots' arrivals and whether the miss is laid at the roots, at 9.346 ns unless `REGION_PERIOD_NS` says otherwise |
| `make electrical-spread` | every driver's capacitance and every pin's slew at each corner on the flow's extraction and on sign-off's, for a final database and its sign-off run |

`build/` is the build folder. Set `THREADS` for the flow (CI uses 8; the release builds since r27 ran with 12); results repeat at a fixed thread count. A stage is
rebuilt when the content of its inputs changes.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the SystemVerilog RTL, one module per file |
| `tb/`, `model/rpe_ref.sv` | the self-checking testbench and its reference model, locked with the limits |
| `model/*.m` | Murphi models of the slot lifecycle and of the bank pipeline |
| `constraints/` | SDC for the func and shift modes |
| `flow/` | synthesis settings, the flow's own Tcl stages and the hand-off views |
| `eco/` | the timing ECO rounds of the 107 MHz revision |
| `scripts/` | the placement check that CI runs, and the project's own sign-off checks |
| `tests/` | the benches of the own checks, and the bad inputs that each check must fail on |
| `signoff/` | the locked limits, the two sign-off configurations and the open items |
| `doc/` | specification, interface, design review table, integration notes |
| `runs/` | the runs table, a record of each run, and the figures of the last whole sign-off runs |
