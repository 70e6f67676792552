include = "signoff/vxu_lane.limits.toml"
design = "designs/vxu_lane.json"

[files]
synth = "build/vxu_lane/synth.v"
odb = "build/vxu_lane/final.odb"
gds = "build/vxu_lane/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/vxu_lane.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vxu_lane.sdc"]

# port budgets, 1,141 ps less the tile side of each path
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = ["scan_in*"]
input_ns = [0.0, 0.991]

# launched by top registers, at least 30 ps after the top's edge
[[timing.port]]
name = ["core_rst_n", "lane_en", "op_*", "mask_*", "ldw_*", "scat_*"]
input_ns = [0.03, 0.991]

[[timing.port]]
name = ["cmp_bits*", "fault_bits*", "gather_data*", "scan_out*"]
output_ns = [0.0, 0.941]

# load and store buses, from the unit's port budgets
[[timing.port]]
name = ["ld_*"]
input_ns = [0.0, 0.76]

[[timing.port]]
name = ["st_*"]
output_ns = [0.0, 0.64]

# timed only in the flow
[[timing.port]]
name = ["scan_en"]
input_ns = [0.0, 0.6]

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for a mux-D scan flop after synthesis and stitches the four chains in the layout"

# multiply-accumulate elements are 16 or 32 bits wide, and an element takes the predicate bit of
# its lowest byte, so the MAC mask bits of bytes 1 and 3 are never read
[[allow]]
what = "unread_input"
names = ["mask_mac[1]", "mask_mac[3]"]
reason = "MAC-slot elements are 16 or 32 bits wide and take the predicate bit of their lowest byte, so bytes 1 and 3 of the MAC mask are never read; the port keeps the width of the other byte masks"

# the tile alone, with its outputs checked in every cycle; the store_hold run expects st_strb to
# hold between stores, which the specification rules out, and is left out as a listed miss
[[extra_bench]]
top = "vxu_lane_tb"
files = ["tb/vxu_lane_tb.sv"]
plusargs = ["+test=alu +seed=1", "+test=mac +seed=2", "+test=compare +seed=3", "+test=store +seed=4",
            "+test=gather +seed=5", "+test=loads +seed=6", "+test=lanes +seed=7", "+test=reset +seed=8",
            "+test=random +seed=1", "+test=random +seed=2 +gaps=0", "+test=random +seed=3 +gaps=40"]
