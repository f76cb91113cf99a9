include = "signoff/byte_lane.limits.toml"
design = "designs/byte_lane.json"
patience = 3
# clk_h and clk_q leave the top's divider set through the same gate cell as clk_phy and rise on
# its rising edges
related_clocks = [["clk_phy", "clk_h"], ["clk_phy", "clk_q"], ["clk_h", "clk_q"]]

[vars]
# The lane's layout: the routed lane (base) or its hold ECO (eco, make -f flow/flow.mk lane-eco)
layout = "eco"

[files]
synth = "build/flow/byte_lane/results/asap7/byte_lane/base/1_2_yosys.v"
odb = "build/flow/byte_lane/results/asap7/byte_lane/$layout/6_final.odb"
gds = "build/flow/byte_lane/results/asap7/byte_lane/$layout/6_final.gds"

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

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "The chains are stitched by location in placement. The RTL ties scan_out low and leaves scan_in unread."

# Crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_rd_path.u_fifo.u_write_pointer.gray"]
reason = "Gray write pointer of the capture FIFO into clk_phy, one bit changing per strobe edge"

[[crossing]]
scheme = "qualified"
from = ["u_rd_path.u_fifo.storage"]
to = ["u_rd_path.u_fifo.rd_word"]
reason = "FIFO words are read only once the synchronised write pointer shows them written"

[[crossing]]
scheme = "other"
from = ["u_rd_path.u_fifo.storage"]
to = ["scan_out"]
reason = "The last flop of a strobe-domain chain drives its scan output, which moves only while shifting, when the strobe tree runs on the scan clock"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_rd_path.u_fifo.u_write_pointer.*"]
reason = "The strobe runs only during reads, so the write pointer and its Gray copy are cleared asynchronously and released with the strobe idle, 16 clk_phy cycles before any read data"

[[crossing]]
scheme = "reset"
from = ["rst_n", "clk_rst_n"]
reason = "Asynchronous resets, released into each domain through its own synchroniser"

# Equivalence with the RTL
[[retimed]]
registers = ["u_rd_path.u_fifo.storage"]
reason = "Yosys maps the capture FIFO's storage array as a memory and names its flops by bank and bit, not by entry and bit, so they are matched by random runs"
