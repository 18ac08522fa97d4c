# l1_tile: modes, scan and port budgets, shared by the tiles of every release

[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.sv"]

[[mode]]
name = "func"
sdc = ["constraints/l1_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/l1_tile.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flip-flops and stitches the chains after the floorplan"

[[allow]]
what = "unread_input"
names = [
    "core_req_addr[0]", "core_req_addr[1]", "core_req_addr[17]", "core_req_addr[18]", "core_req_addr[19]",
    "core_req_addr[20]", "core_req_addr[21]", "core_req_addr[22]", "core_req_addr[23]", "core_req_addr[24]",
    "core_req_addr[25]", "core_req_addr[26]", "core_req_addr[27]", "core_req_addr[28]", "core_req_addr[29]",
    "core_req_addr[30]", "core_req_addr[31]", "core_req_addr[32]", "core_req_addr[33]", "core_req_addr[49]",
    "core_req_addr[50]", "core_req_addr[51]", "core_req_addr[52]", "core_req_addr[53]", "core_req_addr[54]",
    "core_req_addr[55]", "core_req_addr[56]", "core_req_addr[57]", "core_req_addr[58]", "core_req_addr[59]",
    "core_req_addr[60]", "core_req_addr[61]", "core_req_addr[62]", "core_req_addr[63]", "core_req_addr[64]",
    "core_req_addr[65]", "core_req_addr[81]", "core_req_addr[82]", "core_req_addr[83]", "core_req_addr[84]",
    "core_req_addr[85]", "core_req_addr[86]", "core_req_addr[87]", "core_req_addr[88]", "core_req_addr[89]",
    "core_req_addr[90]", "core_req_addr[91]", "core_req_addr[92]", "core_req_addr[93]", "core_req_addr[94]",
    "core_req_addr[95]", "core_req_addr[96]", "core_req_addr[97]", "core_req_addr[113]",
    "core_req_addr[114]", "core_req_addr[115]", "core_req_addr[116]", "core_req_addr[117]",
    "core_req_addr[118]", "core_req_addr[119]", "core_req_addr[120]", "core_req_addr[121]",
    "core_req_addr[122]", "core_req_addr[123]", "core_req_addr[124]", "core_req_addr[125]",
    "core_req_addr[126]", "core_req_addr[127]", "core_req_addr[128]", "core_req_addr[129]",
    "core_req_addr[145]", "core_req_addr[146]", "core_req_addr[147]", "core_req_addr[148]",
    "core_req_addr[149]", "core_req_addr[150]", "core_req_addr[151]", "core_req_addr[152]",
    "core_req_addr[153]", "core_req_addr[154]", "core_req_addr[155]", "core_req_addr[156]",
    "core_req_addr[157]", "core_req_addr[158]", "core_req_addr[159]", "core_req_addr[160]",
    "core_req_addr[161]", "core_req_addr[177]", "core_req_addr[178]", "core_req_addr[179]",
    "core_req_addr[180]", "core_req_addr[181]", "core_req_addr[182]", "core_req_addr[183]",
    "core_req_addr[184]", "core_req_addr[185]", "core_req_addr[186]", "core_req_addr[187]",
    "core_req_addr[188]", "core_req_addr[189]", "core_req_addr[190]", "core_req_addr[191]",
    "core_req_addr[192]", "core_req_addr[193]", "core_req_addr[209]", "core_req_addr[210]",
    "core_req_addr[211]", "core_req_addr[212]", "core_req_addr[213]", "core_req_addr[214]",
    "core_req_addr[215]", "core_req_addr[216]", "core_req_addr[217]", "core_req_addr[218]",
    "core_req_addr[219]", "core_req_addr[220]", "core_req_addr[221]", "core_req_addr[222]",
    "core_req_addr[223]", "core_req_addr[224]", "core_req_addr[225]", "core_req_addr[241]",
    "core_req_addr[242]", "core_req_addr[243]", "core_req_addr[244]", "core_req_addr[245]",
    "core_req_addr[246]", "core_req_addr[247]", "core_req_addr[248]", "core_req_addr[249]",
    "core_req_addr[250]", "core_req_addr[251]", "core_req_addr[252]", "core_req_addr[253]",
    "core_req_addr[254]", "core_req_addr[255]"
]
reason = "address bits 1:0 and 31:17 of every core are not decoded"

[[allow]]
what = "unread_input"
names = ["tgt_req_addr[6]", "tgt_req_addr[7]", "tgt_req_addr[8]"]
reason = "the tile bits of an incoming request always equal cfg_tile_id"

# Port budgets of the tile, derived in doc/timing.rst
[[timing.port]]
name = "clk"
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "core_*"
modes = ["func"]
input_ns = [0.0, 0.570]
output_ns = [0.0, 0.570]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "init_req_ready"
modes = ["func"]
input_ns = [0.06, 0.941]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "tgt_req_valid"
modes = ["func"]
input_ns = [0.06, 0.941]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "init_*"
modes = ["func"]
input_ns = [0.06, 0.991]
output_ns = [0.0, 0.991]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "tgt_*"
modes = ["func"]
input_ns = [0.06, 0.991]
output_ns = [0.0, 0.991]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.941]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "cfg_region_size"
modes = ["func"]
input_ns = [0.0, 0.941]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "cfg_mapping_en"
modes = ["func"]
input_ns = [0.0, 0.941]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "cfg_tile_id"
modes = ["func"]
input_ns = [0.0, 0.570]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.570]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.570]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "init_req_ready"
modes = ["shift"]
input_ns = [0.06, 2.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "init_*"
modes = ["shift"]
input_ns = [0.06, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "tgt_*"
modes = ["shift"]
input_ns = [0.06, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5
