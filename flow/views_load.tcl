# LIBRARIES
set corners $::env(VIEWS_CORNERS)
define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env(VIEWS_LIBS_$corner) {
    read_liberty -corner $corner $lib
  }
}

# DESIGN AND PARASITICS
read_db $::env(VIEWS_DB)
foreach corner $corners {
  read_spef -corner $corner $::env(VIEWS_SPEF_$corner)
}

# CONSTRAINTS
# Port delays count from the register nearest the mean clock arrival, which the constraints find
# only with the tree built and its parasitics read. A load set after the parasitics is timed
# wrongly until they are read again, so they are read a second time.
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]
foreach corner $corners {
  read_spef -corner $corner $::env(VIEWS_SPEF_$corner)
}
