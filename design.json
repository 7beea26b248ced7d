{
  "top": "acc_top",
  "files": [
    "rtl/acc_allocator.sv",
    "rtl/acc_block_buffer.sv",
    "rtl/acc_clock_gate.sv",
    "rtl/acc_coder.sv",
    "rtl/acc_csr_frontend.sv",
    "rtl/acc_descriptor_fifo.sv",
    "rtl/acc_dispatch.sv",
    "rtl/acc_dispatch_queue.sv",
    "rtl/acc_header_pointer.sv",
    "rtl/acc_layer_control.sv",
    "rtl/acc_length_scan.sv",
    "rtl/acc_pack_assembly.sv",
    "rtl/acc_pack_shift.sv",
    "rtl/acc_pipe.sv",
    "rtl/acc_pipe_reset.sv",
    "rtl/acc_read_router.sv",
    "rtl/acc_record.sv",
    "rtl/acc_register_file.sv",
    "rtl/acc_reload_egress.sv",
    "rtl/acc_reload_input.sv",
    "rtl/acc_reload_path.sv",
    "rtl/acc_reload_port.sv",
    "rtl/acc_reload_side.sv",
    "rtl/acc_request_path.sv",
    "rtl/acc_request_port.sv",
    "rtl/acc_reset_sync.sv",
    "rtl/acc_secded_decode.sv",
    "rtl/acc_secded_encode.sv",
    "rtl/acc_size_table.sv",
    "rtl/acc_slice.sv",
    "rtl/acc_spill_descriptor.sv",
    "rtl/acc_spill_ingress.sv",
    "rtl/acc_spill_path.sv",
    "rtl/acc_spill_port.sv",
    "rtl/acc_sram_2048x39.sv",
    "rtl/acc_sram_64x256.sv",
    "rtl/acc_staging.sv",
    "rtl/acc_sync.sv",
    "rtl/acc_top.sv",
    "rtl/acc_unpacker.sv",
    "rtl/acc_word_queue.sv",
    "rtl/acc_write_data.sv",
    "rtl/acc_write_engine.sv",
    "rtl/acc_write_response.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.709,
      "target_ns": 0.709
    },
    {
      "port": "reg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "acc_tb",
    "files": [
      "tb/acc_tb_pkg.sv",
      "tb/acc_tb_axi_memory.sv",
      "tb/acc_tb_spill_driver.sv",
      "tb/acc_tb_request_driver.sv",
      "tb/acc_tb_reload_monitor.sv",
      "tb/acc_tb_csr_master.sv",
      "tb/acc_tb_scoreboard.sv",
      "tb/acc_tb_port_checker.sv",
      "tb/acc_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 15,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=latency,reloadrate +seed=2",
      "+test=layers,lateread,statusswap +seed=3",
      "+test=resets,resetports +seed=4 +verilator+rand+reset+2 +verilator+seed+4",
      "+test=errors,pagecross +seed=5",
      "+test=respill +seed=6",
      "+test=oneslice +seed=7",
      "+test=backpressure +seed=8",
      "+test=framing +seed=9",
      "+test=registers +seed=10",
      "+test=entries +seed=11",
      "+test=powerup +seed=12 +verilator+rand+reset+2 +verilator+seed+12"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/acc_model.py",
  "macros": [
    "fakeram7_64x256",
    "fakeram7_2048x39",
    "acc_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/acc_top.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
