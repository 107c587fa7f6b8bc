source eco/lib.tcl
eco_load
eco_finish $::env(ECO_DRC_REPORTS)
