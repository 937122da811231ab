include = "signoff/fie_observer.limits.toml"
name = "fie_observer-drop"
design = "designs/fie_observer_drop.json"

[files]
synth = "build/drop/src/build/fie_observer/synth/fie_observer.v"
def = "build/drop/src/build/fie_observer/final/fie_observer.def"
gds = "build/drop/src/build/fie_observer/final/fie_observer.gds"

# The drop is laid out again from its own netlist inside the base revision's
# outline, so the die, the core, the ports and every pin's shape, layer and
# edge order must equal the base layout's.
[frozen]
start = "build/fie_observer/final/fie_observer.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the final RTL drop keeps the outline, ports and pin positions of the base revision"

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

# The long counter run (about 350,000 cycles) is kept out of the design's run list, which holds
# twelve already; the short counter sequence starts the records run of that list.
# The carry run (about 260,000 cycles) reads counters around the carries into their upper halves.
[[extra_bench]]
top = "fie_tb"
files = [
  "build/drop/src/rtl/slice/fie_seed_pkg.sv",
  "build/drop/src/rtl/slice/fie_slice.sv",
  "build/drop/src/rtl/slice/fie_slice_copy.sv",
  "build/drop/src/rtl/slice/fie_slice_queue.sv",
  "build/drop/src/rtl/slice/fie_slice_refill.sv",
  "build/drop/src/rtl/slice/fie_slice_regs.sv",
  "build/drop/src/rtl/slice/fie_slice_slot.sv",
  "build/drop/src/rtl/top/fie_top.sv",
  "build/drop/src/rtl/top/fie_top_fifo.sv",
  "build/drop/src/rtl/top/fie_top_load.sv",
  "build/drop/src/rtl/top/fie_top_register_control.sv",
  "build/drop/src/rtl/top/fie_top_register_port.sv",
  "build/drop/src/rtl/top/fie_top_result.sv",
  "build/drop/src/rtl/top/fie_top_segment_lane.sv",
  "build/drop/src/rtl/top/fie_top_strobe.sv",
  "build/drop/src/tb/fie_tb_pkg.sv",
  "build/drop/src/tb/fie_tb_model_pkg.sv",
  "build/drop/src/tb/fie_tb_plan_pkg.sv",
  "build/drop/src/tb/fie_tb.sv"
]
inc = ["build/drop/src"]
timescale = "1ns/1ps"
plusargs = ["+test=statistics +seed=12 +watchdog_us=1000", "+test=carry +seed=13 +watchdog_us=800"]
