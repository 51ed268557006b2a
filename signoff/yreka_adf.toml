# Yreka-ADF top level: implementation side of the sign-off configuration
include = ["signoff/yreka_adf.limits.toml", "signoff/yreka_adf.bumps.toml"]
design = "design.json"
patience = 4

# both clocks come from one source and rise together (a top-level key: under [vars] below it
# was read as a variable and the crossings check saw two unrelated clocks)
related_clocks = [["core_clk", "cfg_clk"]]

# the routed bank's views; CI's early run takes the placed bank's
[vars]
bank_views = "build/adf_bank/abstract"

[files]
synth = "build/yreka_adf/1_synth.v"
odb = "build/yreka_adf/6_final.odb"
gds = "build/yreka_adf/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/yreka_adf.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/yreka_adf.shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["model/fakeram_256x128.sv"]

[[macro]]
name = "adf_bank"
lef = "$bank_views/adf_bank.lef"
gds = "build/adf_bank/6_final.gds"
lib = { slow = "$bank_views/adf_bank_SS.lib", typical = "$bank_views/adf_bank_TT.lib", fast = "$bank_views/adf_bank_FF.lib" }

[[inserted]]
hold = { scan_en = 0, "adf_bank/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are put in by the flow after synthesis. The top's chains also run through each bank's scan ports, which the synthesised top ties to 0; with scan_en at 0 a bank ignores scan_in (the bank's own run proves its netlist in that mode), so the comparison holds those pins at 0"

# Yreka-ADF interface, AXI4-Lite slave: bits 1:0 of a byte address are ignored
[[allow]]
what = "unread_input"
names = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]"]
reason = "the slave decodes 32-bit words and ignores bits 1:0 of every address, as the interface states"
