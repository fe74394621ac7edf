# wire parasitics of the top's estimates, read by its placement, clock tree and global-route stages
# the values are fitted to a routed top's sign-off extraction
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# routing layers
# resistance as extracted, with the kit's cut resistances; the kit's M2 value is half as high again
# capacitance as extracted at the top's wiring density, coupling grounded
set_layer_rc -layer M2 -resistance 0.02995 -capacitance 0.1732
set_layer_rc -layer M3 -resistance 0.03143 -capacitance 0.1733
set_layer_rc -layer M4 -resistance 0.01786 -capacitance 0.2031
set_layer_rc -layer M5 -resistance 0.01855 -capacitance 0.1555
set_layer_rc -layer M6 -resistance 0.01015 -capacitance 0.2050
set_layer_rc -layer M7 -resistance 0.01216 -capacitance 0.1679

# placement estimates
# per um of Steiner length, so the router's detour is included; the resistance is fitted with each net
# weighted by its capacitance times its length, since short nets, whose vias dominate, add little delay
set_wire_rc -signal -resistance 0.0248 -capacitance 0.1955

# the tree's upper levels route on M4 to M6, and its leaf nets are estimated as signal nets; the kit's
# clock value (51 ohm/um) put the registers' clocks 50 ps late
set_wire_rc -clock -resistance 0.0193 -capacitance 0.1716
