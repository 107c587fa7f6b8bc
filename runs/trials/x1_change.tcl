# Trial X1 (runs/x1_route_piece.rst): a sizing change on the routed piece of x1_piece.tcl, then
# detailed routing, with a net holding a FIXED wire when X1_ANCHOR is 1. Counts the untouched
# nets whose wire shapes changed. X1_SKIP=1 stops before routing (a check of the count: 0).
source flow/setup.tcl
source flow/lib/flow.tcl
read_db $::env(X1_OUTPUT)/piece_routed.odb
source $platform_dir/setRC.tcl
source flow/route_layers.tcl
set block [ord::get_db_block]
set db [ord::get_db]
proc signature {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { return none }
  set out {}
  set paths [odb::new_dbWirePathItr]
  set path [odb::new_dbWirePath]
  set path_shape [odb::new_dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape isVia]} {
        lappend out "via [$shape getViaXY]"
      } else {
        lappend out "[[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"
      }
    }
  }
  return [lsort $out]
}
set before [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set before [$net getName] [signature $net]
}
global_route -start_incremental
# every 8th logic cell with a _1 or _2 drive gets the _4 of its family
set changed {}
set i 0
foreach inst [$block getInsts] {
  set m [[$inst getMaster] getName]
  if {![regexp {^(sky130_fd_sc_hd__(?:buf|inv|nand2|nor2|and2|or2|a21oi|o21ai|a22o|mux2))_[12]$} $m -> family]} continue
  if {[incr i] % 4} continue
  set new [$db findMaster ${family}_4]
  if {$new eq "NULL"} continue
  $inst swapMaster $new
  lappend changed $inst
}
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $changed} { $inst setPlacementStatus LOCKED; lappend locked $inst }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
set touched [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} { dict set touched [$net getName] $net }
  }
}
dict for {name net} $touched { if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] } }
global_route -end_incremental -allow_congestion
puts "X1: [llength $changed] cells upsized, [dict size $touched] nets lost their wires"
if {$::env(X1_ANCHOR)} {
  set net [odb::dbNet_create $block drt_fixed_anchor]
  set enc [odb::new_dbWireEncoder]
  $enc begin [odb::dbWire_create $net]
  $enc newPath [[$db getTech] findLayer met2] FIXED
  $enc addPoint 2000 2000
  $enc addPoint 2000 4000
  $enc end
  puts "X1: anchor net with a fixed wire added"
}
proc untouched_changed {} {
  set moved 0
  dict for {name sig} $::before {
    if {[dict exists $::touched $name]} continue
    set net [$::block findNet $name]
    if {$net ne "NULL" && [signature $net] ne $sig} {
      incr moved
    }
  }
  return $moved
}
if {[info exists ::env(X1_SKIP)]} {
  puts "X1 before routing: [untouched_changed] untouched nets changed"
  exit
}
set t [clock milliseconds]
detailed_route -output_drc $::env(X1_OUTPUT)/change_$::env(X1_ANCHOR).rpt -verbose 1 -droute_end_iter 10
puts "X1: detailed route [expr {([clock milliseconds]-$t)/1000.0}] s"
puts "X1: [expr {[dict size $before] - [dict size $touched]}] untouched nets, [untouched_changed] of them with changed wires"
