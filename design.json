{
  "top": "pontedera_chip",
  "files": [
    "rtl/bit_sync.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/sram_1p_256x32.sv",
    "rtl/sram_2p_512x32.sv",
    "rtl/sram_2p_1024x32.sv",
    "rtl/pad_in.sv",
    "rtl/pad_out.sv",
    "rtl/pad_out_4ma.sv",
    "rtl/link_receiver.sv",
    "rtl/link_fifo.sv",
    "rtl/link_monitor.sv",
    "rtl/tag_corrector.sv",
    "rtl/reorder_buffer.sv",
    "rtl/tag_merge.sv",
    "rtl/coincidence_sorter.sv",
    "rtl/accumulator.sv",
    "rtl/decision_port.sv",
    "rtl/spi_target.sv",
    "rtl/register_file.sv",
    "rtl/decision_clock.sv",
    "rtl/pontedera_core.sv",
    "rtl/pontedera_chip.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 10, "target_ns": 10},
    {"port": "link_a_clk", "period_ns": 10, "target_ns": 10},
    {"port": "link_b_clk", "period_ns": 10, "target_ns": 10},
    {"port": "spi_sclk", "period_ns": 40, "target_ns": 40}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "pontedera_tb",
    "files": ["tb/pontedera_tb.sv"],
    "inc": ["tb"],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=restart +seed=2",
      "+test=resets +seed=3",
      "+test=reset_spi +seed=4",
      "+test=reset_link +seed=5",
      "+test=sparse +seed=6",
      "+test=hist_map +seed=7",
      "+test=burst +seed=8",
      "+test=swap +seed=9",
      "+test=marker_b +seed=10",
      "+test=test_mode +seed=11",
      "+test=ties +seed=12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/pontedera_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_1024x32_c2_bm_bist",
    "RM_IHPSG13_2P_1024x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc", "constraints/shift.sdc"]},
  "goal": {"figure": "area", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
