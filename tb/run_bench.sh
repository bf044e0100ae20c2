#!/usr/bin/env bash
# ============================================================================
# run_bench.sh : build the top testbench and run every test
# ============================================================================
set -u
cd "$(dirname "$0")/.."

build=${TB_BUILD:-build/tb}
rtl=${TB_RTL:-rtl}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
period=8.695

runs=(
  "+test=workload"
  "+test=conflict_free"
  "+test=latency"
  "+test=backpressure"
  "+test=clamp"
  "+test=base_rows"
  "+test=restart"
  "+test=apb"
  "+test=refill"
  "+test=reset_core"
  "+test=reset_apb"
  "+test=reset_both +seed=1"
  "+test=backpressure +case=backpressure_toggle"
)

# Build
mkdir -p $build
verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -DFUNCTIONAL --top-module efg_tb -Mdir $build/obj -o efg_tb \
  $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v $sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
  $cells/sg13g2_udp.v $cells/sg13g2_stdcell.v \
  $rtl/efg_pkg.sv $(ls $rtl/*.sv | grep -v efg_pkg.sv) tb/efg_tb.sv > $build/build.log 2>&1
if [ ! -x $build/obj/efg_tb ]; then
  grep -m 5 "%Error" $build/build.log
  echo "0 passed, ${#runs[@]} failed (the bench did not build, see $build/build.log)"
  exit 1
fi

# Runs
passed=0
failed=0
for args in "${runs[@]}"; do
  name=$(echo "$args" | sed 's/^+//; s/ +/,/g')
  log=$build/run.$name.log
  start=$(date +%s.%N)
  $build/obj/efg_tb $args +period_ns=$period > "$log" 2>&1
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(grep -v -e '^FIGURE ' -e '^- ' -e '^$' "$log" | tail -n 1)
  if [ "$last" = "BENCH PASS" ] && ! grep -q -e "BENCH FAIL" -e "%Error" "$log"; then
    passed=$((passed + 1))
    verdict=pass
  else
    failed=$((failed + 1))
    verdict=FAIL
  fi
  printf "%-48s %-5s %6.1f s  %s\n" "$name" "$verdict" "$seconds" "$(grep '^FIGURE' "$log" | tr '\n' ' ')"
done
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
