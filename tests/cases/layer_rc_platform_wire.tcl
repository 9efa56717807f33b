# flow/layer_rc.tcl with the platform's single signal wire value for placement
source flow/layer_rc.tcl
set signal_wire_rc {h_resistance 3.23151E-02 h_capacitance 1.73323E-01 v_resistance 3.23151E-02 v_capacitance 1.73323E-01}
set_wire_rc -signal -resistance 3.23151E-02 -capacitance 1.73323E-01
