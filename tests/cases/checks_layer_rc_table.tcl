set_layer_rc -layer M2 -resistance 2.973e-02 -capacitance 8.620e-02
set_layer_rc -layer M3 -resistance 3.131e-02 -capacitance 8.950e-02
set_layer_rc -layer M4 -resistance 1.805e-02 -capacitance 1.039e-01
set_layer_rc -layer M5 -resistance 1.901e-02 -capacitance 9.770e-02
