source flow/platform.tcl
set out $::env(ECO_OUT)
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

# the final stage's files without its fill: the patch places no cell
read_db $out/3_splice.odb
check_placement -verbose

write_db $out/6_final.odb
write_def $out/6_final.def
write_verilog $out/6_final.v

# parasitics for the hand-off views, after the database is written, since
# extraction drops the router's patches
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/6_final.spef
