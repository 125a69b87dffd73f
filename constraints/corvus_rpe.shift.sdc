set core_period 40.0
set cfg_period 40.0
set uncertainty_period 40.0
set scan_shift 1

source constraints/corvus_rpe.common.tcl
