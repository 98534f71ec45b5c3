#!/usr/bin/env bash
# Usage: scripts/flat_timing.sh [--self-test]
set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
out=${FLAT_OUT:-$root/build/own_checks/flat_timing}
top_results=${TOP_RESULTS:-$root/build/bagot_iotlb/results/asap7/bagot_iotlb/base}
port_results=${PORT_RESULTS:-$root/build/iotlb_port/results/asap7/iotlb_port/base}
sdc_dir=${FLAT_SDC_DIR:-$root/constraints/bagot_iotlb}
modes=${FLAT_MODES:-func shift capture}
corners=${FLAT_CORNERS:-slow fast}
self_test=0

case "${1:-}" in
  "") ;;
  --self-test) self_test=1 ;;
  *) echo "usage: $0 [--self-test]" >&2; exit 2 ;;
esac

# INPUTS
# The routed netlists and parasitics of both levels. The variables can point elsewhere, and an
# empty FLAT_BLOCK times the top alone.
export FLAT_TOP=${FLAT_TOP:-bagot_iotlb}
export FLAT_TOP_NETLIST=${FLAT_TOP_NETLIST:-$top_results/6_final.v}
export FLAT_TOP_SPEF=${FLAT_TOP_SPEF:-$top_results/6_final.spef}
export FLAT_BLOCK=${FLAT_BLOCK-iotlb_port}
export FLAT_BLOCK_NETLIST=${FLAT_BLOCK_NETLIST:-$port_results/6_final.v}
export FLAT_BLOCK_SPEF=${FLAT_BLOCK_SPEF:-$port_results/6_final.spef}
export FLAT_BLOCK_INSTANCES=${FLAT_BLOCK_INSTANCES:-u_port0 u_port1 u_port2 u_port3}

failed=0
fail() {
  echo "flat_timing: $*"
  failed=$((failed + 1))
}

for tool in sta tclsh timeout; do
  command -v $tool > /dev/null || { echo "flat_timing: $tool is not on PATH"; exit 1; }
done
[ -n "${FLOW_HOME:-}" ] || { echo "flat_timing: FLOW_HOME is not set"; exit 1; }
inputs=("$FLAT_TOP_NETLIST" "$FLAT_TOP_SPEF")
[ -n "$FLAT_BLOCK" ] && inputs+=("$FLAT_BLOCK_NETLIST" "$FLAT_BLOCK_SPEF")
# A mode may have flat constraints of its own, which add the partitions' internal exceptions.
mode_sdc() {
  local dir=${FLAT_SDC_DIR:-$sdc_dir}
  if [ -f "$dir/flat_$1.sdc" ]; then echo "$dir/flat_$1.sdc"; else echo "$dir/$1.sdc"; fi
}
for mode in $modes; do inputs+=("$(mode_sdc $mode)"); done
for file in "${inputs[@]}"; do
  [ -f "$file" ] || fail "missing $file"
done
[ $failed -eq 0 ] || exit 1
mkdir -p "$out"

# SESSION
# One mode at one corner. A session passes only if it ends on its own summary line, with no
# error in its log.
session() {
  local mode=$1 corner=$2 log=$3 status
  (cd "$root" && FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_SDC=$(mode_sdc $mode) \
     timeout ${FLAT_TIMEOUT:-3600} sta -no_init -no_splash -exit "$root/scripts/flat_timing.tcl") > "$log" 2>&1
  status=$?
  grep -E "^FAIL" "$log" | sed "s/^/  $mode $corner: /"
  if grep -q -E "^(Error|\[ERROR)" "$log"; then
    echo "  $mode $corner: $(grep -m1 -E "^(Error|\[ERROR)" "$log")"
    return 1
  fi
  [ $status -eq 0 ] && grep -q "^$mode $corner: no failures$" "$log"
}

# SELF-TEST
# Each flat_timing case in tests/cases/checks changes one input, and the session must fail
# with the listed message.
if [ $self_test -eq 1 ]; then
  cases=$root/tests/cases/checks
  passed=0
  while IFS=$'\t' read -r name check mode message; do
    [[ -z $name || $name == \#* || $check != flat_timing ]] && continue
    work=$out/self_test/$name
    rm -rf "$work"
    mkdir -p "$work"
    if ! changed=$(printf 'set work {%s}\nsource {%s}\nforeach name [lsort [array names env FLAT_*]] { puts "$name=$env($name)" }\n' \
                     "$work" "$cases/$name.tcl" | tclsh 2> "$work/build.log"); then
      fail "$name: the bad input could not be built (see $work/build.log)"
      continue
    fi
    if (while IFS= read -r line; do export "${line?}"; done <<< "$changed"
        session "$mode" slow "$work/session.log") > /dev/null; then
      fail "$name: a session passed a bad input"
    elif ! grep -q -F -- "$message" "$work/session.log"; then
      fail "$name: the session failed without '$message' (see $work/session.log)"
    else
      echo "seen to fail: $name: $(grep -m1 -F -- "$message" "$work/session.log")"
      passed=$((passed + 1))
    fi
  done < "$cases/cases.tsv"
  [ $passed -gt 0 ] || fail "no flat_timing case in $cases/cases.tsv"
  echo "self-test: $passed passed, $failed failed"
  [ $failed -eq 0 ]
  exit
fi

# MODES AND CORNERS
for mode in $modes; do
  for corner in $corners; do
    log=$out/${mode}_$corner.log
    if session "$mode" "$corner" "$log"; then
      echo "$mode $corner: pass"
    else
      fail "$mode $corner: failed, see $log"
    fi
  done
done

# SUMMARY
# Slack in ps per path group, and the worst path through a partition pin.
summary=$out/summary.txt
{
  printf "%-8s %-6s %-12s %9s %11s %6s %9s %11s %6s\n" mode corner group "setup WNS" "setup TNS" count \
    "hold WNS" "hold TNS" count
  for mode in $modes; do
    for corner in $corners; do
      sed -n "s/^$mode $corner: group //p" "$out/${mode}_$corner.log" | \
        awk -v mode="$mode" -v corner="$corner" \
          '{ printf "%-8s %-6s %-12s %9s %11s %6s %9s %11s %6s\n", mode, corner, $1, $4, $7, $10, $13, $16, $19 }'
      for check in setup hold; do
        worst=$(awk -v check="$check" '$3 == "boundary" && $4 == check && (worst == "" || $5 < worst) { worst = $5; at = $7 }
                  END { if (worst != "") print worst " ps (" at ")" }' "$out/${mode}_$corner.log")
        [ -n "$worst" ] && printf "%-8s %-6s %-12s %s\n" "$mode" "$corner" boundary "worst $check $worst"
      done
    done
  done
} > "$summary"
cat "$summary"

if [ $failed -gt 0 ]; then
  echo "flat_timing: $failed sessions failed"
  exit 1
fi
echo "flat_timing: every mode and corner passed"
