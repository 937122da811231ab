include = ["signoff/fie_top.limits.toml", "flow/fie_top/power_sources.toml"]
design = "designs/fie_top.json"

[files]
synth = "build/fie_top/synth/fie_top.v"
def = "build/fie_top/final/fie_top.def"
gds = "build/fie_top/final/fie_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/fie_top.sdc"]
vars = { FIE_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/fie_top.sdc"]
vars = { FIE_MODE = "shift" }

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fie_slice"
lef = "build/fie_slice/views/fie_slice.lef"
gds = "build/fie_slice/final/fie_slice.gds"
lib = { slow = "build/fie_slice/views/fie_slice_slow.lib", typical = "build/fie_slice/views/fie_slice_typical.lib", fast = "build/fie_slice/views/fie_slice_fast.lib" }

[[macro]]
name = "fie_observer"
lef = "build/fie_observer/views/fie_observer.lef"
gds = "build/fie_observer/final/fie_observer.gds"
lib = { slow = "build/fie_observer/views/fie_observer_slow.lib", typical = "build/fie_observer/views/fie_observer_typical.lib", fast = "build/fie_observer/views/fie_observer_fast.lib" }

[[inserted]]
hold = { scan_en = 0, "u_slice*/scan_in*" = 0, "u_observer/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and the lockup latch are added after the floorplan and stitched after global placement; the partitions' scan inputs then take the top's chains"

[[allow]]
what = "latch"
names = ["*lockup*"]
reason = "the lockup latch between the clk_reg chain segment and the clk_emu flops of chain 0"

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.25]
output_ns = [0.0, 0.25]

[[crossing]]
scheme = "reset"
from = ["rst_emu_n", "rst_reg_n"]
modes = ["func"]
reason = "each raw reset pin feeds only two-stage synchronizers: rst_reg_n that of clk_reg, rst_emu_n that of clk_emu and one in clk_reg that holds reg_ack low from the second clk_reg edge of a clk_emu reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_register_port.request"]
reason = "the register-port request enters clk_emu through a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_register_control.acknowledge"]
reason = "the acknowledge returns to clk_reg through a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["reset_hub_n"]
reason = "the reset state of the clk_emu domain reaches clk_reg through a two-stage synchronizer, which holds reg_ack low during a clk_emu reset"

[[crossing]]
scheme = "qualified"
from = ["u_register_port.access_we", "u_register_port.access_addr*", "u_register_port.access_wdata*"]
to = ["u_register_control.held_*"]
reason = "address and write data stay still under the handshake; the held registers take them behind a clock gate enabled by the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_register_control.read_data*"]
to = ["u_register_port.read_fresh*"]
reason = "read data stays still until the request falls; reg_rdata's fresh copy takes it behind a clock gate enabled by the synchronized acknowledge"

# Failing cases of the design review, each planted in a copy
[[fault]]
name = "r8_read_data_from_emu"
patch = "tests/faults/r8_read_data_from_emu.patch"
fails = "bench:run/test=reset_emu,seed=6"

[[fault]]
name = "s4_no_entry_limit"
patch = "tests/faults/s4_no_entry_limit.patch"
fails = "bench:run/test=queue,seed=5"
