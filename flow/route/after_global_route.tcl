# Timing on global-route parasitics

source [file join [file dirname [info script]] .. cts slack.tcl]

report_corner_slack "global route"
report_hold_buffers "global route"
