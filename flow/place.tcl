source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
set_routing_layers -signal met1-met4 -clock met3-met4
set start [clock seconds]

# GLOBAL PLACEMENT
# The reset and configuration nets reach thousands of loads, and the timing-driven placer's own
# repair stalls on them for many minutes, so they get gain-based buffer trees first.
repair_design -pre_placement

# Outside the macros the core is sparse, so a density of 0.5 spreads cells enough for routing
# without pulling the port registers far from their pins.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# THE CHANNEL'S WEST MOUTHS
# Without blockages the placer fills the channel's two west mouths, beside the top-left corners
# of the south-west and north-west queue SRAMs, with crossbar lane logic, and detailed routing
# stalls there: after the sixth iteration of run D1, 4,089 of 5,941 violations lay in the
# south-west mouth. Soft blockages keep global placement out of both; the legalizer and the
# resizer may still use them. In run P15 the mouths' columns from x 50 to 225 um held 0 to 3%
# cell area, and the south-west mouth had 24 violations after the third iteration against D1's
# 1,598 (runs/p15_mouth_blockages.rst).
create_blockage -region {40 560 260 720} -soft
create_blockage -region {40 1270 260 1410} -soft
global_placement -timing_driven -routability_driven -density 0.5

# SRAM READ CAPTURE
# Read data leaves a macro after the falling edge, and its pins drive at most 27.56 fF. Each
# register on a read-data pin is therefore put just outside the halo opposite that pin, before the
# chains are stitched by location. In run R7 such registers sat up to 250 um away.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set capture_gap [expr {[[odb::dbDoubleProperty_find $block macro_halo_um] getValue] + 2.0}]

proc pin_outside {iterm gap} {
  set pin [$iterm getBBox]
  set macro [[$iterm getInst] getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set gap [expr {round($gap * [[ord::get_db_block] getDbUnitsPerMicron])}]
  set sides [list \
    [expr {$x - [$macro xMin]}] [list [expr {[$macro xMin] - $gap}] $y] \
    [expr {[$macro xMax] - $x}] [list [expr {[$macro xMax] + $gap}] $y] \
    [expr {$y - [$macro yMin]}] [list $x [expr {[$macro yMin] - $gap}]] \
    [expr {[$macro yMax] - $y}] [list $x [expr {[$macro yMax] + $gap}]]]
  set best [lindex $sides 1]
  set nearest inf
  foreach {distance point} $sides {
    if {$distance < $nearest} {
      set nearest $distance
      set best $point
    }
  }
  return $best
}

set captures 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    lassign [pin_outside $iterm $capture_gap] x y
    foreach load [[$iterm getNet] getITerms] {
      set register [$load getInst]
      if {$register eq $inst || ![[$register getMaster] isSequential]} continue
      $register setLocation [expr {$x - [[$register getMaster] getWidth] / 2}] $y
      incr captures
    }
  }
}
if {$captures == 0} {
  error "place: no register is driven by an SRAM read-data pin"
}
puts "place: $captures SRAM read registers moved to their pins"

# SCAN CHAINS
set scan_step stitch
source flow/scan.tcl
unset scan_step
if {[info exists global_place_only] && $global_place_only} {
  return
}

# TIE CELLS
# Synthesis keeps one tie cell for each constant, and in R6 that cell drove the SRAM write masks
# across the die with 3.4 ns of slew. Each load now gets a tie cell of its own beside it.
repair_tie_fanout -separation 5 sky130_fd_sc_hd__conb_1/LO
repair_tie_fanout -separation 5 sky130_fd_sc_hd__conb_1/HI

# PORT BUFFERS AND ELECTRICAL REPAIR
# The functional SDC holds scan_en at 0, and the resizer leaves a constant net alone. The case is
# lifted while the ports are buffered and the nets repaired, so that scan_en gets its input buffer
# and a tree for its 12,000 loads.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
# The resizer's own pick for port buffers is a delay cell, which spends the port budgets.
buffer_ports -buffer_cell sky130_fd_sc_hd__buf_4
repair_design
set_case_analysis 0 [get_ports scan_en]

# SRAM READ BUFFERS
# A read-data net that still runs further than its capture register, such as a queue's bypass
# into its head registers, gets a buffer at the pin.
set read_buffers 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    set box [$iterm getBBox]
    set reach 0
    foreach load [$net getITerms] {
      set load_box [$load getBBox]
      set reach [expr {max($reach, abs([$load_box xMin] - [$box xMin]) + abs([$load_box yMin] - [$box yMin]))}]
    }
    if {$reach < 40 * $dbu} continue
    lassign [pin_outside $iterm $capture_gap] x y
    insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -net [$net getName] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name sram_read -net_name sram_read
    incr read_buffers
  }
}
puts "place: $read_buffers SRAM read buffers"
global_connect

# LEGALIZATION
detailed_placement
optimize_mirroring

# TIMING REPAIR
# The setup defines the slow and the fast corner, so each repair covers both.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.1
repair_timing -hold -hold_margin 0.05
global_connect
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
set report [open build/drr/reports/place.txt w]
puts $report [format "setup WNS at 12.5 ns: %.3f ns" [expr {min(0.0, [sta::worst_slack -max])}]]
puts $report [format "setup TNS at 12.5 ns: %.3f ns" [sta::total_negative_slack -max]]
puts $report [format "worst hold slack: %.3f ns" [sta::worst_slack -min]]
puts $report "setup violations at 12.5 ns: [sta::endpoint_violation_count max]"
puts $report "hold violations: [sta::endpoint_violation_count min]"
close $report
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns

# PICTURE
# The picture needs Qt's offscreen platform when no display is set. Standard cells are too small
# to draw at this size, so the placement density map stands for them.
set ::env(QT_QPA_PLATFORM) offscreen
save_image -width 420 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Instances/Physical/* false} \
  -display_option {Misc/Instances/Names false} \
  -display_option {Layers/met5 false} \
  -display_option {{Heat Maps/Placement Density} true} \
  build/drr/reports/place.png

# RETIMING AT 12.0 NS
# A fresh session reads the placed design at the ECO period, so that nothing of the 12.5 ns
# constraints stays behind.
set retime_db build/drr/2_place_retime.odb
write_db $retime_db
set retime [string map [list @DB@ $retime_db] {
  source flow/setup.tcl
  source flow/lib/flow.tcl
  read_db @DB@
  set PERIOD 12.0
  read_mode flow/constraints/drr_func.sdc
  source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
  estimate_parasitics -placement
  set report [open build/drr/reports/place.txt a]
  puts $report [format "setup WNS at 12.0 ns: %.3f ns" [expr {min(0.0, [sta::worst_slack -max])}]]
  puts $report [format "setup TNS at 12.0 ns: %.3f ns" [sta::total_negative_slack -max]]
  puts $report "setup violations at 12.0 ns: [sta::endpoint_violation_count max]"
  close $report
}]
exec env PERIOD=12.0 openroad -no_init -no_splash << $retime >@ stdout 2>@ stderr
file delete $retime_db

# UTILIZATION
set block [ord::get_db_block]
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ni {CORE_SPACER}} {
    set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
  }
}
set core [$block getCoreArea]
set utilization [expr {100.0 * $area / ([$core dx] * double([$core dy]))}]
set report [open build/drr/reports/place.txt a]
puts $report [format "utilization: %.1f%%" $utilization]
puts $report "run time: [expr {[clock seconds] - $start}] s"
close $report
set report [open build/drr/reports/place.txt]
puts [string trim [read $report]]
close $report
