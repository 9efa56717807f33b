set build_dir [expr {[info exists env(BUILD_DIR)] ? $env(BUILD_DIR) : "build/gneiss_ctx"}]
set odb [expr {[info exists env(ODB)] ? $env(ODB) : "$build_dir/final.odb"}]
set limit 35.0

set failures 0
proc report {item passed detail} {
  global failures
  if {$passed} {
    puts "PASS $item: $detail"
  } else {
    puts "FAIL $item: $detail"
    incr failures
  }
}

if {![file readable $odb]} {
  report inputs 0 "missing $odb"
  exit 1
}
report inputs 1 $odb
read_db $odb
set block [ord::get_db_block]

# count by flavour
# Taps, fillers and decaps carry no logic and are left out of the share, so that fill cannot
# dilute it. Their flavour is still checked.
set counts {slvt 0 lvt 0 other 0 physical 0}
set others {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set name [$master getName]
  if {[string match *_ASAP7_75t_SL $name]} {
    set flavour slvt
  } elseif {[string match *_ASAP7_75t_L $name]} {
    set flavour lvt
  } else {
    set flavour other
    dict incr others $name
  }
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    dict incr counts physical
    if {$flavour ne "other"} {
      continue
    }
  }
  dict incr counts $flavour
}

set logic [expr {[dict get $counts slvt] + [dict get $counts lvt] + [dict get $counts other]}]
set slvt [dict get $counts slvt]
set share [expr {$logic ? 100.0 * $slvt / $logic : 0.0}]
report slvt_share [expr {$logic > 0 && $share <= $limit}] \
  [format "%d SLVT of %d cells, %.1f%%, limit %.0f%%" $slvt $logic $share $limit]
report lvt_count [expr {$logic > 0}] "[dict get $counts lvt] LVT cells, [dict get $counts physical] taps, fillers and decaps left out"
report other_flavours [expr {[dict size $others] == 0}] \
  [expr {[dict size $others] ? "[dict get $counts other] cells, [join [lrange [dict keys $others] 0 4] {, }]" : "none"}]

puts "vt_share: $failures failed"
exit [expr {$failures ? 1 : 0}]
