# After the final report

source [file join [file dirname [info script]] stage_report.tcl]
stage_report 6_final
