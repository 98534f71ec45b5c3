#!/bin/sh
set -eu
expect=$1
name=$2
model=$3
shift 3
out=${BUILD_DIR:-build}/$name

if ! command -v rumur >/dev/null 2>&1; then
  echo "$name: FAIL, rumur not found (Debian package rumur)" >&2
  exit 1
fi

# MODEL WITH ITS CONSTANTS
mkdir -p "$out"
cp "$model" "$out/$name.m"
for setting in "$@"; do
  constant=${setting%%=*}
  value=${setting#*=}
  if ! grep -q "^  $constant: " "$out/$name.m"; then
    echo "$name: FAIL, no constant $constant in $model" >&2
    exit 1
  fi
  sed -i "s/^  $constant: [^;]*;/  $constant: $value;/" "$out/$name.m"
done

# VERIFIER
rumur --threads 2 --deadlock-detection off --counterexample-trace diff \
  --output "$out/$name.c" "$out/$name.m"
cc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread

# RUN
start=$(date +%s)
status=0
timeout 300 "$out/$name" > "$out/$name.log" 2>&1 || status=$?
seconds=$(( $(date +%s) - start ))
states=$(grep -o '[0-9]* states, [0-9]* rules fired' "$out/$name.log" | tail -1 || true)
problem=$(grep -m1 -E 'failed|violated|deadlock|undefined value' "$out/$name.log" | sed 's/^[[:space:]]*//' || true)

if [ "$status" -eq 124 ]; then
  echo "$name: FAIL, no result within 300 s" >&2
  exit 1
fi
if [ "$status" -gt 1 ]; then
  echo "$name: FAIL, verifier stopped with status $status after $seconds s" >&2
  exit 1
fi
if [ "$expect" = pass ]; then
  if [ "$status" -ne 0 ] || ! grep -q 'No error found' "$out/$name.log"; then
    echo "$name: FAIL after $seconds s: $problem (trace in $out/$name.log)" >&2
    exit 1
  fi
  echo "$name: pass, $states in $seconds s"
else
  if [ "$status" -ne 1 ] || ! grep -q 'error(s) found' "$out/$name.log"; then
    echo "$name: FAIL, counterexample not found after $seconds s" >&2
    exit 1
  fi
  echo "$name: counterexample found as expected, $problem"
fi
