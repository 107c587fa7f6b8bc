# FIX STAGE: EXTRACTION WITH THE KIT'S RULES
# The fix stage judges the routed block on the kit's own extraction rules for the corner loaded
# (libs.tech/openlane: rules.openrcx.sky130A.max.calibre at ss, nom at tt, min at ff), with the
# via resistances of the kit's typical resistance model (ngspice r+c, res_typical__cap_typical:
# rcl1 for mcon, rcvia to rcvia4). The rest of the flow extracts with the flow platform's
# rcx_patterns.rules and setRC.tcl's via values (via3 0.377 ohm against the kit's 3.41, via4
# 0.0058 against 0.38). On F15's final database that extraction read setup WNS 0.000 ns at ss,
# while sign-off, whose parasitics scripts name the kit's max rules and these via values, read
# -0.106 ns on 7 endpoints (S6). The fix stage's setup margin was then spent on the difference.
# The extraction runs in a session of its own, as read_extracted (flow/lib/flow.tcl) does.

proc kit_extraction_rules {corner} {
  set level [dict get {ss max tt nom ff min} [string range $corner 0 1]]
  set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$level.calibre
  if {![file exists $rules]} {
    error "kit extraction: $rules is missing"
  }
  return $rules
}

# The via resistances in ohms, by the database's cut layer names.
proc kit_via_resistances {} {
  set model $::env(PDK_ROOT)/sky130A/libs.tech/ngspice/r+c/res_typical__cap_typical.spice
  if {![file exists $model]} {
    error "kit extraction: $model is missing"
  }
  set file [open $model]
  set text [read $file]
  close $file
  set values {}
  foreach {layer parameter} {mcon rcl1 via rcvia via2 rcvia2 via3 rcvia3 via4 rcvia4} {
    if {![regexp "\\m$parameter=(\[0-9.eE+-\]+)" $text -> ohms] || ![string is double -strict $ohms]} {
      error "kit extraction: no value of $parameter in $model"
    }
    lappend values $layer $ohms
  }
  return $values
}

proc read_extracted_kit {database spef} {
  set corner [lindex $::corners 0]
  set rules [kit_extraction_rules $corner]
  set vias [kit_via_resistances]
  set script [string map [list @DB@ $database @SPEF@ $spef @RULES@ $rules @VIAS@ $vias] {
    source flow/setup.tcl
    read_db @DB@
    foreach {layer ohms} {@VIAS@} {
      [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file @RULES@
    write_spef @SPEF@
  }]
  puts "kit extraction: $database at $corner with [file tail $rules], vias $vias"
  exec env FLOW_CORNER=$corner openroad -no_init -no_splash << $script >@ stdout 2>@ stderr
  if {![file exists $spef]} {
    error "kit extraction of $database wrote no $spef"
  }
  read_spef $spef
}
