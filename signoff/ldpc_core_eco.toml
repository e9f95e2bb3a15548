include = "signoff/ldpc_core.limits.toml"
design = "eco/designs/ldpc_core.json"
patience = 4

[files]
synth = "build/eco/ldpc_core/synth/ldpc_core.v"
def = "build/eco/ldpc_core/final/ldpc_core.def"
gds = "build/eco/ldpc_core/final/ldpc_core.gds"

# The layout was made with the kit's own technology and cell LEF, whose via rules (viaTop1Array among them) the
# open flow's copy lacks.
[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]

[[mode]]
name = "func"
sdc = ["constraints/ldpc_core.func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/ldpc_core.scan_shift.sdc"]

# PORT BUDGETS
# The block's share of each path that crosses into the top: the top's port budget plus the top's share on the
# streams (0.3 ns on an input for its port buffer and wire, 0.6 ns on an output for the clamp, buffer and wire),
# and one clk period less the top's 3.0 ns on the register-file and sequencer paths (doc/specification.rst,
# port budgets).
[[timing.port]]
name = "*"
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "in_*"
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.3]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "out_*"
input_ns = [0.0, 3.9]
output_ns = [0.0, 4.2]
driver = "sg13g2_buf_4"
load_ff = 10

# The SRAMs simulate on the project's model, which runs as the kit's and can carry a defect (sim/sram)
[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"
model = ["sim/sram/ldpc_sram_models.sv"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
model = ["sim/sram/ldpc_sram_models.sv"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
model = ["sim/sram/ldpc_sram_models.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched after the floorplan"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the block's scan needs only scan_en; the clock-gate override and the reset bypass of test mode are at the top"

# RELEASE 1.3 GOALS
# Power at the bench's workload run, which is kept as in release 1.3, at
# least 10% below release 1.2's 268.9 mW.
[[goal]]
figure = "power_mw"
max = 242.0

# RELEASE 1.4 AREA GOAL
# One layout serves both grades and is built with the 6.0 ns constraints, so
# this grade shares the faster grade's cell area goal: at most 5% over
# release 1.3.2's 1,841,886 um2.
[[goal]]
figure = "cell_area_um2"
max = 1934000

# RELEASE 1.5.1 ECO
# The metal-only ECO on release 1.5's layouts, which make rebuilds from the
# frozen sources and holds to release 1.5's fingerprints (doc/eco.rst). The
# patched RTL's synthesis is the reference of equiv, and the patched bench and
# RTL run from eco/'s design descriptions.
[frozen]
start = "build/ldpc_core/final/ldpc_core.def"
keep = ["base_layers", "pins", "pin_order", "outline"]
reason = "release 1.5.1 changes the metal and via layers alone"

# Every net on a used spare is routed again (16), and the router may move
# the wires of neighbouring nets to make room, half as many again.
[[goal]]
figure = "nets_rerouted"
max = 24
