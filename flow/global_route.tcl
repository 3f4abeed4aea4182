source [file join [file dirname [info script]] timing.tcl]

timing_report $::env(REPORTS_DIR)/5_1_grt_timing.rpt
