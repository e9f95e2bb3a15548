{
  "top": "ldpc_core",
  "files": [
    "build/eco/src/rtl/ldpc_sram_1p_256x48.v",
    "build/eco/src/rtl/ldpc_sram_1p_256x64.v",
    "build/eco/src/rtl/ldpc_sram_2p_256x32.v",
    "build/eco/src/rtl/ldpc_cnu_permute.v",
    "build/eco/src/rtl/ldpc_cnu_hadamard.v",
    "build/eco/src/rtl/ldpc_cnu_transform.v",
    "build/eco/src/rtl/ldpc_cnu_product.v",
    "build/eco/src/rtl/ldpc_cnu_inverse.v",
    "build/eco/src/rtl/ldpc_cnu_log.v",
    "build/eco/src/rtl/ldpc_cnu_control.v",
    "build/eco/src/rtl/ldpc_clock_gate.v",
    "build/eco/src/rtl/ldpc_pp_memory.v",
    "build/eco/src/rtl/ldpc_cnu.v",
    "build/eco/src/rtl/ldpc_edge_bank.v",
    "build/eco/src/rtl/ldpc_vn_address.v",
    "build/eco/src/rtl/ldpc_vn_lane.v",
    "build/eco/src/rtl/ldpc_vn_decisions.v",
    "build/eco/src/rtl/ldpc_channel_reader.v",
    "build/eco/src/rtl/ldpc_shuffle.v",
    "build/eco/src/rtl/ldpc_syndrome.v",
    "build/eco/src/rtl/ldpc_variable_nodes.v",
    "build/eco/src/rtl/ldpc_output_buffer.v",
    "build/eco/src/rtl/ldpc_input_buffer.v",
    "build/eco/src/rtl/ldpc_seq_event.v",
    "build/eco/src/rtl/ldpc_sequencer.v",
    "build/eco/src/rtl/ldpc_mbist.v",
    "build/eco/src/rtl/ldpc_core.v"
  ],
  "inc": [
    "build/eco/src/rtl"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 6.666,
      "target_ns": 6.666
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "lawsonite_ldpc_tb",
    "files": [
      "build/eco/src/rtl/ldpc_sync.v",
      "build/eco/src/rtl/ldpc_reset_sync.v",
      "build/eco/src/rtl/ldpc_event_pulse.v",
      "build/eco/src/rtl/ldpc_clamp.v",
      "build/eco/src/rtl/ldpc_power_seq.v",
      "build/eco/src/rtl/ldpc_regfile.v",
      "build/eco/src/rtl/lawsonite_ldpc.v",
      "build/eco/src/tb/lawsonite_ldpc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_core",
    "plusargs": [
      "+test=workload",
      "+test=converge +then=limit_zero",
      "+test=backpressure",
      "+test=resets",
      "+test=power",
      "+test=framing",
      "+test=bist",
      "+test=stall",
      "+test=uncorrected +then=irq_uncorrected",
      "+test=bist_fault +sram_fault=dut.u_core.g_row[1].u_bank.g_macro[0].u_sram.u_macro:190:17:sa1",
      "+test=bist_fault +sram_fault=dut.u_core.g_row[2].u_cnu.u_memory.u_low.u_macro:200:40:sa0",
      "+test=bist_fault +sram_fault=dut.u_core.u_input_buffer.u_half_1.u_macro:220:33:sa1"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/src/model/ldpc_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/ldpc_core.func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "doc/specification.rst",
      "doc/interface.rst"
    ]
  }
}
