# Rorqual-FIE top level: the specification's limits
kind = "block"
kit = "asap7"
cells = 20000

[timing]
max_delay_ns = 1.0

[[timing.clock]]
name = ["clk_emu"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["clk_reg"]
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.150]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = ["seg_in_*"]
modes = ["func"]
input_ns = [0.0, 0.450]

[[timing.port]]
name = ["seg_out_*"]
modes = ["func"]
output_ns = [0.0, 0.450]

[[timing.port]]
name = ["strobe_*"]
modes = ["func"]
input_ns = [0.0, 0.500]

[[timing.port]]
name = ["load_*", "result_*"]
modes = ["func"]
input_ns = [0.0, 0.550]
output_ns = [0.0, 0.550]

[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[goal]]
figure = "bench_seg_bits_per_cycle"
min = 1024

[[goal]]
figure = "bench_refills_per_slice_cycle"
min = 1.0

[[goal]]
figure = "bench_records_per_cycle"
min = 1.0

[[goal]]
figure = "bench_seg_latency_cycles"
max = 7

[[goal]]
figure = "die_area_um2"
max = 57600
