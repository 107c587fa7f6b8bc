set database [expr {[info exists ::env(CLOCK_DB)] ? $::env(CLOCK_DB) : "build/drr/final.odb"}]
set mode [expr {[info exists ::env(CLOCK_MODE)] ? $::env(CLOCK_MODE) : "func"}]
if {![file exists $database]} {
  puts "CLOCK CHECK FAIL: $database is missing"
  exit 1
}

source flow/setup.tcl
read_db $database
source flow/lib/flow.tcl
source flow/useful_skew.tcl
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
# Skew of every clock at every corner. The table's registers are clocked late on purpose (the
# flow's late_registers and late_offset), so on core_clk they form a group of their own: each
# group's skew is judged alone, and the table's mean must lie after the rest's mean by no more
# than the offset and a quarter of the skew limit.
set skew_limit 0.50
set failures 0
set clocks [::clock_arrival::latencies [::clock_arrival::macros]]
if {[dict size $clocks] == 0} {
  puts "FAIL  $mode: no clock reaches a register"
  incr failures
}

proc arrival_summary {values} {
  set values [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [list [lindex $values 0] [lindex $values end] $mean [expr {[lindex $values end] - [lindex $values 0]}] [llength $values]]
}

dict for {clock pins} $clocks {
  foreach corner $corners {
    set groups [dict create registers {} late {}]
    foreach {pin times} $pins {
      set group [expr {$clock eq "core_clk" && [regexp $late_registers [get_full_name $pin]] ? "late" : "registers"}]
      dict lappend groups $group [expr {[dict get $times $corner] * 1e9}]
    }
    if {$clock eq "core_clk" && ![llength [dict get $groups late]]} {
      puts "FAIL  $mode: no core_clk register matches $late_registers"
      incr failures
    }
    set means {}
    dict for {group values} $groups {
      if {![llength $values]} continue
      lassign [arrival_summary $values] low high mean skew count
      dict set means $group $mean
      set name [expr {$group eq "late" ? "$clock table" : $clock}]
      puts [format "%s %s %s insertion delay %.3f to %.3f ns, mean %.3f ns, skew %.3f ns (%d registers)" \
        $mode $name $corner $low $high $mean $skew $count]
      if {$skew > $skew_limit} {
        puts [format "FAIL  %s %s %s: skew %.3f ns, at most %.2f ns" $mode $name $corner $skew $skew_limit]
        incr failures
      }
    }
    if {[dict exists $means late]} {
      set offset [expr {[dict get $means late] - [dict get $means registers]}]
      set most [expr {$late_offset + $skew_limit / 4}]
      puts [format "%s %s %s table mean %.3f ns after the rest's" $mode $clock $corner $offset]
      if {$offset < 0 || $offset > $most} {
        puts [format "FAIL  %s %s %s: table mean %.3f ns after the rest's, between 0 and %.3f ns" $mode $clock $corner $offset $most]
        incr failures
      }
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
