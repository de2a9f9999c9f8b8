# ------------------------------------------------------------------------------
# eco_extract.tcl    Parasitics of a routed database
# ------------------------------------------------------------------------------

# Extraction rewrites the wires in memory, so this session writes no database
foreach lib $::env(ECO_CORNER_LIBS) {
  read_liberty $lib
}
read_db $::env(ECO_IN)

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ECO_SPEF_OUT)
