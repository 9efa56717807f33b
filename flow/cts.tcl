set build_dir [expr {[info exists env(BUILD_DIR)] ? $env(BUILD_DIR) : "build/gneiss_ctx"}]
set tech_dir [expr {[info exists env(TECH_DIR)] ? $env(TECH_DIR) : "build/tech"}]
set flow_home [expr {[info exists env(FLOW_HOME)] ? $env(FLOW_HOME) : "/opt/orfs/flow"}]
set sdc_file [expr {[info exists env(SDC_FUNC)] ? $env(SDC_FUNC) : "sdc/gneiss_ctx_func.sdc"}]
set reports $build_dir/reports
file mkdir $reports
source $tech_dir/settings.tcl

# Hold is repaired against the fast corner and setup against the slow one in the same session.
define_corners ss ff
foreach lib $lib_files_ss {
  read_liberty -corner ss $lib
}
foreach lib $lib_files_ff {
  read_liberty -corner ff $lib
}
read_db $build_dir/5_place.odb
read_sdc $sdc_file
unset_case_analysis [get_ports scan_en]
source flow/layer_rc.tcl
set_dont_use $dont_use
set_routing_layers -signal $signal_min_layer-$signal_max_layer -clock $clock_min_layer-$signal_max_layer

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# macro clock pins
# The tree builder would put the register files on a macro tree of their own, clocked well ahead
# of the flops. Their clock pins are taken off clk here and hung on the register tree below.
set clock_net [[$block findBTerm clk] getNet]
set macro_clock_pins {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend macro_clock_pins $iterm
  }
}
foreach iterm $macro_clock_pins {
  $iterm disconnect
}

# clock tree
# The clock wire estimate is set with the others (flow/layer_rc.tcl).
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -sink_clustering_enable

# macros at the leaf level
# A macro clock pin loads as much as 40 flops and would slow the leaf it joins by some 25 ps.
# Each pin gets a leaf buffer of its own instead, fed from the same net as the nearest register
# leaf. It is the strongest clock buffer, because a leaf sized for flops arrives 15 ps late there.
set leaf_buffers {}
set pending [list $clock_net]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set registers 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [[$inst getMaster] getName] in $clock_buffers} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend pending $output
      }
    } elseif {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
      incr registers
    }
  }
  if {$registers} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend leaf_buffers [$iterm getInst]
      }
    }
  }
}

set index 0
foreach iterm $macro_clock_pins {
  lassign [$iterm getAvgXY] found x y
  set best ""
  foreach buffer $leaf_buffers {
    lassign [$buffer getLocation] buffer_x buffer_y
    set distance [expr {abs($buffer_x - $x) + abs($buffer_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $buffer
      set best_distance $distance
    }
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_root_buffer] macro_clock_buffer_$index]
  set net [odb::dbNet_create $block macro_clock_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$best findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts [format "cts: %s/%s on %s, beside %s %.1f um away" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
    [$buffer getName] [$best getName] [expr {double($best_distance) / $dbu}]]
  incr index
}

# Port budgets count from the mean arrival of the built tree, so the SDC is read again.
set ::clock_tree_built 1
read_sdc $sdc_file
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]

estimate_parasitics -placement
repair_clock_nets
detailed_placement

# clock reports
source flow/clock_report.tcl

proc report_slack {file} {
  set channel [open $file w]
  puts $channel "corner  setup_wns_ps  setup_tns_ps  hold_wns_ps  hold_tns_ps"
  foreach corner {ss ff} {
    set scene [sta::find_scene $corner]
    set values {}
    foreach side {max min} {
      lappend values [expr {min(0.0, [sta::worst_slack_scene $scene $side]) * 1e12}]
      lappend values [expr {[sta::total_negative_slack_scene_cmd $scene $side] * 1e12}]
    }
    lassign $values setup_wns setup_tns hold_wns hold_tns
    puts $channel [format "%-6s %13.1f %13.1f %12.1f %12.1f" $corner $setup_wns $setup_tns $hold_wns $hold_tns]
  }
  close $channel
}

estimate_parasitics -placement
set_case_analysis 0 [get_ports scan_en]
report_clock_groups $reports/cts_clock_tree_before_repair.rpt
report_slack $reports/cts_slack_before_repair.rpt

# timing repair
# Setup in the func mode (scan_en held at 0), hold with scan_en free, so that the shift paths are
# repaired too. The margin is the one that the correlation of the closure route R3 asks at this
# stage (99th percentile of the critical endpoints, Timing margins). R2's correlation asked 185 ps,
# and a repair to that margin had not ended after 38 minutes on 1,511 endpoints (run C5).
# Placement leaves the tree at +121 ps, so at 112 ps the repair finds nothing to do: the database
# is bit for bit the one of the 60 ps margin kept before (run C9).
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin 112
unset_case_analysis [get_ports scan_en]
# With a 20 ps margin the repair stalled on the 6,600 scan shift paths that lie within it and added
# a buffer a second without moving the worst slack. 10 ps is kept here and at global routing.
repair_timing -hold -hold_margin 10
detailed_placement
check_placement -verbose
global_connect

# reports
estimate_parasitics -placement
set_case_analysis 0 [get_ports scan_en]
report_clock_groups $reports/cts_clock_tree.rpt
report_slack $reports/cts_slack.rpt
foreach corner {ss ff} {
  tee -quiet -file $reports/cts_setup_$corner.rpt \
    "report_checks -path_delay max -scenes $corner -group_path_count 10 -fields {slew cap fanout} -digits 1"
  tee -quiet -file $reports/cts_hold_$corner.rpt \
    "report_checks -path_delay min -scenes $corner -group_path_count 10 -fields {slew cap fanout} -digits 1"
}
tee -file $reports/cts_summary.rpt {report_design_area}
tee -append -file $reports/cts_summary.rpt {report_cell_usage}

write_db $build_dir/6_cts.odb
