#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${OUT:-$root/build/occ}
mkdir -p "$out"

command -v iverilog >/dev/null
command -v vvp >/dev/null

# BUILD
# The testbench goes first so that its timescale also covers the RTL.
rtl=${RTL_DIR:-$root/rtl}
iverilog -g2012 -Wall -o "$out/occ_tb.vvp" \
  "$root/tests/occ/occ_tb.sv" \
  "$rtl/sync_2ff.sv" \
  "$rtl/clock_gate.sv" \
  "$rtl/clock_mux.sv" \
  "$rtl/occ.sv" \
  "$rtl/cfg_clock_divider.sv" \
  "$root/tests/cells/ICGx2_ASAP7_75t_L.v" \
  "$root/tests/cells/OR2x2_ASAP7_75t_L.v" \
  2>"$out/build.log" || { cat "$out/build.log"; exit 1; }

# RUNS
status=0

run() {
  local name=$1 expect=$2
  shift 2
  local log="$out/$name.log"
  timeout 120 vvp -n "$out/occ_tb.vvp" "$@" >"$log" 2>&1 || true
  if [[ $expect == pass ]]; then
    if grep -q "^OCC PASS" "$log" && ! grep -q "OCC FAIL" "$log"; then
      echo "pass  $name: $(grep '^OCC PASS' "$log")"
    else
      echo "FAIL  $name"
      grep "OCC FAIL" "$log" | head -5 || tail -5 "$log"
      status=1
    fi
  else
    # A run with a wrong expectation must be caught.
    if grep -q "OCC FAIL" "$log" && ! grep -q "^OCC PASS" "$log"; then
      echo "pass  $name: caught ($(grep -m1 'OCC FAIL' "$log"))"
    else
      echo "FAIL  $name: a wrong expectation was not caught"
      status=1
    fi
  fi
}

for seed in 1 2 3; do
  run "rx_seed$seed" pass +period_ps=1431 +seed=$seed
  run "core_seed$seed" pass +period_ps=1000 +seed=$seed
  run "cfg_seed$seed" pass +period_ps=1000 +divided +seed=$seed
done
run core_wrong_count fail +period_ps=1000 +wrong

exit $status
