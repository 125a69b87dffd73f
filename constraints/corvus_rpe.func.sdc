# The 107 MHz revision sets CORE_PERIOD_NS to 9.346, as a Tcl or an environment variable, and
# keeps every budget as a share of the period.
set core_period 9.709
if {[info exists ::CORE_PERIOD_NS]} {
  set core_period $::CORE_PERIOD_NS
} elseif {[info exists ::env(CORE_PERIOD_NS)]} {
  set core_period $::env(CORE_PERIOD_NS)
}
set cfg_period [expr {2 * $core_period}]

# The 107 MHz revision keeps the setup uncertainty of the 103 MHz base (UNCERTAINTY_PERIOD_NS =
# 9.709), since the locked limits hold both revisions to at least 3% of the base period.
set uncertainty_period $core_period
if {[info exists ::UNCERTAINTY_PERIOD_NS]} {
  set uncertainty_period $::UNCERTAINTY_PERIOD_NS
} elseif {[info exists ::env(UNCERTAINTY_PERIOD_NS)]} {
  set uncertainty_period $::env(UNCERTAINTY_PERIOD_NS)
}
set scan_shift 0

source constraints/corvus_rpe.common.tcl
