# Corvus-RPE

Corvus-RPE is the die-level RAID parity accumulator of an SSD controller, in IHP SG13G2. Four
128-bit AXI4-Stream ingress ports carry pages bound for the NAND dies, and every beat is XOR-folded
into the 4 KB parity slot of its stripe, held in sixteen 1024x32 two-port SRAM macros in four banks.
When every member page of a stripe has arrived, the slot's 256 parity beats leave on a 128-bit
AXI4-Stream egress port. Firmware opens, frees and aborts slots over a 32-bit AXI4-Lite port. The
block is one flat level, `corvus_rpe`, planned for sign-off at 103 MHz and a timing ECO to 107 MHz.

![Routed layout, run r15](runs/r15_final.png)

Release 1.0 is commit ff15632, built by `make signoff` from a clean checkout into an empty build
folder (run r15 for the base, e03 for the ECO revision). The sign-off commands of that make
stopped at once, because `signoff` does not take `--record` and `--release` together. The
Makefile was corrected, and the recorded whole runs, the own checks, the views and the release
runs were then made in the same checkout at a42a9dc to 6701f60. Those commits change only the
Makefile, the documents, the pending list and the analysis scripts, and no stage was rebuilt
except the revision's finishing stage and round reports, as the run record r15 sets out.

Neither revision is signed off. The base revision, `corvus_rpe` at 103 MHz, reads SIGNOFF FAIL
with 28 checks passed, and 29 under the release bars (`make release`). One capacitance pin is
0.2 fF over its 300 fF limit at the slow corner (`u_egress/place16838/X`), which the flow's own
extraction read just under the limit. Setup, hold, slew, fanout, DRC, LVS, IR drop, power and
every function check pass. The own clock check reads the registers up to 0.338 ns from their
mean against the specification's 0.3 ns. The ECO revision, `corvus_rpe_eco` at 107 MHz, reads
SIGNOFF FAIL with 29 checks passed, on the same pin at 300.3 fF, and 30 passed under the
release bars. It meets 107 MHz with 658 of its base's cells changed (1.06%, against 3%), and
passes the frozen, goals, power and IR checks. Each open item stands in `signoff/pending` with
its figure and run.

## Targets and results

| target | specification | base revision, 103 MHz | run | ECO revision, 107 MHz | run |
|---|---|---|---|---|---|
| core clock | 103 MHz (9.709 ns), then 107 MHz (9.346 ns), slow corner, 5% OCV, both modes | setup +0.108 ns (sign-off, func, slow); shift met | r15 | setup +0.070 ns (sign-off, func, slow, at 9.346 ns); shift met | e03 |
| hold | no negative slack at slow, typical and fast | met in both modes at every corner, worst +0.052 ns (fast) | r15 | met in both modes at every corner, worst +0.100 ns (fast) | e03 |
| setup margin for the ECO | 0.4 ns | not reached: 48 endpoints fail at 9.346 ns, worst -0.255 ns (r09: 60, -0.394 ns) | r15 | | |
| changed instances | at most 3% of the base's standard cells | | | 658 in sign-off's count (485 added, 116 resized, 57 moved), 1.06% of the base's cells; 663 in the rounds' count, which includes 5 antenna diodes, of 1,854 allowed (3% of 61,823) | e03 |
| sustained fold rate | at least 3.0 beats per cycle | 3.864 on the RTL; 3.847 to 3.873 on the synthesized and final netlists | r15 | 3.847 to 3.873 on the final netlist | e03 |
| egress rate | 1 beat per cycle | 1.000 on the RTL and both netlists | r15 | 1.000 on the final netlist | e03 |
| ingress to parity written | at most 8 cycles | 7, and 8 with a flush competing (own latency check) | RTL | same RTL | |
| last member written to first egress beat | at most 6 cycles | 5 (own latency check) | RTL | same RTL | |
| outline | near 3:2 at 56% starting utilization | 3717.12 x 2479.68 um core, 55.96% | r15 | frozen | |
| size | about 31,000 placed cells | 61,823 routed standard cells | r15 | 62,313 standard cells | e03 |
| scan | 16 chains, one domain each, at most 700 flops | 12 x 681, 3 x 682 (clk_core), 1 x 92 (clk_cfg); every chain shifts on the final netlist | r15 | the base's chains; every chain shifts on the final netlist | e03 |
| clock tree | arrivals within 0.3 ns of the mean, macro branch about 0.85 ns early | up to 0.338 ns from the mean (slow); macro branch 1.19 ns early | r15 | frozen; up to 0.338 ns from the mean (slow), as the base | e03 |
| clock pin slew | at most 150 ps at typical (sign-off) | met | r15 | met | e03 |
| slew, capacitance, fanout | Liberty and SDC limits | slew and fanout met; 1 capacitance pin at 300.2 fF against 300 fF (slow) | r15 | slew and fanout met; the base's pin at 300.3 fF (slow) | e03 |
| static IR drop | at most 3% per rail | 0.148% (1.77 mV) on VDD, 0.13% on VSS, fed at the TopMetal1 pins; 247.6 mW on the workload | r15 | 0.15% (1.83 mV) on VDD, 0.14% on VSS; 257.5 mW on the workload at 9.346 ns | e03 |
| DRC, LVS | no violation | pass (SRAM macros as the kit's black boxes; density not checked); LVS pass | r15 | pass (as for the base); LVS pass | e03 |
| equivalence, crossings, structure, gate-level bench | sign-off checks pass | pass | r15 | pass | e03 |
| mutants, coverage | sign-off's bars | pass | r15 | same RTL | |
| TopMetal2 | no shape | none drawn (own check) | r15 | none drawn (own check) | e03 |

Figures come from the sign-off run named in the table, or from the flow's stage reports where the
run record says so. Run records are in `runs/`, and the figures of the recorded sign-off runs in
`runs/signoff.csv`.

## Checks of the project's own

The sign-off command does not trace scan chains, simulate in four states, measure the latency
limits or the clock arrivals that the specification sets, look for TopMetal2, or compare the
revision's power grid on the layers that signal wires share. These scripts do, and `make signoff`
runs them after each sign-off run (`make own-checks`, `make own-checks-eco`). Each fails on the
bad inputs in `tests/cases` (`make own-checks-bad`).

| check | what it reads | base revision (r15) | ECO revision (e03) |
|---|---|---|---|
| scan shift through all 16 chains, traced from the netlist | final netlist, Icarus | pass: 16 chains, longest 682 | pass: 16 chains, longest 682 |
| no control output unknown after reset | RTL, Icarus, four-state | pass | same RTL |
| ingress to parity written at most 8 cycles, last write to first egress beat at most 6 | RTL, directed bench | pass: 8 and 5 at worst | same RTL |
| fold_rate and egress_rate on the synthesized and final netlists | the sign-off command's gate-level workload runs | pass: fold_rate 3.847 to 3.873, egress_rate 1.000 on both | pass: fold_rate 3.847 to 3.873, egress_rate 1.000 on both |
| starting utilization by the specification's definition | placed database | pass: 55.96% | same placement |
| register clock arrivals within 0.3 ns of their mean, each clock and corner; macro branch offset | routed database and its extraction | fail: clk_core up to 0.338 ns from the mean at slow; macro branch 1.19 ns early | fail: 0.338 ns from the mean at slow (frozen tree) |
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
| `make eco-revision` | the 107 MHz ECO rounds on the base's final database, then fill, netlist and GDS, in `build/corvus_rpe_eco` |
| `make views`, `make views VIEWS_REVISION=eco` | the hand-off views of a revision: GDS, LEF, netlist, SPEF and Liberty at three corners, SDC per mode, timing and IR reports |
| `make signoff` | both revisions to GDS, a recorded whole sign-off run on each, the project's own checks and the views |
| `make release` | each revision's whole sign-off run under the release bars, after `make signoff` |
| `make own-checks`, `make own-checks-eco`, `make own-checks-bad` | the project's own checks on each revision, and each check on its bad inputs |
| `make endpoint-slack` | setup endpoints by slack at 9.709 and 9.346 ns for a build folder |
| `make clock-leaves` | register arrivals by clock region, and the clk_core leaf drivers with registers over 0.25 ns above the mean, at each corner, for a build folder |
| `make electrical-spread` | every driver's capacitance and every pin's slew at each corner on the flow's extraction and on sign-off's, for a final database and its sign-off run |

`build/` is the build folder. Set `THREADS` for the flow (CI uses 8, r15 ran with 8); results repeat at a fixed thread count. A stage is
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
