source eco/lib.tcl
eco_load
set output $::env(ECO_OUTPUT)

# ANTENNAS
# Only the round's routed nets get diodes, so that the round's count of changed instances stays
# its own and the base's own violations stand. Rerouted long nets can break the rule again, so
# the diodes' nets are routed once more by flow/route_local.sh.
set routed [eco_read_nets $output/nets.txt]
set violating [eco_antenna_nets $routed $output/antennas.txt]
puts "eco antennas: [dict size $violating] of the round's [llength $routed] routed nets break an antenna rule"
if {[dict size $violating]} {
  set before [layout_snapshot]
  set diodes [eco_add_diodes $violating]
  lassign [prepare_local $before] changed nets resets
  eco_write_nets $output/nets.txt $nets a
  set report [open $output/edits.txt a]
  puts $report "antenna diodes: $diodes on [dict size $violating] nets, [llength $nets] nets routed again"
  close $report
  write_db $output/edited_antennas.odb
}
