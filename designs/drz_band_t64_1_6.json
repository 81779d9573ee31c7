{
  "top": "drz_band",
  "files": [
    "build/release_1_6/src/rtl/drz_pkg.sv",
    "build/release_1_6/src/rtl/drz_reset_sync.sv",
    "build/release_1_6/src/rtl/drz_booth_mul.sv",
    "build/release_1_6/src/rtl/drz_coord_gen.sv",
    "build/release_1_6/src/rtl/drz_overlap.sv",
    "build/release_1_6/src/rtl/drz_crossbar.sv",
    "build/release_1_6/src/rtl/drz_bank_acc.sv",
    "build/release_1_6/src/rtl/drz_normalizer.sv",
    "build/release_1_6/src/rtl/drz_mbist.sv",
    "build/release_1_6/src/rtl/ihp/drz_clock_gate.sv",
    "build/release_1_6/src/rtl/ihp/drz_sram_1024x32.sv",
    "build/release_1_6/src/rtl/drz_band.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.695,
      "target_ns": 8.695
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "drz_tb",
    "files": [
      "build/release_1_6/src/rtl/drz_sync.sv",
      "build/release_1_6/src/rtl/drz_stream_in.sv",
      "build/release_1_6/src/rtl/drz_sequencer.sv",
      "build/release_1_6/src/rtl/drz_ring_node.sv",
      "build/release_1_6/src/rtl/drz_regs.sv",
      "build/release_1_6/src/rtl/drz_out.sv",
      "build/release_1_6/src/rtl/drz_top.sv",
      "build/release_1_6/src/tb/drz_model.sv",
      "build/release_1_6/src/tb/drz_tb.sv"
    ],
    "inc": [],
    "instance": "dut.u_band0",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=stalls +seed=2",
      "+test=stalls +seed=7 +mbist=fault +mbist_runs=2 +sram_fault=stuck1 +sram_fault_bank=6 +sram_fault_word=777 +sram_fault_bit=13 +sram_fault_last_run=1",
      "+test=stalls +seed=12 +mbist=fault +sram_fault=rise1 +sram_fault_bank=13 +sram_fault_word=100 +sram_fault_other=612",
      "+test=forwarding +seed=3 +mbist=clean",
      "+test=edges +seed=4",
      "+test=framing +seed=5",
      "+test=ring +seed=6",
      "+test=resets +seed=8 +mbist=resets",
      "+test=reset_pulses +seed=9",
      "+test=reset_pulses +seed=10",
      "+test=aborts +seed=13 +mbist=modes"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "build/release_1_6/src/tb/drz_model.sv",
  "macros": [
    "RM_IHPSG13_2P_1024x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/release_1_6.mk",
    "sdc": [
      "constraints/drz_band_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_tile_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Approximate signed multipliers for multiply-accumulate circuits"
    ]
  }
}
