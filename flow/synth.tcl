yosys -import
source flow/lib/platform.tcl

set top $::env(SYNTH_TOP)
set report_dir $::env(SYNTH_REPORTS)
set scratch_dir $::env(SYNTH_SCRATCH)
file mkdir $report_dir $scratch_dir

set slow_lib [cell_lib ss_100C_1v60]

# ABC builds carry chains from maj3 cells, which take 0.8 to 0.9 ns each at ss, so they are
# kept out of mapping beside the platform's list.
set dont_use {}
foreach cell [concat [dont_use_cells] sky130_fd_sc_hd__maj3_1 sky130_fd_sc_hd__maj3_2 sky130_fd_sc_hd__maj3_4] {
    lappend dont_use -dont_use $cell
}

# LIBRARIES
# Kit cells and SRAMs stay black boxes, so the clock gates of the wrappers are kept as written.
read_liberty -lib $slow_lib
foreach lib [sram_libs] {
    read_liberty -lib $lib
}

# ELABORATION
# read_slang elaborates as it reads, so the table depth is set here rather than by chparam.
# Assertions are left to simulation, since read_slang does not map every SVA form.
set parameters {}
if {[info exists ::env(WINDOW_ENTRIES)] && $::env(WINDOW_ENTRIES) ne ""} {
    lappend parameters -G WINDOW_ENTRIES=$::env(WINDOW_ENTRIES)
}
# The merger is elaborated on its own and joined to the top as a module, so that it can be
# mapped apart (MERGER MAPPING). The top's override of WINDOW_ENTRIES then names a parameter that
# the joined module no longer has, so that check is off, and both reads take the same value.
set merger drr_window_merger
set merger_file [lsearch -inline -glob $::env(RTL_FILES) */$merger.sv]
set top_file [lsearch -inline -glob $::env(RTL_FILES) */$top.sv]
set merger_apart 0
if {$top ne $merger && $merger_file ne "" && $top_file ne ""} {
    set handle [open $top_file]
    set merger_apart [regexp "\\m$merger\\M" [read $handle]]
    close $handle
}
set package_file [lsearch -inline -glob $::env(RTL_FILES) */drr_pkg.sv]
if {$merger_apart} {
    read_slang --top $merger --ignore-assertions {*}$parameters $package_file $merger_file
    set rtl_files [lsearch -all -inline -not -exact $::env(RTL_FILES) $merger_file]
    read_slang --top $top --ignore-assertions {*}$parameters -Wno-undefined-param-override {*}$rtl_files
} else {
    read_slang --top $top --ignore-assertions {*}$parameters {*}$::env(RTL_FILES)
}
hierarchy -check -top $top
if {$merger_apart} {
    setattr -mod -set keep_hierarchy 1 $merger
}

# GENERIC SYNTHESIS
# Adders and comparators take a Kogge-Stone carry tree in place of the stock Brent-Kung one,
# and no fa_1 ripple chains (1.2 ns a bit at ss), for the 44-bit slot arithmetic of the merge
# loop, the issue groups and the token buckets.
synth -top $top -flatten -noabc -extra-map +/choices/kogge-stone.v
chformal -remove
delete t:\$print

# REGISTER NAMES
splitnets
yosys rename -wire t:*DFF*
opt_clean

# MAPPING
techmap -map $platform_dir/cells_latch_hd.v
dfflibmap -liberty $slow_lib {*}$dont_use
opt
setundef -zero

set constraints $scratch_dir/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell sky130_fd_sc_hd__buf_1"
puts $file "set_load 5"
close $file

# ABC maps for delay against the target period: repeated restructuring and delay-driven
# mapping, then buffering and sizing from the constraint file's drive and load.
set abc_script "+&get -n;&st;&dch;&nf {D};&st;&syn2;&if -g -K 6;&synch2;&nf {D};&st;&syn2;&if -g -K 6;&synch2;&nf {D};&put;buffer -c;topo;stime -c;upsize -c {D};dnsize -c {D}"
set target_ps [expr {round($::env(SYNTH_PERIOD_NS) * 1000)}]

# MERGER MAPPING
# The script above rewrites the merger's (less, equal) compare trees into chains of 15 to 18
# cells, because its area recovery reaches every path shorter than the design's longest, and
# the merge loop then missed 12.0 ns at placement (run P11). The merger is therefore mapped
# apart from its balanced structure, without rewriting, for about 2,300 more cells. ABC leaves a
# few of its enables on up to 61 loads unbuffered, so the synthesis timing report reads them at
# several ns of slew until the placer's repair_design buffers them.
set balanced_script "+strash;balance;map {D};topo;stime -c;buffer -c;upsize -c {D};dnsize -c {D}"
if {$merger_apart} {
    abc -liberty $slow_lib {*}$dont_use -constr $constraints -D $target_ps -script $balanced_script $merger
    abc -liberty $slow_lib {*}$dont_use -constr $constraints -D $target_ps -script $abc_script $top
    setattr -mod -unset keep_hierarchy $merger
    flatten
    hierarchy -top $top
} elseif {$top eq $merger} {
    abc -liberty $slow_lib {*}$dont_use -constr $constraints -D $target_ps -script $balanced_script
} else {
    abc -liberty $slow_lib {*}$dont_use -constr $constraints -D $target_ps -script $abc_script
}

splitnets
opt_clean -purge
hilomap -singleton -hicell sky130_fd_sc_hd__conb_1 HI -locell sky130_fd_sc_hd__conb_1 LO

# CHECKS AND REPORTS
tee -o $report_dir/check.txt check -mapped -assert

set stat_libs [list -liberty $slow_lib]
foreach lib [sram_libs] {
    lappend stat_libs -liberty $lib
}
tee -q -o $report_dir/stat.txt stat {*}$stat_libs
tee -q -o $report_dir/stat.json stat -json {*}$stat_libs

package require json
set file [open $report_dir/stat.json]
set stat [json::json2dict [read $file]]
close $file
set design [dict get $stat design]
set macro_area 0.0
foreach lib [sram_libs] cell $sram_cells {
    if {[dict exists $design num_cells_by_type $cell]} {
        set file [open $lib]
        regexp {area\s*:\s*([0-9.]+)} [read $file] -> cell_area
        close $file
        set macro_area [expr {$macro_area + [dict get $design num_cells_by_type $cell] * $cell_area}]
    }
}
puts "synth_cells [dict get $design num_cells]"
puts "synth_cell_area_um2 [format %.1f [expr {[dict get $design area] - $macro_area}]]"
puts "synth_macro_area_um2 [format %.1f $macro_area]"

if {[info exists ::env(SYNTH_NETLIST)] && $::env(SYNTH_NETLIST) ne ""} {
    write_verilog -noattr -noexpr -nohex -nodec $::env(SYNTH_NETLIST)
}
