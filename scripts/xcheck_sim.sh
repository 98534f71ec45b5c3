#!/usr/bin/env bash
set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
build=$root/build/own_checks/xcheck
inject=""

case "${1:-}" in
  "") ;;
  --inject) inject=${2:?--inject needs an output name}; build=$build/inject_$inject ;;
  --self-test) ;;
  *) echo "usage: $0 [--self-test | --inject SIGNAL]" >&2; exit 2 ;;
esac

fail() {
  echo "xcheck: $*" >&2
  echo "xcheck: 0 passed, 1 failed"
  exit 1
}

# SELF-TEST
# A netlist copy with one control output left undriven must make the check fail and name it.
if [ "${1:-}" = "--self-test" ]; then
  signal=inv_done_valid
  log=$build/self_test.log
  mkdir -p "$build"
  "$0" --inject $signal > "$log" 2>&1
  status=$?
  if [ $status -ne 0 ] && grep -q "^  FAIL $signal " "$log" && grep -q "^xcheck: [0-9]* passed, [1-9][0-9]* failed$" "$log"; then
    grep "^  FAIL $signal \|^reset pulse\|^xcheck: [0-9]* passed" "$log" | sed 's/^/  /'
    echo "self-test: the check failed on an undriven $signal (exit $status)"
    echo "self-test: 1 passed, 0 failed"
    exit 0
  fi
  tail -20 "$log" | sed 's/^/  /'
  echo "self-test: the check did not fail on an undriven $signal (exit $status), see $log"
  echo "self-test: 0 passed, 1 failed"
  exit 1
fi

# TOOLS AND KIT FILES
for tool in yosys iverilog vvp python3 timeout; do
  command -v $tool > /dev/null || fail "$tool is not on PATH"
done
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
library=$FLOW_HOME/platforms/asap7/lib/NLDM
cell_models=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
for file in "$library/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib" "$library/fakeram_256x64.lib" \
            "$library/fakeram_256x128.lib" "$cell_models"; do
  [ -f "$file" ] || fail "missing kit file $file"
done

mkdir -p "$build"
cd "$root" || fail "no repository at $root"
sources=$(python3 -c 'import json; print(" ".join(json.load(open("designs/bagot_iotlb.json"))["files"]))') \
  || fail "cannot read the file list of designs/bagot_iotlb.json"

# RTL NETLIST
# Icarus 13 rejects the RTL itself: variable indexes into packed arrays inside always_comb loops
# (iotlb_bank, iotlb_xbar, iotlb_fill, iotlb_scoreboard) give "Array index expressions must be
# constant here". Yosys elaborates the RTL with slang instead and writes it back as a flat
# word-level netlist. Case statements and memories are expanded into multiplexers, so an unknown
# select gives X wherever the choices differ, where the RTL's own if and case would quietly take
# one branch.
netlist=$build/bagot_iotlb_rtl.v
unset_output=""
[ -n "$inject" ] && unset_output="connect -unset $inject;"
yosys -q -l "$build/yosys.log" -p "
  read_liberty -lib $library/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib
  read_liberty -lib $library/fakeram_256x64.lib $library/fakeram_256x128.lib
  read_slang --top bagot_iotlb $sources
  hierarchy -top bagot_iotlb
  proc
  memory
  pmuxtree
  bmuxmap
  demuxmap
  bwmuxmap
  $unset_output
  write_verilog -noattr $build/netlist.v
" || fail "yosys could not elaborate the RTL, see $build/yosys.log"
{ echo '`timescale 1ns/1ps'; cat "$build/netlist.v"; } > "$netlist"

# COMPILE
iverilog -g2012 -o "$build/xcheck.vvp" -s bagot_iotlb_xcheck_tb \
  rtl/iotlb_pkg.sv tests/xcheck/bagot_iotlb_xcheck_tb.sv "$netlist" \
  tests/models/fakeram_256x64.v tests/models/fakeram_256x128.v "$cell_models" \
  > "$build/compile.log" 2>&1 || { grep -v "sorry: ifnone" "$build/compile.log" | head -20 >&2; fail "iverilog compile failed"; }

# RUNS
# The first run holds every reset for the 4 cycles that the specification allows, the second for 32.
passed=0
failed=0
for cycles in 4 32; do
  log=$build/run_reset_$cycles.log
  timeout 600 vvp -n "$build/xcheck.vvp" +reset_cycles=$cycles > "$log" 2>&1
  status=$?
  summary=$(grep -E "^xcheck: [0-9]+ passed, [0-9]+ failed$" "$log" | tail -1)
  if [ $status -ne 0 ] || [ -z "$summary" ]; then
    tail -5 "$log" >&2
    fail "the run with $cycles-cycle resets ended without its summary (exit $status), see $log"
  fi
  echo "reset pulse of $cycles cycles:"
  grep -E "^(FAIL|xcheck:)" "$log" | grep -v "passed, " | sed 's/^/  /'
  run_passed=$(echo "$summary" | sed -E 's/xcheck: ([0-9]+) passed.*/\1/')
  run_failed=$(echo "$summary" | sed -E 's/.* ([0-9]+) failed/\1/')
  echo "  $run_passed passed, $run_failed failed"
  passed=$((passed + run_passed))
  failed=$((failed + run_failed))
done

echo "xcheck: $passed passed, $failed failed"
[ $failed -eq 0 ]
