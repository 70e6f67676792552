include = "signoff/vxu.limits.toml"
design = "design.json"
patience = 3

[vars]
lane_views = "build/vxu_lane/views"

[files]
synth = "build/vxu/synth.v"
odb = "build/vxu/final.odb"
gds = "build/vxu/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/vxu.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vxu.sdc"]

# port drivers and loads
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# scan pins, with the whole cycle on chip
[[timing.port]]
name = ["scan_en", "scan_mode", "scan_in*"]
input_ns = [0.0, 0.0]

[[timing.port]]
name = ["scan_out*"]
output_ns = [0.0, 0.0]

# the functional budgets, kept in scan shift
[[timing.port]]
name = ["iss_ready"]
modes = ["shift"]
output_ns = [0.0, 0.53]

[[timing.port]]
name = ["iss_*"]
modes = ["shift"]
input_ns = [0.0, 0.47]

[[timing.port]]
name = ["ld_*"]
modes = ["shift"]
input_ns = [0.0, 0.59]

[[timing.port]]
name = ["st_*"]
modes = ["shift"]
output_ns = [0.0, 0.47]

[[timing.port]]
name = ["sts_*"]
modes = ["shift"]
output_ns = [0.0, 0.53]

[[timing.port]]
name = ["h*"]
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

# hardened lane tiles
[[macro]]
name = "vxu_lane"
lef = "$lane_views/vxu_lane.lef"
gds = "$lane_views/vxu_lane.gds"
lib = { slow = "$lane_views/vxu_lane_ss.lib", typical = "$lane_views/vxu_lane_tt.lib", fast = "$lane_views/vxu_lane_ff.lib" }

# core-register handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_handshake.request$*"]
reason = "AHB-Lite core-register request into clk, held until the acknowledge returns"

[[crossing]]
scheme = "synchroniser"
from = ["u_handshake.acknowledge$*"]
reason = "acknowledge of the core-register handshake back into fclk"

[[crossing]]
scheme = "qualified"
from = ["u_handshake.held_*"]
reason = "register index, write flag and write data, held in fclk from the request until the acknowledge; clk takes them only while the synchronized request is high and the acknowledge low"

[[crossing]]
scheme = "qualified"
from = ["u_handshake.result*"]
reason = "read data, held in clk from the acknowledge until the request falls; fclk loads hrdata from it only when the synchronized acknowledge completes the access"

# core reset state
# Synthesis merges the handshake's core_up flop with the load control's started flop, which loads
# the same synchronized reset, and keeps the second name.
[[crossing]]
scheme = "synchroniser"
from = ["u_load_ctrl.started$*"]
reason = "core out of reset, so that the AHB-Lite slave answers core-register accesses with ERROR while the core is in reset"

# reset pins
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "core reset pin, asserted asynchronously and released through its two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["frst_n"]
modes = ["func"]
reason = "fabric reset pin, asserted asynchronously and released through its two-stage synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n", "frst_n"]
modes = ["shift"]
reason = "scan_mode bypasses both reset synchronizers, so the tester drives the synchronized resets straight from the pins"

# scan
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop but the synchronizer stages for a mux-D scan flop after synthesis and stitches the 17 chains, with a lockup latch after each tile, in the layout"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latch after each tile's scan output, open while clk is low, so that the next segment of the chain takes the tile's bit half a cycle later and clock skew between the levels cannot race the shift"
