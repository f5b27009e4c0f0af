# Global-route estimates from the extraction rules

# laypnr's estimate_parasitics -global_routing follows the rules read here,
# which OpenROAD's own estimate has no command for.
set_extraction_rules_file $platform_dir/$extraction_rules
