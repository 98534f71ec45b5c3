#!/usr/bin/env bash
set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
build=$root/build/own_checks/scan
levels="iotlb_port bagot_iotlb"
self_test=0
declare -A databases=()

usage() {
  echo "usage: $0 [--self-test] [--level iotlb_port|bagot_iotlb] [--odb LEVEL=DATABASE]... [--out FOLDER]" >&2
  exit 2
}

while [ $# -gt 0 ]; do
  case $1 in
    --self-test) self_test=1; shift ;;
    --level) levels=${2:-}; [ "$levels" = iotlb_port ] || [ "$levels" = bagot_iotlb ] || usage; shift 2 ;;
    --odb) [[ ${2:-} == *=* ]] || usage; databases[${2%%=*}]=${2#*=}; shift 2 ;;
    --out) build=${2:-}; [ -n "$build" ] || usage; shift 2 ;;
    *) usage ;;
  esac
done

passed=0
failed=0

fail() {
  echo "scan_flush: $*"
  failed=$((failed + 1))
}

finish() {
  echo "scan_flush: $passed passed, $failed failed"
  [ $failed -eq 0 ] && [ $passed -gt 0 ]
  exit
}

# TOOLS AND KIT FILES
for tool in openroad iverilog vvp python3 timeout; do
  command -v $tool > /dev/null || { fail "$tool is not on PATH"; finish; }
done
[ -n "${FLOW_HOME:-}" ] || { fail "FLOW_HOME is not set"; finish; }
stdcells=$FLOW_HOME/platforms/asap7/verilog/stdcell
kit_files=("$stdcells"/asap7sc7p5t_*.v "$stdcells/empty.v")
for file in "${kit_files[@]}"; do
  [ -f "$file" ] || { fail "missing kit model $file"; finish; }
done
models=("$root/tests/models/fakeram_256x64.v" "$root/tests/models/fakeram_256x128.v")
kit_arguments=()
for file in "${kit_files[@]}"; do kit_arguments+=(--kit "$file"); done
for file in "${models[@]}"; do kit_arguments+=(--model "$file"); done

# STITCHED NETLISTS
# The database named by --odb, or else the newer of 6_final and 3_place, is written out as
# Verilog. Chains are stitched after global placement, so earlier stages have none.
netlist_of() {
  local level=$1 results=$root/build/$1/results/asap7/$1/base odb="" stage
  if [ -n "${databases[$level]:-}" ]; then
    odb=${databases[$level]}
    [ -f "$odb" ] || return 1
  fi
  for stage in 6_final 3_place; do
    [ -z "${databases[$level]:-}" ] || break
    if [ -f "$results/$stage.odb" ] && { [ -z "$odb" ] || [ "$results/$stage.odb" -nt "$odb" ]; }; then
      odb=$results/$stage.odb
    fi
  done
  [ -n "$odb" ] || return 1
  stage=$(basename "$odb" .odb)
  mkdir -p "$build/$level"
  rm -f "$build/$level/$stage.v"
  openroad -no_init -exit <(echo "read_db $odb; write_verilog $build/$level/$stage.v") \
    > "$build/$level/write_verilog.log" 2>&1 || return 1
  [ -s "$build/$level/$stage.v" ] || return 1
  echo "$build/$level/$stage.v"
}

# FLUSH
# Arguments: name, top module, run folder, then prepare options and netlists.
flush() {
  local name=$1 top=$2 run=$3 problems summary
  shift 3
  rm -rf "$run"
  mkdir -p "$run"
  python3 "$root/scripts/scan_chains.py" prepare --top "$top" --build "$run" "${kit_arguments[@]}" "$@" \
    > "$run/prepare.log" 2>&1
  grep -v "^problems:" "$run/prepare.log" | sed "s/^/  $name: /"
  problems=$(sed -n 's/^problems: //p' "$run/prepare.log")
  if [ -z "$problems" ]; then
    fail "$name: the chains could not be traced, see $run/prepare.log"
    return
  fi
  failed=$((failed + problems))

  if ! iverilog -g2012 -o "$run/flush.vvp" -s scan_flush_tb "$run/scan_flush_tb.sv" "$run/cell_wrappers.v" \
       $(cat "$run/sim_files.txt") "${models[@]}" "${kit_files[@]}" > "$run/compile.log" 2>&1; then
    grep -v "sorry: ifnone" "$run/compile.log" | head -10
    fail "$name: iverilog compile failed, see $run/compile.log"
    return
  fi
  (cd "$run" && timeout 1200 vvp -n flush.vvp > sim.log 2>&1)
  python3 "$root/scripts/scan_chains.py" compare --build "$run" --log "$run/sim.log" > "$run/compare.log" 2>&1
  grep -v "^PASS" "$run/compare.log" | grep -v "^chains:" | sed "s/^/  $name: /"
  summary=$(grep -E "^chains: [0-9]+ passed, [0-9]+ failed$" "$run/compare.log")
  if [ -z "$summary" ]; then
    fail "$name: the comparison ended without its summary, see $run/compare.log"
    return
  fi
  set -- $summary
  passed=$((passed + $2))
  failed=$((failed + $4))
  echo "  $name: $2 chains flushed, $4 wrong"
}

# SELF-TEST
# A copy of a level's netlist with one link of one of its own chains opened must fail twice: its
# own trace stops at the open link, and a flush that expects the intact chains sees a wrong
# scan_out. The top is cut in one of its own chains, with the partition's netlist beside it.
if [ $self_test -eq 1 ]; then
  results=()
  for level in $levels; do
    intact=$(netlist_of "$level") || { fail "no stitched $level netlist to cut"; finish; }
    others=()
    if [ "$level" = bagot_iotlb ]; then
      partition=$(netlist_of iotlb_port) || { fail "no iotlb_port netlist beside the top"; finish; }
      others=(--netlist "$partition")
    fi
    test_build=$build/self_test/$level
    failed=0
    passed=0
    flush "$level intact" "$level" "$test_build/intact" --netlist "$intact" "${others[@]}"
    intact_failed=$failed
    cut=$test_build/cut_link.v
    rm -f "$cut"
    python3 "$root/scripts/scan_chains.py" cut --top "$level" --netlist "$intact" "${kit_arguments[@]}" \
      --chains "$test_build/intact/chains.json" --output "$cut" 2>&1 | sed 's/^/  /'
    [ -s "$cut" ] || { fail "the link could not be cut in $level"; finish; }

    failed=0
    passed=0
    flush "$level cut, own trace" "$level" "$test_build/cut" --netlist "$cut" "${others[@]}"
    trace_failed=$failed
    failed=0
    passed=0
    flush "$level cut, intact chains" "$level" "$test_build/cut_flush" --netlist "$cut" "${others[@]}" \
      --chains-from "$test_build/intact/chains.json"
    flush_failed=$failed
    results+=("$level $intact_failed $trace_failed $flush_failed")
  done

  passed=0
  failed=0
  for result in "${results[@]}"; do
    set -- $result
    if [ "$2" -eq 0 ]; then passed=$((passed + 1)); else fail "$1: the intact netlist did not pass"; fi
    if [ "$3" -gt 0 ]; then passed=$((passed + 1)); else fail "$1: the trace did not see the open link"; fi
    if [ "$4" -gt 0 ]; then passed=$((passed + 1)); else fail "$1: the flush did not see the open link"; fi
  done
  echo "self-test: $passed passed, $failed failed"
  [ $failed -eq 0 ]
  exit
fi

# LEVELS
partition=""
for level in $levels; do
  echo "$level:"
  netlist=$(netlist_of "$level") || { fail "$level: no stitched netlist (3_place.odb or 6_final.odb)"; continue; }
  echo "  netlist $(basename "$netlist" .v)"
  if [ "$level" = iotlb_port ]; then
    partition=$netlist
    flush "$level" iotlb_port "$build/$level/run" --netlist "$netlist"
  else
    [ -n "$partition" ] || partition=$(netlist_of iotlb_port) || { fail "$level: no iotlb_port netlist"; continue; }
    flush "$level" bagot_iotlb "$build/$level/run" --netlist "$netlist" --netlist "$partition"
  fi
done
finish
