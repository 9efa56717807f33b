set build_dir [expr {[info exists env(BUILD_DIR)] ? $env(BUILD_DIR) : "build/gneiss_ctx"}]
set odb [expr {[info exists env(ODB)] ? $env(ODB) : "$build_dir/final.odb"}]
set work_dir [expr {[info exists env(WORK_DIR)] ? $env(WORK_DIR) : "$build_dir/checks/scan_shift"}]
set write_netlist [expr {![info exists env(NETLIST)] || $env(NETLIST) eq ""}]

if {![file readable $odb]} {
  puts "FAIL inputs: missing $odb"
  exit 1
}
read_db $odb
set block [ord::get_db_block]
file mkdir $work_dir

# The next stage of a chain is the SI pin or scan output reached through buffers and inverters,
# with the number of inverters on the way.
proc next_stages {net} {
  set found {}
  set pending [list [list $net 0]]
  while {[llength $pending]} {
    lassign [lindex $pending 0] net inverters
    set pending [lrange $pending 1 end]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list $bterm $inverters]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list $inst $inverters]
      } elseif {[regexp {^(BUF|HB\d|INV)x} $master -> kind]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [list [$output getNet] [expr {$inverters + ($kind eq "INV")}]]
          }
        }
      }
    }
  }
  return $found
}

# chains
set failures 0
set table [open $work_dir/chains.hex w]
set members [open $work_dir/chains.txt w]
set chained 0
for {set index 0} {$index < 9} {incr index} {
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set flops {}
  set inverters 0
  set problem ""
  if {$scan_in eq "NULL" || $scan_out eq "NULL" || [$scan_in getNet] eq "NULL"} {
    set problem "no ports"
  } else {
    set net [$scan_in getNet]
    while {1} {
      set next [next_stages $net]
      if {[llength $next] != 1} {
        set problem "[llength $next] next stages after [llength $flops] flops"
        break
      }
      lassign [lindex $next 0] stage count
      incr inverters $count
      if {$stage eq $scan_out} {
        break
      }
      if {[lsearch -exact $flops $stage] >= 0 || [string match scan_out* [$stage getName]]} {
        set problem "loops or ends at [$stage getName] after [llength $flops] flops"
        break
      }
      if {![string match SDFH* [[$stage getMaster] getName]]} {
        set problem "[$stage getName] is a [[$stage getMaster] getName]"
        break
      }
      lappend flops $stage
      set net [[$stage findITerm QN] getNet]
      if {$net eq "NULL"} {
        set problem "open after [llength $flops] flops"
        break
      }
    }
  }

  # every flop inverts, as SDFH has only QN
  set length [llength $flops]
  set inverted [expr {($length + $inverters) % 2}]
  if {$problem ne "" || $length == 0} {
    puts "FAIL chain_trace_$index: [expr {$problem ne "" ? $problem : "no flops"}]"
    incr failures
    set length 0
  } else {
    puts "PASS chain_trace_$index: $length flops and $inverters inverters from scan_in\[$index\] to scan_out\[$index\], output [expr {$inverted ? "inverted" : "not inverted"}]"
  }
  puts $table [format "%04x" $length]
  puts $table [format "%04x" $inverted]
  set position 0
  foreach flop $flops {
    incr position
    puts $members [list $index $position [$flop getName]]
  }
  incr chained $length
}
close $table
close $members

set scan_flops [llength [lmap inst [$block getInsts] {expr {[string match SDFH* [[$inst getMaster] getName]] ? 1 : [continue]}}]]
if {$scan_flops > 0 && $chained == $scan_flops} {
  puts "PASS chain_cover: all $scan_flops scan flops are in the nine chains"
} else {
  puts "FAIL chain_cover: $chained of $scan_flops scan flops are in the nine chains"
  incr failures
}

if {$write_netlist} {
  write_verilog $work_dir/netlist.v
}
exit [expr {$failures ? 1 : 0}]
