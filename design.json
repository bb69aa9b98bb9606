{
  "top": "bauska",
  "files": [
    "rtl/bauska_pkg.sv",
    "rtl/bch_pkg.sv",
    "rtl/ahb_bridge.sv",
    "rtl/ahb_slave.sv",
    "rtl/bauska.sv",
    "rtl/bch_corrector.sv",
    "rtl/bch_encoder.sv",
    "rtl/bch_solver.sv",
    "rtl/buffer_ram.sv",
    "rtl/chien_search.sv",
    "rtl/clock_gate.sv",
    "rtl/core_registers.sv",
    "rtl/correction_queue.sv",
    "rtl/edram_scheduler.sv",
    "rtl/flip_mask.sv",
    "rtl/gf_constant_multiply.sv",
    "rtl/gf_multiply.sv",
    "rtl/gf_square.sv",
    "rtl/line_buffer.sv",
    "rtl/miss_queue.sv",
    "rtl/plru_ram.sv",
    "rtl/read_return.sv",
    "rtl/request_port.sv",
    "rtl/reset_sync.sv",
    "rtl/response_port.sv",
    "rtl/return_slots.sv",
    "rtl/scrub_walker.sv",
    "rtl/secded_decode.sv",
    "rtl/secded_encode.sv",
    "rtl/secded_syndrome.sv",
    "rtl/sync_bit.sv",
    "rtl/syndrome_unit.sv",
    "rtl/tag_pipeline.sv",
    "rtl/tag_ram.sv",
    "rtl/weak_line_table.sv",
    "rtl/weak_ram.sv",
    "rtl/write_path.sv",
    "rtl/scrub_buffer.sv",
    "rtl/scrub_corrector.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.938,
      "target_ns": 0.938
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "bauska_tb",
    "files": [
      "tb/bauska_bench_code.sv",
      "tb/bauska_tb.sv",
      "tb/bauska_tb_ahb.sv",
      "tb/bauska_tb_edram.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=basic",
      "+test=workload +lat=10",
      "+test=fullrate",
      "+test=backpressure",
      "+test=retry",
      "+test=errors",
      "+test=scrub",
      "+test=resets",
      "+test=read_response",
      "+test=random +seed=1"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/slice_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32",
    "fakeram7_64x28",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/bauska.sdc"
    ]
  },
  "goal": {
    "figure": "placed_cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
