# Map of detailed-routing violations over the die: 10 um bins, darker red for more markers, SRAMs
# in grey. Reads DRC_DB for the outline and macros, and DRC_REPORT as detailed_route writes it.
read_db $::env(DRC_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set bin 10.0
set columns [expr {int(ceil([$die xMax] / $dbu / $bin))}]
set rows [expr {int(ceil([$die yMax] / $dbu / $bin))}]

# MARKERS
set counts [dict create]
set layers [dict create]
set types [dict create]
set total 0
set type ""
set file [open $::env(DRC_REPORT)]
while {[gets $file line] >= 0} {
  if {[regexp {violation type:\s*(.+)$} $line -> type]} {
    set type [string trim $type]
    continue
  }
  if {![regexp {bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) - \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) on Layer (\S+)} $line -> x1 y1 x2 y2 layer]} continue
  set column [expr {min($columns - 1, max(0, int(($x1 + $x2) / 2.0 / $bin)))}]
  set row [expr {min($rows - 1, max(0, int(($y1 + $y2) / 2.0 / $bin)))}]
  dict incr counts "$column $row"
  dict incr layers $layer
  dict incr types $type
  incr total
}
close $file
if {$total == 0} {
  error "drc_map: no markers read from $::env(DRC_REPORT)"
}
puts "drc_map: $total markers"
dict for {layer count} $layers {
  puts "drc_map: $layer $count"
}
dict for {type count} $types {
  puts "drc_map: $type $count"
}

# REGIONS
# Each marker is counted in the SRAM row it lies in, or in the band or channel between rows.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macros [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
      [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  }
}
set row_spans {}
foreach macro $macros {
  lassign $macro x1 y1 x2 y2
  set found 0
  for {set index 0} {$index < [llength $row_spans]} {incr index} {
    lassign [lindex $row_spans $index] low high
    if {$y1 < $high && $y2 > $low} {
      lset row_spans $index [list [expr {min($low, $y1)}] [expr {max($high, $y2)}]]
      set found 1
    }
  }
  if {!$found} {
    lappend row_spans [list $y1 $y2]
  }
}
set row_spans [lsort -real -index 0 $row_spans]
set regions [dict create]
dict for {key count} $counts {
  lassign $key column row
  set y [expr {($row + 0.5) * $bin}]
  set name "below row 1"
  set index 0
  foreach span $row_spans {
    incr index
    lassign $span low high
    if {$y >= $low && $y < $high} {
      set name "SRAM row $index"
      break
    } elseif {$y >= $high} {
      set name "above row $index"
    } else {
      if {$index > 1} {
        set name "rows [expr {$index - 1}] to $index"
      }
      break
    }
  }
  dict incr regions $name $count
}
dict for {name count} $regions {
  puts [format "drc_map: %-12s %7d markers (%.0f%%)" $name $count [expr {100.0 * $count / $total}]]
}
set ranked [lsort -integer -decreasing -stride 2 -index 1 $counts]
foreach {key count} [lrange $ranked 0 19] {
  lassign $key column row
  puts [format "drc_map: bin at %.0f, %.0f um: %d markers" [expr {$column * $bin}] [expr {$row * $bin}] $count]
}

# PICTURE
set most [tcl::mathfunc::max {*}[dict values $counts]]
set pixels [lrepeat $rows [lrepeat $columns {255 255 255}]]
foreach macro $macros {
  lassign $macro x1 y1 x2 y2
  for {set row [expr {int($y1 / $bin)}]} {$row < int($y2 / $bin) && $row < $rows} {incr row} {
    for {set column [expr {int($x1 / $bin)}]} {$column < int($x2 / $bin) && $column < $columns} {incr column} {
      lset pixels $row $column {190 190 190}
    }
  }
}
dict for {key count} $counts {
  lassign $key column row
  set shade [expr {int(220 * log(1 + $count) / log(1 + $most))}]
  lset pixels $row $column [list 255 [expr {220 - $shade}] [expr {220 - $shade}]]
}
set ppm [file rootname $::env(DRC_PNG)].ppm
set out [open $ppm w]
puts $out "P3\n$columns $rows\n255"
for {set row [expr {$rows - 1}]} {$row >= 0} {incr row -1} {
  puts $out [join [concat {*}[lindex $pixels $row]] " "]
}
close $out
exec convert $ppm -scale 300% $::env(DRC_PNG)
file delete $ppm
puts "drc_map: $::env(DRC_PNG), most markers in one bin $most"
