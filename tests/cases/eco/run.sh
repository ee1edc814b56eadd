#!/usr/bin/env bash
# flow/lib/eco_patch.py on a five-cell base: the good synthesis must give a one-gate patch, and every broken
# input must be refused with its reason
set -u
here=$(cd "$(dirname "$0")" && pwd)
tool=$here/../../../flow/lib/eco_patch.py
export PLATFORM_DIR=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/ihp-sg13g2}
work=${ECO_NEGATIVE_DIR:-build/eco/negative}
rm -rf "$work"
mkdir -p "$work"

# the base database, made from the netlist and the kit's LEF
if ! ECO_CASE_NETLIST=$here/eco_case_base.v ECO_CASE_DB=$work/eco_case.odb \
    openroad -exit -no_splash -threads 1 "$here/make_base.tcl" > "$work/make_base.log" 2>&1; then
  echo "eco-negative: the base database was not made ($work/make_base.log)"
  exit 1
fi

# a base whose only change is a seven-input minterm, which the first patterns miss and the check's patterns hit
if ! ECO_CASE_NETLIST=$here/eco_case_rare_base.v ECO_CASE_DB=$work/eco_case_rare.odb \
    openroad -exit -no_splash -threads 1 "$here/make_base.tcl" > "$work/make_rare_base.log" 2>&1; then
  echo "eco-negative: the rare-change base database was not made ($work/make_rare_base.log)"
  exit 1
fi

# the kit's liberty with the xor's function spoilt
sed 's/function : "(A^B)"/function : "(A^^B)"/' "$PLATFORM_DIR/lib/sg13g2_stdcell_typ_1p20V_25C.lib" \
  > "$work/broken_xor.lib"
grep -q 'A^^B' "$work/broken_xor.lib" || { echo "eco-negative: the xor function was not found in the liberty"; exit 1; }

status=0
patch() {
  local name=$1
  shift
  python3 "$tool" --level eco_case --base "$work/eco_case.odb" --out "$work/$name.json" --work "$work/$name" "$@" \
    > "$work/$name.log" 2>&1
}

if patch good --synth "$here/eco_case_new.v" && grep -q "^eco_case: 1 changed endpoints, 1 cells added" "$work/good.log"; then
  echo "eco-negative: good synthesis patched: $(grep -m1 "^eco_case:" "$work/good.log")"
else
  echo "eco-negative: the good synthesis was not patched as expected ($work/good.log)"
  status=1
fi

refused() {
  local name=$1 reason=$2
  shift 2
  if patch "$name" "$@"; then
    echo "eco-negative: $name was accepted"
    status=1
  elif grep -q "$reason" "$work/$name.log"; then
    echo "eco-negative: $name refused: $(grep -m1 '^eco_patch:' "$work/$name.log")"
  else
    echo "eco-negative: $name failed for another reason ($work/$name.log)"
    status=1
  fi
}

refused renamed_register "base registers without a namesake" --synth "$here/eco_case_renamed.v"
refused dead_register "new registers that no changed endpoint reaches" --synth "$here/eco_case_dead_register.v"
refused changed_port "output port y changes" --synth "$here/eco_case_port.v"
refused unparsed_function "sg13g2_xor2_1, whose liberty entry cannot be used" \
  --synth "$here/eco_case_new.v" --liberty "$work/broken_xor.lib"
refused missed_change "self-check failed" --synth "$here/eco_case_rare_new.v" --base "$work/eco_case_rare.odb" \
  --words 1 --seed 4 --rare 0

# the same change, found by the rare-net patterns that the case above turns off
if patch rare_change --synth "$here/eco_case_rare_new.v" --base "$work/eco_case_rare.odb" --words 1 --seed 4 \
    && grep -q "1 changed endpoints found only by them" "$work/rare_change.log"; then
  echo "eco-negative: rare change found: $(grep -m1 'rare nets' "$work/rare_change.log")"
else
  echo "eco-negative: the rare change was not found by the rare-net patterns ($work/rare_change.log)"
  status=1
fi
refused missing_synthesis "missing input" --synth "$here/eco_case_absent.v"
refused missing_base "missing input" --synth "$here/eco_case_new.v" --base "$work/absent.odb"
exit $status
