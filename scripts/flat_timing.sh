#!/bin/bash
set -uo pipefail
cd "$(dirname "$0")/.."

out=${1:?usage: scripts/flat_timing.sh OUT_DIR}
parasitics=${FLAT_PARASITICS:-extracted}
jobs=${FLAT_JOBS:-3}
timeout_seconds=${FLAT_TIMEOUT:-3600}
rm -rf "$out"
mkdir -p "$out"

fail() {
  echo "FAIL $1"
  echo "flat timing: FAIL"
  exit 1
}

for tool in sta openroad; do
  command -v $tool >/dev/null || fail "$tool is not installed"
done

# before routing, each level's netlist and parasitics are written from its placed database
case $parasitics in
  extracted)
    # the signoff command's folders, named by FLAT_TOP_RUN and FLAT_CHANNEL_RUN,
    # hold each corner's parasitics as parasitics/CORNER_VOLTAGE_TEMPERATURE.spef
    top_run=${FLAT_TOP_RUN:-build/signoff/das_top}
    channel_run=${FLAT_CHANNEL_RUN:-build/signoff/das_channel}
    top_netlist=$top_run/layout/final.v
    channel_netlist=$channel_run/layout/final.v
    for corner in slow fast; do
      for run in top channel; do
        folder=${run}_run
        override=FLAT_$(echo $run | tr a-z A-Z)_SPEF_$(echo $corner | tr a-z A-Z)
        if [ -n "${!override:-}" ]; then
          continue
        fi
        files=(${!folder}/parasitics/${corner}_*.spef)
        # a missing file stays named, so that the session reports it
        [ ${#files[@]} -eq 1 ] || fail "${!folder}/parasitics holds ${#files[@]} $corner parasitics files"
        eval "${run}_spef_$corner=${files[0]}"
      done
    done
    ;;
  estimated)
    mkdir -p "$out/views"
    for level in das_top das_channel; do
      variable=FLAT_$(echo ${level#das_} | tr a-z A-Z)_DB
      database=${!variable:-build/$level/4_place.odb}
      [ -f "$database" ] || fail "$database is missing"
      FLAT_VIEW_DIR=$out/views FLAT_VIEW_NAME=$level FLAT_VIEW_DB=$database \
        openroad -no_init -no_splash -exit -threads 1 scripts/flat_timing_views.tcl > "$out/views/$level.log" 2>&1 \
        || fail "views of $database not written, see $out/views/$level.log"
      echo "$level: netlist and estimated parasitics from $database"
    done
    top_netlist=$out/views/das_top.v
    channel_netlist=$out/views/das_channel.v
    for corner in slow fast; do
      eval "top_spef_$corner=$out/views/das_top.spef"
      eval "channel_spef_$corner=$out/views/das_channel.spef"
    done
    ;;
  *)
    fail "FLAT_PARASITICS is extracted or estimated, not $parasitics"
    ;;
esac

# one session a mode and corner, as the signoff command times them
run_session() {
  mode=$1
  corner=$2
  top_spef=top_spef_$corner
  channel_spef=channel_spef_$corner
  spef_override=FLAT_TOP_SPEF_$(echo $corner | tr a-z A-Z)
  channel_override=FLAT_CHANNEL_SPEF_$(echo $corner | tr a-z A-Z)
  FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_PARASITICS=$parasitics \
    FLAT_SDC=${FLAT_SDC_PREFIX:-constraints/das_top_}$mode.sdc \
    FLAT_TOP_NETLIST=${FLAT_TOP_NETLIST:-$top_netlist} \
    FLAT_CHANNEL_NETLIST=${FLAT_CHANNEL_NETLIST:-$channel_netlist} \
    FLAT_TOP_SPEF=${!spef_override:-${!top_spef}} \
    FLAT_CHANNEL_SPEF=${!channel_override:-${!channel_spef}} \
    timeout "$timeout_seconds" sta -no_init -exit scripts/flat_timing.tcl > "$out/${mode}_$corner.log" 2>&1
  echo $? > "$out/${mode}_$corner.status"
}
export -f run_session
export out parasitics timeout_seconds top_netlist channel_netlist top_spef_slow top_spef_fast channel_spef_slow channel_spef_fast

start=$(date +%s)
printf "%s\n" "func slow" "func fast" "shift slow" "shift fast" | xargs -P "$jobs" -L 1 bash -c 'run_session $0 $1'

verdict=PASS
for session in func_slow func_fast shift_slow shift_fast; do
  sed -n '/^flat timing, mode/,/^worst hold/p' "$out/$session.log"
  sed -n '/^top side of each channel pin/,/^$/p' "$out/$session.log"
  grep "^FAIL\|^flat timing .*: " "$out/$session.log"
  status=$(cat "$out/$session.status" 2>/dev/null || echo missing)
  if [ "$status" != 0 ] || ! grep -q "^flat timing .*: PASS" "$out/$session.log"; then
    grep -q "^flat timing .*: FAIL" "$out/$session.log" || { echo "FAIL $session stopped with status $status"; tail -5 "$out/$session.log"; }
    verdict=FAIL
  fi
  echo
done
echo "$(( $(date +%s) - start )) s for four sessions"
echo "flat timing: $verdict"
[ $verdict = PASS ]
