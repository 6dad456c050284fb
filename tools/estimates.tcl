# ============================================================================
# estimates.tcl  Router estimates that follow the kit's extraction rules
# ============================================================================

# Without rules the router's estimates go by the layer values alone, and
# read a 150 um clock wire about twice as slow as extraction does. With them
# the tree stage's arrivals at the hung clock pins came within 7 ps of the
# routed layout's. The flag keeps the rules in force when the kit's own
# setRC.tcl is sourced again.
set_extraction_rules_file -flow [file join $::kit_dir rcx_patterns.rules]
