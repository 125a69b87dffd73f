# LAYER PARASITICS BY CORNER
# Sign-off scales the extracted capacitance by 1.12 at the slow corner and by 0.88 at the fast
# one, and the estimates here are scaled alike. The repair at global route read r07's nets over
# 0.2 pF at 0.65 of their extracted capacitance at slow, partly for want of this factor, and
# routing lost 0.27 ns of setup.
set layer_rc {}
foreach line [split [read [set rc_file [open $::env(PLATFORM_DIR)/setRC.tcl]]] "\n"] {
  if {[regexp {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)} $line -> layer r c]} {
    lappend layer_rc $layer $r $c
  }
}
close $rc_file
if {[llength $layer_rc] != 15} {
  error "global route: expected the resistance and capacitance of five layers in setRC.tcl"
}
foreach {corner factor} {slow 1.12 fast 0.88} {
  foreach {layer r c} $layer_rc {
    set_layer_rc -corner $corner -layer $layer -resistance $r -capacitance [expr {$c * $factor}]
  }
}

# TRACKS
# The floorplan puts Metal1 to Metal5 on the cells' 0.48 x 0.42 grid. A database with the
# platform's own tracks would route, only far slower, so it is stopped here.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  set grid [$block findTrackGrid [$tech findLayer $layer]]
  if {$grid eq "NULL"} {
    error "grt: $layer has no tracks"
  }
  lassign [$grid getGridPatternX 0] x_origin x_lines x_step
  lassign [$grid getGridPatternY 0] y_origin y_lines y_step
  if {$x_step != round(0.48 * $dbu) || $y_step != round(0.42 * $dbu)} {
    error "global route: $layer tracks are $x_step by $y_step database units, not 0.48 by 0.42 um"
  }
}

# ROUTING LAYERS
# Metal2 and Metal3 get the largest reductions because crowding them slows detailed routing most.
# Clock nets stay on Metal4 and Metal5, where the tree was timed. On the signal layers the global
# routes of the r04 tree read up to 2.6 ns of spread against 1.4 ns estimated. Metal4 is the clock
# nets' only vertical layer and keeps its full capacity, because the egress FIFO's gated trees
# climb the narrow east strip from the lower channel and overflowed it at a reduction of 0.15.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.0
set_global_routing_layer_adjustment Metal5 0.15

# GLOBAL ROUTE
# Any overflow stops the flow before detailed routing. The congested database is kept beside
# the stage output for the congestion map.
proc route_globally {congestion} {
  file delete $congestion
  if {[catch {global_route -congestion_iterations 100 -congestion_report_file $congestion -verbose} message]} {
    write_db [file rootname $::env(STAGE_OUTPUT)]_congested.odb
    error "global route left overflow ($message), see $congestion"
  }
}
