# Synthesis script

# Read the run settings from the make include
set top        $::env(SYNTH_TOP)
set sources    $::env(SYNTH_SOURCES)
set sdc        $::env(SYNTH_SDC)
set netlist    $::env(SYNTH_NETLIST)
set stages     $::env(SYNTH_STAGES)
set reports    $::env(SYNTH_REPORTS)
file mkdir $stages $reports

set_thread_count $::env(SYNTH_THREADS)

# Load the slow corner, macros last because the first file sets the units
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
foreach lib $::env(SYNTH_MACRO_LIBS) {
  read_liberty $lib
}

# Read the technology and cell views, which give the estimate its wires
foreach lef [expr {[info exists ::env(SYNTH_LEFS)] ? $::env(SYNTH_LEFS) : {}}] {
  read_lef $lef
}

# Keep to flops that have a scan twin and to cells the router can reach
set_dont_use $::env(SYNTH_DONT_USE)

# Pair every register with the RTL so the equivalence and sign-off checks
# can follow them, and never store a complement
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Keep every SRAM, read or not, so the floorplan holds them all from the
# first netlist on
set_design_rules -keep_macros

# Read the design
read_slang -top $top {*}$sources
link_design $top

# Constrain and build
read_sdc -read_dir $::env(SYNTH_SDC_DIR) $sdc
foreach extra [expr {[info exists ::env(SYNTH_EXTRA_SDC)] ? $::env(SYNTH_EXTRA_SDC) : {}}] {
  read_sdc -read_dir $::env(SYNTH_SDC_DIR) $extra
}
synthesize -stages $stages

# Report
report_results > $reports/results.rpt
report_cell_usage -flat > $reports/cells.rpt
report_checks -path_count 20 > $reports/paths.rpt
report_results

write_netlist $netlist
