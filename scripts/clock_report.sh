#!/usr/bin/env bash
# Usage: scripts/clock_report.sh [--self-test]
set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
out=${CLOCK_OUT:-$root/build/own_checks/clock_report}
top_results=${TOP_RESULTS:-$root/build/bagot_iotlb/results/asap7/bagot_iotlb/base}
port_results=${PORT_RESULTS:-$root/build/iotlb_port/results/asap7/iotlb_port/base}
sdc=${CLOCK_SDC:-$root/constraints/bagot_iotlb/func.sdc}
corners=${CLOCK_CORNERS:-slow fast}
self_test=0

case "${1:-}" in
  "") ;;
  --self-test) self_test=1 ;;
  *) echo "usage: $0 [--self-test]" >&2; exit 2 ;;
esac

# INPUTS
# The design is read as for flat timing, in the functional mode, where every clock has its own tree.
export FLAT_TOP=${FLAT_TOP:-bagot_iotlb}
export FLAT_TOP_NETLIST=${FLAT_TOP_NETLIST:-$top_results/6_final.v}
export FLAT_TOP_SPEF=${FLAT_TOP_SPEF:-$top_results/6_final.spef}
export FLAT_BLOCK=${FLAT_BLOCK-iotlb_port}
export FLAT_BLOCK_NETLIST=${FLAT_BLOCK_NETLIST:-$port_results/6_final.v}
export FLAT_BLOCK_SPEF=${FLAT_BLOCK_SPEF:-$port_results/6_final.spef}
export FLAT_BLOCK_INSTANCES=${FLAT_BLOCK_INSTANCES:-u_port0 u_port1 u_port2 u_port3}
export CLOCK_SRAMS=${CLOCK_SRAMS:-16}

failed=0
fail() {
  echo "clock_report: $*"
  failed=$((failed + 1))
}

for tool in sta tclsh timeout; do
  command -v $tool > /dev/null || { echo "clock_report: $tool is not on PATH"; exit 1; }
done
[ -n "${FLOW_HOME:-}" ] || { echo "clock_report: FLOW_HOME is not set"; exit 1; }
inputs=("$FLAT_TOP_NETLIST" "$FLAT_TOP_SPEF" "$sdc")
[ -n "$FLAT_BLOCK" ] && inputs+=("$FLAT_BLOCK_NETLIST" "$FLAT_BLOCK_SPEF")
for file in "${inputs[@]}"; do
  [ -f "$file" ] || fail "missing $file"
done
[ $failed -eq 0 ] || exit 1
mkdir -p "$out"

# SESSION
session() {
  local corner=$1 log=$2 status
  (cd "$root" && FLAT_MODE=func FLAT_CORNER=$corner FLAT_SDC=$sdc \
     timeout ${CLOCK_TIMEOUT:-3600} sta -no_init -no_splash -exit "$root/scripts/clock_report.tcl") > "$log" 2>&1
  status=$?
  grep -E "^FAIL" "$log" | sed "s/^/  $corner: /"
  if grep -q -E "^(Error|\[ERROR)" "$log"; then
    echo "  $corner: $(grep -m1 -E "^(Error|\[ERROR)" "$log")"
    return 1
  fi
  [ $status -eq 0 ] && grep -q "^func $corner: every target met$" "$log"
}

# SELF-TEST
# Each clock_report case in tests/cases/checks changes one input, and the session at SS must
# fail with the listed message.
if [ $self_test -eq 1 ]; then
  cases=$root/tests/cases/checks
  passed=0
  while IFS=$'\t' read -r name check mode message; do
    [[ -z $name || $name == \#* || $check != clock_report ]] && continue
    work=$out/self_test/$name
    rm -rf "$work"
    mkdir -p "$work"
    if ! changed=$(printf 'set work {%s}\nsource {%s}\nforeach name [lsort [array names env FLAT_*]] { puts "$name=$env($name)" }\n' \
                     "$work" "$cases/$name.tcl" | tclsh 2> "$work/build.log"); then
      fail "$name: the bad input could not be built (see $work/build.log)"
      continue
    fi
    if (while IFS= read -r line; do export "${line?}"; done <<< "$changed"
        session slow "$work/session.log") > /dev/null; then
      fail "$name: a session passed a bad input"
    elif ! grep -q -F -- "$message" "$work/session.log"; then
      fail "$name: the session failed without '$message' (see $work/session.log)"
    else
      echo "seen to fail: $name: $(grep -m1 -F -- "$message" "$work/session.log")"
      passed=$((passed + 1))
    fi
  done < "$cases/cases.tsv"
  [ $passed -gt 0 ] || fail "no clock_report case in $cases/cases.tsv"
  echo "self-test: $passed passed, $failed failed"
  [ $failed -eq 0 ]
  exit
fi

# CORNERS
for corner in $corners; do
  log=$out/$corner.log
  if session "$corner" "$log"; then
    echo "$corner: every target met"
  else
    fail "$corner: failed, see $log"
  fi
done

# SUMMARY
summary=$out/summary.txt
for corner in $corners; do
  grep -E "^func $corner:  *(clock|clk_[a-z0-9]*) " "$out/$corner.log"
done | sed 's/^func //' > "$summary"
cat "$summary"

if [ $failed -gt 0 ]; then
  echo "clock_report: $failed corners failed"
  exit 1
fi
echo "clock_report: every clock target met at every corner"
