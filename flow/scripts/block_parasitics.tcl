# Parasitics of a finished block

set cell $::env(SPEF_CELL)
set folder $::env(SPEF_DIR)
file mkdir $folder

read_db $::env(RESULTS_DIR)/6_final.odb

# A corner takes its own rules file where RCX_RULES_<CORNER> names one,
# else the platform's. ASAP7 has one file with one model, so every corner
# gets the same nominal extraction, done once.
set extracted ""
foreach corner $::env(SPEF_CORNERS) {
  set name RCX_RULES_[string toupper $corner]
  if { [info exists ::env($name)] } {
    set rules $::env($name)
  } else {
    set rules $::env(RCX_RULES)
  }
  if { $rules != $extracted } {
    extract_parasitics -ext_model_file $rules
    set extracted $rules
  }
  write_spef $folder/${cell}_$corner.spef
  puts "Parasitics: $corner from [file tail $rules], wrote $folder/${cell}_$corner.spef"
}
