#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${OUT:-$root/build/proofs}
rm -rf "$out"
mkdir -p "$out"

command -v sby >/dev/null
command -v yices-smt2 >/dev/null

# INPUTS
# The framer is read with the mutated registers beside the original ones.
rtl=${RTL_DIR:-$root/rtl}
cp "$rtl"/{fas_search,frame_aligner,otu4_descrambler,reset_sync}.sv "$out/"
cp "$root"/tests/proofs/*.sby "$root"/tests/proofs/*_check.sv "$out/"
python3 "$root/tests/proofs/found_held_mutant.py" "$rtl/otu4_framer.sv" "$out/otu4_framer_pair.sv"

# PROOFS
# Each proof has a task that drops one assumption and must fail.
status=0

check() {
  local proof=$1
  (cd "$out" && timeout 600 sby -f "$proof.sby" prove >"$proof.prove.log" 2>&1) || true
  if grep -q "DONE (PASS" "$out/$proof.prove.log"; then
    echo "pass  $proof: $(grep -m1 'successful proof' "$out/$proof.prove.log" | sed 's/.*summary: //')"
  else
    echo "FAIL  $proof: not proved, see $out/$proof.prove.log"
    status=1
  fi
  (cd "$out" && timeout 600 sby -f "$proof.sby" wrong >"$proof.wrong.log" 2>&1) || true
  if grep -q "DONE (FAIL" "$out/$proof.wrong.log"; then
    echo "pass  $proof, wrong assumption: caught ($(grep -m1 'failed assertion' "$out/$proof.wrong.log" | sed 's/.*summary: *//'))"
  else
    echo "FAIL  $proof, wrong assumption: not caught"
    status=1
  fi
}

check framer
check reset

exit $status
