set build_dir [expr {[info exists env(BUILD_DIR)] ? $env(BUILD_DIR) : "build/gneiss_ctx"}]
set tech_dir [expr {[info exists env(TECH_DIR)] ? $env(TECH_DIR) : "build/tech"}]
set flow_home [expr {[info exists env(FLOW_HOME)] ? $env(FLOW_HOME) : "/opt/orfs/flow"}]
set sdc_file [expr {[info exists env(SDC_FUNC)] ? $env(SDC_FUNC) : "sdc/gneiss_ctx_func.sdc"}]
set reports $build_dir/reports
file mkdir $reports
source $tech_dir/settings.tcl

# timing views
# With several corners loaded the fast view takes the slow clock-to-output, so make runs this
# script once for each corner with CORNER set, each in a session of its own.
if {[info exists env(CORNER)]} {
  set corner $env(CORNER)
  foreach lib [set lib_files_$corner] {
    read_liberty $lib
  }
  read_db $build_dir/final.odb

  # The view must not count the clock port's driving cell into every arc, so the SDC is read
  # with set_driving_cell skipped.
  rename set_driving_cell sdc_set_driving_cell
  proc set_driving_cell {args} {}
  set ::clock_tree_built 1
  read_sdc $sdc_file
  rename set_driving_cell {}
  rename sdc_set_driving_cell set_driving_cell
  source $flow_home/platforms/asap7/setRC.tcl
  # The platform gives M8 and M9 no resistance, and the drop analysis stops on them (PSM-0021).
  # The values are those of the extraction rules.
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0

  define_process_corner -ext_model_index 0 rcx
  extract_parasitics -ext_model_file $flow_home/platforms/asap7/rcx_patterns.rules
  write_spef $build_dir/final_$corner.spef
  read_spef $build_dir/final_$corner.spef

  tee -quiet -file $reports/final_setup_$corner.rpt \
    {report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1}
  tee -quiet -file $reports/final_hold_$corner.rpt \
    {report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 1}
  tee -file $reports/final_summary_$corner.rpt {report_worst_slack -max -digits 1}
  tee -append -file $reports/final_summary_$corner.rpt {report_worst_slack -min -digits 1}
  tee -append -file $reports/final_summary_$corner.rpt {report_tns -max -digits 1}
  tee -append -file $reports/final_summary_$corner.rpt {report_tns -min -digits 1}
  tee -append -file $reports/final_summary_$corner.rpt {report_clock_skew -digits 1}

  # drop at the typical corner
  if {$corner eq "tt"} {
    foreach net {VDD VSS} voltage {0.7 0.0} {
      set_pdnsim_net_voltage -net $net -voltage $voltage
      tee -quiet -file $reports/final_ir_$net.rpt \
        "analyze_power_grid -net $net -error_file $reports/final_ir_${net}_errors.rpt"
    }
  }

  write_timing_model -library_name gneiss_ctx_$corner -cell_name gneiss_ctx $build_dir/final_$corner.lib
  exit
}

foreach lib $lib_files {
  read_liberty $lib
}
read_db $build_dir/7_route.odb
set block [ord::get_db_block]

# fill and decap
# The list names the LVT cells, and the placer wants fill of the same implant beside SLVT cells.
set fill_masters {}
foreach cell $fill_cells {
  lappend fill_masters $cell [regsub {_L$} $cell _SL]
}
filler_placement $fill_masters
global_connect
check_placement -verbose

# supplies
set unconnected {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend unconnected [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
}
if {[llength $unconnected]} {
  error "[llength $unconnected] supply pins are unconnected, first [lindex $unconnected 0]"
}
check_power_grid -net VDD
check_power_grid -net VSS

# hand-off views
write_db $build_dir/final.odb
write_def $build_dir/final.def
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {![$master isBlock] && [llength [lsearch -all -inline -not -regexp \
        [lmap mterm [$master getMTerms] {$mterm getSigType}] {POWER|GROUND}]] == 0} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $build_dir/final.v
write_verilog -include_pwr_gnd $build_dir/final_supply.v
write_abstract_lef -bloat_occupied_layers $build_dir/final.lef

# The port budgets name a reference clock pin near the mean arrival, picked with estimated wires.
source $flow_home/platforms/asap7/setRC.tcl
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $sdc_file
write_sdc -no_timestamp $build_dir/final.sdc

# picture
set ::env(QT_QPA_PLATFORM) offscreen
gui::show "" false
save_image -width 800 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Instances/Physical/Welltap false} -display_option {Instances/Physical/Endcap false} \
  -display_option {{Instances/Physical/Fill cell} false} \
  [file normalize $reports/route.png]
