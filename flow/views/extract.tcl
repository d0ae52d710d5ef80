# Parasitics of a level's final stage at one corner

source flow/$::env(FLOW)/setup.tcl
set corner $::env(CORNER)

# Open the final stage, or the database that DATABASE names
set database $build/final.odb
if {[info exists ::env(DATABASE)]} {
  set database $::env(DATABASE)
}
open_stage $database $flow_sdc

# Extract with the kit's one set of rules, which serves every corner. The
# database is not saved, since extraction drops the router's patches.
extract_parasitics -ext_model_file [file join [kit_dir] rcx_patterns.rules]
write_spef $::env(SPEF)
puts "Parasitics: $design at $corner in $::env(SPEF)"
