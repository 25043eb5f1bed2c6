include = "signoff/uls_rank.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/6_final.odb"
gds = "build/flow/6_final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/uls_rank.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/uls_rank.shift.sdc"]

# SRAMs, simulated by our write-through models
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

# scan is stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the flow after global placement"

# asynchronous reset into its two-flop synchronizer
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "core_rst_n is asynchronous to core_clk and reaches only the reset synchronizer"

# reserved bits, by the list and grant formats
[[allow]]
what = "constant_output"
names = ["m_topk_tdata[22]", "m_topk_tdata[23]", "m_topk_tdata[24]", "m_topk_tdata[25]", "m_topk_tdata[26]", "m_topk_tdata[27]", "m_topk_tdata[28]", "m_topk_tdata[29]", "m_topk_tdata[30]", "m_topk_tdata[31]", "m_topk_tdata[54]", "m_topk_tdata[55]", "m_topk_tdata[56]", "m_topk_tdata[57]", "m_topk_tdata[58]", "m_topk_tdata[59]", "m_topk_tdata[60]", "m_topk_tdata[61]", "m_topk_tdata[62]", "m_topk_tdata[63]"]
reason = "bits 31:22 of each list entry are reserved and always 0"

[[allow]]
what = "unread_input"
names = ["s_grant_data[10]", "s_grant_data[11]", "s_grant_data[12]", "s_grant_data[13]", "s_grant_data[14]", "s_grant_data[15]", "s_grant_data[16]", "s_grant_data[17]", "s_grant_data[18]", "s_grant_data[19]", "s_grant_data[20]", "s_grant_data[21]", "s_grant_data[22]", "s_grant_data[23]", "s_grant_data[24]", "s_grant_data[25]", "s_grant_data[26]", "s_grant_data[27]", "s_grant_data[28]", "s_grant_data[29]", "s_grant_data[30]", "s_grant_data[31]"]
reason = "bits 31:10 of a grant beat lie between the user and served fields and are ignored"

# lane-constant registers
[[retimed]]
registers = ["g_lane[*].u_metric_lane.capture_user[0]", "g_lane[*].u_metric_lane.capture_user[1]", "g_lane[*].u_metric_lane.stage1_user[0]", "g_lane[*].u_metric_lane.stage1_user[1]", "g_lane[*].u_metric_lane.key[0]", "g_lane[*].u_metric_lane.key[1]"]
reason = "the two low user bits of a lane equal its lane number and have no reset, so synthesis replaces them by constants"

[power]
mode = "func"
workload = "test=workload"
