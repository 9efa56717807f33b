# Wire parasitics for the stages before extraction.
#
# Global routing uses the layer values. M2 to M7 are the values read from OpenRCX's network on
# run R6 (Timing margins). M1 and the vias keep the platform's values, which OpenRCX also uses.
#
# Placement and the clock tree take one value per direction. The signal values are the means of
# the layer values, weighted by R6's routed signal length on each layer (M2, M4 and M6
# horizontal, M3, M5 and M7 vertical). The clock value is the M5 value fitted on R2, where the
# trunks run. A value read later moved the tree's register spread from 25.2 to 31.6 ps (run G9),
# so the tree keeps this one. make rc-correlation judges all of them.
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
source $flow_home/platforms/asap7/setRC.tcl
set_layer_rc -layer M2 -resistance 3.117E-02 -capacitance 1.753E-01
set_layer_rc -layer M3 -resistance 3.238E-02 -capacitance 1.576E-01
set_layer_rc -layer M4 -resistance 1.838E-02 -capacitance 1.898E-01
set_layer_rc -layer M5 -resistance 1.915E-02 -capacitance 1.790E-01
set_layer_rc -layer M6 -resistance 1.192E-02 -capacitance 2.129E-01
set_layer_rc -layer M7 -resistance 1.256E-02 -capacitance 1.830E-01

# placement and clock-tree estimates
set signal_wire_rc {h_resistance 1.910E-02 h_capacitance 1.951E-01 v_resistance 2.620E-02 v_capacitance 1.671E-01}
set clock_wire_rc {resistance 1.90056E-02 capacitance 1.59838E-01}
set_wire_rc -signal \
  -h_resistance [dict get $signal_wire_rc h_resistance] -h_capacitance [dict get $signal_wire_rc h_capacitance] \
  -v_resistance [dict get $signal_wire_rc v_resistance] -v_capacitance [dict get $signal_wire_rc v_capacitance]
set_wire_rc -clock -resistance [dict get $clock_wire_rc resistance] -capacitance [dict get $clock_wire_rc capacitance]
