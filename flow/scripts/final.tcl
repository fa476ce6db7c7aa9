source [file dirname [info script]]/session.tcl

read_libraries
read_db $out/8_route.odb

# The GDS is streamed by the flow's KLayout step from this DEF, whose folder
# its technology file counts the LEF paths from.
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog $out/9_final.v
save_stage 9_final
