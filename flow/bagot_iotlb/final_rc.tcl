# M8 and M9 resistance per square from the kit's extraction rules. The platform gives them none,
# which stops the grid analysis of the final report.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
