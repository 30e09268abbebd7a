# Metal-only ECO settings of qiu

# Gate-level change
# The change is written in the spare cells' types, and each of its ports is
# a net of the routed layout: the net on a register's pin (net), the net
# that drove a pin before the change (net, for a D pin that the change
# takes over), a pin that the change drives from then on (pin), a clock
# port whose ungated tree a flop must sit on (clock), or the source of the
# reset on a register's pin (reset).
set metal_patch eco/cw_mask_gates.v
set metal_ports {
    clk {clock clk}
    core_reset_n {reset {u_host.state\[0\]$_DFF_PN0_} RESET_B}
    state[0] {net {u_host.state\[0\]$_DFF_PN0_} Q}
    state[1] {net {u_host.state\[1\]$_DFF_PN0_} Q}
    state[2] {net {u_host.state\[2\]$_DFF_PN0_} Q}
    region[0] {net {u_host.copy_region\[0\]$_DFF_P_} Q}
    region[1] {net {u_host.copy_region\[1\]$_DFF_P_} Q}
    write {net {u_host.copy_write$_DFF_P_} Q}
    fabric_seen {net {u_host.fabric_seen$_DFF_PN0_} Q}
    index[0] {net {u_host.copy_index\[0\]$_DFF_P_} Q}
    index[1] {net {u_host.copy_index\[1\]$_DFF_P_} Q}
    index[2] {net {u_host.copy_index\[2\]$_DFF_P_} Q}
    index[3] {net {u_host.copy_index\[3\]$_DFF_P_} Q}
    wdata[0] {net {u_host.copy_wdata\[0\]$_DFF_P_} Q}
    wdata[1] {net {u_host.copy_wdata\[1\]$_DFF_P_} Q}
    wdata[2] {net {u_host.copy_wdata\[2\]$_DFF_P_} Q}
    wdata[3] {net {u_host.copy_wdata\[3\]$_DFF_P_} Q}
    wdata[4] {net {u_host.copy_wdata\[4\]$_DFF_P_} Q}
    wdata[5] {net {u_host.copy_wdata\[5\]$_DFF_P_} Q}
    wdata[6] {net {u_host.copy_wdata\[6\]$_DFF_P_} Q}
    rdata_next[0] {net {u_host.bridge_rdata\[0\]$_DFF_P_} D}
    rdata_d[0] {pin {u_host.bridge_rdata\[0\]$_DFF_P_} D}
    rdata_next[1] {net {u_host.bridge_rdata\[1\]$_DFF_P_} D}
    rdata_d[1] {pin {u_host.bridge_rdata\[1\]$_DFF_P_} D}
    rdata_next[2] {net {u_host.bridge_rdata\[2\]$_DFF_P_} D}
    rdata_d[2] {pin {u_host.bridge_rdata\[2\]$_DFF_P_} D}
    rdata_next[3] {net {u_host.bridge_rdata\[3\]$_DFF_P_} D}
    rdata_d[3] {pin {u_host.bridge_rdata\[3\]$_DFF_P_} D}
    rdata_next[4] {net {u_host.bridge_rdata\[4\]$_DFF_P_} D}
    rdata_d[4] {pin {u_host.bridge_rdata\[4\]$_DFF_P_} D}
    rdata_next[5] {net {u_host.bridge_rdata\[5\]$_DFF_P_} D}
    rdata_d[5] {pin {u_host.bridge_rdata\[5\]$_DFF_P_} D}
    rdata_next[6] {net {u_host.bridge_rdata\[6\]$_DFF_P_} D}
    rdata_d[6] {pin {u_host.bridge_rdata\[6\]$_DFF_P_} D}
    trigger_next[0] {net {g_queue\[0\].u_queue.cw_trigger$_DFF_PN0_} D}
    trigger_d[0] {pin {g_queue\[0\].u_queue.cw_trigger$_DFF_PN0_} D}
    trigger_next[1] {net {g_queue\[1\].u_queue.cw_trigger$_DFF_PN0_} D}
    trigger_d[1] {pin {g_queue\[1\].u_queue.cw_trigger$_DFF_PN0_} D}
    trigger_next[2] {net {g_queue\[2\].u_queue.cw_trigger$_DFF_PN0_} D}
    trigger_d[2] {pin {g_queue\[2\].u_queue.cw_trigger$_DFF_PN0_} D}
    trigger_next[3] {net {g_queue\[3\].u_queue.cw_trigger$_DFF_PN0_} D}
    trigger_d[3] {pin {g_queue\[3\].u_queue.cw_trigger$_DFF_PN0_} D}
    trigger_next[4] {net {g_queue\[4\].u_queue.cw_trigger$_DFF_PN0_} D}
    trigger_d[4] {pin {g_queue\[4\].u_queue.cw_trigger$_DFF_PN0_} D}
    trigger_next[5] {net {g_queue\[5\].u_queue.cw_trigger$_DFF_PN0_} D}
    trigger_d[5] {pin {g_queue\[5\].u_queue.cw_trigger$_DFF_PN0_} D}
    trigger_next[6] {net {g_queue\[6\].u_queue.cw_trigger$_DFF_PN0_} D}
    trigger_d[6] {pin {g_queue\[6\].u_queue.cw_trigger$_DFF_PN0_} D}
}

# Spare cells
set spare_pattern spare_*
set spare_cluster_pattern {^spare_(\d+)_}

# Groups
# Each bit's read-back mux goes into one cluster by the read data register,
# each port's trigger gating into one by its queue, and each bit's write mux,
# register and read-back gate into one by the host registers, so that the
# mask reaches its read-back gate inside the cluster and only the trigger
# gate needs a long wire. The read-back sits on the host read data path,
# which has the least slack, so its groups take their clusters first, and
# the write groups, whose data wait in the copy registers, take what is left.
# The decode takes the other gates of the host's clusters.
set metal_groups {
    read0 {read_mux_0}
    read1 {read_mux_1}
    read2 {read_mux_2}
    read3 {read_mux_3}
    read4 {read_mux_4}
    read5 {read_mux_5}
    read6 {read_mux_6}
    port0 {trigger_inverter_0 trigger_gate_0}
    port1 {trigger_inverter_1 trigger_gate_1}
    port2 {trigger_inverter_2 trigger_gate_2}
    port3 {trigger_inverter_3 trigger_gate_3}
    port4 {trigger_inverter_4 trigger_gate_4}
    port5 {trigger_inverter_5 trigger_gate_5}
    port6 {trigger_inverter_6 trigger_gate_6}
    write0 {write_mux_0 mask_register_0 read_gate_0}
    write1 {write_mux_1 mask_register_1 read_gate_1}
    write2 {write_mux_2 mask_register_2 read_gate_2}
    write3 {write_mux_3 mask_register_3 read_gate_3}
    write4 {write_mux_4 mask_register_4 read_gate_4}
    write5 {write_mux_5 mask_register_5 read_gate_5}
    write6 {write_mux_6 mask_register_6 read_gate_6}
}

# Repeaters
# A new wire longer than this (Manhattan, from driver to sink) is cut by
# spare buffers at clusters along its way. The buffers drive about 500 um,
# and the margin covers the detours of a routed wire.
set repeater_reach 550.0
# A cell of the layout that drives more weakly than every gate of the change
# was sized for a few old loads, so a new wire from it gets its first
# repeater within this reach.
set gate_reach 350.0

# Fanout
# A register that the change taps at the library's fanout limit hands its
# scan link to the buffer that the change puts on its output. The link is
# timed in scan shift alone, at a 40 ns period.
set fanout_limit 8

# Change targets
# No cell may be added, removed, moved or resized. The change may take at
# most these spares and touch at most these nets.
set metal_spare_limit 120
set metal_net_limit 200
