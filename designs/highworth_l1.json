{
  "top": "highworth_l1",
  "files": [
    "rtl/l1_pkg.sv",
    "rtl/lib/clock_gate.sv",
    "rtl/lib/data_ram.sv",
    "rtl/lib/reset_sync.sv",
    "rtl/lib/tag_ram.sv",
    "rtl/bank/bank_data_array.sv",
    "rtl/bank/bank_fabric_queue.sv",
    "rtl/bank/bank_fill_queue.sv",
    "rtl/bank/bank_fill_tracker.sv",
    "rtl/bank/bank_replacement.sv",
    "rtl/bank/bank_request_queue.sv",
    "rtl/bank/bank_response_queue.sv",
    "rtl/bank/bank_scanner.sv",
    "rtl/bank/bank_tag_array.sv",
    "rtl/bank/bank_tag_compare.sv",
    "rtl/bank/bank_tag_ecc_check.sv",
    "rtl/bank/bank_tag_ecc_encode.sv",
    "rtl/bank/bank_tag_pipeline.sv",
    "rtl/bank/bank_tag_update.sv",
    "rtl/bank/l1_bank.sv",
    "rtl/top/bank_station.sv",
    "rtl/top/config_decoder.sv",
    "rtl/top/credit_buffer.sv",
    "rtl/top/data_register.sv",
    "rtl/top/fill_buffer.sv",
    "rtl/top/fill_station.sv",
    "rtl/top/highworth_l1.sv",
    "rtl/top/lane_link.sv",
    "rtl/top/request_arbiter.sv",
    "rtl/top/request_port.sv",
    "rtl/top/request_station.sv",
    "rtl/top/response_port.sv",
    "rtl/top/round_robin.sv",
    "rtl/top/select_register.sv"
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
    "sync": false
  },
  "bench": {
    "top": "highworth_l1_tb",
    "files": [
      "tb/cells/DFFASRHQNx1_ASAP7_75t_R.sv",
      "tb/cells/ICGx1_ASAP7_75t_R.sv",
      "tb/l1_bench_pkg.sv",
      "tb/l1_fabric.sv",
      "tb/highworth_l1_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/model_cases.hex"
    ],
    "seconds": 40,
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
    "fakeregfile_64x64",
    "l1_bank"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": []
  },
  "goal": {
    "figure": "bench_bytes_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
