set estimate_table $env(ESTIMATE_TABLE)
set extracted_table $env(EXTRACTED_TABLE)
set window_ps 25.0
set required_share 95.0
set allowed_mismatch 2.0

proc read_table {path} {
  set channel [open $path]
  set slacks {}
  while {[gets $channel line] >= 0} {
    if {[string match "#*" $line] || [llength $line] != 3} {
      continue
    }
    lassign $line name kind slack
    dict set slacks $name [list $kind $slack]
  }
  close $channel
  return $slacks
}

proc percentile {sorted fraction} {
  lindex $sorted [expr {min([llength $sorted] - 1, int($fraction * [llength $sorted]))}]
}

# inputs
foreach path [list $estimate_table $extracted_table] {
  if {![file readable $path]} {
    puts "FAIL inputs: missing $path"
    exit 1
  }
}
set estimate [read_table $estimate_table]
set extracted [read_table $extracted_table]
foreach {path slacks} [list $estimate_table $estimate $extracted_table $extracted] {
  if {[dict size $slacks] == 0} {
    puts "FAIL inputs: $path holds no endpoint"
    exit 1
  }
}

# endpoint sets
set common {}
set estimate_only 0
foreach name [dict keys $estimate] {
  if {[dict exists $extracted $name]} {
    lappend common $name
  } else {
    incr estimate_only
  }
}
set extracted_only [expr {[dict size $extracted] - [llength $common]}]
set larger [expr {max([dict size $estimate], [dict size $extracted])}]
set mismatch [expr {100.0 * ($larger - [llength $common]) / $larger}]
puts [format "endpoints: %d at global route, %d extracted, %d in both, %d and %d on one side only (%.2f%%)" \
  [dict size $estimate] [dict size $extracted] [llength $common] $estimate_only $extracted_only $mismatch]
if {$mismatch > $allowed_mismatch} {
  puts [format "FAIL endpoints: the two sets differ by %.2f%%, more than %.1f%%" $mismatch $allowed_mismatch]
  exit 1
}

# slack differences
# A positive difference means the global route estimate was optimistic.
set differences {}
set within 0
set by_kind {}
foreach name $common {
  lassign [dict get $estimate $name] kind estimate_slack
  set extracted_slack [lindex [dict get $extracted $name] 1]
  set difference [expr {$estimate_slack - $extracted_slack}]
  lappend differences [list $name $kind $estimate_slack $extracted_slack $difference [expr {abs($difference)}]]
  dict lappend by_kind $kind $difference
  if {abs($difference) <= $window_ps} {
    incr within
  }
}
set share [expr {100.0 * $within / [llength $common]}]

puts "kind      endpoints  within_25ps  median_ps  p05_ps  p95_ps"
foreach kind [lsort [dict keys $by_kind]] {
  set values [lsort -real [dict get $by_kind $kind]]
  set inside [llength [lmap value $values {expr {abs($value) <= $window_ps ? 1 : [continue]}}]]
  puts [format "%-9s %9d %11.1f%% %10.1f %7.1f %7.1f" $kind [llength $values] [expr {100.0 * $inside / [llength $values]}] \
    [percentile $values 0.5] [percentile $values 0.05] [percentile $values 0.95]]
}

puts "worst differences (ps)"
puts "  estimate  extracted  difference  endpoint"
foreach entry [lrange [lsort -real -decreasing -index 5 $differences] 0 9] {
  lassign $entry name kind estimate_slack extracted_slack difference
  puts [format "%10.1f %10.1f %11.1f  %s" $estimate_slack $extracted_slack $difference $name]
}

set verdict [expr {$share >= $required_share ? "PASS" : "FAIL"}]
puts [format "%s endpoint_slack: %.2f%% of %d endpoints within %.0f ps of their extracted slack, %.0f%% required" \
  $verdict $share [llength $common] $window_ps $required_share]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
