# ----------------------------------------------------------------
# layer_rc_metal5.tcl  RC table with Metal5 capacitance too high
# ----------------------------------------------------------------

# The top's table with Metal5 at 1.5 times its capacitance, which the
# correlation must find at the top, where Metal5 carries most wire.
set_layer_rc -layer Metal1    -resistance 6.8750e-04 -capacitance 1.5668e-04
set_layer_rc -layer Metal2    -resistance 4.4000e-04 -capacitance 1.4498e-04
set_layer_rc -layer Metal3    -resistance 4.4000e-04 -capacitance 1.7313e-04
set_layer_rc -layer Metal4    -resistance 4.4000e-04 -capacitance 1.2290e-04
set_layer_rc -layer Metal5    -resistance 4.4000e-04 -capacitance 2.4242e-04
set_layer_rc -layer TopMetal1 -resistance 1.0976e-05 -capacitance 1.6978e-04
set_layer_rc -layer TopMetal2 -resistance 5.5000e-06 -capacitance 1.2084e-04

set_layer_rc -via   Via1      -resistance 2.0000e-02
set_layer_rc -via   Via2      -resistance 2.0000e-02
set_layer_rc -via   Via3      -resistance 2.0000e-02
set_layer_rc -via   Via4      -resistance 2.0000e-02
set_layer_rc -via   TopVia1   -resistance 4.0000e-03
set_layer_rc -via   TopVia2   -resistance 2.2000e-03
