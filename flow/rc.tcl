# ----------------------------------------------------------------------
# rc.tcl
# Per-layer resistance and capacitance for estimates
# ----------------------------------------------------------------------

# Units are the Liberty's: kohm and fF per um, kohm per cut.
# The figures start from the platform's correlation and are refitted
# to OpenRCX on the routed block.

# ----------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------

# M1 capacitance is a tiny positive value, as the platform fit came out negative
set_layer_rc -layer M1 -resistance 7.04175e-02 -capacitance 1.00000e-10
set_layer_rc -layer M2 -resistance 4.62311e-02 -capacitance 1.84542e-01
set_layer_rc -layer M3 -resistance 3.63251e-02 -capacitance 1.53955e-01
set_layer_rc -layer M4 -resistance 2.03083e-02 -capacitance 1.89434e-01
set_layer_rc -layer M5 -resistance 1.93005e-02 -capacitance 1.71593e-01
set_layer_rc -layer M6 -resistance 1.18619e-02 -capacitance 1.76146e-01
set_layer_rc -layer M7 -resistance 1.25311e-02 -capacitance 1.47030e-01

# The platform gives the mesh layers no resistance; these are the extraction rules' values
set_layer_rc -layer M8 -resistance 8.44656e-03
set_layer_rc -layer M9 -resistance 8.89465e-03

# ----------------------------------------------------------------------
# Vias
# ----------------------------------------------------------------------

set_layer_rc -via V1 -resistance 1.72e-02
set_layer_rc -via V2 -resistance 1.72e-02
set_layer_rc -via V3 -resistance 1.72e-02
set_layer_rc -via V4 -resistance 1.18e-02
set_layer_rc -via V5 -resistance 1.18e-02
set_layer_rc -via V6 -resistance 8.20e-03
set_layer_rc -via V7 -resistance 8.20e-03
set_layer_rc -via V8 -resistance 6.30e-03

# ----------------------------------------------------------------------
# Wire estimates before routing
# ----------------------------------------------------------------------

set_wire_rc -signal -resistance 3.23151e-02 -capacitance 1.73323e-01
set_wire_rc -clock  -resistance 5.13971e-02 -capacitance 1.44549e-01
