# l1_cluster: modes, scan, crossings and port settings, shared by the block of release 1.0 and its ECO

[[mode]]
name = "func"
sdc = ["constraints/l1_cluster.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/l1_cluster.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flip-flops and stitches the chains after the floorplan"

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "each reset pin enters a two-stage synchroniser of its own domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.req_q*", "u_apb_regs.ack_q*", "u_apb_regs.armed_q*", "u_apb_regs.up_echo_q*"]
reason = "request, acknowledge, the clk side's up bit and its echo from the pclk side, each through l1_sync"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.hold_*", "u_apb_regs.rdata_q*"]
reason = "address, data and direction are held while the request is up, and read data while the acknowledge is up"

[[allow]]
what = "unread_input"
names = ["host_req_addr[0]", "host_req_addr[1]", "host_req_addr[17]", "host_req_addr[18]", "host_req_addr[19]",
    "host_req_addr[20]", "host_req_addr[21]", "host_req_addr[22]", "host_req_addr[23]", "host_req_addr[24]",
    "host_req_addr[25]", "host_req_addr[26]", "host_req_addr[27]", "host_req_addr[28]", "host_req_addr[29]",
    "host_req_addr[30]", "host_req_addr[31]"]
reason = "address bits 1:0 and 31:17 are not decoded"

[[allow]]
what = "unread_input"
names = ["apb_pwdata[4]", "apb_pwdata[5]", "apb_pwdata[6]", "apb_pwdata[7]", "apb_pwdata[8]", "apb_pwdata[9]",
    "apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]",
    "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]",
    "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]",
    "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "both registers are at most four bits wide"

[[allow]]
what = "unread_input"
names = ["apb_penable"]
reason = "the slave takes an access on psel and holds pready low until its handshake ends"

[[timing.port]]
name = "clk"
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "pclk"
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "rst_n"
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "presetn"
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.200]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.200]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "rst_n"
modes = ["shift"]
input_ns = [0.05, 2.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "presetn"
modes = ["shift"]
input_ns = [0.05, 2.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[allow]]
what = "constant_output"
names = ["apb_prdata[4]", "apb_prdata[5]", "apb_prdata[6]", "apb_prdata[7]", "apb_prdata[8]", "apb_prdata[9]", "apb_prdata[10]", "apb_prdata[11]", "apb_prdata[12]", "apb_prdata[13]", "apb_prdata[14]", "apb_prdata[15]", "apb_prdata[16]", "apb_prdata[17]", "apb_prdata[18]", "apb_prdata[19]", "apb_prdata[20]", "apb_prdata[21]", "apb_prdata[22]", "apb_prdata[23]", "apb_prdata[24]", "apb_prdata[25]", "apb_prdata[26]", "apb_prdata[27]", "apb_prdata[28]", "apb_prdata[29]", "apb_prdata[30]", "apb_prdata[31]"]
reason = "both registers are at most four bits wide, so the upper read data bits are always 0"
