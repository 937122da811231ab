include = "signoff/fie_slice.limits.toml"
name = "fie_slice-drop"
design = "designs/fie_slice_drop.json"

[files]
synth = "build/drop/src/build/fie_slice/synth/fie_slice.v"
def = "build/drop/src/build/fie_slice/final/fie_slice.def"
gds = "build/drop/src/build/fie_slice/final/fie_slice.gds"

# The drop is laid out again from its own netlist inside the base revision's
# outline, so the die, the core, the ports and every pin's shape, layer and
# edge order must equal the base layout's.
[frozen]
start = "build/fie_slice/final/fie_slice.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the final RTL drop keeps the outline, ports and pin positions of the base revision"

[[mode]]
name = "func"
sdc = ["constraints/fie_slice.sdc"]
vars = { FIE_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/fie_slice.sdc"]
vars = { FIE_MODE = "shift" }

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan, stitched after global placement and stitched again by clock tree leaf after the tree"

# Port budgets of the partition, derived in constraints/fie_slice.sdc
[[timing.port]]
name = ["seg_in_*", "ql_valid", "ql_commit", "ql_data*", "slice_id*"]
modes = ["func"]
input_ns = [0.02, 0.35]

[[timing.port]]
name = ["seg_out_*"]
modes = ["func"]
output_ns = [0.0, 0.35]

[[timing.port]]
name = ["rst_emu_n", "win_end", "rb_*", "scan_in*"]
modes = ["func"]
input_ns = [0.02, 0.45]

[[timing.port]]
name = ["ql_ready", "win_ready", "obs_*", "rb_*", "scan_out*"]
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
reason = "SLICE_CONFIG has two writable fields in the final RTL drop, INJECT_ENABLE at bit 0 and BURST at bits 5:4, so the other write data bits are not read"
