set tech_dir [expr {[info exists env(TECH_DIR)] ? $env(TECH_DIR) : "build/tech"}]
set flow_home [expr {[info exists env(FLOW_HOME)] ? $env(FLOW_HOME) : "/opt/orfs/flow"}]
set layer_rc [expr {[info exists env(LAYER_RC)] ? $env(LAYER_RC) : "$flow_home/platforms/asap7/setRC.tcl"}]
set odb $env(ROUTE_DB)
set extracted_spef $env(SPEF)
set estimate_spef $env(ESTIMATE_SPEF)
set net_table $env(NET_TABLE)
set tolerance 0.05
set dominant_share 0.9
set shortest_um 2.0
set fewest_nets 20

# inputs
set missing {}
foreach path [list $tech_dir/settings.tcl $layer_rc $odb $extracted_spef $estimate_spef] {
  if {![file readable $path]} {
    lappend missing $path
  }
}
if {[llength $missing]} {
  puts "FAIL inputs: missing $missing"
  exit 1
}

# The cell library gives the units in which the flow's set_layer_rc values are read.
source $tech_dir/settings.tcl
read_db $odb
read_liberty [lindex $lib_files_ss 0]
source $layer_rc
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set scene [sta::cmd_scene]

# estimate values
# est returns ohm/m and F/m, reported here in ohm/um and fF/um.
set routing_layers {}
for {set level [[$tech findLayer $signal_min_layer] getRoutingLevel]} {$level <= [[$tech findLayer $signal_max_layer] getRoutingLevel]} {incr level} {
  lappend routing_layers [[$tech findRoutingLayer $level] getName]
}
foreach layer $routing_layers {
  set estimate_r($layer) [expr {[est::layer_resistance [$tech findLayer $layer] $scene] * 1e-6}]
  set estimate_c($layer) [expr {[est::layer_capacitance [$tech findLayer $layer] $scene] * 1e9}]
}
# Vias are counted by their lower routing layer.
foreach layer [concat M1 $routing_layers] {
  set via_r($layer) [est::layer_resistance [[$tech findLayer $layer] getUpperLayer] $scene]
}
set wire_signal_r [expr {[est::wire_signal_resistance $scene] * 1e-6}]
set wire_signal_c [expr {[est::wire_signal_capacitance $scene] * 1e9}]
set wire_clock_r [expr {[est::wire_clk_resistance $scene] * 1e-6}]
set wire_clock_c [expr {[est::wire_clk_capacitance $scene] * 1e9}]

# Names are compared without escapes, because OpenRCX, the estimate and odb escape brackets and
# dots differently.
proc plain {name} {
  string map {\\ {}} $name
}

proc read_spef_totals {path} {
  set channel [open $path]
  set cap_scale 1.0
  set res_scale 1.0
  set names {}
  set totals {}
  set section ""
  set net ""
  while {[gets $channel line] >= 0} {
    set fields [regexp -all -inline {\S+} $line]
    if {![llength $fields]} {
      continue
    }
    set key [lindex $fields 0]
    switch -glob -- $key {
      *C_UNIT {
        set cap_scale [expr {[lindex $fields 1] * [dict get {FF 1.0 PF 1e3} [string toupper [lindex $fields 2]]]}]
      }
      *R_UNIT {
        set res_scale [expr {[lindex $fields 1] * [dict get {OHM 1.0 KOHM 1e3} [string toupper [lindex $fields 2]]]}]
      }
      *NAME_MAP {
        set section names
      }
      *D_NET {
        set net [lindex $fields 1]
        if {[dict exists $names $net]} {
          set net [dict get $names $net]
        }
        set net [plain $net]
        set total [lindex [split [lindex $fields 2] :] 0]
        set coupling 0.0
        set resistance 0.0
        set section net
      }
      *CAP {
        set section cap
      }
      *RES {
        set section res
      }
      *CONN {
        set section conn
      }
      *END {
        # The estimate's SPEF leaves the caps of pin nodes out of its *CAP lines but not out of
        # the net total, so the ground part is taken as the total less the coupling.
        dict set totals $net [list [expr {($total - $coupling) * $cap_scale}] [expr {$coupling * $cap_scale}] [expr {$resistance * $res_scale}]]
        set section ""
      }
      default {
        switch $section {
          names {
            if {[regexp {^\*\d+$} $key]} {
              dict set names $key [lindex $fields 1]
            } else {
              set section ""
            }
          }
          cap {
            if {[llength $fields] == 4} {
              set coupling [expr {$coupling + [lindex [split [lindex $fields end] :] 0]}]
            }
          }
          res {
            set resistance [expr {$resistance + [lindex [split [lindex $fields end] :] 0]}]
          }
        }
      }
    }
  }
  close $channel
  return $totals
}

# Each segment of the routed wire is counted from one point to the next on its layer, and each via
# by its lower routing layer.
proc routed_lengths {net} {
  global dbu
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set lengths {}
  set points {}
  set previous {}
  set layer ""
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $odb::dbWireDecoder_PATH || $opcode == $odb::dbWireDecoder_SHORT || $opcode == $odb::dbWireDecoder_VWIRE} {
      set layer [[$decoder getLayer] getName]
      set previous {}
    } elseif {$opcode == $odb::dbWireDecoder_JUNCTION} {
      set layer [[$decoder getLayer] getName]
      set junction [$decoder getJunctionValue]
      set previous [expr {[dict exists $points $junction] ? [dict get $points $junction] : {}}]
    } elseif {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [$decoder getPoint] 0 1]
      dict set points [$decoder getJunctionId] $point
      if {[llength $previous]} {
        set step [expr {abs([lindex $point 0] - [lindex $previous 0]) + abs([lindex $point 1] - [lindex $previous 1])}]
        dict set lengths $layer [expr {([dict exists $lengths $layer] ? [dict get $lengths $layer] : 0.0) + double($step) / $dbu}]
      }
      set previous $point
    } elseif {$opcode == $odb::dbWireDecoder_VIA || $opcode == $odb::dbWireDecoder_TECH_VIA} {
      set via [expr {$opcode == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
      set bottom [[$via getBottomLayer] getName]
      set top [[$via getTopLayer] getName]
      dict incr lengths "via $bottom"
      set layer [expr {$layer eq $bottom ? $top : $bottom}]
      if {[llength $previous]} {
        dict set points [$decoder getJunctionId] $previous
      }
    }
  }
  return $lengths
}

# Least squares through the normal equations. Each row is the value followed by its regressors.
proc least_squares {rows} {
  set size [expr {[llength [lindex $rows 0]] - 1}]
  for {set i 0} {$i < $size} {incr i} {
    for {set j 0} {$j <= $size} {incr j} {
      set normal($i,$j) 0.0
    }
  }
  foreach row $rows {
    set value [lindex $row 0]
    set regressors [lrange $row 1 end]
    for {set i 0} {$i < $size} {incr i} {
      set xi [lindex $regressors $i]
      for {set j 0} {$j < $size} {incr j} {
        set normal($i,$j) [expr {$normal($i,$j) + $xi * [lindex $regressors $j]}]
      }
      set normal($i,$size) [expr {$normal($i,$size) + $xi * $value}]
    }
  }
  for {set pivot 0} {$pivot < $size} {incr pivot} {
    set best $pivot
    for {set i $pivot} {$i < $size} {incr i} {
      if {abs($normal($i,$pivot)) > abs($normal($best,$pivot))} {
        set best $i
      }
    }
    for {set j 0} {$j <= $size} {incr j} {
      lassign [list $normal($pivot,$j) $normal($best,$j)] normal($best,$j) normal($pivot,$j)
    }
    if {abs($normal($pivot,$pivot)) < 1e-12} {
      return {}
    }
    for {set i 0} {$i < $size} {incr i} {
      if {$i != $pivot} {
        set factor [expr {$normal($i,$pivot) / $normal($pivot,$pivot)}]
        for {set j $pivot} {$j <= $size} {incr j} {
          set normal($i,$j) [expr {$normal($i,$j) - $factor * $normal($pivot,$j)}]
        }
      }
    }
  }
  set solution {}
  for {set i 0} {$i < $size} {incr i} {
    lappend solution [expr {$normal($i,$size) / $normal($i,$i)}]
  }
  return $solution
}

proc percentile {values fraction} {
  set sorted [lsort -real $values]
  lindex $sorted [expr {min([llength $sorted] - 1, int($fraction * [llength $sorted]))}]
}

# per-net data
set extracted [read_spef_totals $extracted_spef]
set estimate [read_spef_totals $estimate_spef]
set nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  set name [plain [$net getName]]
  if {![dict exists $extracted $name]} {
    continue
  }
  set lengths [routed_lengths $net]
  set total 0.0
  set vias 0
  foreach {key value} $lengths {
    if {[string match "via *" $key]} {
      incr vias $value
    } else {
      set total [expr {$total + $value}]
    }
  }
  if {$total <= 0.0} {
    continue
  }
  set kind [expr {[$net getSigType] eq "CLOCK" ? "clock" : "signal"}]
  dict set nets $name [list $kind $lengths $total $vias {*}[dict get $extracted $name]]
}

set channel [open $net_table w]
puts $channel "net kind length_um vias ground_ff coupling_ff resistance_ohm estimate_c_ff estimate_r_ohm [join $routing_layers { }]"
dict for {name data} $nets {
  lassign $data kind lengths total vias ground coupling resistance
  set estimate_values [expr {[dict exists $estimate $name] ? [list [expr {[lindex [dict get $estimate $name] 0] + [lindex [dict get $estimate $name] 1]}] [lindex [dict get $estimate $name] 2]] : {- -}}]
  set layer_lengths [lmap layer $routing_layers {format %.3f [expr {[dict exists $lengths $layer] ? [dict get $lengths $layer] : 0.0}]}]
  puts $channel [format "%s %s %.3f %d %.4f %.4f %.3f %s %s %s" $name $kind $total $vias $ground $coupling $resistance {*}$estimate_values [join $layer_lengths { }]]
}
close $channel

# all-net fit
# Every net of the kind, fitted against its length on each layer, its via count and a constant.
# It serves as a cross-check and gives the other layers' parts in the dominant-layer fit below.
proc all_net_fit {kind quantity} {
  global nets routing_layers shortest_um
  set used {}
  dict for {name data} $nets {
    lassign $data net_kind lengths total
    if {$net_kind eq $kind && $total >= $shortest_um} {
      foreach layer $routing_layers {
        if {[dict exists $lengths $layer]} {
          dict set used $layer 1
        }
      }
    }
  }
  set layers [lmap layer $routing_layers {expr {[dict exists $used $layer] ? $layer : [continue]}}]
  set rows {}
  dict for {name data} $nets {
    lassign $data net_kind lengths total vias ground coupling resistance
    if {$net_kind ne $kind || $total < $shortest_um} {
      continue
    }
    set row [list [expr {$quantity eq "c" ? $ground + $coupling : $resistance}]]
    foreach layer $layers {
      lappend row [expr {[dict exists $lengths $layer] ? [dict get $lengths $layer] : 0.0}]
    }
    lappend rows [list {*}$row $vias 1.0]
  }
  set values {}
  set solution [expr {[llength $rows] > 4 * [llength $layers] + 8 ? [least_squares $rows] : {}}]
  foreach layer $layers per_um [lrange $solution 0 end-2] {
    if {$per_um ne ""} {
      dict set values $layer $per_um
    }
  }
  return [list [llength $rows] $values]
}

# dominant-layer fit
# For nets that run mostly on one layer, the extracted total less the all-net values of its other
# layers is fitted against the dominant length, the via count and a constant. The constant holds
# the pin and wire-end parts, so the slope is the value per um of that layer.
proc layer_fit {kind layer quantity others} {
  global nets routing_layers dominant_share shortest_um
  set rows {}
  set totals {}
  dict for {name data} $nets {
    lassign $data net_kind lengths total vias ground coupling resistance
    if {$net_kind ne $kind || ![dict exists $lengths $layer]} {
      continue
    }
    set length [dict get $lengths $layer]
    if {$length < $dominant_share * $total || $length < $shortest_um} {
      continue
    }
    set value [expr {$quantity eq "c" ? $ground + $coupling : $resistance}]
    lappend totals $value
    foreach other $routing_layers {
      if {$other ne $layer && [dict exists $lengths $other]} {
        set value [expr {$value - [dict get $others $other] * [dict get $lengths $other]}]
      }
    }
    lappend rows [list $value $length $vias 1.0]
  }
  if {[llength $rows] < 4} {
    return [list [llength $rows]]
  }
  # Nets of one layer can all carry the same via stack, and the via term then folds into the constant.
  set solution [least_squares $rows]
  if {![llength $solution]} {
    set solution [least_squares [lmap row $rows {lreplace $row 2 2}]]
    if {![llength $solution]} {
      return [list [llength $rows]]
    }
    set solution [linsert $solution 1 0.0]
  }
  lassign $solution per_um per_via constant
  set fixed 0.0
  set sum 0.0
  foreach row $rows total $totals {
    set fixed [expr {$fixed + $per_via * [lindex $row 2] + $constant}]
    set sum [expr {$sum + $total}]
  }
  return [list [llength $rows] $per_um $per_via $constant [expr {$fixed / $sum}]]
}

puts "Per-layer resistance and capacitance per um: estimate against extraction"
puts "estimate: $layer_rc"
puts "extraction: $extracted_spef"
puts "dominant-layer fit: nets with at least [expr {int($dominant_share * 100)}]% and $shortest_um um of their routed length on one layer"
puts ""
puts "kind    layer  nets  est_ohm_um  ext_ohm_um  r_ratio  all_net  est_ff_um  ext_ff_um  c_ratio  all_net  fixed_r  fixed_c  result"
set failed {}
set fitted {}
set fit_details {}
foreach kind {signal clock} {
  foreach quantity {r c} {
    lassign [all_net_fit $kind $quantity] all_count all_values($quantity)
    set others($quantity) {}
    foreach layer $routing_layers {
      set estimated [expr {$quantity eq "c" ? $estimate_c($layer) : $estimate_r($layer)}]
      set usable [expr {[dict exists $all_values($quantity) $layer] && [dict get $all_values($quantity) $layer] > 0}]
      dict set others($quantity) $layer [expr {$usable ? [dict get $all_values($quantity) $layer] : $estimated}]
    }
  }
  foreach layer $routing_layers {
    set r_fit [layer_fit $kind $layer r $others(r)]
    set c_fit [layer_fit $kind $layer c $others(c)]
    set count [lindex $c_fit 0]
    if {[llength $r_fit] < 5 || [llength $c_fit] < 5 || $count < $fewest_nets} {
      if {$count > 0} {
        set all_r [expr {[dict exists $all_values(r) $layer] ? [format %.2f [dict get $all_values(r) $layer]] : "-"}]
        set all_c [expr {[dict exists $all_values(c) $layer] ? [format %.4f [dict get $all_values(c) $layer]] : "-"}]
        puts [format "%-7s %-5s %5d %11.2f %11s %8s %8s %10.4f %10s %8s %8s  too few nets, not judged" $kind $layer $count \
          $estimate_r($layer) - - $all_r $estimate_c($layer) - - $all_c]
      }
      continue
    }
    lassign $r_fit count r_per_um r_per_via r_constant r_fixed
    lassign $c_fit count c_per_um c_per_via c_constant c_fixed
    set r_ratio [expr {$estimate_r($layer) / $r_per_um}]
    set c_ratio [expr {$estimate_c($layer) / $c_per_um}]
    set all_r [expr {[dict exists $all_values(r) $layer] ? [format %.2f [dict get $all_values(r) $layer]] : "-"}]
    set all_c [expr {[dict exists $all_values(c) $layer] ? [format %.4f [dict get $all_values(c) $layer]] : "-"}]
    set result [expr {abs($r_ratio - 1) <= $tolerance && abs($c_ratio - 1) <= $tolerance ? "within" : "OFF"}]
    if {$kind eq "signal"} {
      dict set fitted $layer [list $r_per_um $c_per_um $count]
      if {$result ne "within"} {
        lappend failed $layer
      }
    }
    puts [format "%-7s %-5s %5d %11.2f %11.2f %8.3f %8s %10.4f %10.4f %8.3f %8s %7.1f%% %7.1f%%  %s" $kind $layer $count \
      $estimate_r($layer) $r_per_um $r_ratio $all_r $estimate_c($layer) $c_per_um $c_ratio $all_c \
      [expr {100 * $r_fixed}] [expr {100 * $c_fixed}] $result]
    lappend fit_details [format "%-7s %-5s %8.2f %8.2f %10.5f %10.5f" $kind $layer $r_per_via $r_constant $c_per_via $c_constant]
  }
}
puts ""
puts "fit terms beside the slope"
puts "kind    layer  ohm_via  ohm_net     ff_via     ff_net"
foreach line $fit_details {
  puts $line
}

proc via_resistance {lengths} {
  global via_r
  set sum 0.0
  foreach {key count} $lengths {
    if {[regexp {^via (\S+)$} $key -> layer] && [info exists via_r($layer)]} {
      set sum [expr {$sum + $count * $via_r($layer)}]
    }
  }
  return $sum
}

# placement wire values
# Placement and the clock tree use one value for every layer. Its counterpart is the extracted
# total, less the vias, over the routed length.
foreach kind {signal clock} {
  set length_sum 0.0
  set r_sum 0.0
  set c_sum 0.0
  dict for {name data} $nets {
    lassign $data net_kind lengths total vias ground coupling resistance
    if {$net_kind eq $kind} {
      set length_sum [expr {$length_sum + $total}]
      set r_sum [expr {$r_sum + $resistance - [via_resistance $lengths]}]
      set c_sum [expr {$c_sum + $ground + $coupling}]
    }
  }
  if {$length_sum > 0} {
    set per_um($kind) [list [expr {$r_sum / $length_sum}] [expr {$c_sum / $length_sum}] $length_sum]
  }
}
puts ""
puts "kind    set_wire_rc  est_ohm_um  ext_ohm_um  r_ratio  est_ff_um  ext_ff_um  c_ratio  routed_um"
foreach {kind r c} [list signal $wire_signal_r $wire_signal_c clock $wire_clock_r $wire_clock_c] {
  if {![info exists per_um($kind)]} {
    continue
  }
  lassign $per_um($kind) r_per_um c_per_um length_sum
  puts [format "%-7s %-11s %11.2f %11.2f %8.3f %10.4f %10.4f %8.3f %10.0f" $kind -$kind $r $r_per_um [expr {$r / $r_per_um}] \
    $c $c_per_um [expr {$c / $c_per_um}] $length_sum]
}

# whole nets
# The estimate is compared net by net with the extraction, twice: as global routing estimated it,
# and as the estimate's values per um give on the routed lengths and vias. Their gap is the route
# itself.
set counts {both 0}
foreach quantity {c r} {
  set estimate_ratios($quantity) {}
  set model_ratios($quantity) {}
  set fitted_ratios($quantity) {}
  set sums($quantity) {0.0 0.0 0.0 0.0}
}
dict for {name data} $nets {
  lassign $data kind lengths total vias ground coupling resistance
  if {$kind ne "signal" || $total < 10.0 || ![dict exists $estimate $name]} {
    continue
  }
  dict incr counts both
  lassign [dict get $estimate $name] estimate_ground estimate_coupling estimate_resistance
  set model_c 0.0
  set model_r [via_resistance $lengths]
  set fitted_c 0.0
  set fitted_r $model_r
  foreach layer $routing_layers {
    if {[dict exists $lengths $layer]} {
      set length [dict get $lengths $layer]
      set model_c [expr {$model_c + $estimate_c($layer) * $length}]
      set model_r [expr {$model_r + $estimate_r($layer) * $length}]
      if {[dict exists $fitted $layer]} {
        lassign [dict get $fitted $layer] fit_r fit_c
      } else {
        lassign [list $estimate_r($layer) $estimate_c($layer)] fit_r fit_c
      }
      set fitted_c [expr {$fitted_c + $fit_c * $length}]
      set fitted_r [expr {$fitted_r + $fit_r * $length}]
    }
  }
  foreach {quantity measured estimated model fit} [list c [expr {$ground + $coupling}] [expr {$estimate_ground + $estimate_coupling}] $model_c $fitted_c \
      r $resistance $estimate_resistance $model_r $fitted_r] {
    if {$measured <= 0.0} {
      continue
    }
    lappend estimate_ratios($quantity) [expr {$estimated / $measured}]
    lappend model_ratios($quantity) [expr {$model / $measured}]
    lappend fitted_ratios($quantity) [expr {$fit / $measured}]
    set sums($quantity) [lmap sum $sums($quantity) value [list $measured $estimated $model $fit] {expr {$sum + $value}}]
  }
}
puts ""
puts "Whole signal nets of 10 um and more: [dict get $counts both] nets, ratio to the extracted total"
puts "quantity  source                          total   median   p10    p90"
foreach quantity {c r} {
  lassign $sums($quantity) measured estimated model fit
  foreach {label ratios sum} [list "global route estimate" $estimate_ratios($quantity) $estimated \
      "estimate per um, routed length" $model_ratios($quantity) $model \
      "fitted per um, routed length" $fitted_ratios($quantity) $fit] {
    puts [format "%-9s %-30s %6.3f %7.3f %6.3f %6.3f" [string toupper $quantity] $label [expr {$sum / $measured}] \
      [percentile $ratios 0.5] [percentile $ratios 0.1] [percentile $ratios 0.9]]
  }
}

# verdict
# The judged per-layer values come from scripts/rc_correlation.tcl, which reads the extracted
# network segment by segment. The fits here feed the endpoint breakdown and are kept beside it as
# a cross-check, so a layer off by more than the tolerance is reported but does not fail.
puts ""
if {![dict size $fitted]} {
  puts "FAIL rc_regression: no layer could be fitted"
  exit 1
}
if {[llength $failed]} {
  puts "set_layer_rc values of the dominant-layer fit (kohm/um and fF/um, as the flow gives them)"
  foreach layer $routing_layers {
    if {[dict exists $fitted $layer]} {
      lassign [dict get $fitted $layer] r_per_um c_per_um
      puts [format "  set_layer_rc -layer %s -resistance %.5E -capacitance %.5E" $layer [expr {$r_per_um * 1e-3}] $c_per_um]
    }
  }
  puts [format "rc_regression: dominant-layer fit of %s off by more than %.0f%%" [join $failed {, }] [expr {100 * $tolerance}]]
} else {
  puts [format "rc_regression: every fitted layer (%s) within %.0f%%" [join [dict keys $fitted] {, }] [expr {100 * $tolerance}]]
}
