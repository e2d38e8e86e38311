# SUPPLY PINS
# Fill and the cells that the ECO added join the pair's one domain.
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

# TOP LAYER RESISTANCE
# The platform gives M8 and M9 no resistance, which stops the drop analysis. These are
# the values of the extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
