{
  "top": "fkf",
  "files": [
    "rtl/fkf_clock_gate.sv",
    "rtl/fkf_sync.sv",
    "rtl/fkf_reset_sync.sv",
    "rtl/fkf_sram.sv",
    "rtl/fkf_input_buffer.sv",
    "rtl/fkf_work_memory.sv",
    "rtl/fkf_skid.sv",
    "rtl/fkf_ingress.sv",
    "rtl/fkf_egress.sv",
    "rtl/fkf_twiddle_rom.sv",
    "rtl/fkf_regfile.sv",
    "rtl/fkf_regfile_port.sv",
    "rtl/fkf_lane.sv",
    "rtl/fkf_mask.sv",
    "rtl/fkf_load_path.sv",
    "rtl/fkf_store_path.sv",
    "rtl/fkf_issue.sv",
    "rtl/fkf_sequencer.sv",
    "rtl/fkf_control.sv",
    "rtl/fkf.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 6.66,
      "target_ns": 6.66
    },
    {
      "port": "hclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fkf_tb",
    "files": [
      "tb/fkf_stream_source.sv",
      "tb/fkf_ahb_master.sv",
      "tb/fkf_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/workload.mem",
      "tests/cases/stalls.mem",
      "tests/cases/extremes.mem",
      "tests/cases/fan.mem",
      "tests/cases/sections.mem",
      "tests/cases/notchmove.mem",
      "tests/cases/ahb.mem",
      "tests/cases/commit.mem",
      "tests/cases/rstn.mem",
      "tests/cases/hresetn.mem",
      "tests/cases/framing.mem",
      "tests/cases/taildelay.mem"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=workload +period_ns=6.66",
      "+test=stalls +seed=3 +period_ns=6.66",
      "+test=extremes +period_ns=6.66",
      "+test=fan +period_ns=6.66",
      "+test=sections +period_ns=6.66",
      "+test=notchmove +period_ns=6.66",
      "+test=ahb +seed=2 +period_ns=6.66",
      "+test=commit +period_ns=6.66",
      "+test=rstn +period_ns=6.66",
      "+test=hresetn +period_ns=6.66",
      "+test=framing +period_ns=6.66",
      "+test=taildelay +period_ns=6.66"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/fkf_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config_3.mk",
    "sdc": [
      "constraints/fkf_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_block",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
