# the platform gives the mesh layers no resistance; these are the extraction rules' values
set_layer_rc -layer M8 -resistance 0.0084 -capacitance 0.1
set_layer_rc -layer M9 -resistance 0.0089 -capacitance 0.1
