#!/usr/bin/env bash
set -euo pipefail

usage="usage: rotate_mask_proof.sh --rtl FILE --stuck-bit N --out DIR"
rtl=""
bit=""
out=""
while [[ $# -gt 0 ]]; do
  case $1 in
    --rtl) rtl=$2 ;;
    --stuck-bit) bit=$2 ;;
    --out) out=$2 ;;
    *) echo "$usage" >&2; exit 2 ;;
  esac
  shift 2
done
if [[ -z $rtl || -z $out || ! $bit =~ ^[0-4]$ ]]; then
  echo "$usage" >&2
  exit 2
fi
mkdir -p "$out"

# MUTATED COPY
# The sum is 5 bits wide and reaches 22 at most (word 15, i 7), so it never wraps and every
# input of the module is reachable.
sum="5'(word) + 5'(i) <= 5'd15"
if [[ $(grep -cF "$sum" "$rtl") -ne 1 ]]; then
  echo "rotate_mask_proof: FAIL, the mask sum is not found exactly once in $rtl"
  exit 1
fi
sed -e "s/5'(word) + 5'(i) <= 5'd15/((5'(word) + 5'(i)) | 5'd$((1 << bit))) <= 5'd15/" \
    -e 's/^module icache_bank_rotate /module icache_bank_rotate_stuck /' \
    "$rtl" > "$out/icache_bank_rotate_stuck.sv"
if cmp -s "$rtl" "$out/icache_bank_rotate_stuck.sv"; then
  echo "rotate_mask_proof: FAIL, the copy is not mutated"
  exit 1
fi

# PROOF
cat > "$out/proof.ys" <<PROOF
read_slang $(realpath "$rtl") $(realpath "$out/icache_bank_rotate_stuck.sv")
proc
miter -equiv -flatten -make_assert icache_bank_rotate icache_bank_rotate_stuck miter
hierarchy -top miter
sat -verify -prove-asserts -show-inputs miter
PROOF

if yosys -q -l "$out/proof.log" "$out/proof.ys" > /dev/null 2>&1 \
   && grep -q "SAT proof finished - no model found: SUCCESS" "$out/proof.log"; then
  echo "rotate_mask_proof: PASS, bit $bit of the mask sum stuck at 1 changes no output"
else
  grep -A20 "SAT proof finished" "$out/proof.log" | grep -E "in_word|in_enable|FAIL" | tr -s " " || true
  echo "rotate_mask_proof: FAIL, bit $bit of the mask sum stuck at 1 is not equal, log in $out/proof.log"
  exit 1
fi
