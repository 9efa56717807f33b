set tech_dir [expr {[info exists env(TECH_DIR)] ? $env(TECH_DIR) : "build/tech"}]
set flow_home [expr {[info exists env(FLOW_HOME)] ? $env(FLOW_HOME) : "/opt/orfs/flow"}]
set sdc_file [expr {[info exists env(SDC_FUNC)] ? $env(SDC_FUNC) : "sdc/gneiss_ctx_func.sdc"}]
set layer_rc [expr {[info exists env(LAYER_RC)] ? $env(LAYER_RC) : "$flow_home/platforms/asap7/setRC.tcl"}]
set odb $env(ODB)
set table $env(TABLE)
# Without a SPEF the parasitics are estimated, from the global route unless ESTIMATE says placement.
set spef [expr {[info exists env(SPEF)] ? $env(SPEF) : ""}]
set estimate [expr {[info exists env(ESTIMATE)] ? $env(ESTIMATE) : "global_routing"}]
set clocks [expr {[info exists env(CLOCKS)] ? $env(CLOCKS) : "propagated"}]
set estimate_spef [expr {[info exists env(ESTIMATE_SPEF)] ? $env(ESTIMATE_SPEF) : ""}]

# inputs
set missing {}
foreach path [list $tech_dir/settings.tcl $sdc_file $layer_rc $odb {*}[expr {$spef eq "" ? {} : [list $spef]}]] {
  if {![file readable $path]} {
    lappend missing $path
  }
}
if {[llength $missing]} {
  puts "FAIL inputs: missing $missing"
  exit 1
}

source $tech_dir/settings.tcl
read_db $odb
foreach lib $lib_files_ss {
  read_liberty $lib
}
if {$clocks eq "propagated"} {
  set ::clock_tree_built 1
}
read_sdc $sdc_file
if {$clocks eq "propagated"} {
  set_propagated_clock [all_clocks]
}
source $layer_rc

# parasitics
if {$spef eq ""} {
  if {$estimate eq "global_routing" && ![grt::have_routes]} {
    puts "FAIL inputs: $odb holds no global route"
    exit 1
  }
  if {$estimate_spef ne ""} {
    estimate_parasitics -$estimate -spef_file $estimate_spef
  } else {
    estimate_parasitics -$estimate
  }
  set source "$estimate estimate, $clocks clocks"
} else {
  read_spef $spef
  set source $spef
}

# A net that the SPEF leaves out would be timed as an ideal wire, so every one must be annotated.
# Dummy clock loads drive no net and are listed too, so only drivers with a load count.
set block [ord::get_db_block]
if {$spef ne ""} {
  tee -quiet -file $table.annotation {report_parasitic_annotation -report_unannotated}
  set channel [open $table.annotation]
  set annotation [read $channel]
  close $channel
  set unannotated 0
  foreach line [lrange [split $annotation \n] 1 end] {
    if {![regexp {^\s+(\S+)$} $line -> name]} {
      continue
    }
    set driver [$block findITerm $name]
    if {$driver eq "NULL"} {
      set driver [$block findBTerm $name]
    }
    set net [expr {$driver eq "NULL" ? "NULL" : [$driver getNet]}]
    if {$net ne "NULL" && [$net getITermCount] + [$net getBTermCount] > 1} {
      incr unannotated
    }
  }
  if {$unannotated > 0} {
    puts "FAIL inputs: $unannotated loaded drivers of $odb have no parasitics in $spef"
    exit 1
  }
}

# endpoints
set endpoints {}
# Scan inputs are left out. Their paths are one short hop from the previous flop and would
# pad the share with endpoints that cannot miss.
foreach pin [all_registers -edge_triggered -data_pins] {
  if {[string match */D [get_full_name $pin]]} {
    lappend endpoints [list $pin register]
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
      lappend endpoints [list $pin macro]
    }
  }
}
foreach port [all_outputs] {
  lappend endpoints [list $port output]
}

set channel [open $table w]
puts $channel "# $odb, $source"
set counts {register 0 macro 0 output 0}
foreach entry $endpoints {
  lassign $entry object kind
  set slack [get_property $object slack_max]
  if {![string is double -strict $slack] || abs($slack) > 1e6} {
    continue
  }
  set name [get_full_name $object]
  puts $channel [format "%s %s %.2f" $name $kind $slack]
  dict incr counts $kind
}
close $channel
puts "slack table: $table, [join [lmap {kind count} $counts {expr {"$count $kind"}}] {, }] endpoints with a setup check"
