#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

usage() {
  echo "usage: $0 [--rtl DIR] [--build DIR] [--replace RTL_FILE COPY]" >&2
  exit 2
}

rtl=rtl
build=${BUILD:-build}/xprop
original=""
copy=""
while [ $# -gt 0 ]; do
  case $1 in
    --rtl) [ $# -ge 2 ] || usage; rtl=$2; shift 2 ;;
    --build) [ $# -ge 2 ] || usage; build=$2; shift 2 ;;
    --replace) [ $# -ge 3 ] || usage; original=$2; copy=$3; shift 3 ;;
    *) usage ;;
  esac
done

fail() {
  echo "xprop: cannot run: $1"
  echo "XPROP FAIL"
  exit 2
}

command -v iverilog > /dev/null || fail "iverilog is not installed"
command -v vvp > /dev/null || fail "vvp is not installed"
[ -f "$rtl/despina_fce.v" ] || fail "no $rtl/despina_fce.v"
grep -Eq "output +wire +tx_slot" "$rtl/despina_fce.v" || fail "$rtl/despina_fce.v has no tx_slot output"

# rtl, with one file swapped for a bad copy on request
files=()
replaced=0
for file in "$rtl"/*.v "$rtl"/tables/*.v; do
  if [ "$file" = "$original" ]; then
    file=$copy
    replaced=1
  fi
  files+=("$file")
done
if [ -n "$original" ]; then
  [ $replaced -eq 1 ] || fail "$original is not one of the RTL files"
  [ -f "$copy" ] || fail "no file $copy"
  echo "xprop: $original replaced by $copy"
fi

# the SRAM models keep power-up X contents
models=(sim/ICGx1_ASAP7_75t_R.v sim/fakeram_256x64.v sim/fakeram7_128x64.v)

mkdir -p "$build"
start=$(date +%s)
iverilog -g2012 -o "$build/xprop.vvp" -s xprop_tb sim/xprop_tb.sv "${files[@]}" "${models[@]}" \
  > "$build/compile.log" 2>&1 || { cat "$build/compile.log"; fail "iverilog failed"; }
timeout 1800 vvp -n "$build/xprop.vvp" > "$build/run.log" 2>&1
status=$?
grep "^XPROP" "$build/run.log"
echo "xprop: $(( $(date +%s) - start )) s"
[ $status -eq 0 ] || fail "vvp stopped with status $status"
grep -q "^XPROP PASS" "$build/run.log" && exit 0
grep -q "^XPROP FAIL" "$build/run.log" || fail "no verdict in $build/run.log"
exit 1
