include = "signoff/fie_observer.limits.toml"
design = "designs/fie_observer.json"

[files]
synth = "build/fie_observer/synth/fie_observer.v"
def = "build/fie_observer/final/fie_observer.def"
gds = "build/fie_observer/final/fie_observer.gds"

[[mode]]
name = "func"
sdc = ["constraints/fie_observer.sdc"]
vars = { FIE_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/fie_observer.sdc"]
vars = { FIE_MODE = "shift" }

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan, stitched after global placement and stitched again by clock tree leaf after the tree"

# Port budgets of the partition, derived in constraints/fie_observer.sdc
[[timing.port]]
name = ["strobe_*", "result_ready", "result_taken"]
modes = ["func"]
input_ns = [0.02, 0.35]

[[timing.port]]
name = ["result_valid", "result_data*"]
modes = ["func"]
output_ns = [0.0, 0.35]

[[timing.port]]
name = ["rst_emu_n", "obs_*", "rb_*", "scan_in*"]
modes = ["func"]
input_ns = [0.02, 0.45]

[[timing.port]]
name = ["rb_*", "scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.02, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[allow]]
what = "unread_input"
names = ["rb_wdata"]
reason = "OBS_CONTROL is the only writable register, and it reads write data bit 1 (CLEAR) and bits 11:8 (HIST_SHIFT); bit 0 (FLUSH) is accepted without effect and the other bits are reserved"

# Failing cases of the design review, each planted in a copy
[[fault]]
name = "r1_live_fault_state"
patch = "tests/faults/r1_live_fault_state.patch"
fails = "bench:run/test=model_campaign,then=late,then_seed=11"

[[fault]]
name = "r3_drain_only_when_full"
patch = "tests/faults/r3_drain_only_when_full.patch"
fails = "bench:run/test=records,seed=3"

[[fault]]
name = "r7_gate_without_reset"
patch = "tests/faults/r7_gate_without_reset.patch"
fails = "bench:run/test=reset_emu,seed=6"

[[fault]]
name = "s2_record_without_burst"
patch = "tests/faults/s2_record_without_burst.patch"
command = "python3 -m pytest -q tests/model/test_fields.py"
says = "FAILED tests/model/test_fields.py::test_record_field_position[burst]"

# The long counter run (about 350,000 cycles) is kept out of the design's run list, which holds
# twelve already; the short counter sequence starts the records run of that list.
# The carry run (about 260,000 cycles) reads counters around the carries into their upper halves.
[[extra_bench]]
top = "fie_tb"
files = [
  "rtl/slice/fie_seed_pkg.sv",
  "rtl/slice/fie_slice.sv",
  "rtl/slice/fie_slice_copy.sv",
  "rtl/slice/fie_slice_queue.sv",
  "rtl/slice/fie_slice_refill.sv",
  "rtl/slice/fie_slice_regs.sv",
  "rtl/slice/fie_slice_slot.sv",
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
]
inc = []
timescale = "1ns/1ps"
plusargs = ["+test=statistics +seed=12 +watchdog_us=1000", "+test=carry +seed=13 +watchdog_us=800"]
