#!/usr/bin/env bash
# Usage: scripts/handoff_check.sh [--self-test] [LEVEL...]
set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
build=${HANDOFF_BUILD:-$root/build}
out=${HANDOFF_OUT:-$build/own_checks/handoff_check}
modes=${HANDOFF_MODES:-func shift capture}
corners=${HANDOFF_CORNERS:-slow typical fast}
self_test=0
levels=()

for argument in "$@"; do
  case $argument in
    --self-test) self_test=1 ;;
    -*) echo "usage: $0 [--self-test] [LEVEL...]" >&2; exit 2 ;;
    *) levels+=("$argument") ;;
  esac
done
[ ${#levels[@]} -gt 0 ] || levels=(iotlb_port bagot_iotlb)

failed=0
fail() {
  echo "handoff_check: $*"
  failed=$((failed + 1))
}

for tool in sta timeout; do
  command -v $tool > /dev/null || { echo "handoff_check: $tool is not on PATH"; exit 1; }
done
[ -n "${FLOW_HOME:-}" ] || { echo "handoff_check: FLOW_HOME is not set"; exit 1; }

# MACROS
# The top reads its SRAMs from the kit and the partition from the partition's own hand-off.
macro_libs() {
  case $1 in
    bagot_iotlb)
      echo "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x64.lib $FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x128.lib" \
           "$build/iotlb_port/handoff/iotlb_port_%.lib" ;;
    *) echo "" ;;
  esac
}

# SESSION
# One level, mode and corner. A session passes only if it ends on its own summary line, with no
# error in its log.
session() {
  local level=$1 mode=$2 corner=$3 dir=$4 log=$5 status
  CHECK_LEVEL=$level CHECK_MODE=$mode CHECK_CORNER=$corner CHECK_DIR=$dir CHECK_MODES=$modes \
    CHECK_MACRO_LIBS=${HANDOFF_MACRO_LIBS-$(macro_libs $level)} \
    timeout ${HANDOFF_TIMEOUT:-3600} sta -no_init -no_splash -exit "$root/scripts/handoff_check.tcl" > "$log" 2>&1
  status=$?
  grep -E "^FAIL" "$log" | head -n 20 | sed "s/^/  $level $mode $corner: /"
  if grep -q -E "^(Error|\[ERROR)" "$log"; then
    echo "  $level $mode $corner: $(grep -m1 -E "^(Error|\[ERROR)" "$log")"
    return 1
  fi
  [ $status -eq 0 ] && grep -q "^$level $mode $corner: no failures$" "$log"
}

# SELF-TEST
# Each handoff_check case in tests/cases/checks changes one view of the partition's hand-off in
# a folder of links to the good views, and the session must fail with the listed message.
if [ $self_test -eq 1 ]; then
  cases=$root/tests/cases/checks
  good=$build/iotlb_port/handoff
  [ -d "$good" ] || { echo "handoff_check: no hand-off in $good"; exit 1; }
  passed=0
  while IFS=$'\t' read -r name check mode message; do
    [[ -z $name || $name == \#* || $check != handoff_check ]] && continue
    work=$out/self_test/$name
    rm -rf "$work"
    mkdir -p "$work/views"
    ln -s "$good"/* "$work/views/"
    if ! printf 'set views {%s}\nset root {%s}\nset mode {%s}\nsource {%s}\n' "$work/views" "$root" "$mode" "$cases/$name.tcl" \
           | tclsh > "$work/build.log" 2>&1; then
      fail "$name: the bad input could not be built (see $work/build.log)"
      continue
    fi
    if session iotlb_port "$mode" slow "$work/views" "$work/session.log" > /dev/null; then
      fail "$name: a session passed a bad input"
    elif ! grep -q -F -- "$message" "$work/session.log"; then
      fail "$name: the session failed without '$message' (see $work/session.log)"
    else
      echo "seen to fail: $name: $(grep -m1 -F -- "$message" "$work/session.log")"
      passed=$((passed + 1))
    fi
  done < "$cases/cases.tsv"
  [ $passed -gt 0 ] || fail "no handoff_check case in $cases/cases.tsv"
  echo "self-test: $passed passed, $failed failed"
  [ $failed -eq 0 ]
  exit
fi

# LEVELS, MODES AND CORNERS
mkdir -p "$out"
for level in "${levels[@]}"; do
  dir=${HANDOFF_DIR:-$build/$level/handoff}
  [ -d "$dir" ] || { fail "$level: no hand-off folder $dir"; continue; }
  for mode in $modes; do
    for corner in $corners; do
      log=$out/${level}_${mode}_$corner.log
      if session "$level" "$mode" "$corner" "$dir" "$log"; then
        echo "$level $mode $corner: pass ($(sed -n "s/^$level $mode $corner: worst //p" "$log" | paste -s -d ,))"
      else
        fail "$level $mode $corner: failed, see $log"
      fi
    done
  done
done

if [ $failed -gt 0 ]; then
  echo "handoff_check: $failed sessions failed"
  exit 1
fi
echo "handoff_check: every level, mode and corner passed"
