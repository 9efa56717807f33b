# flow/layer_rc.tcl with the M5 capacitance halved
source flow/layer_rc.tcl
set layer [[ord::get_db_tech] findLayer M5]
set scene [sta::cmd_scene]
set_layer_rc -layer M5 -resistance [expr {[est::layer_resistance $layer $scene] * 1e-9}] \
  -capacitance [expr {[est::layer_capacitance $layer $scene] * 1e9 * 0.5}]
