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
