read_db $::env(SPEF_DB)

# the platform gives the mesh layers no resistance; these are the extraction rules' values, which the
# top's final stage sets too
set_layer_rc -layer M8 -resistance 0.0084 -capacitance 0.1
set_layer_rc -layer M9 -resistance 0.0089 -capacitance 0.1

# the kit's extraction rules hold a single model, so each corner is extracted with model 0
define_process_corner -ext_model_index 0 $::env(SPEF_CORNER)
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $::env(SPEF_OUT)
