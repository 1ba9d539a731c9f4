#!/bin/sh
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD:-$root/build/unit_shaper}
simulator=${SIMULATOR:-verilator}
sources="$root/rtl/link_shaper.v $root/rtl/link_noise.v $root/rtl/shaper_booth_encode.v $root/rtl/shaper_booth_rows.v
  $root/rtl/shaper_butterfly.v $root/rtl/shaper_compress.v $root/rtl/sram_128x64.v $root/rtl/sram_256x64.v
  $root/rtl/tables/noise_radius_rom.v $root/rtl/tables/noise_sine_rom.v $root/rtl/tables/shaper_twiddle_rom.v
  $root/sim/fakeram_256x64.v $root/sim/fakeram7_128x64.v"
mkdir -p "$build"
cd "$build"

# build
if [ "$simulator" = icarus ]; then
  iverilog -g2012 -o tb_link_shaper.vvp -s tb_link_shaper "$root/tb/unit/shaper/tb_link_shaper.sv" $sources
  simulate="vvp -n ../tb_link_shaper.vvp"
else
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -O2 --top-module tb_link_shaper \
    -Mdir obj_dir -o tb_link_shaper "$root/tb/unit/shaper/tb_link_shaper.sv" $sources > build.log 2>&1 || { cat build.log; exit 1; }
  simulate=../obj_dir/tb_link_shaper
fi

# one run per stimulus case, checked against the golden
status=0
for case in ${CASES:-0 1 2 3}; do
  mkdir -p "case$case"
  python3 "$root/tb/unit/shaper/golden.py" stimulus "case$case/stimulus.hex" "$case"
  (cd "case$case" && $simulate > sim.log 2>&1) || true
  grep -E "^(frames|ERROR|PASS|FAIL)" "case$case/sim.log" | head -20
  grep -q '^PASS' "case$case/sim.log" || status=1
  python3 "$root/tb/unit/shaper/golden.py" check "case$case/stimulus.hex" "case$case/frames.log" || status=1
done
exit $status
