# M8 and M9 straps
# The platform gives them no resistance, which stops the grid's drop analysis
# (PSM-0021). The values are the extraction rules' resistance per micron at
# minimum width, as the platform's RC settings give M7's.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
