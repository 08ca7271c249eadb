#!/bin/bash
# Builds and runs the tile, sequencer, memory BIST and status word benches, the synchronizer jitter runs and the link runs with Verilator, on rtl/ or on the RTL folder given as the argument.
set -u
rtl=$(readlink -f "${1:-$(dirname "$0")/../../rtl}")
cd "$(dirname "$0")/../.."
out=build/unit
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

# PACKAGES FOR EACH LANE COUNT
# The lane count is a package constant, so each build takes its own copy of the package.
for lanes in 4 2; do
  mkdir -p $out/lanes$lanes
  sed "s/localparam int LANES = 4;/localparam int LANES = $lanes;/" $rtl/abe_pkg.sv > $out/lanes$lanes/abe_pkg.sv
  grep -q "localparam int LANES = $lanes;" $out/lanes$lanes/abe_pkg.sv
  check $? "package LANES $lanes"
done

# BUILDS
build() {
  local bench=$1
  local folder=$2
  shift 2
  printf '%s\n' "$@" tests/unit/$bench.sv > $folder/$bench.f
  verilator --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -j 4 --Mdir $folder/$bench \
    -f $folder/$bench.f --top-module $bench -o $bench > $folder/$bench.build.log 2>&1
  check $? "build $bench in $folder"
}

for lanes in 4 2; do
  tile_files="tb/cells/ICGx1_ASAP7_75t_R.sv $out/lanes$lanes/abe_pkg.sv"
  for unit in abe_clock_gate abe_fp32_add abe_bf16_mul abe_lane abe_partial_sum abe_tile_sched abe_tile_operands abe_tile; do
    tile_files="$tile_files $rtl/$unit.sv"
  done
  build tile_tb $out/lanes$lanes $tile_files
done
build sequencer_tb $out tb/cells/ICGx1_ASAP7_75t_R.sv $rtl/abe_pkg.sv $rtl/abe_clock_gate.sv $rtl/abe_sequencer.sv
build mbist_tb $out tb/cells/ICGx1_ASAP7_75t_R.sv $rtl/abe_clock_gate.sv $rtl/macros/*.sv $rtl/abe_sram_64x256.sv \
  $rtl/abe_sram_128x64.sv $rtl/abe_sram_256x256.sv $rtl/abe_sync.sv $rtl/abe_mbist.sv
build cfg_tb $out tb/cells/ICGx1_ASAP7_75t_R.sv $rtl/abe_pkg.sv $rtl/abe_clock_gate.sv $rtl/abe_cfg.sv
build mbist_top_tb $out tb/cells/ICGx1_ASAP7_75t_R.sv $rtl/abe_pkg.sv $(ls $rtl/*.sv | grep -v abe_pkg.sv) \
  $rtl/macros/*.sv

# TILE RUNS
# Every third seed takes the special operands. The vectors differ in size and
# in the number of Q/dO row loads from seed to seed.
tile_run() {
  local lanes=$1
  local seed=$2
  local delay=$3
  local data=normal
  [ $((seed % 3)) = 0 ] && data=special
  local vectors=$out/lanes$lanes/vectors_${seed}_$delay
  python3 tests/unit/tile_vectors.py tile --out $vectors --seed $((seed * 7 + lanes)) --lanes $lanes --delay $delay \
    --data $data --keys $((4 + seed)) --rows $((8 + 2 * seed)) --row-loads $((1 + seed % 4)) > $vectors.log 2>&1 &&
    $out/lanes$lanes/tile_tb/tile_tb +vectors=$vectors +verilator+seed+$seed >> $vectors.log 2>&1
  local status=$?
  grep -q "tile_tb PASSED" $vectors.log && [ $status = 0 ]
  check $? "tile_tb LANES $lanes seed $seed delay $delay data $data"
}

# Delays of 2 and 12 cycles start a dQ row while the output register is
# still busy, which is the only way into the tile's dQ hold register.
for lanes in 4 2; do
  for seed in 1 2 3 4 5 6; do
    for delay in random max min 10 2 12; do
      tile_run $lanes $seed $delay
    done
  done
done

# SEQUENCER RUNS
for seed in 1 2 3; do
  for refill in 3 1 6; do
    $out/sequencer_tb/sequencer_tb +verilator+seed+$seed +refill_interval=$refill > $out/run.log 2>&1
    status=$?
    grep -q "BENCH PASS" $out/run.log && [ $status = 0 ]
    check $? "sequencer_tb seed $seed refill_interval $refill"
  done
  $out/sequencer_tb/sequencer_tb +verilator+seed+$seed +test=abort_held > $out/run.log 2>&1
  status=$?
  grep -q "BENCH PASS" $out/run.log && [ $status = 0 ]
  check $? "sequencer_tb seed $seed abort with the fetch held"
done

# MEMORY BIST RUNS
# Every run takes the BIST twice with only mbist_en low in between, then once more after a reset in mid-run.
for fault in none stuck late; do
  $out/mbist_tb/mbist_tb +fault=$fault > $out/run.log 2>&1
  status=$?
  grep -q "BENCH PASS" $out/run.log && [ $status = 0 ]
  check $? "mbist_tb fault $fault"
done

# The top bench offers a status request through the BIST and needs its answer once mbist_en is low.
for fault in none stuck; do
  $out/mbist_top_tb/mbist_top_tb +fault=$fault > $out/run.log 2>&1
  status=$?
  grep -q "BENCH PASS" $out/run.log && [ $status = 0 ]
  check $? "mbist_top_tb fault $fault"
done

# STATUS WORD RUNS
# Each run takes the error count to saturation eight times, with random inputs against the reference after the directed part.
for seed in 1 2 3; do
  $out/cfg_tb/cfg_tb +verilator+seed+$seed > $out/run.log 2>&1
  status=$?
  grep -q "BENCH PASS" $out/run.log && [ $status = 0 ]
  check $? "cfg_tb seed $seed"
done

# CHECK SEEN TO FIRE
# One expected partial sum is changed, and the tile bench must fail on it.
bad=$out/lanes4/vectors_bad
rm -rf $bad
cp -r $out/lanes4/vectors_1_random $bad
awk 'NR == 1 { $5 = ($5 == "00000000") ? "00000001" : "00000000" } { print }' $out/lanes4/vectors_1_random/tile_pairs.hex \
  > $bad/tile_pairs.hex
$out/lanes4/tile_tb/tile_tb +vectors=$bad +verilator+seed+1 > $out/run.log 2>&1
status=$?
[ $status != 0 ] && grep -q "pair 0 partials" $out/run.log
check $? "tile_tb fires on a wrong partial sum"

# SYNCHRONIZER JITTER RUNS
# The reset runs again with every synchronizer bit taken a cycle late at random.
bash tests/unit/jitter_run.sh "$rtl" > $out/jitter.log 2>&1
status=$?
sed 's/^/  /' $out/jitter.log
check $status "jitter runs (tests/unit/jitter_run.sh)"

# LINK RUNS
bash tests/unit/link_run.sh "$rtl" > $out/link.log 2>&1
status=$?
sed 's/^/  /' $out/link.log
check $status "link runs (tests/unit/link_run.sh)"

echo "$passed passed, $failed failed"
[ $failed = 0 ]
