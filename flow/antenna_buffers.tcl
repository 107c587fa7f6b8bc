# ANTENNA BUFFERS
# Every net that detailed routing left over the antenna ratio in run R13 (1,453) broke the side-
# area rule on a metal layer with its driver's diffusion already joined, by a median factor of
# 1.67. There the rule allows 2609 + 400 um-2 x (diffusion area - 0.0225 um2) of side area per
# unit of gate area, so a diode_2 (0.4347 um2) raises the allowed ratio by about 174, or 6%: the
# repair needs about ten diodes a net, and the 16,515 diodes of run R11 left 101 nets over. The
# ratio falls instead with the gate area on the long wire. Each gate that the router's estimate
# finds over the ratio therefore gets a larger one: a buffer sink becomes a buf_16 (1.485 um2 of
# gate against 0.159 to 0.2475 for buf_2 and buf_4), and any other sink gets a buf_12 (0.99 um2)
# beside its pin, with the short wire behind it. Sinks on setup-critical paths and clock nets are
# left to the jumpers that follow.

# Sinks that the global router's antenna estimate finds over the ratio. repair_antennas marks
# each with a diode beside its pin; the diodes only serve as markers and are removed again.
proc antenna_sinks {ratio_margin} {
  set block [ord::get_db_block]
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
  }
  repair_antennas sky130_fd_sc_hd__diode_2 -iterations 1 -ratio_margin $ratio_margin -diode_only
  set sinks [dict create]
  set diodes {}
  foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]]} continue
    if {[[$inst getMaster] getName] ne "sky130_fd_sc_hd__diode_2"} {
      error "antenna sinks: repair_antennas added [$inst getName] ([[$inst getMaster] getName])"
    }
    lappend diodes $inst
    set net NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
        set net [$iterm getNet]
      }
    }
    if {$net eq "NULL"} {
      error "antenna sinks: diode [$inst getName] is on no signal net"
    }
    lassign [$inst getLocation] x y
    set best NULL
    set best_distance 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[[[$iterm getInst] getMaster] getName] eq "sky130_fd_sc_hd__diode_2"} continue
      lassign [$iterm getAvgXY] ok px py
      if {!$ok} continue
      set distance [expr {abs($px - $x) + abs($py - $y)}]
      if {$best eq "NULL" || $distance < $best_distance} {
        set best $iterm
        set best_distance $distance
      }
    }
    if {$best eq "NULL"} {
      error "antenna sinks: diode [$inst getName] on [$net getName] is beside no input pin"
    }
    dict set sinks [[$best getInst] getName]/[[$best getMTerm] getName] [$net getName]
  }
  foreach inst $diodes {
    odb::dbInst_destroy $inst
  }
  puts "antenna sinks: [llength $diodes] diodes marked [dict size $sinks] sinks on\
    [llength [lsort -unique [dict values $sinks]]] nets, and were removed"
  return $sinks
}

# Larger gates for the listed sinks. Returns the counts of resized buffers, inserted buffers and
# sinks left alone.
proc antenna_buffers {sinks slack_floor} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set buf16 [$db findMaster sky130_fd_sc_hd__buf_16]
  set resized 0
  set inserted 0
  set left_critical 0
  set left_clock 0
  set left_largest 0
  set resize [dict create]
  if {![info exists ::antenna_buffer_count]} {
    set ::antenna_buffer_count 0
  }
  dict for {name net_name} $sinks {
    set pin [get_pins $name]
    if {[llength $pin] != 1} {
      error "antenna buffers: pin $name not found"
    }
    set net [$block findNet $net_name]
    if {[$net getSigType] eq "CLOCK" || [llength [get_property $pin clocks]] > 0} {
      incr left_clock
      continue
    }
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && $slack < $slack_floor} {
      incr left_critical
      continue
    }
    set inst_name [file dirname $name]
    set inst [$block findInst $inst_name]
    set cell [[$inst getMaster] getName]
    if {[regexp {^sky130_fd_sc_hd__buf_(1|2|4|6|8|12)$} $cell]} {
      dict set resize $inst_name $inst
      continue
    }
    if {$cell eq "sky130_fd_sc_hd__buf_16"} {
      incr left_largest
      continue
    }
    lassign [[$block findITerm $name] getAvgXY] ok x y
    set dbu [$block getDbUnitsPerMicron]
    while {[$block findInst antenna_buffer_[incr ::antenna_buffer_count]] ne "NULL"} {}
    set count $::antenna_buffer_count
    insert_buffer -buffer_cell sky130_fd_sc_hd__buf_12 -load_pins [list $name] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name antenna_buffer_$count -net_name antenna_net_$count
    incr inserted
  }
  # The masters are swapped in odb after every insertion, since an edit outside the resizer
  # leaves parasitics that its next command refuses (EST-0104).
  dict for {inst_name inst} $resize {
    $inst swapMaster $buf16
    incr resized
  }
  puts "antenna buffers: $resized buffers made buf_16, $inserted buf_12 inserted, $left_critical\
    sinks left below $slack_floor ns of setup slack, $left_clock on clock paths, $left_largest\
    already buf_16"
  return [list $resized $inserted $left_critical $left_clock $left_largest]
}
