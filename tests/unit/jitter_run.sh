#!/bin/bash
# Runs the reset runs of the link benches and of the testbench with synchronizers that resolve a cycle late at random, on rtl/ or on the RTL folder given as the argument.
set -u
rtl=$(readlink -f "${1:-$(dirname "$0")/../../rtl}")
cd "$(dirname "$0")/../.."
out=${JITTER_OUT:-build/jitter}
seeds=${JITTER_SEEDS:-"1 2 3 4"}
mkdir -p $out
passed=0
failed=0

check() {
  if [ "$1" = 0 ]; then
    passed=$((passed + 1))
    echo "pass  $2"
  else
    failed=$((failed + 1))
    echo "FAIL  $2"
  fi
}

fifo_files="tb/cells/ICGx1_ASAP7_75t_R.sv $rtl/abe_clock_gate.sv tests/unit/models/abe_sync_jitter.sv $rtl/abe_sync.sv $rtl/abe_reset_sync.sv $rtl/abe_fifo_flush.sv $rtl/abe_async_fifo.sv"
link_files="$rtl/abe_pkg.sv $fifo_files $rtl/abe_cfg.sv $rtl/abe_link_rx.sv $rtl/abe_link_tx.sv $rtl/abe_block_buffer.sv tests/unit/models/abe_sram_256x256.sv"
top_files="tb/cells/ICGx1_ASAP7_75t_R.sv tests/unit/models/abe_sync_jitter.sv $rtl/abe_pkg.sv $(ls $rtl/*.sv | grep -v abe_pkg.sv) $(ls $rtl/macros/*.sv)"

# BUILDS
# Each bench is built with the define that turns the jitter on and with its random source, and the synchronizer
# bench also without them.
build() {
  local bench=$1
  local folder=$2
  local define=$3
  local scale=$4
  shift 4
  mkdir -p $out/$folder
  printf '%s\n' "$@" > $out/$folder/$bench.f
  verilator --binary --timing --assert --timescale $scale -Wno-fatal -j 4 $define --Mdir $out/$folder/$bench \
    -f $out/$folder/$bench.f --top-module $bench -o $bench > $out/$folder/$bench.build.log 2>&1
  check $? "build $bench in $folder"
}

build sync_tb jitter -DABE_SYNC_JITTER 1ns/100ps tests/unit/models/abe_sync_jitter.sv $rtl/abe_sync.sv tests/unit/sync_tb.sv
build sync_tb plain "" 1ns/100ps $rtl/abe_sync.sv tests/unit/sync_tb.sv
build link_fifo_tb jitter -DABE_SYNC_JITTER 1ps/1ps $fifo_files tests/unit/link_fifo_tb.sv
build link_tb jitter -DABE_SYNC_JITTER 1ps/1ps $link_files tests/unit/link_tb.sv
build abe_tb jitter -DABE_SYNC_JITTER 1ns/1ps $top_files tb/abe_tb.sv

# RUNS
# Half periods in ps: 588 is the core clock and 500 the fabric clock.
run() {
  local bench=$1
  local pass_line=$2
  local seed=$3
  shift 3
  local log=$out/jitter/$bench.seed$seed.$(echo "$*" | tr -c 'a-z0-9_=\n' '_').log
  $out/jitter/$bench/$bench +verilator+seed+$seed "$@" > $log 2>&1
  local status=$?
  grep -q "$pass_line" $log && [ $status = 0 ]
  check $? "$bench seed $seed $*"
}

for seed in $seeds; do
  run sync_tb "^PASS" $seed +expect_jitter
  run link_fifo_tb "^PASS" $seed +write_half=500 +read_half=588
  run link_fifo_tb "^PASS" $seed +write_half=588 +read_half=500
  run link_tb "^PASS" $seed +fab_half=500 +core_half=588 +test=core_reset
  run link_tb "^PASS" $seed +fab_half=588 +core_half=500 +test=core_reset
  run link_tb "^PASS" $seed +fab_half=500 +core_half=588 +test=fab_reset
  run link_tb "^PASS" $seed +fab_half=588 +core_half=500 +test=fab_reset
  run abe_tb "BENCH PASS" $seed +test=resets +period_ns=1.176
  run abe_tb "BENCH PASS" $seed +test=reset_state +period_ns=1.176
done

# CHECK SEEN TO FIRE
# Without the define every bit takes two edges, and the synchronizer bench must fail.
$out/plain/sync_tb/sync_tb +verilator+seed+1 +expect_jitter > $out/plain/sync_tb.log 2>&1
status=$?
[ $status != 0 ] && grep -q "no jitter seen" $out/plain/sync_tb.log
check $? "sync_tb without the define fires on no jitter"

echo "$passed passed, $failed failed"
[ $failed = 0 ]
