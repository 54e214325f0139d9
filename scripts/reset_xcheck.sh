#!/bin/bash
set -uo pipefail
cd "$(dirname "$0")/.."

out=${1:?usage: scripts/reset_xcheck.sh OUT_DIR [PATCH ...]}
shift
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
timeout_seconds=${XCHECK_TIMEOUT:-600}

fail() {
  echo "FAIL $1"
  echo "reset xcheck: FAIL"
  exit 1
}

for tool in iverilog vvp python3 patch; do
  command -v $tool >/dev/null || fail "$tool is not installed"
done
rm -rf "$out"
mkdir -p "$out"

files=$(python3 -c 'import json; print(" ".join(json.load(open("designs/das_top.json"))["files"]))') \
  || fail "designs/das_top.json does not list the rtl"

# patches apply to a copy of the rtl, never to rtl/
if [ $# -gt 0 ]; then
  mkdir -p "$out/copy"
  cp --parents $files "$out/copy/" || fail "rtl files missing"
  for patch_file in "$@"; do
    patch -s -d "$out/copy" -p1 < "$patch_file" || fail "$patch_file does not apply"
  done
  added=$(cd "$out/copy" && find rtl -name '*.sv' | sort | grep -v -x -F "$(printf '%s\n' $files)")
  files=$(for file in $files $added; do echo "$out/copy/$file"; done)
fi

memories="$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v $sram/RM_IHPSG13_1P_512x16_c2_bm_bist.v
  $sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v
  $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
# cell models beyond the wrappers' own, such as the tie cells of a later release
models="tests/models/sg13g2_clock_gates.v tests/models/sg13g2_rtl_cells.v ${XCHECK_MODELS:-}"
for file in $memories $models; do
  [ -f "$file" ] || fail "$file is missing"
done

start=$(date +%s)
iverilog -g2012 -DFUNCTIONAL -o "$out/xcheck.vvp" -s reset_xcheck_tb tests/reset_xcheck_tb.sv $files \
  $models $memories > "$out/iverilog.log" 2>&1 \
  || { grep -v "sorry: constant selects\|cannot be synthesized" "$out/iverilog.log" | tail -20; fail "iverilog stopped"; }

(cd "$out" && timeout "$timeout_seconds" vvp -n xcheck.vvp) > "$out/vvp.log" 2>&1
status=$?
grep "^XCHECK\|ERROR\|error" "$out/vvp.log" | head -40
echo "$(( $(date +%s) - start )) s"
[ $status -eq 0 ] || fail "vvp stopped with status $status"

# the bench's verdict, with no rtl assertion fired
if grep -q "ERROR" "$out/vvp.log"; then
  fail "an assertion fired"
fi
if grep -q "^XCHECK unknown" "$out/vvp.log"; then
  fail "a control output of das_top is unknown after its reset, see $out/vvp.log"
fi
if ! grep -q "^XCHECK PASS" "$out/vvp.log" || grep -q "^XCHECK FAIL" "$out/vvp.log"; then
  fail "the bench did not pass, see $out/vvp.log"
fi
echo "reset xcheck: PASS"
