source flow/setup.tcl
set ::clock_tree_built 1
load_stage $flow_dir/4_route.odb

# hand-off views of the layout
# The GDS is streamed from this DEF by scripts/merge_gds.py.
write_def $flow_dir/5_final.def
write_verilog $flow_dir/5_final.v
write_sdc $flow_dir/5_final.sdc
write_stage 5_final
