#!/bin/bash
# Usage: scripts/rates.sh [seed ...]
# RATES_SET=reads runs instead reads on 8 IDs, sequential chunks, against the interface's 66.5 cycles a
# chunk (make rates-reads), on seeds 1 to 49 unless seeds are given.
set -eo pipefail
root=$(pwd)
set_name=${RATES_SET:-mixed}
work=$root/build/rates
[ "$set_name" = mixed ] || work=$root/build/rates_$set_name
jobs=${RATES_JOBS:-4}
case $set_name in
  mixed) seeds=${*:-1 2 3 4 5 6 7 8}; limit=64.5 ;;
  reads) seeds=${*:-$(seq 1 49)}; limit=66.5 ;;
  *) echo "rates.sh: unknown RATES_SET $set_name" >&2; exit 1 ;;
esac
mkdir -p "$work/models" "$work/runs"

# MODELS
# The kit's fakeram_256x64 ORs each write into the old word, so it is corrected as for the unit
# benches, and the clock gate gets a latch model.
kit_ram=$FLOW_HOME/platforms/asap7/verilog/fakeram_256x64.v
sed -e '/^ *specify/,/endspecify/d' -e 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' \
  "$kit_ram" > "$work/models/fakeram_256x64.v"
grep -q 'mem\[addr_in\] <= wd_in;' "$work/models/fakeram_256x64.v" \
  || { echo "rates.sh: cannot correct $kit_ram" >&2; exit 1; }
cat > "$work/models/ICGx1_ASAP7_75t_L.v" <<'MODEL'
module ICGx1_ASAP7_75t_L (
  input  wire CLK,
  input  wire ENA,
  input  wire SE,
  output wire GCLK
);
  reg open;
  /* verilator lint_off LATCH */
  always @(CLK or ENA or SE)
    if (!CLK)
      open = ENA | SE;
  /* verilator lint_on LATCH */
  assign GCLK = CLK & open;
endmodule
MODEL

# BUILDS
# The flags are those of the sign-off bench build. The second build has 32 contexts, the most that
# the context macros hold.
rtl=$(grep -v '^\s*\(#\|//\|$\)' rtl/files.f | sed "s#^#$root/#")
build() {
  local name=$1
  shift
  verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
    -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= "$@" --Mdir "$work/$name" --cc --main --exe \
    --prefix Vbench --top-module mie_tb -o bench --x-initial unique --x-assign unique --output-groups 4 \
    --output-split-cfuncs 1000 -I"$root/tb" -I"$root/rtl" -I"$root" \
    "$work"/models/*.v "$root"/tb/macros/*.v $rtl \
    "$root/tb/mie_tb_pkg.sv" "$root/tb/mie_tb_bench.sv" "$root/tb/mie_tb_tests.sv" "$root/tb/mie_tb.sv" \
    > "$work/$name.build.log" 2>&1 || { tail -30 "$work/$name.build.log"; exit 1; }
  make -s -C "$work/$name" -f Vbench.mk -j "$jobs" OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE= > "$work/$name.compile.log" 2>&1 \
    || { tail -30 "$work/$name.compile.log"; exit 1; }
}
build obj
build obj32 -DMIE_CONTEXTS=32

# RUNS
# Mixed traffic at the three latencies of the interface's Rates section (read and MAC line
# fetch, then write B), with the controller in order and reordering across IDs; then writes alone.
# At 130 to 170 the reads go to one tensor and to three tensors in turn. Both builds run the whole
# list.
: > "$work/list"
for contexts in 24 32; do
  for seed in $seeds; do
    if [ "$set_name" = reads ]; then
      # 200 reads of one tensor in chunk order, read k on ID k mod 8, all presented at once; the
      # controller answers a data read 200 cycles after its AR and a MAC line fetch 60 after, keeps
      # each ID's order, and sends each cycle a beat of a read picked at random among those due, so
      # beats of different IDs interleave. The write latencies are unused.
      echo "$contexts reads any 200 200 100 100 1 200 $seed +ids=8 +line_latency_min=60 +line_latency_max=60" >> "$work/list"
      continue
    fi
    for order in in any; do
      echo "$contexts mixed $order 30 50 10 20 1 600 $seed" >> "$work/list"
      echo "$contexts mixed $order 52 68 52 68 1 600 $seed" >> "$work/list"
      echo "$contexts mixed $order 130 170 130 170 1 600 $seed" >> "$work/list"
      echo "$contexts mixed $order 130 170 130 170 3 600 $seed" >> "$work/list"
      echo "$contexts writes $order 40 40 15 15 1 240 $seed" >> "$work/list"
    done
  done
done

run_one() {
  local contexts=$1 traffic=$2 order=$3 low=$4 high=$5 write_low=$6 write_high=$7 tensors=$8 requests=$9 seed=${10}
  shift 10
  local obj=obj
  [ "$contexts" = 24 ] || obj=obj$contexts
  local log=$work/runs/$contexts-$traffic-$order-$low-$tensors-$seed.log
  "$work/$obj/bench" +verilator+seed+"$seed" +test=rates +seed="$seed" +traffic="$traffic" +order="$order" \
    +latency_min="$low" +latency_max="$high" +write_latency_min="$write_low" +write_latency_max="$write_high" \
    +read_tensors="$tensors" +requests="$requests" "$@" +period_ns=0.943 > "$log" 2>&1 || true
}
export -f run_one
export work
xargs -P "$jobs" -L 1 bash -c 'run_one "$@"' _ < "$work/list"

# TABLE
failed=0
printf "%-8s %-7s %-6s %-10s %-7s %5s %9s\n" contexts traffic order latency tensors seed cycles
while read -r contexts traffic order low high write_low write_high tensors requests seed extra; do
  log=$work/runs/$contexts-$traffic-$order-$low-$tensors-$seed.log
  figure=$(sed -n 's/^FIGURE rate_cycles_per_chunk //p' "$log")
  if ! grep -q '^BENCH PASS$' "$log" || [ -z "$figure" ]; then
    printf "%-8s %-7s %-6s %-10s %-7s %5s %9s\n" "$contexts" "$traffic" "$order" "$low-$high" "$tensors" "$seed" "FAIL"
    grep -m 1 'BENCH FAIL\|rror' "$log" || true
    failed=1
    continue
  fi
  over=$(awk -v figure="$figure" -v limit="$limit" 'BEGIN { print (figure > limit) ? "over" : "" }')
  printf "%-8s %-7s %-6s %-10s %-7s %5s %9s %s\n" "$contexts" "$traffic" "$order" "$low-$high" "$tensors" "$seed" \
    "$figure" "$over"
  [ -z "$over" ] || failed=1
done < "$work/list"
if [ "$failed" != 0 ]; then
  echo "rates: a run failed or a figure is over $limit cycles a chunk"
  exit 1
fi
echo "rates: every figure is within $limit cycles a chunk"
