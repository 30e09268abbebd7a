# Sign-off of qiu, ECO revision

include = ["signoff/qiu_eco.limits.toml", "signoff/qiu.limits.toml"]
name = "qiu_eco"
design = "design.json"

# The reference netlist and the start layout are copies of the base's final
# netlist and DEF, so the ECO is judged against the signed-off base.
[files]
synth = "build/eco/base.v"
def = "build/eco/final.def"
gds = "build/eco/final.gds"

[[mode]]
name = "func"
sdc = ["eco/constraints/qiu_eco_func.sdc"]

[[mode]]
name = "shift"
sdc = ["eco/constraints/qiu_eco_shift.sdc"]

[frozen]
start = "build/eco/start.def"
keep = ["ports", "netlist", "logic", "clock_tree", "placement", "pins", "pin_order", "outline"]
except = [
    "cw_codeword[32]", "cw_codeword[33]", "cw_codeword[34]", "cw_codeword[35]",
    "cw_codeword[36]", "cw_codeword[37]", "cw_codeword[38]", "cw_codeword[39]", "cw_trigger[4]",
    "cw_codeword[40]", "cw_codeword[41]", "cw_codeword[42]", "cw_codeword[43]",
    "cw_codeword[44]", "cw_codeword[45]", "cw_codeword[46]", "cw_codeword[47]", "cw_trigger[5]",
    "output9542", "output9543", "output9544", "output9545", "output9546", "output9547",
    "output9548", "output9549", "output9577", "output9551", "output9552", "output9553",
    "output9554", "output9555", "output9556", "output9557", "output9558", "output9578",
    "rst_n",
]
reason = "the revised top-level floorplan moves codeword ports 5 and 6 from the east edge to the north edge west of the PLL keep-out, so their eighteen pins move, and so do the output buffers that drive them (output9542 to output9578), which now stand in the top row beside the new pins. rst_n keeps its place, but the moved pins now come before it on the north edge, which changes its order"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "synthesis"
reason = "the reference is the base layout's netlist, which already holds the scan chains that were swapped in after the floorplan and stitched after global placement"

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
