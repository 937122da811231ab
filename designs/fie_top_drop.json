{
  "top": "fie_top",
  "files": [
    "build/drop/src/rtl/common/fie_clock_gate.sv",
    "build/drop/src/rtl/common/fie_sram_256x64.sv",
    "build/drop/src/rtl/common/fie_sync.sv",
    "build/drop/src/rtl/slice/fie_seed_pkg.sv",
    "build/drop/src/rtl/slice/fie_slice.sv",
    "build/drop/src/rtl/slice/fie_slice_copy.sv",
    "build/drop/src/rtl/slice/fie_slice_queue.sv",
    "build/drop/src/rtl/slice/fie_slice_refill.sv",
    "build/drop/src/rtl/slice/fie_slice_regs.sv",
    "build/drop/src/rtl/slice/fie_slice_slot.sv",
    "build/drop/src/rtl/observer/fie_observer.sv",
    "build/drop/src/rtl/observer/fie_observer_buffers.sv",
    "build/drop/src/rtl/observer/fie_observer_counter.sv",
    "build/drop/src/rtl/observer/fie_observer_lane.sv",
    "build/drop/src/rtl/observer/fie_observer_registers.sv",
    "build/drop/src/rtl/observer/fie_observer_statistics.sv",
    "build/drop/src/rtl/observer/fie_observer_writer.sv",
    "build/drop/src/rtl/top/fie_top.sv",
    "build/drop/src/rtl/top/fie_top_fifo.sv",
    "build/drop/src/rtl/top/fie_top_load.sv",
    "build/drop/src/rtl/top/fie_top_register_control.sv",
    "build/drop/src/rtl/top/fie_top_register_port.sv",
    "build/drop/src/rtl/top/fie_top_result.sv",
    "build/drop/src/rtl/top/fie_top_segment_lane.sv",
    "build/drop/src/rtl/top/fie_top_strobe.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_emu",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_reg",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_emu_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "fie_tb",
    "files": [
      "build/drop/src/tb/fie_tb_pkg.sv",
      "build/drop/src/tb/fie_tb_model_pkg.sv",
      "build/drop/src/tb/fie_tb_plan_pkg.sv",
      "build/drop/src/tb/fie_tb.sv"
    ],
    "data": [
      "build/drop/src/tests/cases/model"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=model_basic +cases=build/drop/src/tests/cases/model +then=flip_octet,slot_rates,slot_count +then_seed=13",
      "+test=model_campaign +cases=build/drop/src/tests/cases/model +then=late +then_seed=11",
      "+test=windows +seed=2",
      "+test=records +seed=3",
      "+test=faults +seed=4",
      "+test=queue +seed=5",
      "+test=reset_emu +seed=6",
      "+test=reset_reg +seed=7 +then=load_select,reset_write,reset_after_ack,commit_held,clear_drops +then_seed=12",
      "+test=reset_min +seed=8 +verilator+rand+reset+2 +verilator+seed+8 +then=refill_lost,refill_split +then_seed=21",
      "+test=reset_crossing +seed=9 +then=refill_overrun,drain_status +then_seed=23",
      "+test=burst +seed=10 +cases=build/drop/src/tests/cases/model"
    ],
    "timescale": "1ns/1ps",
    "inc": [
      "build/drop/src"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/drop/src/model/fie_model.py",
  "macros": [
    "fakeram_256x64",
    "fie_slice",
    "fie_observer"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/fie_top/config.mk",
    "sdc": [
      "constraints/fie_top.sdc"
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
  },
  "more_resets": [
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ]
}
