source flow/views_load.tcl

write_sdc -no_timestamp $::env(VIEWS_OUTPUT)
