set build_dir [expr {[info exists env(BUILD_DIR)] ? $env(BUILD_DIR) : "build/gneiss_ctx"}]
set tech_dir [expr {[info exists env(TECH_DIR)] ? $env(TECH_DIR) : "build/tech"}]
set sdc_file [expr {[info exists env(SDC_FUNC)] ? $env(SDC_FUNC) : "sdc/gneiss_ctx_func.sdc"}]
source $tech_dir/settings.tcl

read_db $build_dir/2_floorplan.odb
foreach lib $lib_files {
  read_liberty $lib
}
read_sdc $sdc_file

set db [ord::get_db]
set block [ord::get_db_block]

# synchronizer first stages
# A first stage samples the other clock and feeds exactly one register of its own clock, whose
# remaining inputs are ports and the reset synchronizers. It keeps its plain flop, so no chain
# can start or end on it. The ring domain is small, so both directions are traced from its side.
set domain {}
foreach clock {clk ring_clk} {
  foreach cell [all_registers -clock $clock -cells] {
    dict set domain [sta::sta_to_db_inst $cell] $clock
  }
}
# the reset synchronizers sample their pin on both edges and stay out of the chains
set reset_registers {}
foreach cell [get_cells -hierarchical *reset_sync*] {
  dict set reset_registers [sta::sta_to_db_inst $cell] 1
}

set captures {}
foreach endpoint [get_fanout -from [all_registers -clock ring_clk -output_pins] -endpoints_only -flat] {
  if {![$endpoint is_top_level_port]} {
    set inst [sta::sta_to_db_inst [$endpoint instance]]
    if {[dict exists $domain $inst] && [dict get $domain $inst] eq "clk"} {
      dict set captures $inst [$endpoint instance]
    }
  }
}
foreach pin [all_registers -clock ring_clk -data_pins] {
  foreach source [get_fanin -to $pin -startpoints_only -flat] {
    if {![$source is_top_level_port]} {
      set inst [sta::sta_to_db_inst [$source instance]]
      if {[dict exists $domain $inst] && [dict get $domain $inst] eq "clk"} {
        dict set captures [sta::sta_to_db_inst [$pin instance]] [$pin instance]
      }
    }
  }
}

set first_stages {}
dict for {capture cell} $captures {
  set outputs [get_pins -of_objects $cell -filter "direction == output"]
  set loads [get_fanout -from $outputs -endpoints_only -flat]
  if {[llength $loads] != 1 || [[lindex $loads 0] is_top_level_port]} {
    continue
  }
  set second [sta::sta_to_db_inst [[lindex $loads 0] instance]]
  if {![dict exists $domain $second] || [dict get $domain $second] ne [dict get $domain $capture]} {
    continue
  }
  set clean 1
  foreach source [get_fanin -to [lindex $loads 0] -startpoints_only -flat] {
    if {![$source is_top_level_port]} {
      set driver [sta::sta_to_db_inst [$source instance]]
      if {$driver ne $capture && ![dict exists $reset_registers $driver]} {
        set clean 0
      }
    }
  }
  if {$clean} {
    dict set first_stages $capture 1
  }
}

# scan flops
# SDFHx* has only QN, like the DFFHQNx* it replaces, so every flop keeps its polarity and the
# chains invert at each stage. SI stays open until the chains are stitched after global placement.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regsub {^DFFHQN} $name SDFH twin] || [dict exists $first_stages $inst] || [dict exists $reset_registers $inst]} {
    continue
  }
  set inst_name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [$db findMaster $twin] $inst_name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

set kept [lmap inst [$block getInsts] {
  expr {[string match DFFHQN* [[$inst getMaster] getName]] ? [$inst getName] : [continue]}
}]
puts "scan: $swapped flops swapped, [llength $kept] synchronizer first stages kept"
foreach name [lsort -dictionary $kept] {
  puts "scan: kept $name"
}

write_db $build_dir/3_scan.odb
