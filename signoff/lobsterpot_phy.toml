include = "signoff/lobsterpot_phy.limits.toml"
design = "designs/lobsterpot_phy.json"
patience = 4

[vars]
# The lane's layout that the top takes in: the routed lane (base) or its hold ECO (eco)
lane = "build/flow/byte_lane/results/asap7/byte_lane/eco"
# The top's layout: the routed top (base) or its ECO (eco, make -f flow/flow.mk top-eco)
layout = "eco"

[files]
synth = "build/flow/lobsterpot_phy/results/asap7/lobsterpot_phy/base/1_2_yosys.v"
odb = "build/flow/lobsterpot_phy/results/asap7/lobsterpot_phy/$layout/6_final.odb"
gds = "build/flow/lobsterpot_phy/results/asap7/lobsterpot_phy/$layout/6_final.gds"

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
lef = "$lane/byte_lane.lef"
gds = "$lane/6_final.gds"
lib = { slow = "$lane/byte_lane_slow.lib", typical = "$lane/byte_lane_typical.lib", fast = "$lane/byte_lane_fast.lib" }

[[timing.port]]
name = "scan_*[14]"
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]

[[timing.port]]
name = "scan_*[15]"
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]

[[timing.port]]
name = "scan_*[22]"
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]

[[timing.port]]
name = "scan_*[23]"
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]

[[timing.port]]
name = "scan_*[30]"
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]

[[timing.port]]
name = "scan_*[31]"
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]

[[timing.port]]
name = "scan_*[38]"
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]

[[timing.port]]
name = "scan_*[39]"
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]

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

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "The top's own chains are stitched by location in placement, and the RTL ties their scan_out bits low. The lanes' chains pass straight through."

# Structure
[[allow]]
what = "constant_output"
names = ["dfi_phyupd_type_a", "dfi_phyupd_type_b"]
reason = "Every update request of the tracking engine is of type 0, as the interface specifies"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "Lockup latches of the scan chains, where a chain passes from one clock tree to another of the same former domain"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "Registers are 32-bit words, so the two low address bits are ignored"

# Crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regfile.hs_req", "u_core_regs.hs_ack"]
reason = "Request and acknowledge of the four-phase APB handshake into clk_q and back into pclk"

[[crossing]]
scheme = "other"
from = ["u_apb_regfile.*"]
to = ["scan_out"]
reason = "The pclk scan chain ends in the APB register file, whose last flop drives its scan output port; the tester reads that port only while shifting, when every chain runs on scan_clk"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regfile.hs_address", "u_apb_regfile.hs_copy", "u_apb_regfile.hs_wdata", "u_apb_regfile.hs_write", "u_apb_regfile.hs_wr_dly_written", "u_apb_regfile.cfg_*"]
reason = "Held by the APB side from the request until the acknowledge returns, and taken in clk_q only after the synchronised request"

[[crossing]]
scheme = "qualified"
from = ["u_core_regs.hs_error", "u_core_regs.hs_rdata"]
reason = "Held by the core side while it acknowledges, and taken in pclk only after the synchronised acknowledge"

[[crossing]]
scheme = "other"
from = ["rst_n", "clk_rst_n"]
to = ["u_lane*.rst_n", "u_lane*.clk_rst_n"]
reason = "Each lane releases rst_n and clk_rst_n into its own domains through its own synchronisers"

[[crossing]]
scheme = "reset"
from = ["clk_rst_n", "presetn", "rst_n"]
reason = "Asynchronous resets, released into each domain through its own synchroniser"

# Power
# The package brings each rail onto the M9 straps at an array of 43.2 x 48.24 um: every second
# strap of the rail, at three heights (doc/integration.rst).
[power]
sources.VDD = [["M9", 9.24, 24.12], ["M9", 9.24, 72.36], ["M9", 9.24, 120.6], ["M9", 52.44, 24.12], ["M9", 52.44, 72.36], ["M9", 52.44, 120.6], ["M9", 95.64, 24.12], ["M9", 95.64, 72.36], ["M9", 95.64, 120.6], ["M9", 138.84, 24.12], ["M9", 138.84, 72.36], ["M9", 138.84, 120.6], ["M9", 182.04, 24.12], ["M9", 182.04, 72.36], ["M9", 182.04, 120.6], ["M9", 225.24, 24.12], ["M9", 225.24, 72.36], ["M9", 225.24, 120.6], ["M9", 268.44, 24.12], ["M9", 268.44, 72.36], ["M9", 268.44, 120.6], ["M9", 311.64, 24.12], ["M9", 311.64, 72.36], ["M9", 311.64, 120.6], ["M9", 354.84, 24.12], ["M9", 354.84, 72.36], ["M9", 354.84, 120.6], ["M9", 398.04, 24.12], ["M9", 398.04, 72.36], ["M9", 398.04, 120.6]]
sources.VSS = [["M9", 28.84, 24.12], ["M9", 28.84, 72.36], ["M9", 28.84, 120.6], ["M9", 72.04, 24.12], ["M9", 72.04, 72.36], ["M9", 72.04, 120.6], ["M9", 115.24, 24.12], ["M9", 115.24, 72.36], ["M9", 115.24, 120.6], ["M9", 158.44, 24.12], ["M9", 158.44, 72.36], ["M9", 158.44, 120.6], ["M9", 201.64, 24.12], ["M9", 201.64, 72.36], ["M9", 201.64, 120.6], ["M9", 244.84, 24.12], ["M9", 244.84, 72.36], ["M9", 244.84, 120.6], ["M9", 288.04, 24.12], ["M9", 288.04, 72.36], ["M9", 288.04, 120.6], ["M9", 331.24, 24.12], ["M9", 331.24, 72.36], ["M9", 331.24, 120.6], ["M9", 374.44, 24.12], ["M9", 374.44, 72.36], ["M9", 374.44, 120.6], ["M9", 417.64, 24.12], ["M9", 417.64, 72.36], ["M9", 417.64, 120.6]]
