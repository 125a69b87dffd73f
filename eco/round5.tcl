# The fifth round repeats the fourth on the fourth's extraction, for what the fourth's own routed
# changes leave.
source eco/round4.tcl
