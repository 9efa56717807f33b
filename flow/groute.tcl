set build_dir [expr {[info exists env(BUILD_DIR)] ? $env(BUILD_DIR) : "build/gneiss_ctx"}]
set tech_dir [expr {[info exists env(TECH_DIR)] ? $env(TECH_DIR) : "build/tech"}]
set flow_home [expr {[info exists env(FLOW_HOME)] ? $env(FLOW_HOME) : "/opt/orfs/flow"}]
set sdc_file [expr {[info exists env(SDC_FUNC)] ? $env(SDC_FUNC) : "sdc/gneiss_ctx_func.sdc"}]
set reports $build_dir/reports
file mkdir $reports
source $tech_dir/settings.tcl

define_corners ss ff
foreach lib $lib_files_ss {
  read_liberty -corner ss $lib
}
foreach lib $lib_files_ff {
  read_liberty -corner ff $lib
}
read_db $build_dir/6_cts.odb
set ::clock_tree_built 1
read_sdc $sdc_file
unset_case_analysis [get_ports scan_en]
source flow/layer_rc.tcl
set_dont_use $dont_use
set_routing_layers -signal $signal_min_layer-$signal_max_layer -clock $clock_min_layer-$signal_max_layer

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

proc report_paths {stage} {
  global reports
  foreach corner {ss ff} {
    tee -quiet -file $reports/${stage}_setup_$corner.rpt \
      "report_checks -path_delay max -scenes $corner -group_path_count 10 -fields {slew cap fanout} -digits 1"
    tee -quiet -file $reports/${stage}_hold_$corner.rpt \
      "report_checks -path_delay min -scenes $corner -group_path_count 10 -fields {slew cap fanout} -digits 1"
  }
  report_slack $reports/${stage}_slack.rpt
}

# layer adjustments
# Over the keep-out only M6 runs east to west, so with the stock 0.25 on every layer the router
# took nets across the block around it (a 67 um net routed 158 um) and setup fell to -406 ps.
# Derating the crowded lower layers and leaving M6 and M7 whole brought that to -81 ps.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.5
set_global_routing_layer_adjustment M4 0.35
set_global_routing_layer_adjustment M5 0.1
set_global_routing_layer_adjustment M6 0
set_global_routing_layer_adjustment M7 0

# M6 over the register files
# Over the macros M6 is the only horizontal signal layer. Global routing takes about 10 tracks off
# for each supply strap pair there, while the wide-metal spacing costs 13 or 14, so the gcells
# that each pair crosses are derated by half more. Adjustments on one gcell compound, so each
# pair gets one region.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set m6 [[ord::get_db_tech] findLayer M6]
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
set strap_spacing [expr {int(round(0.088 * $dbu))}]
set m6_straps [dict create]
foreach inst $macros {
  set box [$inst getBBox]
  set spans {}
  foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [$wire getTechLayer] ne $m6} {
          continue
        }
        if {[$wire xMax] <= [$box xMin] || [$wire xMin] >= [$box xMax] || [$wire yMax] <= [$box yMin] || [$wire yMin] >= [$box yMax]} {
          continue
        }
        lappend spans [list [$wire yMin] [$wire yMax]]
      }
    }
  }
  set merged {}
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span y0 y1
    if {[llength $merged] && $y0 - [lindex $merged end 1] < 2 * $strap_spacing} {
      lset merged end 1 [expr {max($y1, [lindex $merged end 1])}]
    } else {
      lappend merged $span
    }
  }
  dict set m6_straps $inst $merged
  foreach span $merged {
    lassign $span y0 y1
    set_global_routing_region_adjustment [list [expr {double([$box xMin]) / $dbu}] [expr {double($y0 - $strap_spacing) / $dbu}] \
      [expr {double([$box xMax]) / $dbu}] [expr {double($y1 + $strap_spacing) / $dbu}]] -layer M6 -adjustment 0.5
  }
}

# global routing
if {[catch {tee -file $reports/groute_congestion.rpt \
    "global_route -congestion_report_file $reports/groute_overflow.rpt -verbose"} message]} {
  write_db $build_dir/7_groute_failed.odb
  error "global routing left overflow, see $reports/groute_overflow.rpt: $message"
}

# repair at global route
estimate_parasitics -global_routing
set_case_analysis 0 [get_ports scan_en]
report_slack $reports/groute_slack_before_repair.rpt
report_paths groute_before_repair
unset_case_analysis [get_ports scan_en]
# The global-route estimate reads short multi-pin nets 12 to 36% light in wire capacitance against
# extraction (run R3: a NOR2x1 net of 12 loads, 17.6 fF estimated and 20.5 fF extracted), so their
# far pins read up to 1.36 times the slew here. Every pin that broke the 320 ps limit after R3's
# extraction read at least 240 ps here, and every pin over 304 ps at least 229 ps: repairing
# to 30% under the limit (224 ps) is meant to leave the post-route repair nothing to buffer. On G5 this
# margin added 92 buffers and resized 19 cells (0.1% of area).
repair_design -slew_margin 30
# With the layer values read on run R6, global routing times the critical endpoints of R6's
# global route up to 40.9 ps fast against their extracted slack (99th percentile, largest 41.6 ps;
# 100 ps with the values fitted on R2), so setup is repaired with a 45 ps margin (Timing margins,
# third attempt).
set setup_margin 45
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $setup_margin
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 10

global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/groute_overflow_repair.rpt

# second repair after legalisation
# Legalising the repairs' buffers moved cells by up to 20.8 um on run G10 and took worst setup
# from +45.6 to +0.9 ps on the long path from bank 5's read register to the operand mux, with only
# three endpoints then under the margin. Setup and hold are repaired once more on the new global
# route; that pass's own legalisation moved cells by 0.9 um at most and left +45.1 ps.
estimate_parasitics -global_routing
set_case_analysis 0 [get_ports scan_en]
report_paths groute_after_legalise
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 10
detailed_placement
global_route -end_incremental -congestion_report_file $reports/groute_overflow_repair2.rpt
check_placement -verbose
global_connect

# antennas
# The kit's LEFs carry no antenna rules and no diode cell, so the check finds nothing and
# repair_antennas, which needs a diode, runs only if that ever changes.
if {[check_antennas -report_file $reports/groute_antenna.rpt]} {
  repair_antennas
  check_antennas -report_file $reports/groute_antenna.rpt
}

estimate_parasitics -global_routing
set_case_analysis 0 [get_ports scan_en]
report_paths groute
source flow/clock_report.tcl
report_clock_groups $reports/groute_clock_tree.rpt
tee -file $reports/groute_summary.rpt {report_design_area}
tee -append -file $reports/groute_summary.rpt {report_cell_usage}
# M6 demand over the register files
# Each M6 guide over a macro counts with the share of the macro's width that it covers, so a net
# that crosses in two pieces counts once and a net that ends over the macro counts in part. A
# track is free when it keeps the wide-metal spacing to every supply strap over the macro.
set m6_grid [$block findTrackGrid $m6]
set m6_tracks [$m6_grid getGridY]
set crossings [dict create]
foreach inst $macros {
  dict set crossings $inst 0.0
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  foreach guide [$net getGuides] {
    if {[$guide getLayer] ne $m6} {
      continue
    }
    set guide_box [$guide getBox]
    foreach inst $macros {
      set box [$inst getBBox]
      if {[$guide_box yMax] <= [$box yMin] || [$guide_box yMin] >= [$box yMax]} {
        continue
      }
      set overlap [expr {min([$guide_box xMax], [$box xMax]) - max([$guide_box xMin], [$box xMin])}]
      if {$overlap > 0} {
        dict set crossings $inst [expr {[dict get $crossings $inst] + double($overlap) / [$box getDX]}]
      }
    }
  }
}
set channel [open $reports/groute_macro_m6.rpt w]
puts $channel [format "%-40s %9s %7s %7s" macro crossings tracks load_pct]
foreach inst $macros {
  set box [$inst getBBox]
  set free 0
  foreach y $m6_tracks {
    if {$y < [$box yMin] || $y >= [$box yMax]} {
      continue
    }
    set blocked 0
    foreach span [dict get $m6_straps $inst] {
      lassign $span y0 y1
      if {$y + $strap_spacing > $y0 && $y - $strap_spacing < $y1} {
        set blocked 1
      }
    }
    if {!$blocked} {
      incr free
    }
  }
  puts $channel [format "%-40s %9.1f %7d %7.1f" [$inst getName] [dict get $crossings $inst] $free \
    [expr {100.0 * [dict get $crossings $inst] / $free}]]
}
close $channel

write_db $build_dir/7_groute.odb

