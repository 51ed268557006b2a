# Yreka-ADF bank partition: implementation side of the sign-off configuration
include = "signoff/adf_bank.limits.toml"
design = "designs/adf_bank.json"

[files]
synth = "build/adf_bank/1_synth.v"
odb = "build/adf_bank/6_final.odb"
gds = "build/adf_bank/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/adf_bank.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/adf_bank.shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["model/fakeram_256x128.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are put in by the flow after synthesis"

# requests and configuration from the spine: 60% of the period outside the bank on inputs,
# 75% on the configuration answers
[[timing.port]]
name = "req_*"
modes = ["func"]
input_ns = [0.0, 0.545]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 0.545]
output_ns = [0.0, 0.682]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# crossbar slice: 75% of the period outside the bank, as for the configuration answers above
[[timing.port]]
name = "xb_*"
modes = ["func"]
output_ns = [0.0, 0.682]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# every other port: half the core period
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.4545]
output_ns = [0.0, 0.4545]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# scan shift: half the 10 ns period on every port
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0
