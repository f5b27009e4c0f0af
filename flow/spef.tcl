# Parasitics for hand-off

source $::env(FLOW_DIR)/load.tcl

# Extract the routed wires and write them out
extract_parasitics -ext_model_file $platform_dir/$extraction_rules
write_spef $out.spef
