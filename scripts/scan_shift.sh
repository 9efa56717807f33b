#!/bin/bash
# NETLIST names a netlist to simulate in place of the one written from ODB, against the chains
# traced in ODB.
set -u

build_dir=${BUILD_DIR:-build/gneiss_ctx}
odb=${ODB:-$build_dir/final.odb}
work_dir=${WORK_DIR:-$build_dir/checks/scan_shift}
netlist=${NETLIST:-}
flow_home=${FLOW_HOME:-/opt/orfs/flow}
stdcell=$flow_home/platforms/asap7/verilog/stdcell
bench=tb/scan_shift_tb.v

fail() {
  echo "FAIL $1: $2"
  echo "scan_shift: failed"
  exit 1
}

# tools and inputs
for tool in openroad iverilog vvp; do
  command -v $tool > /dev/null || fail tools "$tool not found"
done
[ -r "$odb" ] || fail inputs "missing $odb"
[ -r $bench ] || fail inputs "missing $bench"
[ -z "$netlist" ] || [ -r "$netlist" ] || fail inputs "missing $netlist"
groups=(AO_RVT_TT_201020 INVBUF_RVT_TT_201020 OA_RVT_TT_201020 SEQ_RVT_TT_220101 SIMPLE_RVT_TT_201020)
for group in "${groups[@]}"; do
  [ -r $stdcell/asap7sc7p5t_$group.v ] || fail inputs "missing $stdcell/asap7sc7p5t_$group.v"
done
[ -r $stdcell/empty.v ] || fail inputs "missing $stdcell/empty.v"
mkdir -p "$work_dir"
rm -f "$work_dir/chains.hex" "$work_dir/shift.vvp"
[ -n "$netlist" ] || rm -f "$work_dir/netlist.v"

# chains and netlist from the database
ODB=$odb WORK_DIR=$work_dir NETLIST=$netlist openroad -exit -no_splash -threads 4 scripts/scan_shift.tcl \
  > "$work_dir/trace.log" 2>&1
trace_status=$?
grep -E '^(PASS|FAIL) ' "$work_dir/trace.log"
[ -r "$work_dir/chains.hex" ] || fail trace "openroad stopped, see $work_dir/trace.log"
[ -n "$netlist" ] || netlist=$work_dir/netlist.v
[ -r "$netlist" ] || fail trace "no netlist written, see $work_dir/trace.log"

# cell models
# The kit has models of its R cells only. The L and SL cells have the same functions, so run-time
# copies are made under their names.
for flavour in L SL; do
  for group in "${groups[@]}"; do
    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" $stdcell/asap7sc7p5t_$group.v
  done
  sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" $stdcell/empty.v
done > "$work_dir/cells.v"

# simulation
iverilog -g2012 -o "$work_dir/shift.vvp" -s scan_shift_tb $bench "$netlist" "$work_dir/cells.v" models/*.v \
  > "$work_dir/compile.log" 2>&1 || fail compile "iverilog stopped, see $work_dir/compile.log"
vvp -n "$work_dir/shift.vvp" +chains="$work_dir/chains.hex" > "$work_dir/sim.log" 2>&1 \
  || fail simulation "vvp stopped, see $work_dir/sim.log"
grep -E '^(PASS|FAIL) ' "$work_dir/sim.log"
grep -q '^scan_shift_tb: 0 failed$' "$work_dir/sim.log" || fail simulation "see $work_dir/sim.log"
[ $trace_status = 0 ] || fail trace "see $work_dir/trace.log"
echo "scan_shift: passed"
