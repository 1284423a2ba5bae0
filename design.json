{
  "top": "pickaxe_mdm",
  "files": [
    "rtl/mdm_pkg.sv",
    "rtl/mdm_sync.sv",
    "rtl/mdm_reset_sync.sv",
    "rtl/mdm_clock_gate.sv",
    "rtl/mdm_tie_cell.sv",
    "rtl/mdm_clock_mux.sv",
    "rtl/mdm_occ.sv",
    "rtl/mdm_sram_256x128.sv",
    "rtl/mdm_rf_128x64.sv",
    "rtl/mdm_async_fifo.sv",
    "rtl/mdm_fill_engine.sv",
    "rtl/mdm_apb_regs.sv",
    "rtl/mdm_cmd_decode.sv",
    "rtl/mdm_bank_state.sv",
    "rtl/mdm_write_path.sv",
    "rtl/mdm_read_path.sv",
    "rtl/mdm_row_buffer.sv",
    "rtl/pickaxe_mdm.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "ck_dev",
      "period_ns": 0.889,
      "target_ns": 0.889
    },
    {
      "port": "ck_bs",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_dev_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_bs_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pickaxe_mdm_tb",
    "files": [
      "tb/pickaxe_mdm_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/ecc_crc_vectors.hex"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=ecc",
      "+test=wcrc",
      "+test=protocol",
      "+test=apb",
      "+test=reset_dev",
      "+test=reset_bs",
      "+test=reset_apb",
      "+test=review",
      "+test=random +seed=7",
      "+test=capture"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/mdm_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_rowhit_bytes_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
