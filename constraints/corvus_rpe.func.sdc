# The 107 MHz revision sets CORE_PERIOD_NS to 9.346, as a Tcl or an environment variable, and
# keeps every budget as a share of the period.
set core_period 9.709
if {[info exists ::CORE_PERIOD_NS]} {
  set core_period $::CORE_PERIOD_NS
} elseif {[info exists ::env(CORE_PERIOD_NS)]} {
  set core_period $::env(CORE_PERIOD_NS)
}
set cfg_period [expr {2 * $core_period}]
set scan_shift 0

source constraints/corvus_rpe.common.tcl
