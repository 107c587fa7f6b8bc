source eco/lib.tcl
eco_open ss_100C_1v60

# SLEW AND CAPACITANCE
repair_design -slew_margin 10 -cap_margin 10

# SETUP
# The worst fifth of the failing endpoints, by sizing, pin swaps and cloning. New buffers are
# left to the slew repair above: on R7's database every buffering move failed (RSZ-0075) and
# together they took over five minutes.
repair_timing -setup -sequence unbuffer,sizeup,swap,clone -repair_tns 20 -max_iterations 300 -skip_last_gasp

# HOLD
repair_timing -hold -hold_margin 0.02

eco_edited
