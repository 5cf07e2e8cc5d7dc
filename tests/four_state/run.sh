#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${OUT:-$root/build/four_state}
mkdir -p "$out"

command -v iverilog >/dev/null
command -v vvp >/dev/null

# BUILD
cd "$root"
design=${DESIGN_JSON:-design.json}
[[ -f $design ]] || { echo "FAIL  four-state: $design not found"; exit 1; }
mapfile -t rtl < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design")
iverilog -g2012 -o "$out/four_state_tb.vvp" -s four_state_tb \
  tests/four_state/four_state_tb.sv \
  "${rtl[@]}" \
  models/fakeregfile_64x64.sv \
  tests/cells/*.v \
  2>"$out/build.log" || { cat "$out/build.log"; exit 1; }

# RUNS
status=0

run() {
  local name=$1 expect=$2
  shift 2
  local log="$out/$name.log"
  timeout 600 vvp -n "$out/four_state_tb.vvp" "$@" >"$log" 2>&1 || true
  if [[ $expect == pass ]]; then
    if grep -q "^FOUR-STATE PASS" "$log" && ! grep -q "FOUR-STATE FAIL" "$log"; then
      echo "pass  $name: $(grep '^FOUR-STATE PASS' "$log")"
    else
      echo "FAIL  $name"
      grep "FOUR-STATE FAIL" "$log" | head -5 || tail -5 "$log"
      status=1
    fi
  else
    # A floating reset or unknown SRAM contents must leave some output unknown.
    if grep -q "FOUR-STATE FAIL" "$log" && ! grep -q "^FOUR-STATE PASS" "$log"; then
      echo "pass  $name: caught ($(grep -m1 'FOUR-STATE FAIL' "$log"))"
    else
      echo "FAIL  $name: an undriven reset was not caught"
      status=1
    fi
  fi
}

run resets pass
run unknown_memories fail +memories=x
run undriven_rx_rst_n fail +undriven=rx_rst_n
run undriven_core_rst_n fail +undriven=core_rst_n
run undriven_cfg_rst_n fail +undriven=cfg_rst_n

exit $status
