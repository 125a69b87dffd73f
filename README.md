# Corvus-RPE

Corvus-RPE is the die-level RAID parity accumulator of an SSD controller, in IHP SG13G2. Four
128-bit AXI4-Stream ingress ports carry pages bound for the NAND dies, and every beat is XOR-folded
into the 4 KB parity slot of its stripe, held in sixteen 1024x32 two-port SRAM macros in four banks.
When every member page of a stripe has arrived, the slot's 256 parity beats leave on a 128-bit
AXI4-Stream egress port. Firmware opens, frees and aborts slots over a 32-bit AXI4-Lite port. The
block is one flat level, `corvus_rpe`, planned for sign-off at 103 MHz and a timing ECO to 107 MHz.

![Routed layout, run r09](runs/r09_final.png)

The block is **not signed off**. The RTL is frozen at commit 8978976 (specification, RTL freeze).
`make signoff` has run from a clean checkout of commit b719f8a (run r09): synthesis to GDS, the
whole sign-off run, the project's own checks and the hand-off views. Sign-off read SIGNOFF FAIL
and passed every check but three. Setup misses by 0.031 ns at one endpoint (func, slow), 14 slew
and 22 capacitance pins are over their limits on repair buffers, and a stale pending row made the
clocks check fail after its clock pin slew was met. The own clock check reads the registers up to
0.337 ns from their mean against 0.3 ns. Each miss stands in `signoff/pending` with its figure.
A third attempt (runs r11 and r12) did not improve on r09, so the flow, constraints, RTL and
scripts stand as r09 ran them. The commits after b719f8a add the ECO revision to `make signoff`,
its configuration, the documents and the run records.

The 107 MHz revision, `corvus_rpe_eco`, is made by timing ECO rounds on the base's final database
(`eco/`). Run e02 made it from r09 in four rounds with 734 instances changed in sign-off's count, 40% of
the 3% allowed, and it meets 107 MHz on sign-off's slack, electrical, clocks and frozen checks. It is
**not signed off** either: its whole sign-off run read the power workload at the base's period,
so power failed and IR drop could not run (both pass run again with the workload at 9.346 ns),
and the own clock check fails on the frozen tree. No single clean `make signoff` has built both
revisions yet, and release 1.0 has not been cut.

## Targets and results

| target | specification | base revision, 103 MHz | run | ECO revision, 107 MHz | run |
|---|---|---|---|---|---|
| core clock | 103 MHz (9.709 ns), then 107 MHz (9.346 ns), slow corner, 5% OCV, both modes | setup -0.031 ns, 1 endpoint (sign-off, func, slow); shift met | r09 | setup +0.143 ns (sign-off, func, slow); shift met | e02 |
| hold | no negative slack at slow, typical and fast | met in both modes at every corner, worst +0.039 ns (fast) | r09 | met in both modes at every corner, worst +0.100 ns (fast) | e02 |
| setup margin for the ECO | 0.4 ns | not reached: 60 endpoints fail at 9.346 ns, worst -0.394 ns | r09 | | |
| changed instances | at most 3% of the base's standard cells | | | 734 of 1,854 in sign-off's count, 744 in the rounds' count, which includes antenna diodes (551 added, 129 resized, 64 moved) | e02 |
| sustained fold rate | at least 3.0 beats per cycle | 3.864 on the RTL; 3.847 to 3.873 on the synthesized and final netlists | r09 | 3.847 to 3.873 on the final netlist | e02 |
| egress rate | 1 beat per cycle | 1.000 on the RTL and both netlists | r09 | 1.000 on the final netlist | e02 |
| ingress to parity written | at most 8 cycles | 7, and 8 with a flush competing (own latency check) | RTL | same RTL | |
| last member written to first egress beat | at most 6 cycles | 5 (own latency check) | RTL | same RTL | |
| outline | near 3:2 at 56% starting utilization | 3717.12 x 2479.68 um core, 55.96% | r09 | frozen | |
| size | about 31,000 placed cells | 61,804 routed standard cells | r09 | 62,355 standard cells | e02 |
| scan | 16 chains, one domain each, at most 700 flops | 12 x 681, 3 x 682 (clk_core), 1 x 92 (clk_cfg); every chain shifts on the final netlist | r09 | the base's chains; every chain shifts on the final netlist | e02 |
| clock tree | arrivals within 0.3 ns of the mean, macro branch about 0.85 ns early | up to 0.337 ns from the mean (slow); macro branch 1.19 ns early | r09 | frozen | |
| clock pin slew | at most 150 ps at typical (sign-off) | met | r09 | frozen | |
| slew, capacitance, fanout | Liberty and SDC limits | 14 slew and 22 capacitance pins over at slow | r09 | met | e02 |
| static IR drop | at most 3% per rail | 0.150% (1.80 mV) on VDD, 0.131% on VSS, fed at the TopMetal1 pins; 247.6 mW on the workload | r09 | 0.152% (1.82 mV) on VDD at 257.5 mW, in a run of power and IR alone | e02 |
| DRC, LVS | no violation | pass (SRAM macros as the kit's black boxes; density not checked); LVS pass | r09 | pass (as for the base); LVS pass | e02 |
| equivalence, crossings, structure, gate-level bench | sign-off checks pass | pass | r09 | pass | e02 |
| mutants, coverage | sign-off's bars | pass | r09 | same RTL | |
| TopMetal2 | no shape | none drawn (own check) | r09 | | |

Figures come from the sign-off run named in the table, or from the flow's stage reports where the
run record says so. Run records are in `runs/`, and the figures of the recorded sign-off runs in
`runs/signoff.csv`.

## Checks of the project's own

The sign-off command does not trace scan chains, simulate in four states, measure the latency
limits or the clock arrivals that the specification sets, look for TopMetal2, or compare the
revision's power grid on the layers that signal wires share. These scripts do, and `make signoff`
runs them after each sign-off run (`make own-checks`, `make own-checks-eco`). Each fails on the
bad inputs in `tests/cases` (`make own-checks-bad`).

| check | what it reads | base revision (r09) | ECO revision |
|---|---|---|---|
| scan shift through all 16 chains, traced from the netlist | final netlist, Icarus | pass: 16 chains, longest 682 | pass: 16 chains, longest 682 |
| no control output unknown after reset | RTL, Icarus, four-state | pass | same RTL |
| ingress to parity written at most 8 cycles, last write to first egress beat at most 6 | RTL, directed bench | pass: 8 and 5 at worst | same RTL |
| fold_rate and egress_rate on the synthesized and final netlists | the sign-off command's gate-level workload runs | pass: fold_rate 3.847 to 3.873, egress_rate 1.000 on both | pass: fold_rate 3.847 to 3.873, egress_rate 1.000 on both |
| starting utilization by the specification's definition | placed database | pass: 55.96% | same placement |
| register clock arrivals within 0.3 ns of their mean, each clock and corner; macro branch offset | routed database and its extraction | fail: clk_core up to 0.337 ns from the mean at slow; macro branch 1.19 ns early | fail: 0.339 ns from the mean at slow |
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
| `make synth`, `make floorplan`, `make place`, `make cts`, `make grt`, `make route`, `make eco`, `make final` | the base flow's stages, each from the previous stage's database (`make grt` runs the clock leaf balance first) |
| `make eco-revision` | the 107 MHz ECO rounds on the base's final database, then fill, netlist and GDS, in `build/corvus_rpe_eco` |
| `make views`, `make views VIEWS_REVISION=eco` | the hand-off views of a revision: GDS, LEF, netlist, SPEF and Liberty at three corners, SDC per mode, timing and IR reports |
| `make signoff` | both revisions to GDS, a whole sign-off run on each, the project's own checks and the views |
| `make own-checks`, `make own-checks-eco`, `make own-checks-bad` | the project's own checks on each revision, and each check on its bad inputs |
| `make endpoint-slack` | setup endpoints by slack at 9.709 and 9.346 ns for a build folder |
| `make clock-leaves` | clk_core leaf drivers with registers over 0.25 ns above the mean arrival, at slow and fast, for a build folder |

`build/` is the build folder. Set `THREADS` for the flow (CI uses 8, r09 ran with 8). A stage is
rebuilt when the content of its inputs changes.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the SystemVerilog RTL, one module per file |
| `tb/`, `model/rpe_ref.sv` | the self-checking testbench and its reference model |
| `model/*.m` | Murphi models of the slot lifecycle and of the bank pipeline |
| `constraints/` | SDC for the func and shift modes |
| `flow/` | synthesis settings, the flow's own Tcl stages and the hand-off views |
| `eco/` | the timing ECO rounds of the 107 MHz revision |
| `scripts/` | the placement check that CI runs, and the project's own sign-off checks |
| `tests/` | the benches of the own checks, and the bad inputs that each check must fail on |
| `signoff/` | the locked limits, the two sign-off configurations and the open items |
| `doc/` | specification, interface, design review table, integration notes |
| `runs/` | the runs table, a record of each run, and the figures of the last whole sign-off runs |
