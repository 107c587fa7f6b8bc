# LOCAL EDITS ON A ROUTED DATABASE
# The fix stage and the ECO rounds edit a routed block and route only the nets that they
# changed, on their stored guides and local ones, in sessions of their own (flow/fix_route.tcl,
# flow/route_local.sh). flow/route_changes.tcl and flow/antenna_buffers.tcl come first.

# ANTENNA VIOLATIONS
# Each violation in the checker's report: net, gate pin, layer, ratio and limit. A line with
# VIOLATED that is not understood stops the stage.
proc antenna_violations {file} {
  set handle [open $file]
  set found {}
  set net ""
  set pin ""
  set layer ""
  set ratio ""
  while {[gets $handle line] >= 0} {
    if {[regexp {^Net:\s+(\S+)} $line -> net]} {
    } elseif {[regexp {^\s+Pin:\s+(\S+)} $line -> pin]} {
    } elseif {[regexp {^\s+Layer:\s+(\S+)} $line -> layer]} {
    } elseif {[regexp {^\s+Partial area ratio:\s+([0-9.]+)} $line -> ratio]} {
    } elseif {[regexp {^\s+Required ratio:\s+([0-9.]+) .*VIOLATED} $line -> limit]} {
      if {$net eq "" || $pin eq "" || $ratio eq ""} {
        error "antenna report $file: a violation outside a net, pin and ratio"
      }
      lappend found [list $net $pin $layer $ratio $limit]
    } elseif {[string match *VIOLATED* $line]} {
      error "antenna report $file: a violation in a line not understood: $line"
    }
  }
  close $handle
  return $found
}

proc find_iterm {name} {
  set block [ord::get_db_block]
  set iterm [$block findITerm [string map {\\ ""} $name]]
  if {$iterm eq "NULL"} {
    set iterm [$block findITerm $name]
  }
  if {$iterm eq "NULL"} {
    error "fix: $name is no instance pin"
  }
  return $iterm
}

# DIODES AND LARGER GATES
# In S4's antenna report 494 of the 516 violations were side-area ratios against 400, the limit
# of a gate whose piece of wire is not yet joined to any diffusion on that layer: the driver
# joins it only through a higher layer (325 of them on nets with a jumper of under 5 um on the
# layer above). A diode_2 at the gate (0.4347 um2 of diffusion) raises that limit to about
# 2,774, so each such gate whose ratio is below 0.85 x 2,774 gets one beside it. The others
# already count the driver's diffusion, where a diode adds only about 6%: their gates get larger
# ones (flow/antenna_buffers.tcl), except on clock nets and setup-critical paths. Given a list
# of nets, only violations on those nets are fixed. With gates 0, every violating gate gets a
# diode and none a larger gate (the fix stage's fast session, which times at ff). Returns the
# counts of diodes and of sinks given to antenna_buffers.
proc fix_antennas {report {only {}} {gates 1}} {
  set block [ord::get_db_block]
  set diode_pins [dict create]
  set sinks [dict create]
  foreach violation [antenna_violations $report] {
    lassign $violation net pin layer ratio limit
    if {[llength $only] && $net ni $only} continue
    if {!$gates || ($limit < 500 && $ratio < 0.85 * 2774)} {
      dict set diode_pins $pin $net
    } else {
      dict set sinks $pin $net
    }
  }
  antenna_buffers $sinks 0.8
  set master [[ord::get_db] findMaster sky130_fd_sc_hd__diode_2]
  if {![info exists ::antenna_diode_count]} {
    set ::antenna_diode_count 0
  }
  dict for {pin net} $diode_pins {
    set iterm [find_iterm $pin]
    set inst [$iterm getInst]
    while {[$block findInst antenna_diode_[incr ::antenna_diode_count]] ne "NULL"} {}
    set diode [odb::dbInst_create $block $master antenna_diode_$::antenna_diode_count]
    $diode setLocation {*}[$inst getLocation]
    $diode setOrient [$inst getOrient]
    $diode setPlacementStatus PLACED
    [$diode findITerm DIODE] connect [$iterm getNet]
  }
  global_connect
  puts "fix antennas: [dict size $diode_pins] diodes, [dict size $sinks] sinks for larger gates"
  return [list [dict size $diode_pins] [dict size $sinks]]
}

# LOCAL GUIDES
# Each changed net gets, for each of its pins on a changed instance, a guide box on met1 to met4
# over that pin and the nearest pin of the net on an unchanged instance (or on any other pin, if
# all are changed), 2 um wider on each side. Where that pin lies over 20 um away, the box is
# 8 um around the changed pin alone, where the net's stored guides lie, with a bridge box to
# the nearest stored guide where it misses them (guide_bridge): boxes from a resized
# antenna gate to its far driver crossed SRAMs and straps, and 4 such nets gave 307 of the 714
# markers that trial E9 left after four iterations. A pin on an unchanged instance outside every
# stored guide of its net gets a box from the pin to the nearest point of the nearest stored
# guide: a removed buffer hands its loads to its input net, whose guides do not reach them, and
# the router stopped on 11 such nets with DRT-0218 (trial E10). Until 4f100af that box ran to the
# nearest pin inside a guide instead, however far: in F13's slow session such boxes reached
# 625 x 466 um on met1 to met4 (net40617, whose driver stands 50 um past the end of its stored
# guides, 620 um east and 460 um north of the net's covered pins), 272 nets had guides other
# than F9's, and its route stood at 412 violations after 11 iterations, against F9's 21. Pins on changed
# instances keep the rule above. A net without stored guides, which the edits made, or with no
# pin inside them, gets one box over all its pins.
proc local_guides {changed nets} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set dbu [$block getDbUnitsPerMicron]
  set margin [expr {2 * $dbu}]
  set reach [expr {20 * $dbu}]
  set far_margin [expr {8 * $dbu}]
  set layers [lmap name {met1 met2 met3 met4} {$tech findLayer $name}]
  set is_changed [dict create]
  foreach name $changed {
    dict set is_changed $name 1
  }
  set count 0
  foreach name $nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set pins {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] ok x y
      if {!$ok} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
      }
      lappend pins [list $x $y [dict exists $is_changed [[$iterm getInst] getName]]]
    }
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        set box [$bpin getBBox]
        lappend pins [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] 0]
        break
      }
    }
    set stored {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend stored [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set covered {}
    foreach pin $pins {
      lassign $pin x y
      set inside 0
      foreach box $stored {
        lassign $box x1 y1 x2 y2
        if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
          set inside 1
          break
        }
      }
      lappend covered $inside
    }

    # No stored guides, or none over a pin: one box over all its pins.
    if {[lsearch $covered 1] < 0 && [llength $pins] > 1} {
      set xs [lmap pin $pins {lindex $pin 0}]
      set ys [lmap pin $pins {lindex $pin 1}]
      set box [odb::new_Rect [expr {[tcl::mathfunc::min {*}$xs] - $margin}] [expr {[tcl::mathfunc::min {*}$ys] - $margin}] \
        [expr {[tcl::mathfunc::max {*}$xs] + $margin}] [expr {[tcl::mathfunc::max {*}$ys] + $margin}]]
      foreach layer $layers {
        odb::dbGuide_create $net $layer $layer $box 0
      }
      incr count
      continue
    }
    foreach pin $pins inside $covered {
      lassign $pin x y new
      if {!$inside && !$new} {
        if {[guide_bridge $net $layers $stored $x $y 0 $margin]} {
          incr count
        }
        continue
      }
      if {!$new} continue
      set best ""
      set best_distance 0
      foreach other $pins {
        lassign $other ox oy other_new
        if {$other eq $pin} continue
        set distance [expr {abs($ox - $x) + abs($oy - $y) + ($other_new ? 1000000000 : 0)}]
        if {$best eq "" || $distance < $best_distance} {
          set best $other
          set best_distance $distance
        }
      }
      if {$best eq ""} continue
      lassign $best ox oy
      if {$best_distance > $reach} {
        # A far pin: the box stays around the changed pin, wide enough to meet the net's
        # stored guides over its old place, and where it does not, a bridge box runs from the
        # pin to the nearest stored guide. ECO round 1 on S6's database (run E12) stopped with
        # DRT-0218 (guide not connected to design) on ten nets: a repeater that the round put
        # 30 um beside its input net's stored guides got only the 8 um box.
        set ox $x
        set oy $y
        set pad $far_margin
        if {[guide_bridge $net $layers $stored $x $y $far_margin $margin]} {
          incr count
        }
      } else {
        set pad $margin
      }
      set box [odb::new_Rect [expr {min($x, $ox) - $pad}] [expr {min($y, $oy) - $pad}] \
        [expr {max($x, $ox) + $pad}] [expr {max($y, $oy) + $pad}]]
      foreach layer $layers {
        odb::dbGuide_create $net $layer $layer $box 0
      }
      incr count
    }
  }
  return $count
}

# A box on met1 to met4 from the pin at x y to the nearest point of the nearest stored guide of
# the net, where that point lies farther than reach from the pin. Returns 1 if it made one.
proc guide_bridge {net layers stored x y reach margin} {
  set best ""
  set best_distance 0
  foreach stored_box $stored {
    lassign $stored_box x1 y1 x2 y2
    set cx [expr {min(max($x, $x1), $x2)}]
    set cy [expr {min(max($y, $y1), $y2)}]
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best [list $cx $cy]
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    return 0
  }
  lassign $best ox oy
  if {max(abs($ox - $x), abs($oy - $y)) <= $reach} {
    return 0
  }
  set box [odb::new_Rect [expr {min($x, $ox) - $margin}] [expr {min($y, $oy) - $margin}] \
    [expr {max($x, $ox) + $margin}] [expr {max($y, $oy) + $margin}]]
  foreach layer $layers {
    odb::dbGuide_create $net $layer $layer $box 0
  }
  return 1
}

# Legalizes the changes and prepares their nets for routing: the changed nets and every reset net
# lose their wires, and the changed nets get their local guides. The route itself runs in
# sessions of its own (flow/fix_route.tcl).
proc prepare_local {before} {
  legalize_changes $before
  lassign [layout_changes $before] changed nets
  if {![llength $nets]} {
    return [list $changed $nets 0]
  }
  unroute_nets $nets
  set guides [local_guides $changed $nets]

  # Reset nets are routed again as a whole. With their wires kept, every detailed route on a
  # routed database stopped with DRT-1231 (a pin without access point) on RESET_B pins of a few
  # reset nets, one attempt after another (trials M1, E5, E7, E8 and run F5's first attempt),
  # and after the retries, which take the named nets' wires off, the route stalled: E8 went
  # from 11,589 violations after the first iteration to 4,930 after the tenth, while the same
  # edits with those four nets' wires taken off beforehand went from 7,054 to 1,450 after the
  # third (trial E9).
  set reset_nets [dict create]
  foreach name $nets {
    dict set reset_nets $name 0
  }
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] ni {RESET_B SET_B}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [dict exists $reset_nets [$net getName]]} continue
      dict set reset_nets [$net getName] 1
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  set resets [llength [lsearch -all [dict values $reset_nets] 1]]
  puts "fix: [llength $changed] instances new, resized or moved, [llength $nets] nets lose their wires, $guides local guides,\
    and $resets reset nets are routed again"
  return [list $changed $nets $resets]
}
