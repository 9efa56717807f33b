set tech_dir [expr {[info exists env(TECH_DIR)] ? $env(TECH_DIR) : "build/tech"}]
set sdc_file [expr {[info exists env(SDC_FUNC)] ? $env(SDC_FUNC) : "sdc/gneiss_ctx_func.sdc"}]
set layer_rc [expr {[info exists env(LAYER_RC)] ? $env(LAYER_RC) : "flow/layer_rc.tcl"}]
set groute_db [expr {[info exists env(GROUTE_DB)] ? $env(GROUTE_DB) : "build/gneiss_ctx/7_groute.odb"}]
set extracted_spef $env(SPEF)
set net_table $env(NET_TABLE)
set work_dir [expr {[info exists env(WORK_DIR)] ? $env(WORK_DIR) : "build/gneiss_ctx/timing/breakdown"}]
set window_ps 25.0
set causes {pins_vias coupling length per_layer other}

# inputs
set missing {}
foreach path [list $tech_dir/settings.tcl $sdc_file $layer_rc $groute_db $extracted_spef $net_table] {
  if {![file readable $path]} {
    lappend missing $path
  }
}
if {[llength $missing]} {
  puts "FAIL inputs: missing $missing"
  exit 1
}
file mkdir $work_dir

source $tech_dir/settings.tcl
read_db $groute_db
foreach lib $lib_files_ss {
  read_liberty $lib
}
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
source $layer_rc
if {![grt::have_routes]} {
  puts "FAIL inputs: $groute_db holds no global route"
  exit 1
}
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set scene [sta::cmd_scene]

set routing_layers {}
for {set level [[$tech findLayer $signal_min_layer] getRoutingLevel]} {$level <= [[$tech findLayer $signal_max_layer] getRoutingLevel]} {incr level} {
  lappend routing_layers [[$tech findRoutingLayer $level] getName]
}
foreach layer $routing_layers {
  set layer_r($layer) [expr {[est::layer_resistance [$tech findLayer $layer] $scene] * 1e-6}]
  set layer_c($layer) [expr {[est::layer_capacitance [$tech findLayer $layer] $scene] * 1e9}]
}

# endpoints as slack_table.tcl takes them
set endpoints {}
foreach pin [all_registers -edge_triggered -data_pins] {
  if {[string match */D [get_full_name $pin]]} {
    lappend endpoints $pin
  }
}
set macro_masters {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set macro_masters [[$inst getMaster] getName] 1
  }
}
foreach master [dict keys $macro_masters] {
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name == $master"] -filter "direction == input"] {
    if {![get_property $pin is_clock]} {
      lappend endpoints $pin
    }
  }
}
lappend endpoints {*}[all_outputs]

proc endpoint_slacks {} {
  global endpoints
  set slacks {}
  foreach object $endpoints {
    set slack [get_property $object slack_max]
    if {[string is double -strict $slack] && abs($slack) < 1e6} {
      dict set slacks [get_full_name $object] $slack
    }
  }
  return $slacks
}

proc plain {name} {
  string map {\\ {}} $name
}

proc percentile {sorted fraction} {
  lindex $sorted [expr {min([llength $sorted] - 1, int($fraction * [llength $sorted]))}]
}

proc summary {label values} {
  global window_ps
  set sorted [lsort -real $values]
  set inside 0
  set squares 0.0
  foreach value $values {
    if {abs($value) <= $window_ps} {
      incr inside
    }
    set squares [expr {$squares + $value * $value}]
  }
  set count [llength $values]
  puts [format "%-34s %7.1f%% %8.1f %8.1f %8.1f %7.1f" $label [expr {100.0 * $inside / $count}] \
    [percentile $sorted 0.5] [percentile $sorted 0.05] [percentile $sorted 0.95] [expr {sqrt($squares / $count)}]]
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
      if {$xi == 0.0} {
        continue
      }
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

proc dot {values weights} {
  set sum 0.0
  foreach value $values weight $weights {
    set sum [expr {$sum + $value * $weight}]
  }
  return $sum
}

# estimate
set estimate_spef $work_dir/estimate.spef
estimate_parasitics -global_routing -spef_file $estimate_spef
set slacks(estimate) [endpoint_slacks]
set clock_latency(estimate) {}
foreach pin [all_registers -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  if {[string is double -strict $arrival]} {
    dict set clock_latency(estimate) [get_full_name $pin] $arrival
  }
}

# guide lengths
# Only -verbose puts the per-layer lengths into the file, and it also prints them for every net to
# the log.
suppress_message GRT 237
set guide_file $work_dir/guide_lengths.txt
report_wire_length -net [lmap net [$block getNets] {expr {[$net getSigType] in {SIGNAL CLOCK} ? [plain [$net getName]] : [continue]}}] \
  -global_route -verbose -file $guide_file
unsuppress_message GRT 237
set channel [open $guide_file]
gets $channel header
set guides {}
while {[gets $channel line] >= 0} {
  set fields [regexp -all -inline {\S+} $line]
  if {[lindex $fields 0] ne "grt:"} {
    continue
  }
  set lengths {}
  foreach layer $routing_layers {
    lappend lengths [lindex $fields [lsearch -exact $header ${layer}_wl]]
  }
  dict set guides [plain [lindex $fields 1]] $lengths
}
close $channel

# The estimate's SPEF leaves pin-node caps out of its *CAP lines but not out of the net total, so
# the pin-stub part is the total less the lines. Via resistors are the ones of a via layer's value.
set via_values {}
foreach layer [concat M1 $routing_layers] {
  set via [[$tech findLayer $layer] getUpperLayer]
  lappend via_values [format %.4g [expr {[est::layer_resistance $via $scene] * 1e-3}]]
}
set estimate {}
set section ""
set channel [open $estimate_spef]
while {[gets $channel line] >= 0} {
  set fields [regexp -all -inline {\S+} $line]
  switch -- [lindex $fields 0] {
    *D_NET {
      set net [plain [lindex $fields 1]]
      set prefix "[lindex $fields 1]:"
      set total [lindex $fields 2]
      set wire_c 0.0
      set stub_r 0.0
      set via_r 0.0
      set wire_r 0.0
      set section ""
    }
    *CAP - *RES - *CONN {
      set section [lindex $fields 0]
    }
    *END {
      dict set estimate $net [list $total $wire_c [expr {1e3 * $stub_r}] [expr {1e3 * $via_r}] [expr {1e3 * $wire_r}]]
      set section ""
    }
    default {
      if {$section eq "*CAP" && [llength $fields] == 3} {
        set wire_c [expr {$wire_c + [lindex $fields 2]}]
      } elseif {$section eq "*RES" && [llength $fields] == 4} {
        lassign $fields index from to value
        if {[string first $prefix $from] != 0 || [string first $prefix $to] != 0} {
          set stub_r [expr {$stub_r + $value}]
        } elseif {[format %.4g $value] in $via_values} {
          set via_r [expr {$via_r + $value}]
        } else {
          set wire_r [expr {$wire_r + $value}]
        }
      }
    }
  }
}
close $channel

# extracted parasitics in two parts
set clock_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    dict set clock_nets [plain [$net getName]] 1
  }
}
set clock_spef $work_dir/extracted_clock.spef
set data_spef $work_dir/extracted_data.spef
set input [open $extracted_spef]
set clock_channel [open $clock_spef w]
set data_channel [open $data_spef w]
set names {}
set pins {}
set section head
while {[gets $input line] >= 0} {
  if {$section eq "head"} {
    if {[string match {\*D_NET*} $line]} {
      set section nets
    } else {
      if {[regexp {^(\*\d+)\s+(\S+)} $line -> key name]} {
        dict set names $key $name
      }
      puts $clock_channel $line
      puts $data_channel $line
      continue
    }
  }
  if {[string match {\*D_NET*} $line]} {
    set key [lindex [regexp -all -inline {\S+} $line] 1]
    set net [plain [expr {[dict exists $names $key] ? [dict get $names $key] : $key}]]
    set output [expr {[dict exists $clock_nets $net] ? $clock_channel : $data_channel}]
  } elseif {[string match {\*[IP] *} $line]} {
    dict incr pins $net
  }
  puts $output $line
}
close $input
close $clock_channel
close $data_channel

read_spef $clock_spef
set slacks(clock) [endpoint_slacks]
set clock_latency(extracted) {}
foreach pin [all_registers -clock_pins] {
  dict set clock_latency(extracted) [get_full_name $pin] [get_property $pin arrival_max_rise]
}
read_spef $data_spef
set slacks(extracted) [endpoint_slacks]

# per-net data
# Routed lengths, vias and extracted totals come from the net table of rc_regression.tcl.
set nets {}
set channel [open $net_table]
gets $channel header
set header [regexp -all -inline {\S+} $header]
set layer_columns [lmap layer $routing_layers {lsearch -exact $header $layer}]
while {[gets $channel line] >= 0} {
  set fields [regexp -all -inline {\S+} $line]
  lassign $fields name kind length vias ground coupling resistance
  if {$kind ne "signal" || ![dict exists $estimate $name] || ![dict exists $guides $name]} {
    continue
  }
  set routed [lmap column $layer_columns {lindex $fields $column}]
  set net_pins [expr {[dict exists $pins $name] ? [dict get $pins $name] : 2}]
  dict set nets $name [list $routed $vias $net_pins [expr {$ground + $coupling}] $coupling $resistance]
}
close $channel
if {![dict size $nets]} {
  puts "FAIL inputs: no signal net of $net_table is in the estimate"
  exit 1
}

# Layers that no net uses are left out of the fits, or the normal equations are singular.
set used {}
dict for {name data} $nets {
  foreach layer $routing_layers length [lindex $data 0] {
    if {$length > 0} {
      dict set used $layer 1
    }
  }
}
set fit_layers [lmap layer $routing_layers {expr {[dict exists $used $layer] ? $layer : [continue]}}]
set fit_index [lmap layer $fit_layers {lsearch -exact $routing_layers $layer}]
set c_values [lmap layer $routing_layers {set layer_c($layer)}]
set r_values [lmap layer $routing_layers {set layer_r($layer)}]

proc regressors {data} {
  global fit_index
  lassign $data routed vias pins
  concat [lmap index $fit_index {lindex $routed $index}] $vias $pins 1.0
}

# net components
# Each net's extracted total is split into the fitted values on its routed length, a per-layer
# remainder, a part per via and pin, its coupling off the mean of similar nets, and the rest. The
# estimate's total is split into its wire and its pin stubs and vias. Every component below is
# the estimate less the extraction, so they add up to the whole difference of the net.
set rows {}
dict for {name data} $nets {
  lappend rows [list [lindex $data 4] {*}[regressors $data]]
}
set coupling_fit [least_squares $rows]
set rows {}
set r_rows {}
set coupling_deviation {}
dict for {name data} $nets {
  lassign $data routed vias net_pins total coupling resistance
  set terms [regressors $data]
  set deviation [expr {$coupling - [dot $terms $coupling_fit]}]
  dict set coupling_deviation $name $deviation
  lappend rows [list [expr {$total - [dot $routed $c_values]}] {*}$terms $deviation]
  lappend r_rows [list [expr {$resistance - [dot $routed $r_values]}] {*}$terms]
}
set c_fit [least_squares $rows]
set r_fit [least_squares $r_rows]
if {![llength $coupling_fit] || ![llength $c_fit] || ![llength $r_fit]} {
  puts "FAIL fit: singular normal equations"
  exit 1
}
set layer_count [llength $fit_layers]
set c_layer [lrange $c_fit 0 $layer_count-1]
set c_fixed [lrange $c_fit $layer_count $layer_count+2]
set coupling_weight [lindex $c_fit end]
set r_layer [lrange $r_fit 0 $layer_count-1]
set r_fixed [lrange $r_fit $layer_count $layer_count+2]

set components {}
dict for {name data} $nets {
  lassign $data routed vias net_pins total coupling resistance
  lassign [dict get $estimate $name] estimate_c wire_c stub_r via_r wire_r
  set fitted_routed [lmap index $fit_index {lindex $routed $index}]
  set fixed_terms [list $vias $net_pins 1.0]
  set c_layer_part [dot $fitted_routed $c_layer]
  set r_layer_part [dot $fitted_routed $r_layer]
  set c_fixed_part [dot $fixed_terms $c_fixed]
  set r_fixed_part [dot $fixed_terms $r_fixed]
  set c_coupling [expr {$coupling_weight * [dict get $coupling_deviation $name]}]
  set c_rest [expr {$total - [dot $routed $c_values] - $c_layer_part - $c_fixed_part - $c_coupling}]
  set r_rest [expr {$resistance - [dot $routed $r_values] - $r_layer_part - $r_fixed_part}]
  dict set components $name [dict create \
    length [list [expr {$wire_c - [dot $routed $c_values]}] [expr {$wire_r - [dot $routed $r_values]}]] \
    pins_vias [list [expr {$estimate_c - $wire_c - $c_fixed_part}] [expr {$stub_r + $via_r - $r_fixed_part}]] \
    per_layer [list [expr {-$c_layer_part}] [expr {-$r_layer_part}]] \
    coupling [list [expr {-$c_coupling}] 0.0] \
    other [list [expr {-$c_rest}] [expr {-$r_rest}]]]
}

# scaled SPEFs
# Each variant scales every capacitance and resistance of a net so that its totals move by the
# components named, from the extraction towards the estimate. The variant with all of them has
# the estimate's totals on the routed topology.
set variants [concat [lmap cause $causes {list $cause [list $cause]}] [list [list all $causes]]]
set factors {}
dict for {name data} $nets {
  lassign $data routed vias net_pins total coupling resistance
  foreach variant $variants {
    lassign $variant label included
    set c_target $total
    set r_target $resistance
    foreach cause $included {
      lassign [dict get $components $name $cause] c_part r_part
      set c_target [expr {$c_target + $c_part}]
      set r_target [expr {$r_target + $r_part}]
    }
    set c_factor [expr {$total > 0 ? min(10.0, max(0.1, $c_target / $total)) : 1.0}]
    set r_factor [expr {$resistance > 0 ? min(10.0, max(0.1, $r_target / $resistance)) : 1.0}]
    dict set factors $name $label [list $c_factor $r_factor]
  }
}
set input [open $data_spef]
set outputs {}
foreach variant $variants {
  dict set outputs [lindex $variant 0] [open $work_dir/variant_[lindex $variant 0].spef w]
}
set section head
while {[gets $input line] >= 0} {
  set fields [regexp -all -inline {\S+} $line]
  set key [lindex $fields 0]
  if {$key eq "*D_NET"} {
    set net [plain [expr {[dict exists $names [lindex $fields 1]] ? [dict get $names [lindex $fields 1]] : [lindex $fields 1]}]]
    set scaled [dict exists $factors $net]
    set section net
    dict for {label channel} $outputs {
      set c_factor [expr {$scaled ? [lindex [dict get $factors $net $label] 0] : 1.0}]
      puts $channel "*D_NET [lindex $fields 1] [expr {[lindex $fields 2] * $c_factor}]"
    }
    continue
  }
  if {$key in {*CAP *RES *CONN *END}} {
    set section $key
  } elseif {$section in {*CAP *RES} && $scaled && [llength $fields] >= 3} {
    set position [expr {$section eq "*CAP" ? 0 : 1}]
    dict for {label channel} $outputs {
      set factor [lindex [dict get $factors $net $label] $position]
      puts $channel "[join [lrange $fields 0 end-1]] [expr {[lindex $fields end] * $factor}]"
    }
    continue
  }
  dict for {label channel} $outputs {
    puts $channel $line
  }
}
close $input
dict for {label channel} $outputs {
  close $channel
}

foreach variant $variants {
  set label [lindex $variant 0]
  read_spef $work_dir/variant_$label.spef
  set slacks($label) [endpoint_slacks]
}

# report
set common [lmap name [dict keys $slacks(estimate)] {expr {[dict exists $slacks(extracted) $name] ? $name : [continue]}}]
proc differences {first second} {
  global slacks common
  lmap name $common {expr {[dict get $slacks($first) $name] - [dict get $slacks($second) $name]}}
}

puts "Setup slack at global route less extracted slack, by cause, in ps"
puts "estimate: $layer_rc on $groute_db"
puts "extraction: $extracted_spef"
puts ""
puts "guide and routed length of signal nets (um)"
puts "layer    guide    routed   ratio"
set guide_sum 0.0
set routed_sum 0.0
foreach layer $routing_layers index [lsearch -all $routing_layers *] {
  set guide 0.0
  set routed 0.0
  dict for {name data} $nets {
    set guide [expr {$guide + [lindex [dict get $guides $name] $index]}]
    set routed [expr {$routed + [lindex $data 0 $index]}]
  }
  set guide_sum [expr {$guide_sum + $guide}]
  set routed_sum [expr {$routed_sum + $routed}]
  puts [format "%-5s %9.0f %9.0f %7.3f" $layer $guide $routed [expr {$routed > 0 ? $guide / $routed : 0.0}]]
}
puts [format "%-5s %9.0f %9.0f %7.3f" all $guide_sum $routed_sum [expr {$guide_sum / $routed_sum}]]
puts ""
puts "fit of the extracted signal nets beside the estimate's values"
puts "layer  est_ff_um  ext_ff_um  est_ohm_um  ext_ohm_um"
foreach layer $fit_layers delta_c $c_layer delta_r $r_layer {
  puts [format "%-5s %10.4f %10.4f %11.2f %11.2f" $layer $layer_c($layer) [expr {$layer_c($layer) + $delta_c}] \
    $layer_r($layer) [expr {$layer_r($layer) + $delta_r}]]
}
puts [format "per via %.4f fF %.2f ohm, per pin %.4f fF %.2f ohm, per net %.4f fF %.2f ohm, coupling weight %.3f" \
  [lindex $c_fixed 0] [lindex $r_fixed 0] [lindex $c_fixed 1] [lindex $r_fixed 1] [lindex $c_fixed 2] [lindex $r_fixed 2] $coupling_weight]
puts ""
puts "net totals, estimate less extraction, signal nets"
puts "cause          sum_c_ff  mean_abs_c_ff   sum_r_ohm  mean_abs_r_ohm"
foreach cause $causes {
  set c_sum 0.0
  set c_abs 0.0
  set r_sum 0.0
  set r_abs 0.0
  dict for {name parts} $components {
    lassign [dict get $parts $cause] c_part r_part
    set c_sum [expr {$c_sum + $c_part}]
    set c_abs [expr {$c_abs + abs($c_part)}]
    set r_sum [expr {$r_sum + $r_part}]
    set r_abs [expr {$r_abs + abs($r_part)}]
  }
  set count [dict size $components]
  puts [format "%-12s %10.0f %14.3f %11.0f %15.2f" $cause $c_sum [expr {$c_abs / $count}] $r_sum [expr {$r_abs / $count}]]
}
puts ""
set latency_shift {}
dict for {pin value} $clock_latency(estimate) {
  if {[dict exists $clock_latency(extracted) $pin] && [string is double -strict [dict get $clock_latency(extracted) $pin]]} {
    lappend latency_shift [expr {$value - [dict get $clock_latency(extracted) $pin]}]
  }
}
set sorted [lsort -real $latency_shift]
puts [format "clock arrival at %d register clock pins, estimate less extracted: median %.1f, 5%% %.1f, 95%% %.1f ps" \
  [llength $sorted] [percentile $sorted 0.5] [percentile $sorted 0.05] [percentile $sorted 0.95]]
puts ""
puts "endpoint slack, [llength $common] endpoints"
puts "                                    within  median      p05      p95     rms"
summary "global route against extraction" [differences estimate extracted]
puts "effect of each cause alone"
set effects(clock) [differences estimate clock]
set effects(topology) [differences clock all]
foreach cause $causes {
  set effects($cause) [differences $cause extracted]
}
foreach cause [concat clock $causes topology] {
  summary "  $cause" $effects($cause)
}
puts "left after removing one cause"
set total [differences estimate extracted]
foreach cause [concat clock $causes topology] {
  summary "  without $cause" [lmap value $total effect $effects($cause) {expr {$value - $effect}}]
}
