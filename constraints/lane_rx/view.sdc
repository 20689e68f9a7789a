# Lane partition for its timing views, in the functional modes: the port drivers stay out,
# because a view would count them into every arc and the top drives each pin itself, and both
# lane sources pass the mux, so that the view serves the top in HI and in LO
set ::env(TIMING_VIEW) 1
set mode hi
source [file join [file dirname [info script]] lane_rx.sdc]
