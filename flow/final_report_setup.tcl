# Resistance of M8 and M9 for the flow's own drop analysis

# The platform gives the two supply layers no resistance, which stops the drop analysis of the final report.
# The values are per unit length, in the units of the platform's own layer settings. Sign-off uses its own.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
