{
  "top": "mie",
  "files": [
    "rtl/mie_accept.sv",
    "rtl/mie_clmul64.sv",
    "rtl/mie_clock_gate.sv",
    "rtl/mie_csr.sv",
    "rtl/mie_csr_regs.sv",
    "rtl/mie_key_expand.sv",
    "rtl/mie_key_powers.sv",
    "rtl/mie_mac_accum.sv",
    "rtl/mie_mac_lanes.sv",
    "rtl/mie_mac_lines.sv",
    "rtl/mie_mac_pipe.sv",
    "rtl/mie_match_table.sv",
    "rtl/mie_out_reg.sv",
    "rtl/mie_pad_gen.sv",
    "rtl/mie_pad_start.sv",
    "rtl/mie_read_return.sv",
    "rtl/mie_regfile_1r1w.sv",
    "rtl/mie_skid.sv",
    "rtl/mie_sm4_round.sv",
    "rtl/mie_sram_1rw.sv",
    "rtl/mie_tensor_table.sv",
    "rtl/mie_write_path.sv",
    "rtl/mie.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "cfg_clk",
      "period_ns": 1.886,
      "target_ns": 1.886
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "mie_tb",
    "files": [
      "tb/mie_tb_pkg.sv",
      "tb/mie_tb_bench.sv",
      "tb/mie_tb_tests.sv",
      "tb/mie_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=basic +seed=1",
      "+test=basic +seed=2",
      "+test=workload",
      "+test=ordering",
      "+test=review",
      "+test=tamper",
      "+test=errors",
      "+test=commands",
      "+test=single_id",
      "+test=core_reset",
      "+test=cfg_reset",
      "+test=reset_min"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/mie_ref.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_64x256",
    "fakeregfile_32x46",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/mie_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_chunk",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
