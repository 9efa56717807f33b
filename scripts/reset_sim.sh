#!/bin/bash
# A file given as an argument takes the place of the RTL or model file of the same name.
set -u

build_dir=${BUILD_DIR:-build/gneiss_ctx}
work_dir=${WORK_DIR:-$build_dir/checks/reset_sim}
bench=tb/reset_four_state_tb.v

fail() {
  echo "FAIL $1: $2"
  echo "reset_sim: failed"
  exit 1
}

# tools and sources
for tool in iverilog vvp; do
  command -v $tool > /dev/null || fail tools "$tool not found"
done
version=$(iverilog -V 2>&1 | head -n 1)
[[ $version == "Icarus Verilog version 13."* ]] || fail tools "Icarus 13 wanted, found: $version"

[ -r $bench ] || fail inputs "missing $bench"
sources=()
for file in rtl/*.v models/*.v; do
  [ -r "$file" ] || fail inputs "no RTL under rtl/ or no models under models/"
  sources+=("$file")
done
for replacement in "$@"; do
  [ -r "$replacement" ] || fail inputs "missing $replacement"
  found=0
  for index in "${!sources[@]}"; do
    if [ "$(basename "${sources[$index]}")" = "$(basename "$replacement")" ]; then
      sources[$index]=$replacement
      found=1
    fi
  done
  [ $found = 1 ] || fail inputs "$replacement replaces no file of rtl/ or models/"
  echo "reset_sim: $replacement replaces the file of its name"
done

# compile and run
mkdir -p "$work_dir"
iverilog -g2012 -Wall -o "$work_dir/reset.vvp" -s reset_four_state_tb $bench "${sources[@]}" > "$work_dir/compile.log" 2>&1 \
  || fail compile "iverilog stopped, see $work_dir/compile.log"
vvp -n "$work_dir/reset.vvp" > "$work_dir/sim.log" 2>&1 || fail simulation "vvp stopped, see $work_dir/sim.log"

grep -E '^(PASS|FAIL) ' "$work_dir/sim.log"
grep -q '^reset_four_state_tb: 0 failed$' "$work_dir/sim.log" || fail simulation "see $work_dir/sim.log"
echo "reset_sim: passed"
