include = "signoff/corvus_rpe.limits.toml"
design = "design.json"
# Flat, with 57,000 cells and sixteen macros over 9.2 mm2: the decks and the gate-level runs need
# more than the default time.
patience = 4
# clk_cfg is clk_core divided by two at the source, with aligned rising edges, and paths between
# them are timed as synchronous (specification, Clocks, resets and modes).
related_clocks = [["clk_cfg", "clk_core"]]

# The revision's build folder, and the base's folder that it was made from. Another run's folders
# can be judged with -D build=FOLDER -D base=FOLDER.
[vars]
build = "build/corvus_rpe_eco"
base = "build/corvus_rpe"

# The workload runs the bench's clocks at the revision's period, as sign-off's power check asks.
[power]
workload = "test=workload +period_ns=9.346"

[files]
synth = "$build/synth.v"
odb = "$build/final.odb"
gds = "$build/final.gds"

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

# The core clock runs at 107 MHz with the budgets as shares of the new period. The setup
# uncertainty stays 0.2913 ns, 3% of the base period, because the locked limits hold both
# revisions to at least that (specification, ECO revision).
[[mode]]
name = "func"
sdc = ["constraints/corvus_rpe.func.sdc"]
vars = { CORE_PERIOD_NS = "9.346", UNCERTAINTY_PERIOD_NS = "9.709" }

[[mode]]
name = "shift"
sdc = ["constraints/corvus_rpe.shift.sdc"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted by the flow after synthesis; the RTL only declares the ports"

[[crossing]]
scheme = "synchroniser"
from = ["rst_core_n", "rst_cfg_n"]
modes = ["func"]
reason = "each reset port is an outside asynchronous pin, taken into its own domain by a two-stage synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_cfg_n"]
modes = ["shift"]
reason = "scan_mode bypasses the reset synchronizers so that the tester drives the resets directly"

[[allow]]
what = "constant_output"
names = ["cfg_bresp[0]", "cfg_rresp[0]"]
reason = "the AXI4-Lite slave answers OKAY (00) or SLVERR (10) only, so bit 0 of each response is always low"

# Macros, ports, pins, the clock tree and the logic of the base stay. TopMetal1 and TopVia1 carry
# only the power grid, and the grid's Metal1 rails and Metal5 straps, which share their layers
# with signal wires, are compared by the project's own grid check.
[frozen]
start = "$base/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "logic"]
layers = ["TopMetal1", "TopVia1"]

[[goal]]
figure = "period_ns"
max = 9.346

# At most 3% of the base's standard cells, fill aside, may be added, resized or moved. The base's
# count is the revision's placed cells less those added and plus those removed.
[[goal]]
figure = "cells_changed"
value = "cells_added + cells_resized + cells_moved"

[[goal]]
figure = "cells_changed_pct"
value = "100 * (cells_added + cells_resized + cells_moved) / (placed_cells - cells_added + cells_removed)"
max = 3
