# Corvus-RPE

Corvus-RPE is the die-level RAID parity accumulator of an SSD controller, in IHP SG13G2. Four
128-bit AXI4-Stream ingress ports carry pages bound for the NAND dies, and every beat is XOR-folded
into the 4 KB parity slot of its stripe, held in sixteen 1024x32 two-port SRAM macros in four banks.
When every member page of a stripe has arrived, the slot's 256 parity beats leave on a 128-bit
AXI4-Stream egress port. Firmware opens, frees and aborts slots over a 32-bit AXI4-Lite port. The
block is one flat level, `corvus_rpe`, planned for sign-off at 103 MHz and a timing ECO to 107 MHz.

![Routed layout, run r19](runs/r19_final.png)

Release 1.1 is commit 8cd7aa3, built by one `make signoff THREADS=8` from a clean checkout into an
empty build folder (run r19 for the base, e04 for the ECO revision), followed by the two halves of
`make release`, each once its revision's recorded run had ended. No step was done by hand.

Since release 1.1 the RTL has changed. The egress credit counts the reads that the sequencer
issued instead of the credits it gave (commits 41d70d9 and 10d2315, specification section
Egress), which mends a cycle with egr_tready high and no beat in a flush that follows another
after a single stall. The figures and sign-off verdicts in this file are release 1.1's and do not
describe the present RTL, which is not signed off until its own build passes. That build needed
three flow changes, found in runs r24 to r26 and in the build itself (r27): the tree stage moves a clock gate
that lies more than 800 um from its registers beside them (de68e6d), and global route keeps
Metal4's full capacity (20c4694) and routes the design again whole after its repairs (6e508ca).
The other commits since 8cd7aa3 hold run records and documents, the second clock tree behind
`CLOCK_TREE=second`, the routed repair's check and the rounds' trunk reroute for that tree, and
report scripts. The credit change was taken by building the base again from the RTL, so no
functional ECO or metal-change script was written for it.

Both revisions of release 1.1 are signed off. The base revision, `corvus_rpe` at 103 MHz, reads SIGNOFF PASS
with 29 checks passed, and 30 under the release bars (record 20 of 20). The ECO revision,
`corvus_rpe_eco` at 107 MHz, reads SIGNOFF PASS with 30 checks passed, and 31 under the release
bars (record 22 of 22). Every own check passes on both but one: the register clock arrivals lie
up to 0.340 ns from their mean at the slow corner against the specification's 0.3 ns, on both
revisions, since the revision keeps the base's tree. The second clock tree of the plan met that
limit in trial r16, but failed 75 endpoints at 9.346 ns against the first tree's 48, so release
1.1 keeps the first tree. The second tree was then reworked as the plan's section on its trial
sets out (leaf groups, enable trees built with the gate copies, a trunk matched by direction) and
taken through global route (r20) and two routed trials (r21, r22). Both stopped at the routed
repair, because the region roots lay 0.209 and 0.153 ns apart after routing, more than the root
trim may mend. Under the plan's later rule, which judges the registers instead of the roots, r22
was carried on as r23 through the closing stage, GDS and the ECO rounds (e05). r23 meets the
arrival limit (0.208 ns at slow, own clock check passing), with 1,182 hold buffers, 53,392 cells
and 20.93 mW in the clock network against r19's 3,406, 61,827 and 61.16 mW, but its setup at
9.709 ns fails by 0.635 ns at the crossbar's bank 1 clock gate, so the tree is not taken and the
first tree stays. Its ECO
revision e05 closed 9.346 ns with 165 cells changed and passes sign-off's timing, electrical,
clocks, power and frozen checks, which points at the closing stage's repair, whose blind spot on
these paths is not yet explained (record r23). The base's size (61,827
cells against about 31,000) and the ECO margin of 0.4 ns are also open. Each open item stands in
`signoff/pending` with its figure and run.

## Targets and results

| target | specification | base revision, 103 MHz | run | ECO revision, 107 MHz | run |
|---|---|---|---|---|---|
| core clock | 103 MHz (9.709 ns), then 107 MHz (9.346 ns), slow corner, 5% OCV, both modes | setup +0.100 ns (sign-off, func, slow); shift met | r19 | setup +0.115 ns (sign-off, func, slow, at 9.346 ns); shift met | e04 |
| hold | no negative slack at slow, typical and fast | met in both modes at every corner, worst +0.052 ns (fast) | r19 | met in both modes at every corner, worst +0.100 ns (fast) | e04 |
| setup margin for the ECO | 0.4 ns | not reached: 43 endpoints fail at 9.346 ns, worst -0.263 ns | r19 | | |
| changed instances | at most 3% of the base's standard cells | | | 683 in sign-off's count (514 added, 111 resized, 58 moved), 1.10% of the base's cells; 689 in the rounds' count, which includes 6 antenna diodes, of 1,854 allowed (3% of 61,827) | e04 |
| sustained fold rate | at least 3.0 beats per cycle | 3.864 on the RTL; 3.847 to 3.873 on the synthesized and final netlists | r19 | 3.847 to 3.873 on the final netlist | e04 |
| egress rate | 1 beat per cycle | 1.000 on the RTL and both netlists | r19 | 1.000 on the final netlist | e04 |
| ingress to parity written | at most 8 cycles | 7, and 8 with a flush competing (own latency check) | RTL | same RTL | |
| last member written to first egress beat | at most 6 cycles | 5 (own latency check) | RTL | same RTL | |
| outline | near 3:2 at 56% starting utilization | 3717.12 x 2479.68 um core, 55.96% | r19 | frozen | |
| size | about 31,000 placed cells | 61,827 routed standard cells | r19 | 62,347 standard cells | e04 |
| scan | 16 chains, one domain each, at most 700 flops | 12 x 681, 3 x 682 (clk_core), 1 x 92 (clk_cfg); every chain shifts on the final netlist | r19 | the base's chains; every chain shifts on the final netlist | e04 |
| clock tree | arrivals within 0.3 ns of the mean, macro branch about 0.85 ns early | up to 0.340 ns from the mean (slow); macro branch 1.18 ns early | r19 | frozen; as the base | e04 |
| clock pin slew | at most 150 ps at typical (sign-off) | met (124 ps at typical) | r19 | met | e04 |
| slew, capacitance, fanout | Liberty and SDC limits | met at every corner in both modes | r19 | met at every corner in both modes | e04 |
| static IR drop | at most 3% per rail | 0.14% (1.69 mV) on VDD, 0.13% on VSS, fed at the TopMetal1 pins; 247.6 mW on the workload, 61.2 mW of it in the clock network | r19 | 0.15% (1.76 mV) on VDD, 0.14% on VSS; 257.5 mW on the workload at 9.346 ns, 63.5 mW of it in the clock network | e04 |
| DRC, LVS | no violation | pass (SRAM macros as the kit's black boxes; density not checked); LVS pass | r19 | pass (as for the base); LVS pass | e04 |
| equivalence, crossings, structure, gate-level bench | sign-off checks pass | pass | r19 | pass | e04 |
| mutants, coverage | sign-off's bars | pass | r19 | same RTL | |
| TopMetal2 | no shape | none drawn (own check) | r19 | none drawn (own check) | e04 |

Figures come from the sign-off run named in the table, or from the flow's stage reports where the
run record says so. Run records are in `runs/`, and the figures of the recorded sign-off runs in
`runs/signoff.csv`.

## Checks of the project's own

The sign-off command does not trace scan chains, simulate in four states, measure the latency
limits or the clock arrivals that the specification sets, look for TopMetal2, or compare the
revision's power grid on the layers that signal wires share. These scripts do, and `make signoff`
runs them after each sign-off run (`make own-checks`, `make own-checks-eco`). Each fails on the
bad inputs in `tests/cases` (`make own-checks-bad`).

| check | what it reads | base revision (r19) | ECO revision (e04) |
|---|---|---|---|
| scan shift through all 16 chains, traced from the netlist | final netlist, Icarus | pass: 16 chains, longest 682 | pass: 16 chains, longest 682 |
| no control output unknown after reset | RTL, Icarus, four-state | pass | same RTL |
| ingress to parity written at most 8 cycles, last write to first egress beat at most 6 | RTL, directed bench | pass: 8 and 5 at worst | same RTL |
| fold_rate and egress_rate on the synthesized and final netlists | the sign-off command's gate-level workload runs | pass: fold_rate 3.847 to 3.873, egress_rate 1.000 on both | pass: fold_rate 3.847 to 3.873, egress_rate 1.000 on both |
| starting utilization by the specification's definition | placed database | pass: 55.96% | same placement |
| register clock arrivals within 0.3 ns of their mean, each clock and corner; macro branch offset | routed database and its extraction | fail: clk_core up to 0.340 ns from the mean at slow; macro branch 1.18 ns early | fail: 0.340 ns from the mean at slow (frozen tree) |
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

`build/` is the build folder. Set `THREADS` for the flow (CI uses 8, r19 ran with 8); results repeat at a fixed thread count. A stage is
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
