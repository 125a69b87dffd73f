# Corvus-RPE

Corvus-RPE is the die-level RAID parity accumulator of an SSD controller, in IHP SG13G2. Four
128-bit AXI4-Stream ingress ports carry pages bound for the NAND dies, and every beat is XOR-folded
into the 4 KB parity slot of its stripe, held in sixteen 1024x32 two-port SRAM macros in four banks.
When every member page of a stripe has arrived, the slot's 256 parity beats leave on a 128-bit
AXI4-Stream egress port. Firmware opens, frees and aborts slots over a 32-bit AXI4-Lite port. The
block is one flat level, `corvus_rpe`, planned for sign-off at 103 MHz and a timing ECO to 107 MHz.

![Routed layout, run r29](runs/r29_final.png)

Release 1.1 is commit 8cd7aa3, built by one `make signoff THREADS=8` from a clean checkout into an
empty build folder (run r19 for the base, e04 for the ECO revision), followed by the two halves of
`make release`, each once its revision's recorded run had ended. No step was done by hand.

Since release 1.1 the RTL has changed. The egress credit counts the reads that the sequencer
issued instead of the credits it gave (commits 41d70d9 and 10d2315, specification section
Egress), which mends a cycle with egr_tready high and no beat in a flush that follows another
after a single stall. Its build needed four flow changes, found in runs r24 to r28 and in the
builds themselves: the tree stage moves a clock gate that lies more than 600 um from the centre
of its registers' bounding box to that centre (de68e6d, then 8bf899c), global route keeps
Metal4's full capacity (20c4694) and routes the design again whole after its repairs (6e508ca),
and the routed repair gives every group of registers that lies more than 300 um from its leaf
driver a clock buffer of its own (274951c, then 4d8a4be). The other commits since 8cd7aa3 hold
run records and documents, the second clock tree behind `CLOCK_TREE=second`, the routed repair's
check and the rounds' trunk reroute for that tree, and report scripts. The credit change was
taken by building the base again from the RTL, so no functional ECO or metal-change script was
written for it.

That build is r29 for the base and e07 for its ECO revision, both signed off: `SIGNOFF PASS`
with 29 checks passed on the base at 103 MHz (setup +0.124 ns, hold +0.051 ns) and 30 on the
revision at 107 MHz (setup +0.142 ns, hold +0.100 ns, 0.91% of cells changed, frozen check
passed). It was made by `make signoff THREADS=12` in one build folder, started from a clean
checkout at de68e6d into an empty folder and run again at each flow fix, so that make rebuilt
only the stages whose inputs' content had changed: synthesis to the route stage last ran at
8bf899c (r27); the routed repair, the closing rounds, the GDS and the revision's first two rounds
at 4d8a4be; the revision's last two rounds and GDS, the sign-off runs, the own checks and the
views at 0ad5958, which only removed two pending rows. No whole build of 0ad5958 from an empty
folder has been run. Release 1.2 is commit 0ad5958 with this build, followed by the two halves of
`make release`, each once its revision's recorded run had ended: the base reads SIGNOFF PASS with
30 checks passed under the release bars (record 20 of 20), the ECO revision SIGNOFF PASS with 31
(record 22 of 22). The hand-off views of both revisions were written by the build. Every own
check passes on both revisions but one: the register clock arrivals lie up to 0.506 ns from
their mean at the slow corner (0.507 ns on the revision) against the specification's 0.3 ns
(record r29). r27 and e06, the first build of this RTL, failed sign-off's clock check on twelve
egress FIFO register clock pins at 179 ps against 150 ps; r29 reads 87 ps at most.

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
these paths is not yet explained (record r23). The base's size (60,258 cells in r29 against
about 31,000) and the ECO margin of 0.4 ns are also open. Each open item stands in
`signoff/pending` with its figure and run.

## Targets and results

The present RTL's build: base revision r29 and ECO revision e07, both signed off. Release 1.1's
signed-off figures (r19, e04) are in the last column where they differ.

| target | specification | base revision, 103 MHz (r29) | ECO revision, 107 MHz (e07) | release 1.1 (r19, e04) |
|---|---|---|---|---|
| core clock | 103 MHz (9.709 ns), then 107 MHz (9.346 ns), slow corner, 5% OCV, both modes | setup +0.124 ns (sign-off, func, slow); shift met | setup +0.142 ns (sign-off, func, slow, at 9.346 ns); shift met | +0.100 ns, +0.115 ns |
| hold | no negative slack at slow, typical and fast | met in both modes at every corner, worst +0.051 ns (fast) | met in both modes at every corner, worst +0.100 ns (fast) | +0.052 ns, +0.100 ns |
| setup margin for the ECO | 0.4 ns | not reached: 39 endpoints fail at 9.346 ns, worst -0.239 ns (`make endpoint-slack`) | | 43 endpoints, worst -0.263 ns |
| changed instances | at most 3% of the base's standard cells | | 0.91% of the base's cells (549) in sign-off's count; 551 in the rounds' count (382 added, 118 resized, 51 moved) of 1,807 allowed (3% of 60,258) | 683 (1.10%) |
| sustained fold rate | at least 3.0 beats per cycle | 3.864 on the RTL; 3.847 to 3.873 on the synthesized and final netlists | 3.847 to 3.873 on the final netlist | same |
| egress rate | 1 beat per cycle | 1.000 on the RTL and both netlists | 1.000 on the final netlist | same |
| ingress to parity written | at most 8 cycles | 7, and 8 with a flush competing (own latency check) | same RTL | same |
| last member written to first egress beat | at most 6 cycles | 5 (own latency check) | same RTL | same |
| outline | near 3:2 at 56% starting utilization | 3717.12 x 2479.68 um core, 55.97% | frozen | 55.96% |
| size | about 31,000 placed cells | 60,258 routed standard cells | 60,640 standard cells | 61,827, 62,347 |
| scan | 16 chains, one domain each, at most 700 flops | 12 x 681, 3 x 682 (clk_core), 1 x 92 (clk_cfg); every chain shifts on the final netlist | the base's chains; every chain shifts on the final netlist | same |
| clock tree | arrivals within 0.3 ns of the mean, macro branch about 0.85 ns early | not met: up to 0.506 ns from the mean at slow and 0.347 ns at typical; macro branch 1.27 ns early | frozen; up to 0.507 ns from the mean at slow and 0.348 ns at typical | 0.340 ns, 1.18 ns |
| clock pin slew | at most 150 ps at typical (sign-off) | met, 87 ps at most of 10,310 register clock pins | met, 87 ps (frozen tree) | met, 124 ps |
| slew, capacitance, fanout | Liberty and SDC limits | met at every corner in both modes | met at every corner in both modes | same |
| static IR drop | at most 3% per rail | 0.17% (2.08 mV) on VDD, 0.13% on VSS, fed at the TopMetal1 pins; 244.4 mW on the workload, 58.2 mW of it in the clock network | 0.18% (2.16 mV) on VDD, 0.13% on VSS; 254.1 mW on the workload at 9.346 ns, 60.5 mW of it in the clock network | 0.14%, 247.6 mW, 61.2 mW in the clock network |
| DRC, LVS | no violation | pass (SRAM macros as the kit's black boxes; density not checked); LVS pass | pass (as for the base); LVS pass | same |
| equivalence, crossings, structure, gate-level bench | sign-off checks pass | pass | pass; frozen check pass | same |
| mutants, coverage | sign-off's bars | pass (30 of 30 and 20 of 20; 100% of lines, 98.75% of branches) | same RTL | same |
| TopMetal2 | no shape | none drawn (own check) | none drawn (own check) | same |

Figures come from the sign-off run named in the table, or from the flow's stage reports where the
run record says so. Run records are in `runs/`, and the figures of the recorded sign-off runs in
`runs/signoff.csv`.

## Checks of the project's own

The sign-off command does not trace scan chains, simulate in four states, measure the latency
limits or the clock arrivals that the specification sets, look for TopMetal2, or compare the
revision's power grid on the layers that signal wires share. These scripts do, and `make signoff`
runs them after each sign-off run (`make own-checks`, `make own-checks-eco`). Each fails on the
bad inputs in `tests/cases` (`make own-checks-bad`).

| check | what it reads | base revision (r29) | ECO revision (e07) |
|---|---|---|---|
| scan shift through all 16 chains, traced from the netlist | final netlist, Icarus | pass: 16 chains, longest 682 | pass: 16 chains, longest 682 |
| no control output unknown after reset | RTL, Icarus, four-state | pass | same RTL |
| ingress to parity written at most 8 cycles, last write to first egress beat at most 6 | RTL, directed bench | pass: 8 and 5 at worst | same RTL |
| fold_rate and egress_rate on the synthesized and final netlists | the sign-off command's gate-level workload runs | pass: fold_rate 3.847 to 3.873, egress_rate 1.000 on both | pass: fold_rate 3.847 to 3.873, egress_rate 1.000 on both |
| starting utilization by the specification's definition | placed database | pass: 55.97% | same placement |
| register clock arrivals within 0.3 ns of their mean, each clock and corner; macro branch offset | routed database and its extraction | fail: clk_core up to 0.506 ns from the mean at slow, 0.347 ns at typical; macro branch 1.27 ns early | fail: up to 0.507 ns from the mean at slow, 0.348 ns at typical (frozen tree) |
| no TopMetal2 shape (TM2.bR if one is drawn) | GDS | pass: none drawn | pass: none drawn |
| supply wiring equal to the base's on every layer | both final databases | | pass: equal on 8 layers |

Release 1.1's own checks (r19, e04) passed but for the clock check, at 0.340 ns on both.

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

`build/` is the build folder. Set `THREADS` for the flow (CI uses 8, r19 ran with 8, r27 and r29 with 12); results repeat at a fixed thread count. A stage is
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
