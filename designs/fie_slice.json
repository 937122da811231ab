{
  "top": "fie_slice",
  "files": [
    "rtl/common/fie_clock_gate.sv",
    "rtl/common/fie_sram_256x64.sv",
    "rtl/common/fie_sync.sv",
    "rtl/slice/fie_seed_pkg.sv",
    "rtl/slice/fie_slice.sv",
    "rtl/slice/fie_slice_copy.sv",
    "rtl/slice/fie_slice_queue.sv",
    "rtl/slice/fie_slice_refill.sv",
    "rtl/slice/fie_slice_regs.sv",
    "rtl/slice/fie_slice_slot.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_emu",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_emu_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "fie_tb",
    "files": [
      "rtl/observer/fie_observer.sv",
      "rtl/observer/fie_observer_buffers.sv",
      "rtl/observer/fie_observer_counter.sv",
      "rtl/observer/fie_observer_lane.sv",
      "rtl/observer/fie_observer_registers.sv",
      "rtl/observer/fie_observer_statistics.sv",
      "rtl/observer/fie_observer_writer.sv",
      "rtl/top/fie_top.sv",
      "rtl/top/fie_top_fifo.sv",
      "rtl/top/fie_top_load.sv",
      "rtl/top/fie_top_register_control.sv",
      "rtl/top/fie_top_register_port.sv",
      "rtl/top/fie_top_result.sv",
      "rtl/top/fie_top_segment_lane.sv",
      "rtl/top/fie_top_strobe.sv",
      "tb/fie_tb_pkg.sv",
      "tb/fie_tb_model_pkg.sv",
      "tb/fie_tb_plan_pkg.sv",
      "tb/fie_tb.sv"
    ],
    "data": [
      "tests/cases/model"
    ],
    "instance": "dut.u_slice0",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=model_basic +then=flip_octet,slot_rates,slot_count +then_seed=13",
      "+test=model_campaign +then=late +then_seed=11",
      "+test=windows +seed=2",
      "+test=records +seed=3",
      "+test=faults +seed=4",
      "+test=queue +seed=5",
      "+test=reset_emu +seed=6",
      "+test=reset_reg +seed=7 +then=load_select,reset_write,reset_after_ack,commit_held,clear_drops +then_seed=12",
      "+test=reset_min +seed=8 +verilator+rand+reset+2 +verilator+seed+8 +then=refill_lost,refill_split +then_seed=21",
      "+test=reset_crossing +seed=9 +then=refill_overrun,drain_status +then_seed=23",
      "+test=reset_crossing +seed=10 +reg_offset_ns=3.11"
    ],
    "timescale": "1ns/1ps",
    "inc": []
  },
  "spec": "doc/plan.rst",
  "model": "model/fie_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/fie_slice/config.mk",
    "sdc": [
      "constraints/fie_slice.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Gaines, Stochastic Computing Systems, section 4.16",
      "Duarte et al., Stochastic Theater: Stochastic Datapath Generation Framework for Fault-Tolerant IoT Sensors, section II.C"
    ]
  }
}