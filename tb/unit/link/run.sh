#!/bin/sh
# builds the fce_link unit bench with the stand-in shaper and runs every test
set -eu
cd "$(dirname "$0")/../../.."
out=build/unit_link
rm -rf "$out/obj"
verilator --binary --timing --timescale 1ns/1ps -j 2 -Wno-fatal -Wno-lint -Wno-TIMESCALEMOD \
  --top-module link_tb -Mdir "$out/obj" -o link_tb \
  tb/unit/link/link_unit_pkg.sv tb/unit/link/link_shaper_standin.sv \
  rtl/fce_link.v rtl/link_config.v rtl/link_interp.v rtl/link_lane.v rtl/link_multiplier.v rtl/link_carry_save.v \
  rtl/sram_256x64.v rtl/sram_128x64.v rtl/clock_gate.v \
  sim/fakeram_256x64.v sim/fakeram7_128x64.v sim/ICGx1_ASAP7_75t_R.v \
  tb/unit/link/link_tb.sv > "$out/build.log" 2>&1

status=0
for test in basic gaps effects restart frames; do
  for seed in 1 2; do
    log=$out/$test.$seed.log
    "$out/obj/link_tb" +test=$test +verilator+rand+reset+2 +verilator+seed+$seed > "$log" 2>&1 || true
    if grep -q "^BENCH PASS" "$log" && ! grep -q "ERROR" "$log"; then
      echo "pass $test seed $seed: $(grep '^checked' "$log")"
    else
      echo "FAIL $test seed $seed (see $log)"
      status=1
    fi
  done
done
exit $status
