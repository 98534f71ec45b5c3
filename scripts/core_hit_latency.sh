#!/usr/bin/env bash
set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
build=$root/build/own_checks/core_hit_latency
bind=$root/tb/core_hit_latency_bind.sv

case "${1:-}" in
  "") ;;
  --bind) bind=$(realpath "${2:?--bind needs a file}"); build=$build/$(basename "$bind" .sv) ;;
  --self-test) ;;
  *) echo "usage: $0 [--self-test | --bind FILE]" >&2; exit 2 ;;
esac

fail() {
  echo "core_hit_latency: $*" >&2
  echo "core_hit_latency: 0 passed, 1 failed"
  exit 1
}

# SELF-TEST
# The probe bound with a limit of 5 cycles must fail on the same run.
if [ "${1:-}" = "--self-test" ]; then
  case_file=$root/tests/cases/core_hit_latency/limit_5_cycles.sv
  log=$build/self_test.log
  mkdir -p "$build"
  "$0" --bind "$case_file" > "$log" 2>&1
  status=$?
  if [ $status -ne 0 ] && grep -q "^core hit latency: FAIL port" "$log" \
       && grep -q "^core_hit_latency: 0 passed, 1 failed$" "$log"; then
    grep -m 3 "^core hit latency: FAIL port" "$log" | sed 's/^/  /'
    grep "^core hit latency: [0-9]* hits alone" "$log" | sed 's/^/  /'
    echo "self-test: the check failed with the limit at 5 cycles (exit $status)"
    echo "self-test: 1 passed, 0 failed"
    exit 0
  fi
  tail -20 "$log" | sed 's/^/  /'
  echo "self-test: the check did not fail with the limit at 5 cycles (exit $status), see $log"
  echo "self-test: 0 passed, 1 failed"
  exit 1
fi

# TOOLS
for tool in verilator python3 make timeout; do
  command -v $tool > /dev/null || fail "$tool is not on PATH"
done
[ -f "$bind" ] || fail "no bind file $bind"

mkdir -p "$build"
cd "$root" || fail "no repository at $root"
read -r sources < <(python3 -c '
import json
d = json.load(open("designs/bagot_iotlb.json"))
print(" ".join(d["files"] + d["bench"]["files"]))') || fail "cannot read the file lists of designs/bagot_iotlb.json"
run=$(python3 -c '
import json
d = json.load(open("designs/bagot_iotlb.json"))
runs = [a for a in d["bench"]["plusargs"] if "core_hit_latency" in a]
print(runs[0] if len(runs) == 1 else "")')
[ -n "$run" ] || fail "designs/bagot_iotlb.json does not list core_hit_latency in exactly one run"
period=$(python3 -c 'import json; print(json.load(open("designs/bagot_iotlb.json"))["clocks"][0]["period_ns"])')

# BUILD
# The bench as the sign-off builds it, with the probe bound into the top. The project's SRAM models stand in
# for the kit's. The kit's clock gate model drives its latch from $setuphold's delayed signals, which Verilator
# leaves undriven, so a latch model of the same function replaces it.
cat > "$build/clock_gate.sv" <<'SV'
module ICGx1_ASAP7_75t_R (output logic GCLK, input logic ENA, input logic SE, input logic CLK);
  logic enable_latched;
  always_latch if (!CLK) enable_latched = ENA | SE;
  assign GCLK = CLK & enable_latched;
endmodule
SV
rm -rf "$build/obj"
verilator --binary --timing --timescale 1ns/1ps -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique \
  --Mdir "$build/obj" --top-module bagot_iotlb_tb -o bench \
  "$build/clock_gate.sv" tests/models/fakeram_256x64.v tests/models/fakeram_256x128.v $sources \
  tb/core_hit_latency_probe.sv "$bind" > "$build/build.log" 2>&1 \
  || { tail -20 "$build/build.log" >&2; fail "verilator could not build the bench, see $build/build.log"; }

# RUN
log=$build/run.log
# shellcheck disable=SC2086
timeout 600 "$build/obj/bench" +verilator+seed+1 $run +period_ns=$period > "$log" 2>&1
status=$?
grep "\[core_hit_latency\]" "$log" | sed 's/^/  /'
[ $status -eq 0 ] || fail "the run $run ended with exit $status, see $log"
grep -q "^BENCH PASS$" "$log" && ! grep -q "^BENCH FAIL$" "$log" || fail "the bench does not pass the run $run, see $log"

# VERDICT
sent=$(sed -nE 's/.*\[core_hit_latency\] ([0-9]+) shared-cache hits sent alone$/\1/p' "$log")
summary=$(grep -E "^core hit latency: [0-9]+ hits alone" "$log")
[ -n "$sent" ] || fail "the bench did not report its hits sent alone, see $log"
[ -n "$summary" ] || fail "the probe printed no summary, see $log"
grep "^core hit latency: FAIL" "$log" | head -5
echo "$summary"
read -r judged over unanswered < <(echo "$summary" \
  | sed -E 's/.*: ([0-9]+) hits alone.*, ([0-9]+) over the limit.*, ([0-9]+) unanswered$/\1 \2 \3/')
[ "$judged" = "$sent" ] || fail "the probe judged $judged hits alone, the bench sent $sent"
[ "$over" = "0" ] && [ "$unanswered" = "0" ] || fail "$over hits over the limit, $unanswered unanswered"
echo "core_hit_latency: 1 passed, 0 failed"
