include = "signoff/ldpc_core_6ns.limits.toml"
design = "designs/ldpc_core_6ns.json"
patience = 4

[files]
synth = "build/ldpc_core/synth/ldpc_core.v"
def = "build/ldpc_core/final/ldpc_core.def"
gds = "build/ldpc_core/final/ldpc_core.gds"

# The layout was made with the kit's own technology and cell LEF, whose via rules (viaTop1Array among them) the
# open flow's copy lacks.
[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]

[[mode]]
name = "func"
sdc = ["constraints/ldpc_core_6ns.func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/ldpc_core_6ns.scan_shift.sdc"]

# PORT BUDGETS
# The block's share of each path that crosses into the top at the 6.0 ns grade: the top's port budget plus the
# top's share on the streams (0.3 ns on an input for its port buffer and wire, 0.6 ns on an output for the clamp,
# buffer and wire), and one clk period less the top's 3.0 ns on the register-file and sequencer paths
# (doc/specification.rst, port budgets). The external delays equal the 150 MHz
# grade's, since the top's budgets and shares are absolute; the block's internal budgets are 0.666 ns shorter.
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

# GOALS OF THE 6.0 NS GRADE
# Power at the bench's workload run at 6.0 ns: at most the supply budget of
# release 1.3's goal. Cell area at most 5% over release 1.3.2's
# 1,841,886 um2; the 150 MHz grade shares this goal, since the layout is one.
[[goal]]
figure = "power_mw"
max = 242.0

[[goal]]
figure = "cell_area_um2"
max = 1934000
