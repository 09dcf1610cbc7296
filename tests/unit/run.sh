#!/bin/sh
set -e
unit=$1
simulator=${2:-verilator}
root=$(pwd)
work=$root/build/rtl_dp/unit/$unit-$simulator
models_dir=$root/build/rtl_dp/models
models="$models_dir/*.v $root/tb/macros/*.v"
mkdir -p "$work" "$models_dir"

# The kit's fakeram_256x64 model ORs each write into the old word, so a copy
# with a plain write and without its specify block is made for simulation.
# The clock gate gets a latch model.
kit_ram=$FLOW_HOME/platforms/asap7/verilog/fakeram_256x64.v
sed -e '/^ *specify/,/endspecify/d' -e 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' "$kit_ram" > "$models_dir/fakeram_256x64.v"
grep -q 'mem\[addr_in\] <= wd_in;' "$models_dir/fakeram_256x64.v" \
  || { echo "run.sh: cannot correct $kit_ram" >&2; exit 1; }
cat > "$models_dir/ICGx1_ASAP7_75t_L.v" <<'MODEL'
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

case $unit in
  pad_gen)
    sources="rtl/mie_clock_gate.sv rtl/mie_sm4_round.sv rtl/mie_key_expand.sv rtl/mie_pad_gen.sv"
    tests/unit/sm4_vectors.sh 24 "$work/sm4.hex"
    plusargs="+vectors=$work/sm4.hex"
    ;;
  wrappers)
    sources="rtl/mie_sram_1rw.sv rtl/mie_regfile_1r1w.sv"
    plusargs=""
    ;;
  clmul64)
    sources="rtl/mie_clmul64.sv"
    plusargs=""
    ;;
  tensor_table)
    sources="rtl/mie_clock_gate.sv rtl/mie_sram_1rw.sv rtl/mie_tensor_table.sv"
    plusargs=""
    ;;
  csr)
    sources="rtl/mie_clock_gate.sv rtl/mie_csr_regs.sv rtl/mie_csr.sv"
    plusargs=""
    ;;
  csr_powerup)
    # One run per random power-up state (every flop drawn by Verilator from the seed) and reset order.
    [ "$simulator" = verilator ] || { echo "run.sh: csr_powerup needs verilator's random start" >&2; exit 1; }
    sources="rtl/mie_clock_gate.sv rtl/mie_csr_regs.sv rtl/mie_csr.sv"
    plusargs=""
    build_flags="--x-initial unique --x-assign unique"
    runs=""
    for seed in $(seq 1 ${POWERUP_SEEDS:-1000}); do
      for order in 0 1 2 3 4; do
        runs="$runs+verilator+rand+reset+2 +verilator+seed+$seed +seed=$seed +order=$order
"
      done
    done
    ;;
  mac_pipe)
    sources="rtl/mie_clock_gate.sv rtl/mie_sram_1rw.sv rtl/mie_regfile_1r1w.sv rtl/mie_key_powers.sv
      rtl/mie_clmul64.sv rtl/mie_mac_lanes.sv rtl/mie_mac_accum.sv rtl/mie_mac_pipe.sv"
    plusargs=""
    ;;
  *)
    echo "run.sh: unknown unit $unit" >&2
    exit 1
    ;;
esac

case $simulator in
  verilator)
    verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --build-jobs 4 ${build_flags:-} \
      -Mdir "$work/obj" --top-module "mie_${unit}_tb" -o sim \
      $models $sources "tests/unit/mie_${unit}_tb.sv" > "$work/build.log" 2>&1 \
      || { tail -30 "$work/build.log"; exit 1; }
    if [ -n "${runs:-}" ]; then
      : > "$work/run.log"
      failed=0
      while IFS= read -r args; do
        [ -n "$args" ] || continue
        # shellcheck disable=SC2086
        "$work/obj/sim" $args > "$work/one.log" 2>&1 || true
        cat "$work/one.log" >> "$work/run.log"
        if grep -q 'BENCH FAIL' "$work/one.log" || ! grep -q '^BENCH PASS$' "$work/one.log"; then
          failed=$((failed + 1))
          echo "run.sh: $unit failed with $args" >&2
          grep 'BENCH FAIL' "$work/one.log" | head -3 >&2
        fi
      done <<EOF_RUNS
$runs
EOF_RUNS
      total=$(printf '%s' "$runs" | grep -c .)
      echo "run.sh: $unit: $failed of $total runs failed"
      if [ "$failed" -ne 0 ]; then
        echo "run.sh: $unit failed on $simulator" >&2
        exit 1
      fi
      echo "BENCH PASS" >> "$work/run.log"
      exit 0
    fi
    "$work/obj/sim" $plusargs | tee "$work/run.log"
    ;;
  icarus)
    iverilog -g2012 -o "$work/sim.vvp" -s "mie_${unit}_tb" \
      $models $sources "tests/unit/mie_${unit}_tb.sv" > "$work/build.log" 2>&1 \
      || { cat "$work/build.log"; exit 1; }
    vvp -n "$work/sim.vvp" $plusargs +quick | tee "$work/run.log"
    ;;
esac
if grep -q 'BENCH FAIL' "$work/run.log" || ! grep -q '^BENCH PASS$' "$work/run.log"; then
  echo "run.sh: $unit failed on $simulator" >&2
  exit 1
fi
