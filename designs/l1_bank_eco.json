{
  "top": "l1_bank",
  "files": [
    "build/eco/rtl/l1_pkg.sv",
    "build/eco/rtl/lib/clock_gate.sv",
    "build/eco/rtl/lib/data_ram.sv",
    "build/eco/rtl/lib/reset_sync.sv",
    "build/eco/rtl/lib/tag_ram.sv",
    "build/eco/rtl/bank/bank_data_array.sv",
    "build/eco/rtl/bank/bank_fabric_queue.sv",
    "build/eco/rtl/bank/bank_fill_queue.sv",
    "build/eco/rtl/bank/bank_fill_tracker.sv",
    "build/eco/rtl/bank/bank_replacement.sv",
    "build/eco/rtl/bank/bank_request_queue.sv",
    "build/eco/rtl/bank/bank_response_queue.sv",
    "build/eco/rtl/bank/bank_scanner.sv",
    "build/eco/rtl/bank/bank_tag_array.sv",
    "build/eco/rtl/bank/bank_tag_compare.sv",
    "build/eco/rtl/bank/bank_tag_ecc_check.sv",
    "build/eco/rtl/bank/bank_tag_ecc_encode.sv",
    "build/eco/rtl/bank/bank_tag_pipeline.sv",
    "build/eco/rtl/bank/bank_tag_update.sv",
    "build/eco/rtl/bank/l1_bank.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "highworth_l1_tb",
    "files": [
      "build/eco/rtl/top/bank_station.sv",
      "build/eco/rtl/top/config_decoder.sv",
      "build/eco/rtl/top/credit_buffer.sv",
      "build/eco/rtl/top/data_register.sv",
      "build/eco/rtl/top/fill_buffer.sv",
      "build/eco/rtl/top/fill_station.sv",
      "build/eco/rtl/top/highworth_l1.sv",
      "build/eco/rtl/top/lane_link.sv",
      "build/eco/rtl/top/request_arbiter.sv",
      "build/eco/rtl/top/request_port.sv",
      "build/eco/rtl/top/request_station.sv",
      "build/eco/rtl/top/response_port.sv",
      "build/eco/rtl/top/round_robin.sv",
      "build/eco/rtl/top/select_register.sv",
      "build/eco/tb/cells/DFFASRHQNx1_ASAP7_75t_R.sv",
      "build/eco/tb/cells/ICGx1_ASAP7_75t_R.sv",
      "build/eco/tb/l1_bench_pkg.sv",
      "build/eco/tb/l1_fabric.sv",
      "build/eco/tb/highworth_l1_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/model_cases.hex"
    ],
    "seconds": 40,
    "instance": "dut.u_bank0",
    "plusargs": [
      "+test=workload",
      "+test=model",
      "+test=interlock",
      "+test=backpressure",
      "+test=reset",
      "+test=ecc",
      "+test=errors",
      "+test=acquire",
      "+test=stores",
      "+test=march",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/l1_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": []
  },
  "goal": {
    "figure": "bench_hit_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
