# rob_top's modes, macros, port budgets and crossings, shared by the release 1.0 level and its ECO

[[mode]]
name = "func"
sdc = ["constraints/rob_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rob_top_shift.sdc"]

[[macro]]
name = "fakeram7_256x32"

# the slice as the top sees it, from make abstract-rob_slice
[[macro]]
name = "rob_slice"
lef = "$build/rob_slice/abstract/rob_slice.lef"
gds = "$build/rob_slice/6_final.gds"
lib = { slow = "$build/rob_slice/abstract/rob_slice_ss.lib", typical = "$build/rob_slice/abstract/rob_slice_tt.lib", fast = "$build/rob_slice/abstract/rob_slice_ff.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's scan flops are swapped in before placement and chains 32 to 34 are stitched by location after it"

# Scan ports are idle in the functional mode but still reach the scan inputs of the flops, so they keep
# a budget there. The ring_clk chain's ports take the ring ports' 2 ns, which this bound admits.
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# clock-domain crossings of the register ring
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_ring_node.request", "u_regs.u_core_regs.acknowledge"]
reason = "the four-phase handshake's request and acknowledge levels, each into a two-flop synchronizer of the other domain"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_ring_node.header_address", "u_regs.u_ring_node.header_write", "u_regs.u_ring_node.payload", "u_regs.u_core_regs.read_data"]
reason = "address, write flag and data are held from before the request rises until the acknowledge is seen, and read data from before the acknowledge rises until the request falls; each is taken only on the synchronized level"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "no register has an asynchronous reset, and each reset pin is sampled as data by a two-flop synchronizer in each domain, so assertion and release both take two edges of the receiving clock, which must run while the reset is low"

# structure
[[allow]]
what = "unread_input"
names = ["issue_data[57]", "issue_data[58]", "issue_data[59]", "issue_data[60]", "issue_data[61]", "issue_data[62]", "issue_data[63]", "issue_data[64]", "issue_data[65]", "issue_data[66]", "issue_data[67]", "issue_data[68]", "issue_data[69]", "issue_data[70]", "issue_data[71]", "issue_data[72]", "issue_data[73]", "issue_data[74]", "issue_data[75]", "issue_data[76]", "issue_data[77]", "issue_data[78]", "issue_data[79]"]
reason = "the issue record's reserved bits, which the top does not carry to the slices"

[[allow]]
what = "constant_output"
names = ["cmpl_data[56]", "cmpl_data[57]", "cmpl_data[58]", "cmpl_data[59]", "cmpl_data[60]", "cmpl_data[61]", "cmpl_data[62]", "cmpl_data[63]", "retire_data[26]", "retire_data[27]", "retire_data[28]", "retire_data[29]", "retire_data[30]", "retire_data[31]"]
reason = "the completion status, which this block always gives as 0 (success), and the retire notice's reserved bits"
