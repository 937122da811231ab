include = "signoff/fie_slice.limits.toml"
design = "designs/fie_slice.json"

[files]
synth = "build/fie_slice/synth/fie_slice.v"
def = "build/fie_slice/final/fie_slice.def"
gds = "build/fie_slice/final/fie_slice.gds"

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
reason = "SLICE_CONFIG has one writable field in the base revision, INJECT_ENABLE at bit 0, so write data bits 31:1 are not read"

# Failing cases of the design review, each planted in a copy
[[fault]]
name = "r2_stages_gated_by_input_valid"
patch = "tests/faults/r2_stages_gated_by_input_valid.patch"
fails = "bench:run/test=windows,seed=2"

[[fault]]
name = "r4_eight_bit_lfsr"
patch = "tests/faults/r4_eight_bit_lfsr.patch"
fails = "bench:run/test=faults,seed=4"

[[fault]]
name = "r5_duration_limit"
patch = "tests/faults/r5_duration_limit.patch"
fails = "bench:run/test=faults,seed=4"

[[fault]]
name = "r6_tail_waits"
patch = "tests/faults/r6_tail_waits.patch"
fails = "bench:run/test=faults,seed=4"

[[fault]]
name = "r9_no_late_flag"
patch = "tests/faults/r9_no_late_flag.patch"
fails = "bench:run/test=windows,seed=2"

[[fault]]
name = "r13_fixed_fill_bank"
patch = "tests/faults/r13_fixed_fill_bank.patch"
fails = "bench:run/test=queue,seed=5"

[[fault]]
name = "s1_seed_without_slice_id"
patch = "tests/faults/s1_seed_without_slice_id.patch"
fails = "bench:run/test=faults,seed=4"

[[fault]]
name = "s3_load_outside_refill"
patch = "tests/faults/s3_load_outside_refill.patch"
fails = "bench:run/test=windows,seed=2"

# The seed package is written again by the changed generator, so only the
# independence test can tell.
[[fault]]
name = "s5_seeds_not_independent"
patch = "tests/faults/s5_seeds_not_independent.patch"
build = "python3 scripts/seeds.py"
command = "python3 -m pytest -q tests/model/test_seeds.py"
says = "FAILED tests/model/test_seeds.py::test_pairs_independent"
