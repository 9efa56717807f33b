# Wire parasitics for the stages before extraction.
#
# The platform's setRC.tcl is read first. Its per-layer values for M2 to M7 are then replaced by
# the values fitted against OpenRCX on the full detailed route of closure run R6 (Timing
# margins). The values fitted on run R2, which the flow carried up to R6, read 7.1% light in
# capacitance on M5 and 8.6% on M7 there; the platform overestimates resistance by up to 56% on
# M2 and misses capacitance by up to 19% on M6 and M7. M1 and the vias keep the platform's values.
#
# The single values of placement (set_wire_rc -signal) stay the platform's: they are 47% high in
# resistance against the routed wires of R6, which covers part of the detours that a Steiner
# estimate cannot see, and the placement margin was set with them.
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
source $flow_home/platforms/asap7/setRC.tcl
set_layer_rc -layer M2 -resistance 2.96527E-02 -capacitance 1.29985E-01
set_layer_rc -layer M3 -resistance 3.12387E-02 -capacitance 1.45640E-01
set_layer_rc -layer M4 -resistance 1.79723E-02 -capacitance 1.72781E-01
set_layer_rc -layer M5 -resistance 1.89772E-02 -capacitance 1.72138E-01
set_layer_rc -layer M6 -resistance 1.18491E-02 -capacitance 1.96359E-01
set_layer_rc -layer M7 -resistance 1.25044E-02 -capacitance 1.99089E-01
