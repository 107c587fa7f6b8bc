# ROUND SESSION
# A round loads one corner alone, since with both corners loaded axi_clk takes the slow corner's
# delay up to its divider at the fast corner too.
proc eco_open {corner} {
  set ::env(FLOW_CORNER) $corner
  set ::eco_corner $corner
  set ::eco_start [clock seconds]
  uplevel #0 {
    source flow/setup.tcl
    source flow/lib/flow.tcl
    source flow/route_changes.tcl
    source flow/local_edits.tcl
    read_db $::env(ECO_INPUT)
    set_dont_use [dont_use_cells]
    source $platform_dir/setRC.tcl
  }

  # Fill comes out first, so that new and resized cells find room and new wires meet no fill.
  # It comes out ahead of the parasitics, since the estimate refuses a later resizer command
  # after such odb edits (EST-0104, trial E4).
  set block [ord::get_db_block]
  foreach fill [$block getFills] {
    odb::dbFill_destroy $fill
  }
  remove_fillers

  # The round times on extracted wires: sign-off's extraction of the base database for the
  # first round, the previous round's own for the others. The placement estimate comes first,
  # so that the nets that the round creates or changes are estimated from their pins; the
  # extraction replaces it on every other net.
  set spef $::env(ECO_PARASITICS)/$corner.spef
  if {![file exists $spef]} {
    error "$spef is missing: the round needs the extracted parasitics of its input database"
  }
  estimate_parasitics -placement
  read_spef $spef
  set ::clock_tree_built 1
  uplevel #0 {read_mode $::env(ECO_SDC)}
  eco_report "$::eco_corner before"
  set ::eco_before [layout_snapshot]
}

# A round's later sessions (antennas, finish) read a routed database without timing.
proc eco_load {} {
  set ::eco_start [clock seconds]
  uplevel #0 {
    source flow/setup.tcl
    source flow/lib/flow.tcl
    source flow/route_changes.tcl
    source flow/local_edits.tcl
    read_db $::env(ECO_INPUT)
  }
}

# EDITED DATABASE
# The edits are legalized with every other cell locked, their nets and the reset nets lose their
# wires and the changed nets get local guides, as in the fix stage. flow/route_local.sh then
# routes them in sessions of its own, without a global route: an incremental global route took
# the wires off about 7,800 nets that the round never touched (trial E4), and routing the
# changed nets' neighbours with it gave a full route's count of violations (trial E5).
proc eco_edited {} {
  set output $::env(ECO_OUTPUT)
  eco_report "$::eco_corner after the edits, estimated"
  lassign [prepare_local $::eco_before] changed nets resets
  eco_write_nets $output/nets.txt $nets w
  set report [open $output/edits.txt w]
  puts $report "corner $::eco_corner, [llength $changed] instances new, resized or moved in this round, [llength $nets] nets with changed pins, $resets reset nets routed again"
  close $report
  write_db $output/edited.odb
  puts [format "eco: edited in %d s" [expr {[clock seconds] - $::eco_start}]]
}

proc eco_write_nets {file nets mode} {
  set handle [open $file $mode]
  foreach name $nets {
    puts $handle $name
  }
  close $handle
}

proc eco_read_nets {file} {
  set handle [open $file]
  set nets [split [string trim [read $handle]] \n]
  close $handle
  return $nets
}

# ANTENNAS
# Only nets that the round routed get diodes, one at each gate that the checker names, so that
# the round's count of changed instances stays its own. The base's own violations stand.
proc eco_antenna_nets {routed report} {
  check_antennas -report_file $report
  set file [open $report]
  set text [read $file]
  close $file
  set nets [dict create]
  set net ""
  foreach line [split $text \n] {
    if {[regexp {^Net:\s+(\S+)} $line -> net]} continue
    if {$net ne "" && $net in $routed && [regexp {^\s+Pin:\s+(\S+)} $line -> pin]} {
      dict lappend nets $net $pin
    }
  }
  return $nets
}

proc eco_add_diodes {nets} {
  if {![info exists ::eco_diodes]} {
    set ::eco_diodes 0
  }
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sky130_fd_sc_hd__diode_2]
  set count 0
  dict for {name pins} $nets {
    set net [$block findNet $name]
    foreach pin [lsort -unique $pins] {
      regexp {^(.+)/([^/]+)$} $pin -> inst_name pin_name
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} {
        set inst [$block findInst [string map {\\ {}} $inst_name]]
      }
      if {$inst eq "NULL"} {
        error "antenna report names $pin, which is no instance pin"
      }
      while {[$block findInst eco_diode_[incr ::eco_diodes]] ne "NULL"} {}
      set diode [odb::dbInst_create $block $master eco_diode_$::eco_diodes]
      $diode setLocation {*}[$inst getLocation]
      $diode setPlacementStatus PLACED
      [$diode findITerm DIODE] connect $net
      incr count
    }
  }
  global_connect
  return $count
}

# FINISH
# Fill, the supply connection and the round's outputs on the routed database.
proc eco_finish {drc_reports} {
  set output $::env(ECO_OUTPUT)
  set antennas [check_antennas -report_file $output/antennas_final.txt]
  uplevel #0 {
    filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
    density_fill -rules $platform_dir/fill.json
  }
  global_connect
  check_placement -verbose
  if {![check_power_grid -net VPWR] || ![check_power_grid -net VGND]} {
    error "eco: the supply grid is not connected"
  }

  # Fill, decap and tap cells have no signal pins and stay out of the netlist.
  set physical_only {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set types [lmap mterm [$master getMTerms] {$mterm getSigType}]
      if {![llength [lsearch -all -inline -not -regexp $types {^(POWER|GROUND)$}]]} {
        lappend physical_only [$master getName]
      }
    }
  }
  write_def $output/routed.def
  write_verilog -remove_cells $physical_only $output/routed.v
  write_db $output/routed.odb.tmp

  set handle [open $output/edits.txt]
  set edits [string trim [read $handle]]
  close $handle
  set report [open $output/round.txt w]
  puts $report $edits
  foreach drc_report $drc_reports {
    if {![file exists $drc_report]} {
      error "eco: $drc_report is missing"
    }
    puts $report "DRC markers after detailed routing ([file tail $drc_report]): [drc_markers $drc_report]"
  }
  puts $report "nets breaking antenna rules: $antennas"
  close $report
}

# REPORTS
proc eco_report {label} {
  puts [format "eco: %s: setup WNS %.3f ns, TNS %.3f ns, %d endpoints; hold WNS %.3f ns, TNS %.3f ns, %d endpoints" $label \
    [expr {min(0.0, [sta::time_sta_ui [sta::worst_slack_cmd max]])}] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::endpoint_violation_count max] \
    [expr {min(0.0, [sta::time_sta_ui [sta::worst_slack_cmd min]])}] [sta::time_sta_ui [sta::total_negative_slack_cmd min]] \
    [sta::endpoint_violation_count min]]
}
