set database [expr {[info exists ::env(CLOCK_DB)] ? $::env(CLOCK_DB) : "build/drr/final.odb"}]
set mode [expr {[info exists ::env(CLOCK_MODE)] ? $::env(CLOCK_MODE) : "func"}]
if {![file exists $database]} {
  puts "CLOCK CHECK FAIL: $database is missing"
  exit 1
}

source flow/setup.tcl
read_db $database
source flow/lib/flow.tcl
source /opt/signoff/sdc.tcl
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl

# The constraints are read as after the tree, so that the port budgets count from its arrival.
set ::clock_tree_built 1
read_mode flow/constraints/drr_$mode.sdc
set_propagated_clock [all_clocks]

# A routed database is extracted, and an earlier one is estimated from its placement.
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  # The extraction reaches the timer only through a SPEF that is read back.
  set spef [file join [expr {[info exists ::env(TMPDIR)] ? $::env(TMPDIR) : "/tmp"}] clock_check_[pid].spef]
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/sky130hd/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
  file delete $spef
} else {
  estimate_parasitics -placement
}

# INSERTION DELAY AND SKEW
# Skew of every clock at every corner
set skew_limit 0.50
set failures 0
set clocks [::clock_arrival::latencies [::clock_arrival::macros]]
if {[dict size $clocks] == 0} {
  puts "FAIL  $mode: no clock reaches a register"
  incr failures
}
dict for {clock pins} $clocks {
  foreach corner $corners {
    set values [lsort -real [lmap {pin times} $pins {expr {[dict get $times $corner] * 1e9}}]]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set skew [expr {[lindex $values end] - [lindex $values 0]}]
    puts [format "%s %s %s insertion delay %.3f to %.3f ns, mean %.3f ns, skew %.3f ns (%d registers)" \
      $mode $clock $corner [lindex $values 0] [lindex $values end] $mean $skew [llength $values]]
    if {$skew > $skew_limit} {
      puts [format "FAIL  %s %s %s: skew %.3f ns, at most %.2f ns" $mode $clock $corner $skew $skew_limit]
      incr failures
    }
  }
}

# TREE
# A built tree drives every register clock pin from a leaf net of a few tens of sinks.
set largest 0
set largest_net ""
set counted {}
foreach pin [sta::all_registers -clock_pins] {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    continue
  }
  set name [get_full_name $net]
  if {[dict exists $counted $name]} {
    continue
  }
  set sinks [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
  dict set counted $name $sinks
  if {$sinks > $largest} {
    set largest $sinks
    set largest_net $name
  }
}
puts "$mode: largest clock net at a register has $largest sinks ($largest_net)"
if {$largest > 64} {
  puts "FAIL  $mode: $largest_net drives $largest sinks, so no tree is built there"
  incr failures
}

if {$failures > 0} {
  puts "CLOCK CHECK FAIL: $failures failures in $mode"
  exit 1
}
puts "CLOCK CHECK PASS: $mode"
