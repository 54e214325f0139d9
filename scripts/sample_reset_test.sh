#!/bin/bash
set -uo pipefail
cd "$(dirname "$0")/.."

usage="usage: scripts/sample_reset_test.sh OUT_DIR RTL_DIR"
out=${1:?$usage}
rtl=${2:?$usage}
timeout_seconds=${SAMPLE_RESET_TIMEOUT:-60}

fail() {
  echo "FAIL $1"
  echo "sample reset test on $rtl: FAIL"
  exit 1
}

for tool in iverilog vvp timeout; do
  command -v $tool >/dev/null || fail "$tool is not installed"
done
rm -rf "$out"
mkdir -p "$out"

files=""
for name in das_sample_fifo das_sync das_reset_sync das_reset_hold das_clock_gate das_event_counters; do
  [ -f "$rtl/$name.sv" ] || fail "$rtl/$name.sv is missing"
  files="$files $rtl/$name.sv"
done
for file in tests/sample_reset_tb.sv tests/models/sg13g2_clock_gates.v; do
  [ -f "$file" ] || fail "$file is missing"
done

start=$(date +%s%N)
iverilog -g2012 -o "$out/sample_reset.vvp" -s sample_reset_tb tests/sample_reset_tb.sv $files \
  tests/models/sg13g2_clock_gates.v > "$out/iverilog.log" 2>&1 \
  || { tail -20 "$out/iverilog.log"; fail "iverilog stopped on $rtl"; }

timeout "$timeout_seconds" vvp -n "$out/sample_reset.vvp" > "$out/vvp.log" 2>&1
status=$?
grep "^TRIAL\|^ERROR\|^SAMPLE RESET\|error" "$out/vvp.log" | head -60
echo "built and ran in $(( ($(date +%s%N) - start) / 1000000 )) ms"
[ $status -eq 124 ] && fail "vvp ran past $timeout_seconds s"
[ $status -eq 0 ] || fail "vvp stopped with status $status"

# the verdict line, and no error line beside it
if grep -q "^ERROR\|^SAMPLE RESET FAIL" "$out/vvp.log"; then
  fail "the bench reported errors, see $out/vvp.log"
fi
grep -q "^SAMPLE RESET PASS" "$out/vvp.log" || fail "the bench did not end with SAMPLE RESET PASS, see $out/vvp.log"
echo "sample reset test on $rtl: PASS"
