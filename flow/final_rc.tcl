# The platform gives M8 and M9 no resistance, and the grid analysis stops on
# such a layer. Resistance is the extraction rules' figure. Only the supply
# mesh runs there, so M7's capacitance serves.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1
