#!/bin/bash
set -uo pipefail
cd "$(dirname "$0")/.."

usage="usage: scripts/bus_reset_test.sh OUT_DIR RTL_DIR [ID]"
out=${1:?$usage}
rtl=${2:?$usage}
id_value=${3:-}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
timeout_seconds=${BUS_RESET_TIMEOUT:-120}

fail() {
  echo "FAIL $1"
  echo "bus reset test on $rtl: FAIL"
  exit 1
}

for tool in iverilog vvp timeout; do
  command -v $tool >/dev/null || fail "$tool is not installed"
done
rm -rf "$out"
mkdir -p "$out"

[ -f "$rtl/das_top.sv" ] || fail "$rtl/das_top.sv is missing"
memories="$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v $sram/RM_IHPSG13_1P_512x16_c2_bm_bist.v
  $sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v
  $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
models="tests/models/sg13g2_clock_gates.v tests/models/sg13g2_rtl_cells.v tests/models/sg13g2_tie_cells.v"
for file in tests/bus_reset_tb.sv $memories $models; do
  [ -f "$file" ] || fail "$file is missing"
done

# the ID read after power-on tells the release apart, so a wrong copy fails
defines="-DFUNCTIONAL"
[ -n "$id_value" ] && defines="$defines -DEXPECTED_ID=$id_value"

start=$(date +%s%N)
iverilog -g2012 $defines -o "$out/bus_reset.vvp" -s bus_reset_tb tests/bus_reset_tb.sv "$rtl"/*.sv \
  $models $memories > "$out/iverilog.log" 2>&1 \
  || { grep -v "sorry: constant selects\|cannot be synthesized" "$out/iverilog.log" | tail -20; fail "iverilog stopped on $rtl"; }

(cd "$out" && timeout "$timeout_seconds" vvp -n bus_reset.vvp) > "$out/vvp.log" 2>&1
status=$?
grep "^ID\|^channel\|^TRIAL\|^CHANGES\|^ERROR\|^BUS RESET\|error" "$out/vvp.log" | head -80
echo "built and ran in $(( ($(date +%s%N) - start) / 1000000 )) ms"
[ $status -eq 124 ] && fail "vvp ran past $timeout_seconds s"
[ $status -eq 0 ] || fail "vvp stopped with status $status"

# the verdict line, and no error line beside it, the rtl's own assertions included
if grep -q "ERROR\|^BUS RESET FAIL" "$out/vvp.log"; then
  fail "the bench reported errors, see $out/vvp.log"
fi
grep -q "^BUS RESET PASS" "$out/vvp.log" || fail "the bench did not end with BUS RESET PASS, see $out/vvp.log"
echo "bus reset test on $rtl: PASS"
