# ==============================================================================
# extract.tcl                   Extraction of the routed design to SPEF
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]

# A session that runs extract_parasitics drops the router's patches from its
# database, so extraction runs alone here and the ECO reads the SPEF.
read_db $build/5_route.odb

# The platform gives M8 and M9 no resistance
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/5_2_route.spef
