# Top wire parasitics under the updated kit

source $::env(KIT_LAYER_RC)

# The platform leaves M8 and M9 without resistance, which stops the power grid analysis: take the extraction
# rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
