# STAGE_TABLES lists stage=table pairs in flow order, the extracted one last.
set stages [lmap pair $env(STAGE_TABLES) {split $pair =}]
set critical_ps [expr {[info exists env(CRITICAL_PS)] ? $env(CRITICAL_PS) : 100.0}]

proc read_table {path} {
  set channel [open $path]
  set slacks {}
  while {[gets $channel line] >= 0} {
    if {![string match "#*" $line] && [llength $line] == 3} {
      dict set slacks [lindex $line 0] [lindex $line 2]
    }
  }
  close $channel
  return $slacks
}

proc percentile {values fraction} {
  set sorted [lsort -real $values]
  lindex $sorted [expr {min([llength $sorted] - 1, int($fraction * [llength $sorted]))}]
}

foreach pair $stages {
  lassign $pair stage path
  if {![file readable $path]} {
    puts "FAIL inputs: missing $path"
    exit 1
  }
  set slacks($stage) [read_table $path]
}
set reference [lindex $stages end 0]

# The movement of an endpoint is its slack at the stage less its extracted slack, so a positive
# figure is slack that the stage showed and extraction took away.
puts "Setup slack at SS by stage against $reference, in ps"
puts "critical endpoints: slack below $critical_ps ps at $reference"
puts ""
puts "stage           endpoints      wns       tns  failing  critical  median  p95_all  p95_crit  p99_crit  max_crit"
foreach pair $stages {
  set stage [lindex $pair 0]
  set values [dict values $slacks($stage)]
  set wns [tcl::mathfunc::min {*}$values]
  set tns 0.0
  set failing 0
  foreach value $values {
    if {$value < 0} {
      set tns [expr {$tns + $value}]
      incr failing
    }
  }
  set all {}
  set critical {}
  dict for {name slack} $slacks($stage) {
    if {[dict exists $slacks($reference) $name]} {
      set extracted [dict get $slacks($reference) $name]
      lappend all [expr {$slack - $extracted}]
      if {$extracted < $critical_ps} {
        lappend critical [expr {$slack - $extracted}]
      }
    }
  }
  set movement [list [percentile $all 0.5] [percentile $all 0.95]]
  if {[llength $critical]} {
    lappend movement [percentile $critical 0.95] [percentile $critical 0.99] [tcl::mathfunc::max {*}$critical]
  } else {
    lappend movement - - -
  }
  puts [format "%-15s %9d %8.1f %9.0f %8d %9d %7s %8s %9s %9s %9s" $stage [dict size $slacks($stage)] $wns $tns $failing \
    [llength $critical] {*}[lmap value $movement {expr {$value eq "-" ? "-" : [format %.1f $value]}}]]
}
