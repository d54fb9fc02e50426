include = "signoff/vse.limits.toml"
design = "designs/vse.json"

[files]
synth = "build/vse/1_synth.v"
odb = "build/vse/6_final.odb"
gds = "build/vse/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["flow/constraints/vse.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/vse.sdc"]

# HARDENED PARTITIONS
[[macro]]
name = "vse_lane"
lef = "build/vse_lane/views/vse_lane.lef"
gds = "build/vse_lane/6_final.gds"
lib = { slow = "build/vse_lane/views/vse_lane_SS.lib", typical = "build/vse_lane/views/vse_lane_TT.lib", fast = "build/vse_lane/views/vse_lane_FF.lib" }

[[macro]]
name = "vse_merge"
lef = "build/vse_merge/views/vse_merge.lef"
gds = "build/vse_merge/6_final.gds"
lib = { slow = "build/vse_merge/views/vse_merge_SS.lib", typical = "build/vse_merge/views/vse_merge_TT.lib", fast = "build/vse_merge/views/vse_merge_FF.lib" }

# MACROS INSIDE THE LANES
[[macro]]
name = "fakeram7_64x256"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_64x256.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_64x256.lib" }
model = ["rtl/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["rtl/models/fakeregfile_128x64.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow replaces flops by scan flops and stitches chains 5 to 7 after placement; scan_out is tied low in the RTL"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "asynchronous resets of the core and register port, asserted at once and released through vse_reset_sync"

[[crossing]]
scheme = "other"
from = ["rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "the resets are held inactive while the chains shift; the reset synchronizers are not scanned"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.request_reg"]
reason = "register port request, a level held until the acknowledge returns"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.core_ack_reg"]
reason = "register port acknowledge, a level held until the request falls"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.op_write_reg", "u_reg_port.op_addr[*]_reg", "u_reg_port.op_wdata[*]_reg"]
to = ["u_reg_port.access_write_reg", "u_reg_port.access_addr[*]_reg", "u_reg_port.access_wdata[*]_reg"]
gated_by = ["u_reg_port.u_request_sync.q_reg"]
reason = "operation registers held stable while the request is high; captured in the core domain on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_reg_file.access_rdata[*]_reg"]
to = ["u_reg_port.reg_rdata[*]_reg"]
gated_by = ["u_reg_port.u_ack_sync.q_reg"]
reason = "read data held stable while the acknowledge is high; captured on reg_clk on the synchronized acknowledge"

# COVERAGE
[[coverage.exclude]]
module = "vse_lane_ctrl"
text = ["default: begin"]
reason = "the state register holds only the five codes of its enumeration"

[[coverage.exclude]]
module = "vse_sequencer"
text = ["default: begin"]
reason = "the state register holds only the three codes of its enumeration"

[[coverage.exclude]]
module = "vse_lane_ctrl"
text = ["if (end_pushed) begin"]
reason = "the end marker is always pushed in the first FINISH cycle: FINISH follows the last score by two cycles, so no entered line competes, and the MAC array pauses at two waiting candidates, so the candidate FIFO never holds four"

[[coverage.exclude]]
module = "vse_sorted_list"
text = ["if (entry_valid[0]) begin"]
reason = "only the merge drain pops a list, and it pops only a list that is not empty; the lane lists never pop"
