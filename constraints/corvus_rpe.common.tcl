proc boundary_ports {patterns} {
  set found {}
  foreach pattern $patterns {
    set matched [get_ports -quiet $pattern]
    if {![llength $matched]} {
      error "constraints: no port matches $pattern"
    }
    lappend found {*}$matched
  }
  return $found
}

# CLOCKS
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_cfg -period $cfg_period [get_ports clk_cfg]

# Setup uncertainty is 3% of each period, rounded up to 0.1 ps so that it never falls just below.
set core_setup [expr {ceil(0.03 * $uncertainty_period * 1e4 - 1e-6) / 1e4}]
set cfg_setup [expr {ceil(0.03 * $uncertainty_period * $cfg_period / $core_period * 1e4 - 1e-6) / 1e4}]
set_clock_uncertainty -setup $core_setup [get_clocks clk_core]
set_clock_uncertainty -setup $cfg_setup [get_clocks clk_cfg]
set_clock_uncertainty -hold 0.050 [get_clocks {clk_core clk_cfg}]

# The two clock ports may arrive up to 150 ps apart at the block boundary, as the integration
# notes allow, so that skew is added to the setup and hold uncertainty between the clocks.
set port_skew 0.150
set crossing_setup [expr {max($core_setup, $cfg_setup) + $port_skew}]
set crossing_hold [expr {0.050 + $port_skew}]
foreach {launch capture} {clk_core clk_cfg clk_cfg clk_core} {
  set_clock_uncertainty -from [get_clocks $launch] -to [get_clocks $capture] -setup $crossing_setup
  set_clock_uncertainty -from [get_clocks $launch] -to [get_clocks $capture] -hold $crossing_hold
}

# VARIATION
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# MODE
# The flow's repair steps set SCAN_INPUTS_FREE, so that the scan enable and scan mode trees are
# buffered like any other net and shift paths are repaired too.
if {![info exists ::env(SCAN_INPUTS_FREE)]} {
  # Scan shift is off in func and on in shift, so that each mode times only its own D or SI paths.
  set_case_analysis $scan_shift [get_ports scan_en]
  # scan_mode routes the raw resets around both synchronizers, which only the shift mode may do.
  set_case_analysis $scan_shift [get_ports scan_mode]
}

# BOUNDARY
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]
set cfg_clock [at_mean_arrival clk_cfg]

# INGRESS
set ingress_inputs [boundary_ports {ing?_tdata ing?_tuser ing?_tdest ing?_tlast ing?_tvalid}]
set_input_delay {*}$core_clock -max [expr {0.45 * $core_period}] $ingress_inputs
set_input_delay {*}$core_clock -min 0.0 $ingress_inputs
set_output_delay {*}$core_clock -max [expr {0.40 * $core_period}] [boundary_ports ing?_tready]
set_output_delay {*}$core_clock -min 0.0 [boundary_ports ing?_tready]

# EGRESS
set egress_outputs [boundary_ports {egr_tdata egr_tuser egr_tlast egr_tvalid}]
set_output_delay {*}$core_clock -max [expr {0.40 * $core_period}] $egress_outputs
set_output_delay {*}$core_clock -min 0.0 $egress_outputs
set_input_delay {*}$core_clock -max [expr {0.45 * $core_period}] [boundary_ports egr_tready]
set_input_delay {*}$core_clock -min 0.0 [boundary_ports egr_tready]

# AXI4-LITE
set cfg_inputs [boundary_ports {cfg_awaddr cfg_awvalid cfg_wdata cfg_wstrb cfg_wvalid cfg_bready
  cfg_araddr cfg_arvalid cfg_rready}]
set cfg_outputs [boundary_ports {cfg_awready cfg_wready cfg_bresp cfg_bvalid cfg_arready cfg_rdata
  cfg_rresp cfg_rvalid cfg_irq}]
set_input_delay {*}$cfg_clock -max [expr {0.50 * $cfg_period}] $cfg_inputs
set_input_delay {*}$cfg_clock -min 0.0 $cfg_inputs
set_output_delay {*}$cfg_clock -max [expr {0.50 * $cfg_period}] $cfg_outputs
set_output_delay {*}$cfg_clock -min 0.0 $cfg_outputs

# SCAN
# Chains 0 to 14 hold the clk_core flops and chain 15 the clk_cfg flops.
set core_scan_in {scan_en scan_mode}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core_clock -max [expr {0.45 * $core_period}] [boundary_ports $core_scan_in]
set_input_delay {*}$core_clock -min 0.0 [boundary_ports $core_scan_in]
set_output_delay {*}$core_clock -max [expr {0.40 * $core_period}] [boundary_ports $core_scan_out]
set_output_delay {*}$core_clock -min 0.0 [boundary_ports $core_scan_out]
set_input_delay {*}$cfg_clock -max [expr {0.45 * $cfg_period}] [boundary_ports {scan_in[15]}]
set_input_delay {*}$cfg_clock -min 0.0 [boundary_ports {scan_in[15]}]
set_output_delay {*}$cfg_clock -max [expr {0.40 * $cfg_period}] [boundary_ports {scan_out[15]}]
set_output_delay {*}$cfg_clock -min 0.0 [boundary_ports {scan_out[15]}]

# RESETS
# The reset ports carry a zero delay so that the timer sees them as inputs of their domain, and the
# exceptions below then set the only bound they have.
set_input_delay {*}$core_clock 0.0 [boundary_ports rst_core_n]
set_input_delay {*}$cfg_clock 0.0 [boundary_ports rst_cfg_n]
# rst_core_n is asynchronous and only enters the clk_core reset synchronizer, so its wire is
# bounded by one core period without clock latency.
set_max_delay -ignore_clock_latency $core_period -from [boundary_ports rst_core_n]
# The synchronizer takes the raw edge at any time, so the port has no hold check.
set_false_path -hold -from [boundary_ports rst_core_n]
# rst_cfg_n likewise only enters the clk_cfg reset synchronizer.
set_max_delay -ignore_clock_latency $cfg_period -from [boundary_ports rst_cfg_n]
# Its synchronizer takes the raw edge at any time, so the port has no hold check.
set_false_path -hold -from [boundary_ports rst_cfg_n]
