# The layout tool estimates wires from the extraction rules once they are named, where the layers'
# default values read the top's clock paths about 6% slower than extraction.
set_extraction_rules_file $platform_dir/rcx_patterns.rules
