source flow/platform.tcl

read_db $build_dir/$::env(EXTRACT_FROM).odb
foreach liberty [corner_liberty SS] {
  read_liberty $liberty
}
source $platform_dir/setRC.tcl

# The platform leaves M8 and M9 without resistance. Their values come
# from the extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-3
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-3
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/$::env(EXTRACT_TO).spef
