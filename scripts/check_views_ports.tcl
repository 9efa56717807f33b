set build_dir [expr {[info exists env(BUILD_DIR)] ? $env(BUILD_DIR) : "build/gneiss_ctx"}]
set tech_dir [expr {[info exists env(TECH_DIR)] ? $env(TECH_DIR) : "build/tech"}]
set sdc_file [expr {[info exists env(SDC_FUNC)] ? $env(SDC_FUNC) : "sdc/gneiss_ctx_func.sdc"}]
# Prints the tables of pins, port slack and port-register clock latency for the integration
# notes. CORNER and SPEF add the timing tables, without them only the pins are listed.
set corner [expr {[info exists env(CORNER)] ? $env(CORNER) : ""}]
set spef [expr {[info exists env(SPEF)] ? $env(SPEF) : ""}]

set inputs [list $tech_dir/settings.tcl $build_dir/final.odb]
if {$corner ne ""} {
  lappend inputs $sdc_file $spef
}
foreach path $inputs {
  if {![file readable $path]} {
    puts "FAIL inputs: missing $path"
    exit 1
  }
}

source $tech_dir/settings.tcl
if {$corner ne ""} {
  foreach lib [set lib_files_$corner] {
    read_liberty $lib
  }
}
read_db $build_dir/final.odb
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]

proc group_name {name} {
  regsub {\[\d+\]$} $name {} base
  return $base
}

proc rows {header lines} {
  puts ".. list-table::\n   :header-rows: 1\n"
  foreach line [concat [list $header] $lines] {
    set first 1
    foreach cell $line {
      puts [expr {$first ? "   * - $cell" : "     - $cell"}]
      set first 0
    }
  }
  puts ""
}

# pins
if {$corner eq ""} {
  set groups {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2 / $dbu}]
    if {[$box yMax] == [$die yMax]} {
      set edge north
      set position $x
    } elseif {[$box yMin] == [$die yMin]} {
      set edge south
      set position $x
    } elseif {[$box xMin] == [$die xMin]} {
      set edge west
      set position $y
    } else {
      set edge east
      set position $y
    }
    set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
    dict lappend groups [group_name [$bterm getName]] [list $edge $layer $position [string tolower [$bterm getIoType]]]
  }
  set lines {}
  foreach name [lsort -dictionary [dict keys $groups]] {
    set pins [dict get $groups $name]
    set positions [lsort -real [lmap pin $pins {lindex $pin 2}]]
    set edges [lsort -unique [lmap pin $pins {lindex $pin 0}]]
    set layers [lsort -unique [lmap pin $pins {lindex $pin 1}]]
    set span [format %.3f [lindex $positions 0]]
    if {[llength $pins] > 1} {
      append span [format " to %.3f" [lindex $positions end]]
    }
    lappend lines [list "``$name``" [lindex $pins 0 3] [llength $pins] [join $edges ", "] [join $layers ", "] $span]
  }
  rows {Port Dir Width Edge Layer "Position (um)"} $lines

  # supply pins
  set lines {}
  foreach net {VDD VSS} {
    set bterm [$block findBTerm $net]
    set boxes [lsort -real -index 0 [lmap box [[lindex [$bterm getBPins] 0] getBoxes] {
      list [expr {[$box xMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box yMax] / $dbu}] [[$box getTechLayer] getName]
    }]]
    lappend lines [list $net [llength $boxes] [lindex $boxes 0 4] [format %.3f [expr {[lindex $boxes 0 1] - [lindex $boxes 0 0]}]] \
      [join [lmap box $boxes {format %.2f [lindex $box 0]}] ", "] [format "%.3f to %.3f" [lindex $boxes 0 2] [lindex $boxes 0 3]]]
  }
  rows {Net Straps Layer "Width (um)" "West edges (um)" "Span in y (um)"} $lines
  exit
}

# port slack and port-register latency
# The SDC is read as signed off, after the extracted parasitics of the corner, because its port
# budgets count from the mean clock arrival that it measures when it is read.
set ::clock_tree_built 1
read_spef $spef
read_sdc $sdc_file

proc interface {port} {
  switch -glob $port {
    scan_en - test_mode {return ""}
    pipe_* {return pipe_*}
    lret_* {return lret_*}
    snoop_* {return snoop_*}
    ring_rst_n {return ring_rst_n}
    ring_* {return ring_*}
    {scan_in\[8\]} - {scan_out\[8\]} {return "scan_*\[8\]"}
    scan_* {return "scan_*\[0-7\]"}
    default {return $port}
  }
}

# scan_en and test_mode are held at 0 in functional use and left out.
set groups {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name in {clk ring_clk VDD VSS} || [interface $name] eq "" || [get_property $port direction] ni {input output}} {
    continue
  }
  dict lappend groups [list [interface $name] [get_property $port direction]] $port
}

# clock latency of each register, midway between early and late
set latency_of {}
dict for {clock pins} [::clock_arrival::latencies] {
  dict for {pin corners} $pins {
    dict set latency_of [string map {\\ {}} [get_full_name [$pin instance]]] [expr {[lindex [dict values $corners] 0] * 1e12}]
  }
}

# The registers next to a port are found by walking the nets through the logic in between. The
# walk stops at the macros, and the reset pins are left out because they reach every register.
proc port_registers {name direction} {
  global block latency_of
  set nets [list [[$block findBTerm $name] getNet]]
  set seen {}
  set found {}
  for {set depth 0} {$depth < 30 && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
          continue
        }
        set toward [expr {$direction eq "input" ? [$iterm isInputSignal] : [$iterm isOutputSignal]}]
        set instance [$iterm getInst]
        set instance_name [string map {\\ {}} [$instance getName]]
        if {!$toward || [dict exists $seen $instance_name]} {
          continue
        }
        dict set seen $instance_name 1
        if {[[$instance getMaster] isBlock]} {
          continue
        }
        if {[dict exists $latency_of $instance_name]} {
          lappend found $instance_name
          continue
        }
        foreach other [$instance getITerms] {
          set onward [expr {$direction eq "input" ? [$other isOutputSignal] : [$other isInputSignal]}]
          if {$onward && [$other getNet] ne "NULL"} {
            lappend next [$other getNet]
          }
        }
      }
    }
    set nets $next
  }
  return $found
}

set lines {}
foreach key [lsort [dict keys $groups]] {
  set setup ""
  set hold ""
  set latencies {}
  foreach port [dict get $groups $key] {
    foreach {side variable} {max setup min hold} {
      set slack [get_property $port slack_$side]
      if {[string is double -strict $slack] && abs($slack) < 1e20} {
        set $variable [expr {[set $variable] eq "" ? $slack : min([set $variable], $slack)}]
      }
    }
    if {[lindex $key 0] in {rst_n ring_rst_n}} {
      continue
    }
    foreach instance [port_registers [get_full_name $port] [lindex $key 1]] {
      lappend latencies [dict get $latency_of $instance]
    }
  }
  set latency [expr {[llength $latencies] ? [format "%.1f to %.1f" [tcl::mathfunc::min {*}$latencies] [tcl::mathfunc::max {*}$latencies]] : "-"}]
  lappend lines [list "``[lindex $key 0]``" [lindex $key 1] [llength [dict get $groups $key]] \
    [expr {$setup eq "" ? "-" : [format %.1f $setup]}] [expr {$hold eq "" ? "-" : [format %.1f $hold]}] $latency]
}
puts "corner $corner"
rows {Ports Dir Count "Setup slack (ps)" "Hold slack (ps)" "Register clock latency (ps)"} $lines
