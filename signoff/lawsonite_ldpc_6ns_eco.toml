include = "signoff/lawsonite_ldpc_6ns.limits.toml"
design = "eco/designs/lawsonite_ldpc_6ns.json"
patience = 4
related_clocks = [["clk", "aclk"]]

[files]
synth = "build/eco/lawsonite_ldpc/synth/lawsonite_ldpc.v"
def = "build/eco/lawsonite_ldpc/final/lawsonite_ldpc.def"
gds = "build/eco/lawsonite_ldpc/final/lawsonite_ldpc.gds"

# The layout was made with the kit's own technology and cell LEF, whose via rules (viaTop1Array among them) the
# open flow's copy lacks.
[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]

[[mode]]
name = "func"
sdc = ["constraints/lawsonite_ldpc_6ns.func.sdc"]

[[mode]]
name = "decoder_off"
sdc = ["constraints/lawsonite_ldpc_6ns.decoder_off.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/lawsonite_ldpc_6ns.scan_shift.sdc"]

# PORT BUDGETS
# The specification's budgets stand in the locked limits. These add the ports they leave out: the scan ports (a
# fifth of the period in every mode), irq with the AXI4-Lite budget, every port while shifting, and the drivers and
# loads of the clocks, resets, power-control and test pins.
[[timing.port]]
name = "scan_*"
modes = ["func", "decoder_off"]
input_ns = [0.0, 1.2]
output_ns = [0.0, 1.2]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "irq"
modes = ["func", "decoder_off"]
output_ns = [0.0, 6.7]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "*"
modes = ["scan_shift"]
input_ns = [0.0, 2.7]
output_ns = [0.0, 2.7]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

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

[[macro]]
name = "ldpc_core"
lef = "build/eco/ldpc_core/abstract/ldpc_core.lef"
gds = "build/eco/ldpc_core/final/ldpc_core.gds"
lib = { slow = "build/eco/ldpc_core/abstract/ldpc_core_slow.lib", typical = "build/eco/ldpc_core/abstract/ldpc_core_typ.lib", fast = "build/eco/ldpc_core/abstract/ldpc_core_fast.lib" }
# The block's run at the same grade, whose bench power and verdict the top takes
report = "build/signoff/ldpc_core_6ns_eco/report.json"

# POWER SOURCES
# The ten supply taps of the floorplan, each on its TopMetal2 strap (flow/lawsonite_ldpc/pdn.tcl): VDD at 1/8,
# 3/8, 5/8 and 7/8 of the die width on the south strap, VDD_DEC at 1/6, 1/2 and 5/6 of the width on the straps
# nearest 1/4 and 3/4 of the height, and a VSS tap beside each. The grid's other pins, where the straps meet the
# die's edge, feed nothing.
[power]
sources.VDD = [["TopMetal2", 373.68, 17.78], ["TopMetal2", 1121.04, 17.78], ["TopMetal2", 1868.40, 17.78],
               ["TopMetal2", 2615.76, 17.78]]
sources.VDD_DEC = [["TopMetal2", 498.24, 465.61], ["TopMetal2", 1494.72, 465.61], ["TopMetal2", 2491.20, 465.61],
                   ["TopMetal2", 498.24, 1399.21], ["TopMetal2", 1494.72, 1399.21], ["TopMetal2", 2491.20, 1399.21]]
sources.VSS = [["TopMetal2", 373.68, 37.78], ["TopMetal2", 1121.04, 37.78], ["TopMetal2", 1868.40, 37.78],
               ["TopMetal2", 2615.76, 37.78], ["TopMetal2", 498.24, 488.95], ["TopMetal2", 1494.72, 488.95],
               ["TopMetal2", 2491.20, 488.95], ["TopMetal2", 498.24, 1422.55], ["TopMetal2", 1494.72, 1422.55],
               ["TopMetal2", 2491.20, 1422.55]]

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["pwr_req", "pwr_good"]
reason = "power-control levels from the chip's power controller, asynchronous to clk"

[[crossing]]
scheme = "reset"
from = ["rst_n", "aresetn"]
modes = ["func", "decoder_off"]
reason = "asynchronous resets, released through a synchronizer in their own domain"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched after the floorplan"

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["s_axi_bresp", "s_axi_rresp"]
reason = "every AXI4-Lite access completes with OKAY; unmapped addresses read 0 rather than answer with an error"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_wdata[16]", "s_axi_wdata[17]", "s_axi_wdata[18]", "s_axi_wdata[19]", "s_axi_wdata[20]", "s_axi_wdata[21]", "s_axi_wdata[22]", "s_axi_wdata[23]", "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]", "s_axi_wstrb[2]", "s_axi_wstrb[3]"]
reason = "registers are word aligned, so address bits 1:0 are ignored, and no register has bits above 15"

# RELEASE 1.5.1 ECO
# The metal-only ECO on release 1.5's layouts, which make rebuilds from the
# frozen sources and holds to release 1.5's fingerprints (doc/eco.rst). The
# patched RTL's synthesis is the reference of equiv, and the patched bench and
# RTL run from eco/'s design descriptions.
[frozen]
start = "build/lawsonite_ldpc/final/lawsonite_ldpc.def"
keep = ["base_layers", "pins", "pin_order", "outline", "ports"]
reason = "release 1.5.1 changes the metal and via layers alone"

# Every net on a used spare is routed again (61), and the router may move
# the wires of neighbouring nets to make room, half as many again.
[[goal]]
figure = "nets_rerouted"
max = 92
