# One mode and corner of a routed level as a Liberty cell, for the chip
# Each view has a session of its own with only its corner's libraries loaded, because with
# several corners loaded the fast view takes the slow clock-to-output delays.

source flow/handoff/load_view.tcl

write_timing_model -library_name $::env(VIEW_NAME) -cell_name $::env(DESIGN_NAME) $::env(VIEW_LIB)
