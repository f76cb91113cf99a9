include = "signoff/byte_lane.limits.toml"
design = "designs/byte_lane.json"
patience = 3

[files]
synth = "build/flow/byte_lane/results/asap7/byte_lane/base/1_2_yosys.v"
odb = "build/flow/byte_lane/results/asap7/byte_lane/base/6_final.odb"
gds = "build/flow/byte_lane/results/asap7/byte_lane/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/byte_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/byte_lane.shift.sdc"]
# The lane is tested inside the top, whose capture logs need the SRAM model
[[macro]]
name = "fakeram_256x128"

[[timing.port]]
name = "tx_*"
modes = ["func"]
output_ns = [0.0, 0.330]

[[timing.port]]
name = "rx_*"
modes = ["func"]
input_ns = [0.0, 0.375]
against = "pin"

[[timing.port]]
name = "dfi_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.75]

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = "sts_*"
modes = ["func"]
output_ns = [0.0, 0.6]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5
