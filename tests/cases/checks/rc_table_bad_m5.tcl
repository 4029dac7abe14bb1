# ============================================================================
# rc_table_bad_m5.tcl  RC table whose M5 line has no capacitance
# ============================================================================
set_layer_rc -layer M2  -resistance 2.9712e-02 -capacitance 1.6306e-01
set_layer_rc -layer M3  -resistance 3.1287e-02 -capacitance 1.6167e-01
set_layer_rc -layer M4  -resistance 1.8037e-02 -capacitance 1.8577e-01
set_layer_rc -layer M5  -resistance 1.8993e-02
set_layer_rc -layer M6  -resistance 1.1879e-02 -capacitance 1.7468e-01
set_layer_rc -layer M7  -resistance 1.2509e-02 -capacitance 1.8485e-01
