# Engine wire parasitics

source $::env(PLATFORM_DIR)/setRC.tcl

# Estimate clock wires as M5, where the router puts the tree's trunks. The platform's
# default of 51 ohm/um is nearly three times M5's and overstates insertion delay.
# This is set before the layer figures below, so the tree is balanced as before.
set_wire_rc -clock -layer M5

# Signal wires take the figures fitted to the extraction of the routed engine (length per
# layer from the DEF against each net's extracted resistance and capacitance). The platform's
# M2 resistance of 46 ohm/um is 81 once extracted, and its single signal figure of 32 ohm/um
# is 48, so repair had met slew targets that routed nets then missed.
set_layer_rc -layer M2 -resistance 8.10E-02 -capacitance 1.69E-01
set_layer_rc -layer M3 -resistance 3.76E-02 -capacitance 1.65E-01
set_layer_rc -layer M4 -resistance 2.09E-02 -capacitance 1.40E-01
set_layer_rc -layer M5 -resistance 1.95E-02 -capacitance 1.42E-01
set_wire_rc -signal -resistance 4.75E-02 -capacitance 1.63E-01
