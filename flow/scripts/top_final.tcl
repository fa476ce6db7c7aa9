source [file dirname [info script]]/session.tcl

# final.tcl for a level with a repair stage: the final database, netlist and
# parasitics from the repair stage's database (repair/8_eco.odb)
read_libraries
read_db $out/repair/8_eco.odb

# The GDS is streamed by the flow's KLayout step from this DEF, whose folder
# its technology file counts the LEF paths from.
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog $out/9_final.v
save_stage 9_final

# parasitics for the views and flat timing
# The kit has one set of extraction rules, so one SPEF serves every corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $out/9_final.spef
