# M8 and M9 carry only the top's supply mesh, and the platform gives them no
# resistance, which stops the final report's drop analysis (PSM-0021). The
# values are the extraction rules' sheet resistances of the two layers.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
