# Trial E7: diodes at the antenna check's gates on a routed database, with only their nets
# routed again. In S4's antenna report 494 of the 516 violations are side-area ratios against
# 400, the limit of a gate whose piece of wire is not yet joined to any diffusion on that layer
# (the driver joins it only through a higher layer); there a diode_2 at the gate (0.4347 um2 of
# diffusion) raises the limit to about 2,774. The other 22 already count the driver's diffusion
# and are left for larger gates. The trial reads a routed database, checks it, puts a diode_2
# beside each gate of the first kind whose ratio is below 0.85 x 2,774, legalizes the diodes with
# every other cell locked, takes the wires off the diodes' nets alone (no global route: each net
# keeps its stored guides, and gets one more on met1 over its gate and diode), and runs a plain
# detailed route, which keeps the routed nets (trial M1). It then checks the antennas again.
# Run from the repository root:
#   E7_DB=<routed odb> E7_OUT=<folder> FLOW_CORNER=ss_100C_1v60 NUM_THREADS=4 \
#     openroad -no_init -exit runs/trials/e7_antenna_diodes.tcl
source flow/setup.tcl
source flow/lib/flow.tcl
source flow/route_changes.tcl
read_db $::env(E7_DB)
source $platform_dir/setRC.tcl
set out $::env(E7_OUT)
file mkdir $out
set start [clock seconds]
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

# Fill comes out, so that the diodes find room.
foreach fill [$block getFills] {
  odb::dbFill_destroy $fill
}
remove_fillers

# Violations: net, gate pin, layer, ratio and limit, from the checker's report.
proc antenna_violations {file} {
  set handle [open $file]
  set found {}
  set net ""
  set pin ""
  set layer ""
  set ratio 0
  while {[gets $handle line] >= 0} {
    if {[regexp {^Net:\s+(\S+)} $line -> net]} {
    } elseif {[regexp {^\s+Pin:\s+(\S+)} $line -> pin]} {
    } elseif {[regexp {^\s+Layer:\s+(\S+)} $line -> layer]} {
    } elseif {[regexp {^\s+Partial area ratio:\s+([0-9.]+)} $line -> ratio]} {
    } elseif {[regexp {^\s+Required ratio:\s+([0-9.]+) .*VIOLATED} $line -> limit]} {
      lappend found [list $net $pin $layer $ratio $limit]
    } elseif {[string match *VIOLATED* $line]} {
      error "antenna report $file: a violation in a line not understood: $line"
    }
  }
  close $handle
  return $found
}

set count [check_antennas -report_file $out/antennas_before.txt]
set violations [antenna_violations $out/antennas_before.txt]
puts "E7: $count nets, [llength $violations] violations before"

set before [layout_snapshot]
set master [[ord::get_db] findMaster sky130_fd_sc_hd__diode_2]
set met1 [$tech findLayer met1]
set pins [dict create]
set left 0
foreach violation $violations {
  lassign $violation net_name pin_name layer ratio limit
  if {$limit >= 500 || $ratio >= 0.85 * 2774} {
    incr left
    continue
  }
  dict set pins $pin_name $net_name
}
set diodes 0
set nets [dict create]
foreach {pin_name net_name} $pins {
  set iterm [$block findITerm [string map {\\ ""} $pin_name]]
  if {$iterm eq "NULL"} {
    set iterm [$block findITerm $pin_name]
  }
  if {$iterm eq "NULL"} {
    error "E7: the antenna report names $pin_name, which is no instance pin"
  }
  set net [$iterm getNet]
  set inst [$iterm getInst]
  set diode [odb::dbInst_create $block $master antenna_diode_[incr diodes]]
  $diode setLocation {*}[$inst getLocation]
  $diode setOrient [$inst getOrient]
  $diode setPlacementStatus PLACED
  [$diode findITerm DIODE] connect $net
  dict lappend nets [$net getName] $inst $diode
}
global_connect
puts "E7: [dict size $pins] gates get a diode on [dict size $nets] nets; $left violations left for larger gates"
legalize_changes $before

# Each diode's net loses its wires and gets a guide on met1 over its gate and its diode.
dict for {name cells} $nets {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  foreach {inst diode} $cells {
    set a [$inst getBBox]
    set b [$diode getBBox]
    set margin $dbu
    set box [odb::new_Rect [expr {min([$a xMin], [$b xMin]) - $margin}] [expr {min([$a yMin], [$b yMin]) - $margin}] \
      [expr {max([$a xMax], [$b xMax]) + $margin}] [expr {max([$a yMax], [$b yMax]) + $margin}]]
    odb::dbGuide_create $net $met1 $met1 $box 0
  }
}
puts "E7: [dict size $nets] nets lost their wires ([expr {[clock seconds] - $start}] s)"
detailed_route_retried $out/drc.rpt
set markers [drc_markers $out/drc.rpt]
set after [check_antennas -report_file $out/antennas_after.txt]
puts "E7: routed, $markers markers, $after antenna nets left ([expr {[clock seconds] - $start}] s)"
write_db $out/e7.odb
