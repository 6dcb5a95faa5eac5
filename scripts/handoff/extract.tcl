# Hand-off parasitics

# read the corner's cells, which also set the units of the RC values
foreach library $::env(HANDOFF_LIBS) {
  read_liberty $library
}
read_db $::env(HANDOFF_ODB)

# extract as the flow's final report does
# The platform's rules hold one process corner, so every corner's SPEF
# carries the same RC.
source $::env(HANDOFF_RC)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(HANDOFF_RULES)
write_spef $::env(HANDOFF_SPEF)
puts "handoff: wrote $::env(HANDOFF_SPEF)"
