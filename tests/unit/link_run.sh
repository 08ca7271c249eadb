#!/bin/bash
# Lints the link RTL, then builds and runs the link and block buffer benches with Verilator, on rtl/ or on the RTL folder given as the argument.
set -u
rtl=$(readlink -f "${1:-$(dirname "$0")/../../rtl}")
cd "$(dirname "$0")/../.."
out=build/link
mkdir -p $out
passed=0
failed=0

# The benches take a model of the block memory wrapper without BIST, clock gate or macro.
fifo_files="tb/cells/ICGx1_ASAP7_75t_R.sv $rtl/abe_clock_gate.sv $rtl/abe_sync.sv $rtl/abe_reset_sync.sv $rtl/abe_fifo_flush.sv $rtl/abe_async_fifo.sv"
link_files="$rtl/abe_pkg.sv $fifo_files $rtl/abe_cfg.sv $rtl/abe_link_rx.sv $rtl/abe_link_tx.sv $rtl/abe_block_buffer.sv tests/unit/models/abe_sram_256x256.sv"
buffer_files="tb/cells/ICGx1_ASAP7_75t_R.sv $rtl/abe_pkg.sv $rtl/abe_clock_gate.sv $rtl/abe_block_buffer.sv tests/unit/models/abe_sram_256x256.sv"

check() {
  if [ "$1" = 0 ]; then
    passed=$((passed + 1))
    echo "pass  $2"
  else
    failed=$((failed + 1))
    echo "FAIL  $2"
  fi
}

# LINT
# Package constants that a unit does not use, and outputs left open on purpose, are not reported.
for top in abe_link_rx abe_link_tx abe_cfg abe_block_buffer abe_async_fifo abe_reset_sync; do
  verilator --lint-only -Wall -Wno-UNUSEDPARAM -Wno-PINCONNECTEMPTY $link_files --top-module $top \
    > $out/lint_$top.log 2>&1
  check $? "lint $top"
done

# BUILDS
build() {
  local bench=$1
  shift
  printf '%s\n' "$@" tests/unit/$bench.sv > $out/$bench.f
  verilator --binary --timing --assert --timescale 1ps/1ps -Wno-fatal -j 2 --Mdir $out/$bench \
    -f $out/$bench.f --top-module $bench -o $bench > $out/$bench.build.log 2>&1
  check $? "build $bench"
}

build link_fifo_tb $fifo_files
build link_tb $link_files
build buffer_tb $buffer_files

# RUNS
# Half periods in ps: 588 is the core clock and 500 the fabric clock.
run() {
  local bench=$1
  local seed=$2
  shift 2
  $out/$bench/$bench +verilator+seed+$seed "$@" > $out/run.log 2>&1
  local status=$?
  grep -q "^PASS" $out/run.log && [ $status = 0 ]
  check $? "$bench seed $seed $*"
}

for seed in 1 2 3; do
  run link_fifo_tb $seed +write_half=500 +read_half=588
  run link_fifo_tb $seed +write_half=588 +read_half=500
  run link_fifo_tb $seed +write_half=500 +read_half=1500 +push_stall=0
  run link_fifo_tb $seed +write_half=1700 +read_half=500 +pop_stall=0 +push_stall=0
  run link_tb $seed +fab_half=500 +core_half=588
  run link_tb $seed +fab_half=588 +core_half=500
  run link_tb $seed +fab_half=1500 +core_half=588 +up_stall=50
  run link_tb $seed +fab_half=500 +core_half=1500 +down_stall=0 +up_stall=0
  run link_tb $seed +fab_half=500 +core_half=588 +up_stall=70 +down_stall=70 +cmp_rate=80
  run link_tb $seed +fab_half=500 +core_half=588 +test=fab_reset_owed
  run link_tb $seed +fab_half=1500 +core_half=588 +test=fab_reset_owed
  run link_tb $seed +fab_half=500 +core_half=1500 +up_stall=0 +test=long_drops
  run buffer_tb $seed +half=588 +cmp_rate=$((seed * 25))
done

# CHECKS SEEN TO FIRE
# Each assertion is driven with a bad input once, and the run must fail on it.
expect_fail() {
  local bench=$1
  local name=$2
  shift 2
  $out/$bench/$bench "$@" > $out/run.log 2>&1
  local status=$?
  [ $status != 0 ] && grep -q "$name" $out/run.log
  check $? "$bench $* fires $name"
}

expect_fail link_fifo_tb push_only_when_ready +bad_push +push_stall=0 +pop_stall=90
expect_fail link_fifo_tb pop_only_when_valid +bad_pop
expect_fail link_fifo_tb write_clear_closed +bad_clear
expect_fail link_fifo_tb read_clear_closed +bad_read_clear
expect_fail buffer_tb in_place_order +bad_inplace
expect_fail buffer_tb compute_first +bad_priority
expect_fail buffer_tb send_position +bad_position
expect_fail link_tb entry_in_packet +bad_framing +test=load
expect_fail link_tb dq_entry_pushed +bad_dq_read +test=load

echo "$passed passed, $failed failed"
[ $failed = 0 ]
