# One mode's constraints of a routed level as plain SDC, for the chip
# Written once they are applied, each port budget names the register whose clock arrival it
# counts from, so the file needs none of the procedures that the constraints call.

source flow/handoff/load_view.tcl

write_sdc -no_timestamp $::env(VIEW_CONSTRAINTS)
