# Sign-off of the 512-entry queue derivative of qiu

include = "signoff/qiu_q512.limits.toml"
design = "design_q512.json"

[files]
synth = "build/flow_q512/synth/qiu.v"
def = "build/flow_q512/final.def"
gds = "build/flow_q512/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/qiu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/qiu_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement, so the chains exist only in the layout"

# AHB-Lite inputs that the slave does not read
[[allow]]
what = "unread_input"
names = ["hburst", "hprot", "hmastlock", "htrans[0]"]
reason = "the host port takes every transfer as single and answers IDLE and BUSY alike (specification, Host port), so burst, protection, lock and the low bit of htrans, which tells SEQ from NONSEQ and BUSY from IDLE, are not read"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the core reset is released through u_core_reset_sync"

[[crossing]]
scheme = "reset"
from = ["u_ahb.fabric_settled"]
modes = ["func"]
reason = "the fabric reset reaches the core only from the register u_ahb.fabric_settled, through u_host.u_fabric_reset_sync"

[[crossing]]
scheme = "other"
from = ["hresetn"]
modes = ["func"]
reason = "AHB-Lite releases hresetn on an hclk edge, so the fabric side takes it directly and times its release as an hclk input"

[[crossing]]
scheme = "reset"
from = ["u_core_reset_sync.second_stage"]
modes = ["func"]
reason = "the core reset reaches the fabric side only through u_ahb.u_core_reset_sync"

[[crossing]]
scheme = "other"
from = ["rst_n", "hresetn"]
modes = ["shift"]
reason = "scan_mode bypasses the reset synchronizers so that the tester drives both resets directly during shift"

# Bridge handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.bridge_request"]
reason = "the request is held until acknowledged and crosses to clk through u_host.u_request_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_host.bridge_acknowledge"]
reason = "the acknowledge is held until the request falls and crosses to hclk through u_ahb.u_acknowledge_sync"

# Bridge payload
[[crossing]]
scheme = "qualified"
from = ["u_ahb.bridge_region", "u_ahb.bridge_index", "u_ahb.bridge_write", "u_ahb.bridge_wdata"]
reason = "the address and write data are held while the request is up and copied on clk only after u_host.u_request_sync shows it"

[[crossing]]
scheme = "qualified"
from = ["u_host.bridge_rdata", "u_host.bridge_error"]
reason = "the read data and error are held while the acknowledge is up and loaded on hclk only after u_ahb.u_acknowledge_sync shows it"

# Coverage
[[coverage.exclude]]
module = "qiu_ahb"
text = ["default: begin"]
reason = "state is reset to STATE_IDLE and only loaded with the five codes of state_t, so the other three codes never occur"

[[coverage.exclude]]
module = "qiu_host"
text = ["default: begin"]
reason = "state is reset to HOST_IDLE and only loaded with the six codes of host_state_t, so the other two codes never occur"

# clk skew at the slow corner, hold in every mode and corner, setup positive
[[goal]]
figure = "clock_skew_ns"
max = 0.2

[[goal]]
figure = "hold_slack_ns"
min = 0.03

[[goal]]
figure = "setup_slack_ns"
min = 0.0
