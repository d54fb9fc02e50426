{
  "top": "vse_lane",
  "files": [
    "rtl/vse_pkg.sv",
    "rtl/vse_clock_gate.sv",
    "rtl/vse_sorted_list.sv",
    "rtl/vse_qstore_ram.sv",
    "rtl/vse_vfifo_ram.sv",
    "rtl/vse_hdr_intake.sv",
    "rtl/vse_predicate.sv",
    "rtl/vse_bound_check.sv",
    "rtl/vse_id_queue.sv",
    "rtl/vse_vector_fetch.sv",
    "rtl/vse_beat_fifo.sv",
    "rtl/vse_query_store.sv",
    "rtl/vse_mac_array.sv",
    "rtl/vse_adder_tree.sv",
    "rtl/vse_accumulator.sv",
    "rtl/vse_cand_output.sv",
    "rtl/vse_lane_ctrl.sv",
    "rtl/vse_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.937,
      "target_ns": 0.937
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "vse_tb",
    "files": [
      "rtl/vse_cand_fifo.sv",
      "rtl/vse_merge_arbiter.sv",
      "rtl/vse_merge_threshold.sv",
      "rtl/vse_merge_drain.sv",
      "rtl/vse_merge.sv",
      "rtl/vse_sync.sv",
      "rtl/vse_reset_sync.sv",
      "rtl/vse_skid_buffer.sv",
      "rtl/vse_port_fifo.sv",
      "rtl/vse_lane_slice.sv",
      "rtl/vse_threshold_relay.sv",
      "rtl/vse_query_loader.sv",
      "rtl/vse_sequencer.sv",
      "rtl/vse_qbus_driver.sv",
      "rtl/vse_result_drain.sv",
      "rtl/vse_reg_port.sv",
      "rtl/vse_reg_file.sv",
      "rtl/vse.sv",
      "tb/vse_tb_pkg.sv",
      "tb/vse_tb_memory.sv",
      "tb/vse_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "instance": "dut.u_lane0",
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=7",
      "+test=slot_reuse",
      "+test=predicate",
      "+test=core_reset",
      "+test=reg_reset",
      "+test=ties +then=list_order",
      "+test=full_slots",
      "+test=result_stall",
      "+test=threshold",
      "+test=backpressure +seed=3"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/vse_model.py",
  "macros": [
    "fakeram7_64x256",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "flow/constraints/vse_lane.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
