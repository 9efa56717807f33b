yosys -import
package require json

set build_dir [expr {[info exists env(BUILD_DIR)] ? $env(BUILD_DIR) : "build/gneiss_ctx"}]
set tech_dir [expr {[info exists env(TECH_DIR)] ? $env(TECH_DIR) : "build/tech"}]
set contexts [expr {[info exists env(CONTEXTS)] ? $env(CONTEXTS) : 64}]
source $tech_dir/settings.tcl
file mkdir $build_dir/reports

set channel [open design.json]
set design [json::json2dict [read $channel]]
close $channel
set top [dict get $design top]
set macros [dict get $design macros]

# cells and macros as black boxes
read_liberty -overwrite -setattr liberty_cell -lib $synth_lib
set macro_libs {}
foreach macro $macros {
  lappend macro_libs $tech_dir/$macro.lib
  read_liberty -overwrite -setattr liberty_cell -lib $tech_dir/$macro.lib
}

# rtl, less the simulation models of the macros
set includes {}
foreach folder [dict get $design inc] {
  lappend includes -I$folder
}
foreach file [dict get $design files] {
  if {[file rootname [file tail $file]] in $macros} {
    continue
  }
  read_verilog -defer {*}$includes $file
}
hierarchy -check -top $top -chparam CONTEXTS $contexts

# clock gates
techmap -map flow/map_clock_gate.v
hierarchy -check -top $top

# generic synthesis
synth -top $top -flatten -noabc
select -assert-none {t:$_DLATCH*} {t:$_SR_*} {t:$_DLATCHSR*}
check -assert

# registers named after the rtl
splitnets
yosys rename -wire -suffix _reg {t:$_*DFF*}

# flops
# DFFASRHQNx1 is on the don't-use list for the rest of the flow, but it is the only flop with an
# asynchronous set or reset, so the reset synchronizers may map to it here and nowhere else.
# Flops stay LVT because SLVT is capped at 35% of instances and is better spent on logic.
set flop_dont_use {}
foreach cell $dont_use {
  if {![string match DFFASRHQNx1_* $cell]} {
    lappend flop_dont_use -dont_use $cell
  }
}
dfflibmap -liberty $synth_lib {*}$flop_dont_use -dont_use *_ASAP7_75t_SL
select -assert-none {t:$_*DFF*} {t:$_*SDFF*}
select -assert-none t:DFFASRHQNx1_* n:*reset_sync* %d

# logic, mapped for delay at the clk period
set constraints $build_dir/abc.constr
set channel [open $constraints w]
puts $channel "set_driving_cell BUFx2_ASAP7_75t_L"
puts $channel "set_load 4.0"
close $channel

set logic_dont_use {}
foreach cell $dont_use {
  lappend logic_dont_use -dont_use $cell
}
# The stock liberty script (&dch, &nf) maps the round-robin prefix trees of the select loop
# into ripple chains, 450 ps longer than this one at equal area, so the script is spelled out.
# The 800 ps target leaves the rest of the period for wires, derates and uncertainty.
set abc_target 800
set abc_script $build_dir/abc.script
set channel [open $abc_script w]
puts $channel "strash\ndch\nmap -D $abc_target\ntopo\nbuffer -p\nupsize -D $abc_target\ndnsize -D $abc_target"
close $channel

opt -purge
abc -D $abc_target -script $abc_script -constr $constraints -liberty $synth_lib {*}$logic_dont_use

# netlist clean-up
setundef -zero
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf BUFx2_ASAP7_75t_L A Y
check -assert

# reports
tee -o $build_dir/reports/synth_stat.txt stat -liberty $synth_lib {*}[concat {*}[lmap lib $macro_libs {list -liberty $lib}]]
tee -q -o $build_dir/reports/synth_stat.json stat -json -liberty $synth_lib
write_verilog -noattr -noexpr -nohex -nodec $build_dir/1_synth.v

set channel [open $build_dir/reports/synth_stat.json]
set stat [dict get [json::json2dict [read $channel]] design]
close $channel
set counts [dict get $stat num_cells_by_type]
set total 0
set buffers 0
set ties 0
set flops 0
set macro_count 0
dict for {type count} $counts {
  incr total $count
  if {$type in $macros} {
    incr macro_count $count
  } elseif {[string match BUF* $type]} {
    incr buffers $count
  } elseif {[string match TIE* $type]} {
    incr ties $count
  } elseif {[string match DFF* $type]} {
    incr flops $count
  }
}
set cells [expr {$total - $macro_count}]
set logic_cells [expr {$cells - $buffers - $ties}]
set area [format %.1f [dict get $stat area]]

set channel [open $build_dir/reports/synth_summary.csv w]
puts $channel "contexts,cells,logic_cells,flops,cell_area_um2,macros"
puts $channel "$contexts,$cells,$logic_cells,$flops,$area,$macro_count"
close $channel
puts "synth: $contexts contexts, $cells cells, $logic_cells without buffers and ties, $flops flops, $area um2, $macro_count macros"
