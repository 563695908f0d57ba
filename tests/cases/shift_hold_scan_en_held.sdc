# Shift mode with scan_en held at 1

source [file join [file dirname [info script]] .. .. constraints l2c_bank.shift.sdc]
set_case_analysis 1 [get_ports scan_en]
