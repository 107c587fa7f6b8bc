source flow/lib/platform.tcl
source flow/lib/flow.tcl
source flow/views/corner_rc.tcl
set_thread_count [expr {[info exists ::env(NUM_THREADS)] ? $::env(NUM_THREADS) : 8}]
set view $::env(VIEW)
set output $::env(VIEW_OUTPUT)

# One corner per session. The SRAMs have a typical view only, which serves every corner.
set corner [expr {[info exists ::env(VIEW_CORNER)] ? $::env(VIEW_CORNER) : "tt_025C_1v80"}]
define_corners $corner
read_liberty [cell_lib $corner]
foreach lib [sram_libs] {
  read_liberty $lib
}
read_db $::env(VIEW_DB)
source $platform_dir/setRC.tcl

set ::clock_tree_built 1
# A timing model counts an input's driving cell into each of its arcs, the clock port's too, so
# that a top timing the block through it would read hold better than flat timing does. The
# Liberty views are therefore written with the mode's constraints minus set_driving_cell: the
# command is a no-op in this session, and the model's arcs then start at the port's slew.
# On run R7's database at ff this took core_clk's clock-tree arcs 22 ps lower (0.946 for 0.968 ns).
if {$view eq "lib"} {
  rename set_driving_cell sdc_set_driving_cell
  proc set_driving_cell {args} {
    puts "views: set_driving_cell on [llength [lindex $args end]] ports left out of the timing model"
  }
}
read_mode $::env(VIEW_SDC)

switch $view {
  lef {
    write_abstract_lef -bloat_occupied_layers $output
  }
  sdc {
    write_sdc -no_timestamp $output
  }
  spef -
  lib {
    extract_corner $corner
    if {$view eq "spef"} {
      write_spef $output
    } else {
      write_timing_model -library_name $::env(TOP)_$corner -cell_name $::env(TOP) $output
    }
  }
  default {
    error "unknown view $view"
  }
}
