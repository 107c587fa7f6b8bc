source flow/antenna_buffers.tcl

# NETS BESIDE CHANGED CELLS
# Nets whose wires come within the margin of a listed instance. Routing a change with these held
# boxed the new pins in: on R7's database the diode nets alone ended with 87 violations that
# forty iterations did not clear (trial A1).
proc nets_beside {insts skip margin} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set margin [expr {round($margin * $dbu)}]
  set bin [expr {10 * $dbu}]
  set boxes [dict create]
  foreach name $insts {
    set box [[$block findInst $name] getBBox]
    set x1 [expr {[$box xMin] - $margin}]
    set y1 [expr {[$box yMin] - $margin}]
    set x2 [expr {[$box xMax] + $margin}]
    set y2 [expr {[$box yMax] + $margin}]
    for {set i [expr {$x1 / $bin}]} {$i <= $x2 / $bin} {incr i} {
      for {set j [expr {$y1 / $bin}]} {$j <= $y2 / $bin} {incr j} {
        dict lappend boxes $i,$j [list $x1 $y1 $x2 $y2]
      }
    }
  }

  set paths [odb::new_dbWirePathItr]
  set path [odb::new_dbWirePath]
  set path_shape [odb::new_dbWirePathShape]
  set found {}
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net isSpecial] || [dict exists $skip [$net getName]]} continue
    set hit 0
    $paths begin $wire
    while {!$hit && [$paths getNextPath $path]} {
      while {!$hit && [$paths getNextShape $path_shape]} {
        set shape [odb::dbWirePathShape_shape_get $path_shape]
        set sx1 [$shape xMin]
        set sy1 [$shape yMin]
        set sx2 [$shape xMax]
        set sy2 [$shape yMax]
        for {set i [expr {$sx1 / $bin}]} {!$hit && $i <= $sx2 / $bin} {incr i} {
          for {set j [expr {$sy1 / $bin}]} {!$hit && $j <= $sy2 / $bin} {incr j} {
            if {![dict exists $boxes $i,$j]} continue
            foreach box [dict get $boxes $i,$j] {
              lassign $box x1 y1 x2 y2
              if {$sx1 < $x2 && $sx2 > $x1 && $sy1 < $y2 && $sy2 > $y1} {
                set hit 1
                break
              }
            }
          }
        }
      }
    }
    if {$hit} {
      lappend found [$net getName]
    }
  }
  return $found
}

# ANTENNA ROUNDS
# Each round gives the gates that break the ratio larger ones (flow/antenna_buffers.tcl), since
# a diode raises the side-area ratio that a driven net may reach by only 6%. The changed nets and
# their neighbours are then routed again, with every other net held, and unchanged cells keep
# their places.
proc antenna_report_sinks {file} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  set sinks [dict create]
  set net ""
  set pin ""
  foreach line [split $text \n] {
    if {[regexp {^Net:\s+(\S+)} $line -> net]} {
      set pin ""
    } elseif {[regexp {^\s+Pin:\s+(\S+)} $line -> pin]} {
    } elseif {[string match *VIOLATED* $line]} {
      if {$net eq "" || $pin eq ""} {
        error "antenna report $file: a violation outside a net and pin"
      }
      dict set sinks $pin $net
    }
  }
  return $sinks
}

proc antenna_rounds {drc_report antenna_report rounds} {
  set block [ord::get_db_block]
  set antennas [check_antennas -report_file $antenna_report]
  for {set round 1} {$antennas > 0 && $round <= $rounds} {incr round} {
    set sinks [antenna_report_sinks $antenna_report]
    set before [layout_snapshot]
    estimate_parasitics -placement
    antenna_buffers $sinks 0.8
    set locked {}
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {![dict exists $before insts $name]} continue
      if {[lindex [dict get $before insts $name] 0] ne [[$inst getMaster] getName]} continue
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
    detailed_placement
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
    check_placement -verbose
    global_connect
    lassign [layout_changes $before] insts nets
    if {![llength $insts]} {
      puts "antenna round $round: no gate could be changed, $antennas nets left"
      break
    }
    set skip [dict create]
    foreach name $nets {
      dict set skip $name 1
    }
    set neighbours [nets_beside $insts $skip 1.0]
    lappend nets {*}$neighbours
    unroute_nets $nets

    # A second round stopped with DRT-0218 on nets that the first had held (trials K1 and T5).
    global_route -congestion_iterations 50 -resistance_aware -allow_congestion
    detailed_route_retried $drc_report $nets
    set antennas [check_antennas -report_file $antenna_report]
    puts "antenna round $round: [llength $insts] instances added or changed, [llength $nets] nets routed ([llength $neighbours] beside them), $antennas nets left"
  }
  return $antennas
}
