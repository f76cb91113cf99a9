include = "signoff/lobsterpot_phy.limits.toml"
design = "designs/lobsterpot_phy.json"
patience = 4

[files]
synth = "build/flow/lobsterpot_phy/results/asap7/lobsterpot_phy/base/1_2_yosys.v"
odb = "build/flow/lobsterpot_phy/results/asap7/lobsterpot_phy/base/6_final.odb"
gds = "build/flow/lobsterpot_phy/results/asap7/lobsterpot_phy/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/lobsterpot_phy.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lobsterpot_phy.shift.sdc"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "byte_lane"
lef = "build/flow/byte_lane/results/asap7/byte_lane/base/byte_lane.lef"
gds = "build/flow/byte_lane/results/asap7/byte_lane/base/6_final.gds"
lib = { slow = "build/flow/byte_lane/results/asap7/byte_lane/base/byte_lane_slow.lib", typical = "build/flow/byte_lane/results/asap7/byte_lane/base/byte_lane_typical.lib", fast = "build/flow/byte_lane/results/asap7/byte_lane/base/byte_lane_fast.lib" }

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.3]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.clock]]
name = "clk_dfi_*"
modes = ["func"]
period_ns = 3.75
uncertainty_ns = [0.010, 0.1125]
