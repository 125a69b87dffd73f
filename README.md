# Corvus-RPE

Corvus-RPE is the die-level RAID parity accumulator of an SSD controller, in IHP SG13G2. Four
128-bit AXI4-Stream ingress ports carry pages bound for the NAND dies, and every beat is XOR-folded
into the 4 KB parity slot of its stripe, held in sixteen 1024x32 two-port SRAM macros in four banks.
When every member page of a stripe has arrived, the slot's 256 parity beats leave on a 128-bit
AXI4-Stream egress port. Firmware opens, frees and aborts slots over a 32-bit AXI4-Lite port. The
block is one flat level, `corvus_rpe`, planned for sign-off at 103 MHz and a timing ECO to 107 MHz.

![Trial placement, run r03](runs/r03_place.png)

The block is **not signed off**. It has been synthesized and placed at full size (run r03), and a
first pass has taken it through the clock tree and routing to a GDS (run r04) that misses setup
and hold. The whole sign-off run, the 107 MHz ECO and the hand-off views are the next work.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| core clock, base revision | 103 MHz (9.709 ns), slow corner, 5% OCV | WNS +0.157 ns at placement, ideal clocks; -0.489 ns routed | r03, r04 |
| hold | no negative slack at slow and fast corners | -1.025 ns routed (fast), from clock skew | r04 |
| core clock, ECO revision | 107 MHz (9.346 ns) | not run | |
| trial placement bar | worst slack no worse than -0.49 ns | +0.157 ns | r03 |
| setup margin for the ECO | 0.4 ns | not reached: 535 endpoints under it | r03 |
| sustained fold rate | at least 3.0 beats per cycle | 3.864 at INGRESS_DEPTH 2 (RTL) | bench |
| egress rate | 1 beat per cycle | 1.000 (RTL) | bench |
| ingress to parity written | at most 8 cycles | 7 by construction (specification, Pipeline) | |
| last member written to first egress beat | at most 6 cycles | 5 by construction | |
| outline | near 3:2 at 56% starting utilization | 3715.20 x 2475.90 um core, 56.02% | r03 |
| size | about 31,000 placed cells | 48,250 placed cells at depth 2 | r03 |
| scan | 16 chains, one domain each, at most 700 flops | 15 x 680 (clk_core) and 1 x 92 (clk_cfg) | r03 |
| pin sides, layers, macro rows | as the specification's floorplan | placement check passes | r03 |
| port budgets and uncertainty | 45% in, 40% out, 50% AXI4-Lite, 3% / 50 ps | `signoff --early` passes on the placed database | r03 |
| static IR drop | at most 3% per rail | not run | |
| routing | no overflow, no router violation | 0 and 0 | r04 |
| placement, macros, grid, routing, antennas | sign-off checks pass | pass (`signoff --only routing,antenna,placement,macros,grid`) | r04 |
| DRC, LVS, power, IR | no violation, 3% drop | not run | |

The figures of the bench come from `signoff run signoff/corvus_rpe.toml --only lock,design,bench`.
Flow figures come from the flow's own stage reports; the sign-off command has not yet been run on
a routed database. Run records are in `runs/`, and the open items in `signoff/pending`.

## Using it

The project needs, on the machine image: the `signoff` command (the project's sign-off; only
`SIGNOFF PASS` is signed off), OpenROAD, OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with
`read_slang`, Verilator, KLayout, and the IHP SG13G2 kit in `$PDK_ROOT`. The Murphi models need
Debian's `rumur`.

| command | what it does |
|---|---|
| `make ci` | the test command: bench, mutants, flow through global placement, `signoff --early`, placement check |
| `make lint` | Verilator lint of the RTL |
| `make bench` | `signoff run signoff/corvus_rpe.toml --only lock,design,bench` |
| `make model` | both Murphi protocol models (outside CI) |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make final` | the flow stages, each from the previous stage's database |
| `make signoff` | the whole sign-off run |

`build/` is the build folder. Set `THREADS` for the flow (CI uses 8).

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the SystemVerilog RTL, one module per file |
| `tb/`, `model/rpe_ref.sv` | the self-checking testbench and its reference model |
| `model/*.m` | Murphi models of the slot lifecycle and of the bank pipeline |
| `constraints/` | SDC for the func and shift modes |
| `flow/` | synthesis settings and the flow's own Tcl stages |
| `scripts/` | the placement and scan check that CI runs |
| `signoff/` | the locked limits and the sign-off configuration |
| `doc/` | specification, interface, design review table, integration notes |
| `runs/` | the runs table and a record of each run |
