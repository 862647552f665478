# Estimates from the extraction rules

# Price every wire as extraction will
# The layout tool's placement estimates then take the kit's extraction rules
# and the layers that clock wires will route on, in place of the wire values
# that the flow sets for itself.
set_extraction_rules_file $platform/rcx_patterns.rules
