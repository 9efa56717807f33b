set flow_home [expr {[info exists env(FLOW_HOME)] ? $env(FLOW_HOME) : "/opt/orfs/flow"}]
set rules [expr {[info exists env(RCX_RULES)] ? $env(RCX_RULES) : "$flow_home/platforms/asap7/rcx_patterns.rules"}]
set odb $env(ODB)
set spef $env(SPEF_OUT)

foreach path [list $odb $rules] {
  if {![file readable $path]} {
    puts "FAIL inputs: missing $path"
    exit 1
  }
}

# The database is only read. Extraction drops the router's patches, so it is never written back.
read_db $odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
write_spef $spef
