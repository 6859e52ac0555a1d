#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

variant=${FLOW_VARIANT:-ci}
sdc=${CI_SDC:-$PWD/constraints/dataout_engine.sdc}
limit=${CI_TIME_LIMIT:-1200}
flags=(FLOW_VARIANT="$variant")
results=build/flow/results/asap7/dataout_engine/$variant
logs=build/flow/logs/asap7/dataout_engine/$variant

# FLOW
if [[ -z ${CI_ODB:-} ]]; then
  make --no-print-directory flow-clean "${flags[@]}"
  timeout "$limit" make --no-print-directory global-place "${flags[@]}"
fi
odb=${CI_ODB:-$PWD/$results/3_3_place_gp.odb}

# CHECKS
mkdir -p "$logs"
log=$logs/ci_checks.log
legal=$PWD/$results/3_3_ci_legal.odb
timeout 900 make --no-print-directory run "${flags[@]}" RUN_SCRIPT="$PWD/flow/ci_checks.tcl" \
  CI_ODB="$odb" CI_SDC="$sdc" CI_LEGAL_ODB="$legal" > "$log" 2>&1 || {
  tail -20 "$log"
  echo "CI: the check session failed"
  exit 1
}

failed=0
unmatched=$(sed -n '/^CI SDC BEGIN/,/^CI SDC END/p' "$log" | grep -E 'WARNING STA-|ERROR|Error' || true)
if [[ -n $unmatched ]]; then
  echo "$unmatched"
  echo "CI: the SDC names objects that don't exist"
  failed=1
fi
unconstrained=$(sed -n '/^CI CHECK_SETUP BEGIN/,/^CI CHECK_SETUP END/p' "$log" | grep -E '^Warning|WARNING|ERROR' || true)
if [[ -n $unconstrained ]]; then
  echo "$unconstrained"
  echo "CI: check_setup found unconstrained or unclocked logic"
  failed=1
fi
if grep -q '^FAIL' "$log" || ! grep -q '^CI CHECKS PASSED' "$log"; then
  grep -E '^FAIL|^      ' "$log" || true
  echo "CI: illegal macro or unconnected supply"
  failed=1
fi

timeout 600 make --no-print-directory check-floorplan "${flags[@]}" CHECK_ODB="$legal" \
  > "$logs/ci_check_floorplan.log" 2>&1 || {
  grep -E '^FAIL|FLOORPLAN CHECK|Error' "$logs/ci_check_floorplan.log" || tail -5 "$logs/ci_check_floorplan.log"
  echo "CI: floorplan or scan target missed"
  failed=1
}

if [[ $failed -ne 0 ]]; then
  echo "CI FLOW FAILED"
  exit 1
fi
echo "CI FLOW PASSED"
