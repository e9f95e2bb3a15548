{
  "top": "lawsonite_ldpc",
  "files": [
    "rtl/ldpc_sram_1p_256x48.v",
    "rtl/ldpc_sram_1p_256x64.v",
    "rtl/ldpc_sram_2p_256x32.v",
    "rtl/ldpc_cnu_permute.v",
    "rtl/ldpc_cnu_hadamard.v",
    "rtl/ldpc_cnu_transform.v",
    "rtl/ldpc_cnu_product.v",
    "rtl/ldpc_cnu_inverse.v",
    "rtl/ldpc_cnu_log.v",
    "rtl/ldpc_cnu_control.v",
    "rtl/ldpc_pp_memory.v",
    "rtl/ldpc_cnu.v",
    "rtl/ldpc_edge_bank.v",
    "rtl/ldpc_vn_address.v",
    "rtl/ldpc_vn_lane.v",
    "rtl/ldpc_vn_decisions.v",
    "rtl/ldpc_channel_reader.v",
    "rtl/ldpc_shuffle.v",
    "rtl/ldpc_syndrome.v",
    "rtl/ldpc_variable_nodes.v",
    "rtl/ldpc_output_buffer.v",
    "rtl/ldpc_input_buffer.v",
    "rtl/ldpc_seq_event.v",
    "rtl/ldpc_sequencer.v",
    "rtl/ldpc_mbist.v",
    "rtl/ldpc_core.v",
    "rtl/ldpc_sync.v",
    "rtl/ldpc_reset_sync.v",
    "rtl/ldpc_event_pulse.v",
    "rtl/ldpc_clamp.v",
    "rtl/ldpc_clock_gate.v",
    "rtl/ldpc_power_seq.v",
    "rtl/ldpc_regfile.v",
    "rtl/lawsonite_ldpc.v"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 6.666,
      "target_ns": 6.666
    },
    {
      "port": "aclk",
      "period_ns": 13.332,
      "target_ns": 13.332
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "aresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "lawsonite_ldpc_tb",
    "files": [
      "tb/lawsonite_ldpc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=converge +then=limit_zero",
      "+test=backpressure +then=handover_wait",
      "+test=resets +then=bist_drain",
      "+test=power +then=flush_last",
      "+test=framing +then=length_hold",
      "+test=bist",
      "+test=stall +then=discard_wait",
      "+test=uncorrected +then=irq_uncorrected",
      "+test=bist_fault +sram_fault=dut.u_core.g_row[1].u_bank.g_macro[0].u_sram.u_macro:190:17:sa1",
      "+test=bist_fault +sram_fault=dut.u_core.g_row[2].u_cnu.u_memory.u_low.u_macro:200:40:sa0",
      "+test=bist_fault +sram_fault=dut.u_core.u_input_buffer.u_half_1.u_macro:220:33:sa1"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/ldpc_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "ldpc_core"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/lawsonite_ldpc.func.sdc"
    ]
  },
  "goal": {
    "figure": "iteration_cycles_over_budget",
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
