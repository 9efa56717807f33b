#!/bin/bash
set -u

work_dir=${WORK_DIR:-$(mktemp -d "${TMPDIR:-/tmp}/mutant_equivalence.XXXXXX")}
proof_timeout=${PROOF_TIMEOUT:-900}
cases=tests/cases/mutant_equivalence
start_time=$SECONDS
status=0

fail() {
  echo "FAIL $1: $2"
  echo "mutant_equivalence: failed"
  exit 1
}

# --bad runs only park_access stuck at 1, which must be found not equivalent,
# in ctx_config alone and at the ring ports
mode=survivors
case ${1:-} in
  "") ;;
  --bad) mode=bad ;;
  *) fail inputs "unknown option $1" ;;
esac

# tools and inputs
for tool in yosys sby yosys-smtbmc yices-smt2 iverilog vvp timeout; do
  command -v $tool > /dev/null || fail tools "$tool not found"
done
yosys -q -p 'help read_slang' > /dev/null 2>&1 || fail tools "yosys has no read_slang"

for file in rtl/ctx_config.v rtl/ctx_sync.v rtl/ctx_reset_sync.v rtl/ctx_ring_node.v rtl/ctx_rf_bank.v \
  tb/ctx_config_tb.v $cases/ctx_rf_macro_cut.sv $cases/ctx_config_pair.sv $cases/ctx_config_pair.sby \
  $cases/ctx_config_ring_pair.sv $cases/ctx_config_ring_pair.sby $cases/ctx_rf_bank_pair.sv $cases/ctx_rf_bank_pair.sby; do
  [ -r $file ] || fail inputs "missing $file"
done
mkdir -p "$work_dir" || fail inputs "cannot make $work_dir"

# pair copies and a plain mutant for simulation
# The sed expression must change its own line and nothing else, so a moved
# line is caught here and never proved as a different mutant.
make_copies() {
  local dir=$1 source=$2 line=$3 expression=$4
  local module
  module=$(basename "$source" .v)

  sed "$expression" "$source" > "$dir/mutant_plain.v"
  [ "$(diff "$source" "$dir/mutant_plain.v" | head -n 1)" = "${line}c${line}" ] || return 1
  [ "$(diff "$source" "$dir/mutant_plain.v" | grep -c '^[<>]')" = 2 ] || return 1

  sed "s/^module $module\b/module ${module}_original/" "$source" > "$dir/original.v"
  sed "s/^module $module\b/module ${module}_mutant/" "$dir/mutant_plain.v" > "$dir/mutant.v"
}

# one sby task, result in task_status
run_task() {
  local dir=$1 task=$2
  (cd "$dir" && timeout "$proof_timeout" sby -f pair.sby "$task") > "$dir/$task.log" 2>&1
  case $? in
    0) task_status=PASS ;;
    2) task_status=FAIL ;;
    4) task_status=UNKNOWN ;;
    124) task_status="TIMEOUT after $proof_timeout s" ;;
    *) task_status=ERROR ;;
  esac
  grep -E 'summary: (engine_|successful|counterexample|  failed)|DONE' "$dir/$task.log" | sed 's/^SBY [0-9:]* /  /'
}

has_task() {
  grep -qx "$2" "$1/pair.sby"
}

# The killing bench must pass on the RTL and fail on the mutant.
run_bench() {
  local dir=$1 source=$2 bench=$3
  shift 3
  local top name
  top=$(basename "$bench" .v)
  for name in original mutant; do
    local design=$source
    [ $name = mutant ] && design=$dir/mutant_plain.v
    iverilog -g2012 -o "$dir/bench_$name.vvp" -s "$top" "$bench" "$design" "$@" > "$dir/bench_$name.compile.log" 2>&1 \
      || return 1
    timeout 300 vvp -n "$dir/bench_$name.vvp" > "$dir/bench_$name.log" 2>&1 || return 1
  done
  grep -q "^$top: 0 failed$" "$dir/bench_original.log" || return 1
  grep -q "^$top: [1-9][0-9]* failed$" "$dir/bench_mutant.log" || return 1
  grep '^FAIL ' "$dir/bench_mutant.log" | sed 's/^/  mutant: /'
}

# verdict of one mutant
prove_mutant() {
  local name=$1 source=$2 line=$3 expression=$4 label=$5
  shift 5
  local module dir
  module=$(basename "$source" .v)
  dir=$work_dir/$name
  rm -rf "$dir"
  mkdir -p "$dir"

  if ! make_copies "$dir" "$source" "$line" "$expression"; then
    verdict="UNDECIDED (the mutation does not apply to line $line of $source)"
    echo "$label: $verdict"
    return
  fi
  cp "$cases/${module}_pair.sby" "$dir/pair.sby"
  cp "$cases/${module}_pair.sv" "$@" "$dir/"

  echo "$label: k-induction"
  run_task "$dir" prove
  verdict="UNDECIDED (prove $task_status)"
  if [ "$task_status" = PASS ]; then
    verdict="PROVED EQUIVALENT"
  elif has_task "$dir" bmc && [[ $task_status == FAIL || $task_status == UNKNOWN ]]; then
    echo "$label: bounded search at the outputs"
    run_task "$dir" bmc
    if [ "$task_status" = FAIL ] && grep -q 'failed assertion .*_match ' "$dir/bmc.log"; then
      verdict="NOT EQUIVALENT (counterexample)"
    elif [ "$task_status" = PASS ]; then
      verdict="UNDECIDED (induction open, no counterexample in the bounded search)"
    else
      verdict="UNDECIDED (bmc $task_status)"
    fi
  fi
  echo "$label: $verdict"
}

# The configuration copies again, each behind its own ring node, compared at
# the ring ports.
make_ring_pair() {
  local dir=$1
  mkdir -p "$dir/ring" || return 1
  cp "$dir/original.v" "$dir/mutant.v" rtl/ctx_sync.v rtl/ctx_reset_sync.v rtl/ctx_ring_node.v \
    $cases/ctx_config_ring_pair.sv "$dir/ring/" || return 1
  cp $cases/ctx_config_ring_pair.sby "$dir/ring/pair.sby"
}

# A mutant that is not equivalent must be killed by its bench.
judge_survivor() {
  local name=$1 source=$2 label=$3 bench=${4:-}
  shift 3
  [ $# -gt 0 ] && shift
  local dir=$work_dir/$name
  case $verdict in
    "PROVED EQUIVALENT") ;;
    "NOT EQUIVALENT"*)
      if [ -z "$bench" ]; then
        echo "$label: no bench kills the mutant"
        status=1
      elif run_bench "$dir" "$source" "$bench" "$@"; then
        echo "$label: killed by $bench, which passes on the RTL"
      else
        echo "$label: $bench does not both pass on the RTL and fail on the mutant, see $dir/bench_*.log"
        status=1
      fi
      ;;
    *) status=1 ;;
  esac
}

if [ "$mode" = survivors ]; then
  label="rtl/ctx_config.v:123 park_access stuck at 0"
  prove_mutant config_park_access_low rtl/ctx_config.v 123 \
    "123s/accepted && !park_access/accepted \&\& !1'b0/" "$label" rtl/ctx_sync.v
  judge_survivor config_park_access_low rtl/ctx_config.v "$label" tb/ctx_config_tb.v rtl/ctx_sync.v

  # The same pair with the response compared only while the acknowledge is
  # high. It shows where the difference can be seen and leaves the verdict as it is.
  dir=$work_dir/config_park_access_low
  if [ -r "$dir/pair.sby" ]; then
    echo "$label, response under the acknowledge: k-induction"
    run_task "$dir" acknowledged
    if [ "$task_status" = PASS ]; then
      echo "$label, response under the acknowledge: PROVED EQUIVALENT"
    else
      echo "$label, response under the acknowledge: UNDECIDED ($task_status)"
      status=1
    fi
  fi

  # The proof at the ports holds only with the clock bound of its pair, so the
  # run without it is reported and does not change the status.
  if [ -r "$dir/pair.sby" ]; then
    if ! make_ring_pair "$dir"; then
      echo "$label, at the ring ports: UNDECIDED (cannot copy the ring pair)"
      status=1
    else
      echo "$label, at the ring ports: proof"
      run_task "$dir/ring" prove
      if [ "$task_status" = PASS ]; then
        echo "$label, at the ring ports: PROVED EQUIVALENT"
      else
        echo "$label, at the ring ports: UNDECIDED ($task_status)"
        status=1
      fi

      echo "$label, at the ring ports: witness of a PC read answered after the copies differ"
      run_task "$dir/ring" witness
      if [ "$task_status" = FAIL ] && grep -q 'failed assertion .*park_read_answered' "$dir/ring/witness.log"; then
        echo "$label, at the ring ports: witness reached"
      else
        echo "$label, at the ring ports: witness not reached ($task_status), so the proof may be vacuous"
        status=1
      fi

      echo "$label, at the ring ports without the clock bound: proof"
      run_task "$dir/ring" any_ratio
      if [ "$task_status" = FAIL ] && grep -q 'failed assertion .*_match ' "$dir/ring/any_ratio.log"; then
        echo "$label, at the ring ports without the clock bound: NOT EQUIVALENT (counterexample)"
      elif [ "$task_status" = PASS ]; then
        echo "$label, at the ring ports without the clock bound: PROVED EQUIVALENT"
      else
        echo "$label, at the ring ports without the clock bound: UNDECIDED ($task_status)"
        status=1
      fi
    fi
  fi

  # The condition of the age-bit update is on line 62, the assignment on 63.
  label="rtl/ctx_rf_bank.v:63 ret_valid stuck at 1"
  prove_mutant rf_bank_newer_always rtl/ctx_rf_bank.v 62 \
    "62s/if (ret_valid)/if (1'b1)/" "$label" $cases/ctx_rf_macro_cut.sv
  judge_survivor rf_bank_newer_always rtl/ctx_rf_bank.v "$label"
else
  prove_mutant config_park_access_high rtl/ctx_config.v 123 \
    "123s/accepted && !park_access/accepted \&\& !1'b1/" "rtl/ctx_config.v:123 park_access stuck at 1" rtl/ctx_sync.v
  [[ $verdict == "NOT EQUIVALENT"* ]] || status=1

  label="rtl/ctx_config.v:123 park_access stuck at 1, at the ring ports"
  dir=$work_dir/config_park_access_high
  if [ -r "$dir/pair.sby" ] && make_ring_pair "$dir"; then
    echo "$label: bounded search"
    run_task "$dir/ring" bmc
    if [ "$task_status" = FAIL ] && grep -q 'failed assertion .*_match ' "$dir/ring/bmc.log"; then
      echo "$label: NOT EQUIVALENT (counterexample)"
    else
      echo "$label: UNDECIDED (bmc $task_status)"
      status=1
    fi
  else
    echo "$label: UNDECIDED (no copies)"
    status=1
  fi
fi

echo "mutant_equivalence: logs and traces in $work_dir"
if [ $status = 0 ]; then
  echo "mutant_equivalence: passed in $((SECONDS - start_time)) s"
else
  echo "mutant_equivalence: failed in $((SECONDS - start_time)) s"
fi
exit $status
