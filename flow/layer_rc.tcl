# Wire parasitics for the stages before extraction.
#
# The platform's setRC.tcl is read first. Its per-layer values for M2 to M7 are then replaced by
# the values fitted against OpenRCX on the full detailed route of this block (run R2, Timing
# margins), which the platform overestimates by up to 56% in resistance on M2 and misses by up
# to 19% in capacitance on M6 and M7. M1 and the vias keep the platform's values. The values
# fitted on closure run R6 were tried on run R7 and not kept: M5 then read 15.6% heavy and M7 6.9%
# light, and the changed clock tree and repair ended in a repair stage that did not converge
# (Timing margins).
#
# The single values of placement (set_wire_rc -signal) stay the platform's: they are 32% high in
# resistance against the routed wires, which covers part of the detours that a Steiner estimate
# cannot see, and the placement margin was set with them.
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
source $flow_home/platforms/asap7/setRC.tcl
set_layer_rc -layer M2 -resistance 2.96328E-02 -capacitance 1.31308E-01
set_layer_rc -layer M3 -resistance 3.11939E-02 -capacitance 1.43065E-01
set_layer_rc -layer M4 -resistance 1.79468E-02 -capacitance 1.67851E-01
set_layer_rc -layer M5 -resistance 1.90056E-02 -capacitance 1.59838E-01
set_layer_rc -layer M6 -resistance 1.18777E-02 -capacitance 1.94601E-01
set_layer_rc -layer M7 -resistance 1.26901E-02 -capacitance 1.82065E-01
