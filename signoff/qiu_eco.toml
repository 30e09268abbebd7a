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
    "output29416", "output29417", "output29418", "output29419", "output29420", "output29421",
    "output29422", "output29423", "output29425", "output29426", "output29427", "output29428",
    "output29429", "output29430", "output29431", "output29432", "output29451", "output29452",
    "rst_n",
]
reason = "the revised top-level floorplan moves codeword ports 5 and 6 from the east edge to the north edge west of the PLL keep-out, so their eighteen pins move, and so do the eighteen output buffers that drive them, which now stand in the top row beside the new pins. rst_n keeps its place, but the moved pins now come before it on the north edge, which changes its order"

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
reason = "rst_n clears only the first stages of u_core_reset_sync and, through core_held_n, of u_ahb.u_core_reset_sync; their second stages take its fall and its release at clk and hclk edges, so no register reads it between edges"

[[crossing]]
scheme = "reset"
from = ["u_ahb.fabric_settled"]
modes = ["func"]
reason = "the fabric reset reaches the core only from the register u_ahb.fabric_settled, which clears u_host.u_fabric_reset_sync; u_host.fabric_seen takes that synchronizer's output at clk edges, and nothing else reads it"

[[crossing]]
scheme = "other"
from = ["hresetn"]
modes = ["func"]
reason = "AHB-Lite releases hresetn on an hclk edge, so the fabric side takes it directly and times its release as an hclk input"

[[crossing]]
scheme = "reset"
from = ["u_core_reset_sync.second_stage"]
modes = ["func"]
reason = "the core's reset reaches the fabric side only through core_held_n, which clears the first stage of u_ahb.u_core_reset_sync; its second stage takes it at hclk edges, so the registers that read core_ready see it change only at an edge"

[[crossing]]
scheme = "other"
from = ["rst_n", "hresetn"]
modes = ["shift"]
reason = "scan_mode bypasses the reset synchronizers so that the tester drives both resets directly during shift"

# Bridge handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.bridge_request"]
reason = "the request is held until acknowledged and crosses to clk through u_host.u_request_sync, which only the core's reset clears"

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
reason = "the read data and error have no reset and are held while the acknowledge is up, also across a core reset, and are loaded on hclk only after u_ahb.u_acknowledge_sync shows it"

# Coverage
[[coverage.exclude]]
module = "qiu_ahb"
text = ["default: begin"]
reason = "state is reset to STATE_IDLE and only loaded with the five codes of state_t; every input of its next-state logic changes only at hclk edges (core_ready and the acknowledge through synchronizers, the bridge error and read data held), so no split capture makes one of the other three codes"

[[coverage.exclude]]
module = "qiu_host"
text = ["default: begin"]
reason = "state is reset to HOST_IDLE and only loaded with the six codes of host_state_t; every input of its next-state logic changes only at clk edges (the request and the fabric reset through synchronizers, the core's own reset taken at an edge), so no split capture makes one of the other two codes"

# Static IR drop
# Each TopMetal1 strap is fed at its ends on the north and south edges, and
# the straps that stop at the keep-out at their south end only. The points
# are printed by scripts/ir_sources.py from the routed DEF.
[power]
sources.VDD = [
    ["TopMetal1", 95.76, 24.96],
    ["TopMetal1", 95.76, 1445.46],
    ["TopMetal1", 171.36, 24.96],
    ["TopMetal1", 171.36, 1445.46],
    ["TopMetal1", 246.96, 24.96],
    ["TopMetal1", 246.96, 1445.46],
    ["TopMetal1", 322.56, 24.96],
    ["TopMetal1", 322.56, 1445.46],
    ["TopMetal1", 398.16, 24.96],
    ["TopMetal1", 398.16, 1445.46],
    ["TopMetal1", 473.76, 24.96],
    ["TopMetal1", 473.76, 1445.46],
    ["TopMetal1", 549.36, 24.96],
    ["TopMetal1", 549.36, 1445.46],
    ["TopMetal1", 624.96, 24.96],
    ["TopMetal1", 624.96, 1445.46],
    ["TopMetal1", 700.56, 24.96],
    ["TopMetal1", 700.56, 1445.46],
    ["TopMetal1", 776.16, 24.96],
    ["TopMetal1", 776.16, 1445.46],
    ["TopMetal1", 851.76, 24.96],
    ["TopMetal1", 851.76, 1445.87],
    ["TopMetal1", 927.36, 24.96],
    ["TopMetal1", 927.36, 1445.87],
    ["TopMetal1", 1002.96, 24.96],
    ["TopMetal1", 1002.96, 1445.87],
    ["TopMetal1", 1078.56, 24.96],
    ["TopMetal1", 1078.56, 1445.87],
    ["TopMetal1", 1154.16, 24.96],
    ["TopMetal1", 1154.16, 1445.87],
    ["TopMetal1", 1229.76, 24.96],
    ["TopMetal1", 1229.76, 1445.87],
    ["TopMetal1", 1305.36, 24.96],
    ["TopMetal1", 1305.36, 1445.87],
    ["TopMetal1", 1380.96, 24.96],
    ["TopMetal1", 1380.96, 1445.87],
    ["TopMetal1", 1456.56, 24.96],
    ["TopMetal1", 1456.56, 1445.87],
    ["TopMetal1", 1532.16, 24.96],
    ["TopMetal1", 1532.16, 1445.87],
    ["TopMetal1", 1607.76, 24.96],
    ["TopMetal1", 1607.76, 1445.87],
    ["TopMetal1", 1683.36, 24.96],
    ["TopMetal1", 1683.36, 1445.87],
    ["TopMetal1", 1758.96, 24.96],
    ["TopMetal1", 1834.56, 24.96],
    ["TopMetal1", 1910.16, 24.96],
    ["TopMetal1", 1985.76, 24.96],
    ["TopMetal1", 2061.36, 24.96],
    ["TopMetal1", 2136.96, 24.96],
]
sources.VSS = [
    ["TopMetal1", 57.96, 24.96],
    ["TopMetal1", 57.96, 1445.46],
    ["TopMetal1", 133.56, 24.96],
    ["TopMetal1", 133.56, 1445.46],
    ["TopMetal1", 209.16, 24.96],
    ["TopMetal1", 209.16, 1445.46],
    ["TopMetal1", 284.76, 24.96],
    ["TopMetal1", 284.76, 1445.46],
    ["TopMetal1", 360.36, 24.96],
    ["TopMetal1", 360.36, 1445.46],
    ["TopMetal1", 435.96, 24.96],
    ["TopMetal1", 435.96, 1445.46],
    ["TopMetal1", 511.56, 24.55],
    ["TopMetal1", 511.56, 1445.46],
    ["TopMetal1", 587.16, 24.55],
    ["TopMetal1", 587.16, 1445.46],
    ["TopMetal1", 662.76, 24.55],
    ["TopMetal1", 662.76, 1445.46],
    ["TopMetal1", 738.36, 24.96],
    ["TopMetal1", 738.36, 1445.46],
    ["TopMetal1", 813.96, 24.96],
    ["TopMetal1", 813.96, 1445.46],
    ["TopMetal1", 889.56, 24.96],
    ["TopMetal1", 889.56, 1445.46],
    ["TopMetal1", 965.16, 24.96],
    ["TopMetal1", 965.16, 1445.46],
    ["TopMetal1", 1040.76, 24.96],
    ["TopMetal1", 1040.76, 1445.46],
    ["TopMetal1", 1116.36, 24.96],
    ["TopMetal1", 1116.36, 1445.46],
    ["TopMetal1", 1191.96, 24.96],
    ["TopMetal1", 1191.96, 1445.46],
    ["TopMetal1", 1267.56, 24.96],
    ["TopMetal1", 1267.56, 1445.46],
    ["TopMetal1", 1343.16, 24.96],
    ["TopMetal1", 1343.16, 1445.46],
    ["TopMetal1", 1418.76, 24.96],
    ["TopMetal1", 1418.76, 1445.46],
    ["TopMetal1", 1444.84, 24.55],
    ["TopMetal1", 1494.36, 24.96],
    ["TopMetal1", 1494.36, 1445.46],
    ["TopMetal1", 1569.96, 24.96],
    ["TopMetal1", 1569.96, 1445.46],
    ["TopMetal1", 1645.56, 24.96],
    ["TopMetal1", 1645.56, 1445.46],
    ["TopMetal1", 1721.16, 24.96],
    ["TopMetal1", 1721.16, 1445.46],
    ["TopMetal1", 1796.76, 24.96],
    ["TopMetal1", 1872.36, 24.96],
    ["TopMetal1", 1947.96, 24.96],
    ["TopMetal1", 2023.56, 24.96],
    ["TopMetal1", 2099.16, 24.96],
    ["TopMetal1", 2174.76, 24.96],
]
