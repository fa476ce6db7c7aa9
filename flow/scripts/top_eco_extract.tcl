source [file dirname [info script]]/session.tcl

# parasitics of the routed top for the repair in top_eco_route.tcl
# Extraction drops the detailed router's patches from the wires in memory,
# so it runs in a session of its own that saves no database.
read_libraries
read_db $out/8_route.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $out/8_route.spef
