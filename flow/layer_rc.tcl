# Wire parasitics for the stages before extraction.
#
# The platform's setRC.tcl is read first. Its per-layer values for M2 to M7 are then replaced by
# the values read from OpenRCX's extracted network on closure run R6 (make rc-correlation, Timing
# margins, third attempt). They read within 0.6% on M2 to M6 and 3.1% on M7 on route R7, and
# within 1.2% on every signal layer on run G10's route, which was built with them. The values
# fitted on R2 that the flow carried before read 25.1% light in capacitance on M2 and 8.6 to
# 11.5% light on M3 to M6 against the same network. M1 and the vias keep the platform's values.
# The clock tree sets its own wire estimate (flow/cts.tcl), which these values do not move.
#
# The single values of placement (set_wire_rc -signal) stay the platform's: they are 32% high in
# resistance against the routed wires, which covers part of the detours that a Steiner estimate
# cannot see, and the placement margin was set with them.
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
source $flow_home/platforms/asap7/setRC.tcl
set_layer_rc -layer M2 -resistance 3.117E-02 -capacitance 1.753E-01
set_layer_rc -layer M3 -resistance 3.238E-02 -capacitance 1.576E-01
set_layer_rc -layer M4 -resistance 1.838E-02 -capacitance 1.898E-01
set_layer_rc -layer M5 -resistance 1.915E-02 -capacitance 1.790E-01
set_layer_rc -layer M6 -resistance 1.192E-02 -capacitance 2.129E-01
set_layer_rc -layer M7 -resistance 1.256E-02 -capacitance 1.830E-01
