source [file join [file dirname [info script]] setup.tcl]
read_db $build_dir/eco/5_eco.odb
set final $build_dir/final
file mkdir $final

# fill
# Every row is filled after routing. The fillers carry only the M1 rails,
# which the followpins already draw, so no wire moves. Each gap takes the
# fillers of the Vt beside it, so both flavours are offered.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose
global_connect

# layout and netlist
# The database and the DEF are written before extraction, which rewrites
# the wires that it measures.
write_db $final/6_final.odb
write_def $final/6_final.def
write_verilog $final/6_final.v

# parasitics
# ASAP7 has one set of extraction rules, so the one SPEF serves SS and FF.
define_process_corner -ext_model_index 0 $platform_dir/rcx_patterns.rules
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $final/6_final.spef

# GDS
# The DEF is streamed with the platform's layer map and the cells stay
# instances of the library's own GDS. The banks have no GDS and stay empty.
set lef_dir $platform_dir/lef
exec $::env(PYTHON_EXE) $::env(FLOW_HOME)/util/generate_klayout_tech.py \
  --template $platform_dir/KLayout/asap7.lyt \
  --output $final/klayout.lyt \
  --lef-files $lef_dir/asap7_tech_1x_201209.lef $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef \
    $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef $lef_dir/fakeram7_256x32.lef \
  --reference-dir $final
set ::env(GDS_ALLOW_EMPTY) {fakeram7_.*}
exec klayout -zz \
  -rd design_name=mmse_slot \
  -rd in_def=$final/6_final.def \
  -rd "in_files=$platform_dir/gds/asap7sc7p5t_28_L_220121a.gds $platform_dir/gds/asap7sc7p5t_28_SL_220121a.gds" \
  -rd seal_file= \
  -rd out_file=$final/6_final.gds \
  -rd tech_file=$final/klayout.lyt \
  -rd layer_map= \
  -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr
