source eco/lib.tcl
eco_open ff_n40C_1v95

# HOLD
repair_timing -hold -hold_margin 0.02

eco_edited
