set tech_dir [expr {[info exists env(TECH_DIR)] ? $env(TECH_DIR) : "build/tech"}]
set flow_home [expr {[info exists env(FLOW_HOME)] ? $env(FLOW_HOME) : "/opt/orfs/flow"}]
set layer_rc [expr {[info exists env(LAYER_RC)] ? $env(LAYER_RC) : "flow/layer_rc.tcl"}]
set rules [expr {[info exists env(RCX_RULES)] ? $env(RCX_RULES) : "$flow_home/platforms/asap7/rcx_patterns.rules"}]
set tolerance 0.05
set net_tolerance 0.005
set length_tolerance 0.01
set start [clock seconds]

# inputs
set missing {}
foreach name {ROUTE_DB SPEF_OUT TABLE} {
  if {![info exists env($name)] || $env($name) eq ""} {
    lappend missing $name
  }
}
if {[llength $missing]} {
  puts "FAIL inputs: [join $missing {, }] not set"
  exit 1
}
set odb $env(ROUTE_DB)
set spef_out $env(SPEF_OUT)
set table $env(TABLE)
# SPEF_CHECK replaces the SPEF that the net totals are compared with, so that a foreign SPEF can be
# shown to fail the comparison.
set spef_check [expr {[info exists env(SPEF_CHECK)] && $env(SPEF_CHECK) ne "" ? $env(SPEF_CHECK) : $spef_out}]
set required [list $tech_dir/settings.tcl $layer_rc $rules $odb]
if {$spef_check ne $spef_out} {
  lappend required $spef_check
}
foreach path $required {
  if {![file readable $path]} {
    lappend missing $path
  }
}
if {[llength $missing]} {
  puts "FAIL inputs: missing [join $missing {, }]"
  exit 1
}
file mkdir [file dirname $spef_out] [file dirname $table]

# set_layer_rc reads its values in the units of the first library loaded.
source $tech_dir/settings.tcl
read_db $odb
read_liberty [lindex $lib_files_ss 0]
source $layer_rc
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set scene [sta::cmd_scene]

# estimate values
set routing_layers {}
set all_layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    lappend all_layers [$layer getName]
  }
}
for {set level [[$tech findLayer $signal_min_layer] getRoutingLevel]} {$level <= [[$tech findLayer $signal_max_layer] getRoutingLevel]} {incr level} {
  lappend routing_layers [[$tech findRoutingLayer $level] getName]
}
foreach layer $all_layers {
  set cut [[$tech findLayer $layer] getUpperLayer]
  if {$cut ne "NULL" && [$cut getType] eq "CUT"} {
    set cut_above($layer) [$cut getName]
  }
}
# est gives ohm/m and F/m
foreach layer $routing_layers {
  set estimate_r($layer) [expr {[est::layer_resistance [$tech findLayer $layer] $scene] * 1e-6}]
  set estimate_c($layer) [expr {[est::layer_capacitance [$tech findLayer $layer] $scene] * 1e9}]
}
set cuts {}
foreach layer $all_layers {
  if {[info exists cut_above($layer)]} {
    set cut $cut_above($layer)
    lappend cuts $cut
    set estimate_via($cut) [est::layer_resistance [$tech findLayer $cut] $scene]
  }
}

# extraction
# Same corner, rules and defaults as scripts/extract_spef.tcl. The defaults merge wire pieces and
# vias in series into one segment up to 50 ohm, which is why segments are split by shape below.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
write_spef $spef_out
set extracted [clock seconds]

# helpers
proc add {name key value} {
  upvar 1 $name array
  if {[info exists array($key)]} {
    set array($key) [expr {$array($key) + $value}]
  } else {
    set array($key) $value
  }
}

proc value {name key} {
  upvar 1 $name array
  expr {[info exists array($key)] ? $array($key) : 0.0}
}

# OpenRCX and odb escape brackets and dots differently, so names are compared without escapes.
proc plain {name} {
  string map {\\ {}} $name
}

proc via_key {via} {
  global via_keys
  if {![info exists via_keys($via)]} {
    set cut [[[$via getBottomLayer] getUpperLayer] getName]
    set via_keys($via) [list "$cut/[$via getName]" $cut]
  }
  return $via_keys($via)
}

# wire walk
# Shapes are measured from point to point as routed_lengths in scripts/rc_regression.tcl does.
# OpenRCX merges consecutive shapes into one segment and ends it on the shape whose junction id is
# the segment's shape id, so the shapes seen since the last such junction belong to that segment.
set decoder [odb::dbWireDecoder]
proc split_wire {net targets} {
  global dbu layer_names decoder
  $decoder begin [$net getWire]
  set routed {}
  set groups {}
  set pending {}
  set lost {}
  set points {}
  set previous {}
  set layer ""
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $odb::dbWireDecoder_PATH || $opcode == $odb::dbWireDecoder_SHORT || $opcode == $odb::dbWireDecoder_VWIRE
        || $opcode == $odb::dbWireDecoder_JUNCTION} {
      foreach item $pending {
        lappend lost $item
      }
      set pending {}
      set pointer [$decoder getLayer]
      if {![info exists layer_names($pointer)]} {
        set layer_names($pointer) [$pointer getName]
      }
      set layer $layer_names($pointer)
      set previous {}
      if {$opcode == $odb::dbWireDecoder_JUNCTION} {
        set junction [$decoder getJunctionValue]
        if {[dict exists $points $junction]} {
          set previous [dict get $points $junction]
        }
      }
      continue
    }
    if {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [$decoder getPoint] 0 1]
      set jid [$decoder getJunctionId]
      dict set points $jid $point
      if {![llength $previous]} {
        set previous $point
        continue
      }
      set length [expr {double(abs([lindex $point 0] - [lindex $previous 0]) + abs([lindex $point 1] - [lindex $previous 1])) / $dbu}]
      dict set routed $layer [expr {([dict exists $routed $layer] ? [dict get $routed $layer] : 0.0) + $length}]
      if {$length > 0} {
        dict incr routed "pieces $layer"
      }
      lappend pending [list wire $layer $length]
      set previous $point
    } elseif {$opcode == $odb::dbWireDecoder_VIA || $opcode == $odb::dbWireDecoder_TECH_VIA} {
      set via [expr {$opcode == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
      set jid [$decoder getJunctionId]
      lassign [via_key $via] key cut
      dict incr routed "via $cut"
      lappend pending [list via $key $cut]
      set bottom [[$via getBottomLayer] getName]
      set layer [expr {$layer eq $bottom ? [[$via getTopLayer] getName] : $bottom}]
      if {[llength $previous]} {
        dict set points $jid $previous
      }
    } else {
      continue
    }
    if {[dict exists $targets $jid]} {
      dict set groups $jid $pending
      set pending {}
    }
  }
  foreach item $pending {
    lappend lost $item
  }
  return [list $routed $groups $lost]
}

# network walk
set kinds {signal clock}
set failures {}
set nets {}
set rseg_total 0
set empty_nets {}
set mixed {}
set stacks {}
set duplicate_targets 0
foreach net [$block getNets] {
  set type [$net getSigType]
  if {$type ni {SIGNAL CLOCK}} {
    continue
  }
  set kind [expr {$type eq "CLOCK" ? "clock" : "signal"}]
  set rsegs [$net getRSegs]
  if {[$net getWire] eq "NULL"} {
    continue
  }
  if {![llength $rsegs]} {
    lappend empty_nets [$net getName]
    continue
  }
  incr rseg_total [llength $rsegs]

  # cap nodes
  set node_coupling {}
  set pin_nodes {}
  foreach node [$net getCapNodes] {
    set id [$node getId]
    set coupling 0.0
    foreach segment [$node getCCSegs] {
      set coupling [expr {$coupling + [$segment getCapacitance 0]}]
    }
    dict set node_coupling $id $coupling
    set ground [$node getCapacitance]
    if {[$node isITerm] || [$node isBTerm]} {
      dict set pin_nodes $id 1
      add pins "$kind,ground" $ground
      add pins "$kind,coupling" $coupling
      add pins "$kind,nodes" 1
    } else {
      add pins "$kind,internal_ground" $ground
    }
  }

  # segments by target shape
  # OpenRCX keeps a segment's ground capacitance on the segment and hangs each coupling capacitance
  # on the target node of the segment whose wire it was measured on. The SPEF writes the ground half
  # on each end node, and the half that lands on a pin node is summed for the pin row.
  set targets {}
  foreach rseg $rsegs {
    set resistance [$rseg getResistance 0]
    set ground [$rseg getCapacitance 0 0.0]
    set source [$rseg getSourceNode]
    set target [$rseg getTargetNode]
    foreach node [list $source $target] {
      if {[dict exists $pin_nodes $node]} {
        add pins "$kind,spef_ground" [expr {0.5 * $ground}]
      }
    }
    if {$source == 0} {
      add counts head_segments 1
      continue
    }
    set jid [$rseg getShapeId]
    if {[dict exists $targets $jid]} {
      incr duplicate_targets
      continue
    }
    dict set targets $jid [list $resistance $ground [dict get $node_coupling $target] $target]
  }
  lassign [split_wire $net $targets] routed groups lost

  # attribution
  set attributed_r 0.0
  set attributed_ground 0.0
  set attributed_coupling 0.0
  set used_nodes {}
  dict for {key amount} $routed {
    add routed_length "$kind,$key" $amount
  }
  foreach item $lost {
    if {[lindex $item 0] eq "wire"} {
      add lost_length "$kind,[lindex $item 1]" [lindex $item 2]
    }
  }
  dict for {jid data} $targets {
    lassign $data resistance ground coupling target
    if {![dict exists $groups $jid]} {
      add counts unplaced_segments 1
      continue
    }
    dict set used_nodes $target 1
    set attributed_r [expr {$attributed_r + $resistance}]
    set attributed_ground [expr {$attributed_ground + $ground}]
    set attributed_coupling [expr {$attributed_coupling + $coupling}]
    if {[dict exists $pin_nodes $target]} {
      add pins "$kind,target_coupling" $coupling
    }
    set wires {}
    set zero_layer ""
    set vias {}
    foreach item [dict get $groups $jid] {
      if {[lindex $item 0] eq "wire"} {
        lassign $item - layer length
        if {$length > 0} {
          dict set wires $layer [expr {([dict exists $wires $layer] ? [dict get $wires $layer] : 0.0) + $length}]
        } elseif {$zero_layer eq ""} {
          set zero_layer $layer
        }
      } else {
        lappend vias [lrange $item 1 2]
        add via_count "$kind,[lindex $item 2]" 1
      }
    }
    if {![dict size $wires] && $zero_layer ne "" && ![llength $vias]} {
      dict set wires $zero_layer 0.0
    }
    if {![dict size $wires]} {
      if {[llength $vias] == 1} {
        lassign [lindex $vias 0] key cut
        add alone_r $key $resistance
        add alone_c $key [expr {$ground + $coupling}]
        add alone_count $key 1
        add alone_kind_count "$kind,$cut" 1
      } else {
        lappend stacks [list $kind $vias $resistance [expr {$ground + $coupling}]]
      }
    } elseif {[dict size $wires] == 1} {
      set layer [lindex [dict keys $wires] 0]
      add segments "$kind,$layer" 1
      add single_length "$kind,$layer" [dict get $wires $layer]
      add single_r "$kind,$layer" $resistance
      add single_ground "$kind,$layer" $ground
      add single_coupling "$kind,$layer" $coupling
      foreach via $vias {
        add single_vias "$kind,$layer,[lindex $via 0]" 1
      }
    } else {
      dict for {layer length} $wires {
        add segments "$kind,$layer" 1
      }
      lappend mixed [list $kind $wires $vias $resistance $ground $coupling]
    }
  }

  # free nodes
  dict for {id coupling} $node_coupling {
    if {[dict exists $used_nodes $id]} {
      continue
    }
    if {[dict exists $pin_nodes $id]} {
      add pins "$kind,free_coupling" $coupling
      set attributed_coupling [expr {$attributed_coupling + $coupling}]
    } else {
      add counts free_internal_coupling $coupling
    }
  }
  dict set nets [plain [$net getName]] [list $kind $attributed_ground $attributed_coupling $attributed_r]
  add net_count $kind 1
}
set walked [clock seconds]

if {$rseg_total == 0 || ![dict size $nets]} {
  puts "FAIL rc_correlation: the extraction left no RC network"
  exit 1
}
if {[llength $empty_nets]} {
  lappend failures "[llength $empty_nets] routed nets without an RC network (first [lindex $empty_nets 0])"
}

# via resistance
# A via's resistance is read on segments that hold that via and nothing else. A via never seen
# alone takes the mean of its cut layer.
foreach key [array names alone_count] {
  set via_r($key) [expr {$alone_r($key) / $alone_count($key)}]
  set cut [lindex [split $key /] 0]
  add cut_alone_r $cut $alone_r($key)
  add cut_alone_c $cut $alone_c($key)
  add cut_alone_count $cut $alone_count($key)
}
set borrowed {}
proc via_resistance {key} {
  global via_r cut_alone_r cut_alone_count failures borrowed
  if {[info exists via_r($key)]} {
    return $via_r($key)
  }
  set cut [lindex [split $key /] 0]
  if {[info exists cut_alone_count($cut)]} {
    set via_r($key) [expr {$cut_alone_r($cut) / $cut_alone_count($cut)}]
    lappend borrowed $key
    return $via_r($key)
  }
  lappend failures "no segment holds a via of $cut alone, so $key has no resistance"
  set via_r($key) 0.0
  return 0.0
}

# single-layer segments
foreach name [array names single_vias] {
  lassign [split $name ,] kind layer key
  add single_via_r "$kind,$layer" [expr {$single_vias($name) * [via_resistance $key]}]
}
foreach kind $kinds {
  foreach layer $all_layers {
    set index "$kind,$layer"
    if {[value single_length $index] > 0} {
      set unit($index,r) [expr {([value single_r $index] - [value single_via_r $index]) / $single_length($index)}]
      set unit($index,ground) [expr {[value single_ground $index] / $single_length($index)}]
      set unit($index,coupling) [expr {[value single_coupling $index] / $single_length($index)}]
    }
  }
}
proc unit_value {kind layer quantity} {
  global unit
  foreach index [list "$kind,$layer" "signal,$layer"] {
    if {[info exists unit($index,$quantity)]} {
      return $unit($index,$quantity)
    }
  }
  return 1.0
}

# multi-layer segments
# Each quantity is shared out over the segment's layers in proportion to length times the value
# that single-layer segments give for that layer.
set mixed_model_r 0.0
set mixed_extracted_r 0.0
foreach group $mixed {
  lassign $group kind wires vias resistance ground coupling
  set wire_r $resistance
  foreach via $vias {
    set wire_r [expr {$wire_r - [via_resistance [lindex $via 0]]}]
  }
  set mixed_model_r [expr {$mixed_model_r + $resistance - $wire_r}]
  set mixed_extracted_r [expr {$mixed_extracted_r + $resistance}]
  foreach {quantity amount} [list r $wire_r ground $ground coupling $coupling] {
    set weights {}
    set sum 0.0
    dict for {layer length} $wires {
      set weight [expr {$length * [unit_value $kind $layer $quantity]}]
      dict set weights $layer $weight
      set sum [expr {$sum + $weight}]
    }
    if {$sum <= 0} {
      set weights $wires
      set sum [tcl::mathop::+ 0.0 {*}[dict values $wires]]
    }
    dict for {layer weight} $weights {
      add mixed_$quantity "$kind,$layer" [expr {$sum > 0 ? $amount * $weight / $sum : $amount / [dict size $wires]}]
      if {$quantity eq "r"} {
        set mixed_model_r [expr {$mixed_model_r + [dict get $wires $layer] * [unit_value $kind $layer r]}]
      }
    }
  }
  dict for {layer length} $wires {
    add mixed_length "$kind,$layer" $length
  }
}

# via stacks
foreach group $stacks {
  lassign $group kind vias resistance capacitance
  set sum 0.0
  foreach via $vias {
    set sum [expr {$sum + [via_resistance [lindex $via 0]]}]
  }
  foreach via $vias {
    lassign $via key cut
    add stack_r "$kind,$cut" [expr {$sum > 0 ? $resistance * [via_resistance $key] / $sum : $resistance / [llength $vias]}]
    add stack_c "$kind,$cut" [expr {$capacitance / [llength $vias]}]
    add stack_count "$kind,$cut" 1
  }
}

# SPEF totals
proc read_spef_totals {path} {
  set channel [open $path]
  set cap_scale ""
  set res_scale ""
  set names {}
  set totals {}
  set section ""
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
  if {$cap_scale eq "" || $res_scale eq ""} {
    return {}
  }
  return $totals
}

# net cross-check
proc off {measured reference floor} {
  expr {abs($measured - $reference) / max(abs($reference), abs($measured), $floor)}
}
if {[catch {read_spef_totals $spef_check} spef]} {
  set spef {}
}
set checked 0
set over 0
set worst {0.0 - -}
set missing_nets 0
if {![dict size $spef]} {
  lappend failures "no net totals could be read from $spef_check"
} else {
  dict for {name data} $nets {
    lassign $data kind ground coupling resistance
    if {![dict exists $spef $name]} {
      incr missing_nets
      continue
    }
    incr checked
    lassign [dict get $spef $name] spef_ground spef_coupling spef_r
    set deviation [expr {max([off $ground $spef_ground 1e-3], [off $coupling $spef_coupling 1e-3], [off $resistance $spef_r 1e-2])}]
    if {$deviation > $net_tolerance} {
      incr over
    }
    if {$deviation > [lindex $worst 0]} {
      set worst [list $deviation $name [list $ground $coupling $resistance $spef_ground $spef_coupling $spef_r]]
    }
  }
  if {$missing_nets} {
    lappend failures "$missing_nets nets are missing from $spef_check"
  }
  if {$over} {
    lappend failures [format "%d of %d nets differ from the SPEF by more than %.1f%%, worst %s by %.2f%%" $over $checked \
      [expr {100 * $net_tolerance}] [lindex $worst 1] [expr {100 * [lindex $worst 0]}]]
  }
}

# per-layer table
set lines {}
lappend lines "Per-layer parasitics of the routed wires, read segment by segment from the OpenRCX network"
lappend lines "route: $odb"
lappend lines "rules: $rules"
lappend lines "estimate: $layer_rc"
lappend lines "SPEF compared: $spef_check"
lappend lines ""
lappend lines "kind    layer  segments  pieces  one_layer  length_um  routed_um  ohm_um  ground_ff_um  coupling_ff_um  total_ff_um  one_layer_ff_um  est_ohm_um  est_ff_um  r_ratio  c_ratio"
set length_off {}
set off_layers {}
set judged {}
foreach kind $kinds {
  foreach layer $all_layers {
    set index "$kind,$layer"
    set routed [value routed_length $index]
    set single [value single_length $index]
    set length [expr {$single + [value mixed_length $index]}]
    set in_range [expr {[lsearch $routing_layers $layer] >= 0}]
    if {$routed <= 0 && $length <= 0} {
      if {$kind eq "signal" && $in_range} {
        lappend failures "signal layer $layer has no segments"
        lappend lines [format "%-7s %-5s  no segments" $kind $layer]
      }
      continue
    }
    if {abs($length - $routed) > $length_tolerance * $routed} {
      lappend length_off [format "%s %s %.1f of %.1f um" $kind $layer $length $routed]
    }
    if {$length <= 0} {
      lappend lines [format "%-7s %-5s %9d  no length in segments" $kind $layer [expr {int([value segments $index])}]]
      continue
    }
    set wire_r [expr {[value single_r $index] - [value single_via_r $index]}]
    set r [expr {($wire_r + [value mixed_r $index]) / $length}]
    set ground [expr {([value single_ground $index] + [value mixed_ground $index]) / $length}]
    set coupling [expr {([value single_coupling $index] + [value mixed_coupling $index]) / $length}]
    set total [expr {$ground + $coupling}]
    if {$in_range} {
      set reading($kind,$layer) [list $length $r $total]
    }
    set single_c -
    if {$single > 0} {
      set single_c [format %.4f [expr {([value single_ground $index] + [value single_coupling $index]) / $single}]]
    }
    if {$in_range && $kind eq "signal"} {
      foreach {quantity ratio} [list resistance [expr {$estimate_r($layer) / $r}] capacitance [expr {$estimate_c($layer) / $total}]] {
        if {abs($ratio - 1.0) > $tolerance} {
          lappend off_layers [format "%s %s %.3f" $layer $quantity $ratio]
        }
      }
      lappend judged $layer
    }
    if {$in_range} {
      set estimates [format "%11.2f %10.4f %8.3f %8.3f" $estimate_r($layer) $estimate_c($layer) [expr {$estimate_r($layer) / $r}] [expr {$estimate_c($layer) / $total}]]
    } else {
      set estimates [format "%11s %10s %8s %8s" - - - -]
    }
    lappend lines [format "%-7s %-5s %9d %7d %9.1f%% %10.1f %10.1f %7.2f %13.4f %15.4f %12.4f %16s %s" $kind $layer [expr {int([value segments $index])}] \
      [expr {int([value routed_length "$kind,pieces $layer"])}] [expr {100 * $single / $length}] $length $routed $r $ground $coupling $total $single_c $estimates]
  }
}
foreach layer $routing_layers {
  if {$layer ni $judged && "signal layer $layer has no segments" ni $failures} {
    lappend failures "signal layer $layer has no length in its segments"
  }
}
if {[llength $length_off]} {
  lappend failures "segment length differs from the routed length by more than [expr {100 * $length_tolerance}]%: [join $length_off {, }]"
}

# direction table
# Placement and the clock tree apply one value per direction to a net's Steiner length, so each is
# judged against the length-weighted mean of the signal layers that run in that direction.
set scale_r [expr {1e-6}]
set scale_c [expr {1e9}]
set in_force [list [expr {[est::wire_signal_resistance $scene] * $scale_r}] [expr {[est::wire_signal_capacitance $scene] * $scale_c}]]
set declared {}
if {[info exists signal_wire_rc] && [info exists clock_wire_rc]} {
  foreach direction {h v} {
    set wire_estimate(signal,$direction) [list [expr {[dict get $signal_wire_rc ${direction}_resistance] * 1e3}] [dict get $signal_wire_rc ${direction}_capacitance]]
    set wire_estimate(clock,$direction) [list [expr {[dict get $clock_wire_rc resistance] * 1e3}] [dict get $clock_wire_rc capacitance]]
  }
  set declared [list [expr {([lindex $wire_estimate(signal,h) 0] + [lindex $wire_estimate(signal,v) 0]) / 2}] \
    [expr {([lindex $wire_estimate(signal,h) 1] + [lindex $wire_estimate(signal,v) 1]) / 2}]]
  set clock_in_force [list [expr {[est::wire_clk_resistance $scene] * $scale_r}] [expr {[est::wire_clk_capacitance $scene] * $scale_c}]]
  foreach value $in_force reference $declared {
    if {abs($value - $reference) > 1e-3 * $reference} {
      lappend failures "the signal wire estimate in force ([join $in_force /]) is not the mean of signal_wire_rc ([join $declared /])"
      break
    }
  }
  foreach value $clock_in_force reference $wire_estimate(clock,h) {
    if {abs($value - $reference) > 1e-3 * $reference} {
      lappend failures "the clock wire estimate in force ([join $clock_in_force /]) is not clock_wire_rc"
      break
    }
  }
} else {
  lappend failures "$layer_rc sets no signal_wire_rc and clock_wire_rc"
}
lappend lines ""
lappend lines "kind    direction   layers    length_um  ohm_um  total_ff_um  est_ohm_um  est_ff_um  r_ratio  c_ratio"
set off_directions {}
set judged_directions {}
foreach kind $kinds {
  foreach direction {h v} {
    set names {}
    set length 0.0
    set r_sum 0.0
    set c_sum 0.0
    foreach layer $routing_layers {
      set wanted [expr {$direction eq "h" ? "HORIZONTAL" : "VERTICAL"}]
      if {[[$tech findLayer $layer] getDirection] ne $wanted || ![info exists reading($kind,$layer)]} {
        continue
      }
      lassign $reading($kind,$layer) layer_length layer_r layer_c
      lappend names $layer
      set length [expr {$length + $layer_length}]
      set r_sum [expr {$r_sum + $layer_length * $layer_r}]
      set c_sum [expr {$c_sum + $layer_length * $layer_c}]
    }
    if {$length <= 0} {
      if {$kind eq "signal"} {
        lappend failures "no signal wiring in direction $direction"
      }
      continue
    }
    if {![info exists wire_estimate($kind,$direction)]} {
      continue
    }
    set r [expr {$r_sum / $length}]
    set c [expr {$c_sum / $length}]
    lassign $wire_estimate($kind,$direction) estimate_r_um estimate_c_um
    set r_ratio [expr {$estimate_r_um / $r}]
    set c_ratio [expr {$estimate_c_um / $c}]
    foreach {quantity ratio} [list resistance $r_ratio capacitance $c_ratio] {
      if {abs($ratio - 1.0) > $tolerance} {
        lappend off_directions [format "%s %s %s %.3f" $kind [dict get {h horizontal v vertical} $direction] $quantity $ratio]
      }
    }
    lappend judged_directions "$kind $direction"
    lappend lines [format "%-7s %-10s %-9s %10.1f %7.2f %12.4f %11.2f %10.4f %8.3f %8.3f" $kind \
      [dict get {h horizontal v vertical} $direction] [join $names ,] $length $r $c $estimate_r_um $estimate_c_um $r_ratio $c_ratio]
  }
}
if {[llength $judged_directions] != 4 && [info exists wire_estimate(signal,h)]} {
  lappend failures "the wire estimates were judged on [llength $judged_directions] of 4 kinds and directions ([join $judged_directions {, }])"
}

# via table
lappend lines ""
lappend lines "kind    cut  vias  alone  ohm_via  ff_via  est_ohm_via  r_ratio"
foreach kind $kinds {
  foreach cut $cuts {
    set count [expr {int([value via_count "$kind,$cut"])}]
    if {!$count} {
      continue
    }
    if {[info exists cut_alone_count($cut)]} {
      set ohm [expr {$cut_alone_r($cut) / $cut_alone_count($cut)}]
      set farad [expr {([value cut_alone_c $cut] + [value stack_c "signal,$cut"] + [value stack_c "clock,$cut"]) \
        / ($cut_alone_count($cut) + [value stack_count "signal,$cut"] + [value stack_count "clock,$cut"])}]
      set ratio -
      if {$ohm > 0} {
        set ratio [format %.3f [expr {$estimate_via($cut) / $ohm}]]
      }
      lappend lines [format "%-7s %-4s %6d %6d %8.2f %7.4f %12.2f %8s" $kind $cut $count [expr {int([value alone_kind_count "$kind,$cut"])}] \
        $ohm $farad $estimate_via($cut) $ratio]
    } else {
      lappend lines [format "%-7s %-4s %6d %6d  never alone" $kind $cut $count 0]
    }
  }
}

# pin table
lappend lines ""
lappend lines "kind    pin_nodes  node_ground_ff  coupling_ff  on_segment_ends_ff  on_free_pins_ff  spef_ground_share_ff"
foreach kind $kinds {
  lappend lines [format "%-7s %9d %15.4f %12.4f %19.4f %16.4f %21.4f" $kind [expr {int([value pins "$kind,nodes"])}] [value pins "$kind,ground"] \
    [value pins "$kind,coupling"] [value pins "$kind,target_coupling"] [value pins "$kind,free_coupling"] [value pins "$kind,spef_ground"]]
}

# summary
lappend lines ""
lappend lines [format "nets %d signal, %d clock; segments %d; multi-layer segments %d; via stacks %d" \
  [expr {int([value net_count signal])}] [expr {int([value net_count clock])}] $rseg_total [llength $mixed] [llength $stacks]]
lappend lines [format "unplaced segments %d, duplicate shape ids %d, head segments %d, coupling on free internal nodes %.4f ff, wire left out of segments %.3f um" \
  [expr {int([value counts unplaced_segments])}] $duplicate_targets [expr {int([value counts head_segments])}] \
  [value counts free_internal_coupling] [tcl::mathop::+ 0.0 {*}[lmap {key amount} [array get lost_length] {set amount}]]]
if {[llength $borrowed]} {
  lappend lines "vias never alone, given the mean of their cut layer: [join $borrowed {, }]"
}
if {$mixed_extracted_r > 0} {
  lappend lines [format "multi-layer segments: resistance from single-layer values and vias over extracted %.4f" [expr {$mixed_model_r / $mixed_extracted_r}]]
}
if {$checked} {
  lassign [lindex $worst 2] ground coupling resistance spef_ground spef_coupling spef_r
  lappend lines [format "net totals against the SPEF: %d nets, %d over %.1f%%, worst %s by %.4f%% (ground %.4f/%.4f ff, coupling %.4f/%.4f ff, %.3f/%.3f ohm)" \
    $checked $over [expr {100 * $net_tolerance}] [lindex $worst 1] [expr {100 * [lindex $worst 0]}] $ground $spef_ground $coupling $spef_coupling $resistance $spef_r]
}
lappend lines [format "seconds: extraction %d, network walk %d, total %d" [expr {$extracted - $start}] [expr {$walked - $extracted}] [expr {[clock seconds] - $start}]]

# verdict
# Signal wiring is judged layer by layer and clock wiring by direction only, because it carries the
# clock tree's non-default rule, for which global routing has no layer values of its own.
lappend lines ""
if {[llength $failures]} {
  foreach failure $failures {
    lappend lines "FAIL rc_correlation: $failure"
  }
}
if {[llength $off_layers]} {
  lappend failures "off"
  lappend lines [format "FAIL rc_correlation: estimate over extracted off by more than %.0f%% on %s" [expr {100 * $tolerance}] [join $off_layers {, }]]
}
if {[llength $off_directions]} {
  lappend failures "off directions"
  lappend lines [format "FAIL rc_correlation: placement and clock-tree estimate over extracted off by more than %.0f%% on %s" \
    [expr {100 * $tolerance}] [join $off_directions {, }]]
}
if {![llength $failures]} {
  lappend lines [format "PASS rc_correlation: resistance and capacitance of %s within %.0f%%, placement and clock-tree estimates within\
    %.0f%% in both directions, net totals within %.1f%% of the SPEF, layer lengths within %.0f%% of the route" [join $judged {, }] \
    [expr {100 * $tolerance}] [expr {100 * $tolerance}] [expr {100 * $net_tolerance}] [expr {100 * $length_tolerance}]]
}

set channel [open $table w]
foreach line $lines {
  puts $line
  puts $channel $line
}
close $channel
if {[llength $failures]} {
  exit 1
}
