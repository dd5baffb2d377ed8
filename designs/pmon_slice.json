{
  "generated": "by make designs from the source folders, not by hand",
  "top": "pmon_slice",
  "files": ["rtl/common/pmon_pkg.sv", "rtl/common/pmon_clock_gate.sv", "rtl/common/pmon_reset_sync.sv", "rtl/common/pmon_sram_128x64.sv", "rtl/common/pmon_sram_64x64.sv", "rtl/common/pmon_sync.sv", "rtl/slice/pmon_alignment.sv", "rtl/slice/pmon_ber_monitor.sv", "rtl/slice/pmon_block_lock.sv", "rtl/slice/pmon_counter_bank.sv", "rtl/slice/pmon_counter_readout.sv", "rtl/slice/pmon_crc32.sv", "rtl/slice/pmon_decode_path.sv", "rtl/slice/pmon_decoder.sv", "rtl/slice/pmon_descrambler.sv", "rtl/slice/pmon_deskew.sv", "rtl/slice/pmon_deskew_bank.sv", "rtl/slice/pmon_deskew_tags.sv", "rtl/slice/pmon_event_router.sv", "rtl/slice/pmon_fec_stats.sv", "rtl/slice/pmon_frame_classify.sv", "rtl/slice/pmon_frame_parser.sv", "rtl/slice/pmon_interval.sv", "rtl/slice/pmon_reg_node.sv", "rtl/slice/pmon_rotator.sv", "rtl/slice/pmon_router_arbiter.sv", "rtl/slice/pmon_slice.sv", "rtl/slice/pmon_tap_input.sv"],
  "inc": [],
  "clocks": [{"port": "clk_core", "period_ns": 0.889, "target_ns": 0.889}],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "bench": {"top": "pmon_tb", "files": ["rtl/top/pmon_ahb_slave.sv", "rtl/top/pmon_alarm_return.sv", "rtl/top/pmon_chain_master.sv", "rtl/top/pmon_readout_handshake.sv", "rtl/top/pmon_readout_master.sv", "rtl/top/pmon_tap_station.sv", "rtl/top/pmon_tick_path.sv", "rtl/top/pmon_top.sv", "model/pmon_model_pkg.sv", "tb/pmon_tb.sv"], "inc": [], "data": [],
            "seconds": 40, "plusargs": ["+test=workload", "+test=registers", "+test=error_burst", "+test=tick_drain", "+test=core_reset", "+test=fabric_reset", "+test=skew_tick", "+test=mode_40g", "+test=lock_loss", "+test=back_to_back", "+test=alarm_disable", "+test=deskew_period"], "instance": "dut.u_slice_rx0"},
  "spec": "doc/interface.rst",
  "model": "model/pmon_model_pkg.sv",
  "macros": ["fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/pmon_slice/setup.tcl", "sdc": ["constraints/pmon_slice.sdc"]},
  "goal": {"figure": "bench_slice_gbps", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
