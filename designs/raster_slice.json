{
  "top": "raster_slice",
  "files": [
    "rtl/raster_pkg.sv",
    "rtl/wrap/clock_gate.sv",
    "rtl/wrap/clock_mux.sv",
    "rtl/wrap/reset_sync.sv",
    "rtl/wrap/sram_2p_256x32.sv",
    "rtl/wrap/sync_2ff.sv",
    "rtl/slice/bank_port.sv",
    "rtl/slice/conflict_check.sv",
    "rtl/slice/lane_coverage.sv",
    "rtl/slice/line_mover.sv",
    "rtl/slice/line_tags.sv",
    "rtl/slice/pixel_lane.sv",
    "rtl/slice/raster_slice.sv",
    "rtl/slice/slice_input.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 6.451,
      "target_ns": 6.451
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "scarab_rast_tb",
    "files": [
      "rtl/top/geom_pkg.sv",
      "rtl/wrap/tie_cell.sv",
      "rtl/top/arc_stepper.sv",
      "rtl/top/band_register.sv",
      "rtl/top/clock_control.sv",
      "rtl/top/edge_setup.sv",
      "rtl/top/event_counter.sv",
      "rtl/top/fill_evict.sv",
      "rtl/top/fill_evict_port.sv",
      "rtl/top/flush_control.sv",
      "rtl/top/lane_distance.sv",
      "rtl/top/mult_pipe.sv",
      "rtl/top/prim_queue.sv",
      "rtl/top/register_port.sv",
      "rtl/top/row_walker.sv",
      "rtl/top/scarab_rast.sv",
      "rtl/top/slice_walker.sv",
      "rtl/top/span_distributor.sv",
      "rtl/top/span_seed.sv",
      "rtl/top/sync_fifo.sv",
      "tb/bench_pkg.sv",
      "tb/memory_model.sv",
      "tb/port_checker.sv",
      "tb/prim_source.sv",
      "tb/reg_master.sv",
      "tb/register_crossing.sv",
      "tb/reset_release.sv",
      "tb/scarab_rast_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=shapes +seed=1",
      "+test=ordering +seed=2",
      "+test=ordering +seed=3",
      "+test=registers +seed=4",
      "+test=reset +seed=5 +verilator+rand+reset+2 +verilator+seed+5",
      "+test=reset +seed=6 +verilator+rand+reset+2 +verilator+seed+6",
      "+test=crossing +seed=7 +verilator+rand+reset+2 +verilator+seed+7",
      "+test=stress +seed=8",
      "+test=stress +seed=9"
    ],
    "instance": "dut.u_slice0"
  },
  "spec": "doc/plan.rst",
  "model": "model/rast_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings/raster_slice.mk",
    "sdc": [
      "constraints/raster_slice.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
