# Layer RC from the kit's correlation figures. M8 and M9 carry power only and
# take the extraction rules' resistance, since the kit gives them none.
set_layer_rc -layer M1 -resistance 7.04175e-02 -capacitance 1e-10
set_layer_rc -layer M2 -resistance 4.62311e-02 -capacitance 1.84542e-01
set_layer_rc -layer M3 -resistance 3.63251e-02 -capacitance 1.53955e-01
set_layer_rc -layer M4 -resistance 2.03083e-02 -capacitance 1.89434e-01
set_layer_rc -layer M5 -resistance 1.93005e-02 -capacitance 1.71593e-01
set_layer_rc -layer M6 -resistance 1.18619e-02 -capacitance 1.76146e-01
set_layer_rc -layer M7 -resistance 1.25311e-02 -capacitance 1.47030e-01
set_layer_rc -layer M8 -resistance 8.4e-03
set_layer_rc -layer M9 -resistance 8.9e-03
foreach {via resistance} {V1 1.72e-02 V2 1.72e-02 V3 1.72e-02 V4 1.18e-02 V5 1.18e-02 V6 8.2e-03 V7 8.2e-03 V8 6.3e-03} {
  set_layer_rc -via $via -resistance $resistance
}

# Signals spread over the level's routing layers; the clock tree is built on M5.
set_wire_rc -signal -layers $::env(SIGNAL_LAYERS)
set_wire_rc -clock -layer M5
