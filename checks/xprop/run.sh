#!/usr/bin/env bash
# Four-state reset check of cabac_top in Icarus: run.sh BUILD_FOLDER [FILE_LIST]
set -u

fail() {
  echo "xprop: $1"
  echo "CHECK xprop FAIL 0/0"
  exit 1
}

[ $# -ge 1 ] || fail "no build folder given"
build=$(mkdir -p "$1" && cd "$1" && pwd) || fail "cannot make build folder $1"
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root" || fail "cannot enter $root"
file_list=${2:-rtl/files.f}
run_limit=${XPROP_TIMEOUT:-300}

# Inputs and tools
for tool in iverilog vvp timeout; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
for file in "$file_list" checks/xprop/xprop_tb.sv checks/xprop/icg_model.sv; do
  [ -f "$file" ] || fail "missing $file"
done
shopt -s nullglob
memory_models=(models/*.sv)
[ ${#memory_models[@]} -gt 0 ] || fail "no memory models in models/"

# Compile
rm -f "$build/xprop.vvp" "$build/compile.log" "$build"/sim_*.log
iverilog -g2012 -o "$build/xprop.vvp" -s xprop_tb \
  checks/xprop/xprop_tb.sv checks/xprop/icg_model.sv -f "$file_list" "${memory_models[@]}" \
  > "$build/compile.log" 2>&1
compile_status=$?
grep -v "constant selects in always_. processes are not fully supported" "$build/compile.log" | head -n 40
[ $compile_status -eq 0 ] && [ -f "$build/xprop.vvp" ] || fail "compile failed with status $compile_status"

# Every compiler message must be one we know to be harmless. Constant
# selects: Icarus makes the process sensitive to the whole vector, which costs
# time and changes no value. Loop step: a note about synthesis that does not
# touch simulation.
unknown_messages=$(grep -v \
  -e "sorry: constant selects in always_\* processes are not fully supported" \
  -e "warning: A for statement step must be a simple binary +/- to be synthesized in an always_comb process\." \
  "$build/compile.log")
[ -z "$unknown_messages" ] || fail "compiler messages not on the accepted list: $(echo "$unknown_messages" | head -n 1)"

# Simulate both scenarios: reset from the ports alone, and reset nets held
# low until the trees are flushed
run_failures=0
for scenario in port held; do
  log=$build/sim_$scenario.log
  timeout "$run_limit" vvp -n "$build/xprop.vvp" +scenario=$scenario > "$log" 2>&1
  run_status=$?
  grep -v -e "^xprop: known " -e "^xprop: read " -e '[$]finish called at ' "$log"
  [ $run_status -ne 124 ] || fail "scenario $scenario timed out after $run_limit s"

  # Every line of the log must be one of the bench's own
  stray=$(grep -v -e "^xprop: " -e "^FATAL: checks/xprop/xprop_tb.sv:" \
    -e '^       Time: [0-9]*  Scope: xprop_tb' -e '^checks/xprop/xprop_tb.sv:[0-9]*: [$]finish called at ' \
    "$log")
  [ -z "$stray" ] || fail "unexpected simulator output in scenario $scenario: $(echo "$stray" | head -n 1)"

  verdict=$(grep "^xprop: scenario $scenario " "$log")
  [[ $verdict =~ ^xprop:\ scenario\ $scenario\ (PASS|FAIL)\ [0-9]+/[0-9]+$ ]] \
    || fail "no verdict in scenario $scenario"
  if [ "${BASH_REMATCH[1]}" != PASS ] || [ $run_status -ne 0 ]; then
    echo "xprop: scenario $scenario failed with exit status $run_status"
    run_failures=$((run_failures + 1))
  fi
done

# An output is known if no scenario saw it unknown
outputs=$(grep -ohE "^xprop: (known|UNKNOWN) output [^ ]+" "$build"/sim_port.log "$build"/sim_held.log \
  | awk '{print $4}' | sort -u | wc -l)
unknown=$(grep -ohE "^xprop: UNKNOWN output [^ ]+" "$build"/sim_port.log "$build"/sim_held.log \
  | awk '{print $4}' | sort -u | wc -l)
known=$((outputs - unknown))

if [ $run_failures -eq 0 ] && [ "$unknown" -eq 0 ] && [ "$outputs" -gt 0 ]; then
  echo "CHECK xprop PASS $known/$outputs"
  exit 0
fi
echo "CHECK xprop FAIL $known/$outputs"
exit 1
