#!/usr/bin/env bash
# ============================================================================
# run_issue_bench.sh : build and run the issue controller bench
# ============================================================================
set -u
cd "$(dirname "$0")/.."

build=${TB_BUILD:-build/issue_tb}
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
period=8.695

runs=(
  "+case=workload"
  "+case=conflict_free"
  "+case=backpressure"
  "+case=clamp"
  "+case=stress"
  "+case=steep"
  "+case=anchor_wrap"
  "+case=starve"
)

# Build
mkdir -p $build
verilator --binary --timing --assert -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -Wno-UNOPTFLAT -DFUNCTIONAL --top-module efg_issue_tb -Mdir $build/obj -o efg_issue_tb \
  $cells/sg13g2_udp.v $cells/sg13g2_stdcell.v \
  rtl/efg_pkg.sv rtl/efg_clock_gate.sv rtl/efg_issue_stop.sv rtl/efg_issue.sv tb/efg_issue_tb.sv \
  > $build/build.log 2>&1
if [ ! -x $build/obj/efg_issue_tb ]; then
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
  $build/obj/efg_issue_tb $args +period_ns=$period > "$log" 2>&1
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(grep -v -e '^- ' -e '^$' "$log" | tail -n 1)
  if [ "$last" = "BENCH PASS" ] && ! grep -q -e "BENCH FAIL" -e "%Error" "$log"; then
    passed=$((passed + 1))
    verdict=pass
  else
    failed=$((failed + 1))
    verdict=FAIL
  fi
  printf "%-24s %-5s %6.2f s  %s\n" "$name" "$verdict" "$seconds" "$(grep -m 1 -e 'BENCH FAIL' -e '%Error' "$log")"
done
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
