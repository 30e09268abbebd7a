// Configuration of qiu

`ifndef QIU_CONFIG_SVH
`define QIU_CONFIG_SVH

// Queue depth and SRAM
// Each timing queue holds 256 entries unless the design file defines
// QIU_QUEUE_DEPTH_512. The kit names its SRAMs by depth, so the wrapper takes
// its macro from here and keeps one instance path at either depth.
`ifdef QIU_QUEUE_DEPTH_512
`define QIU_QUEUE_DEPTH 512
`define QIU_QUEUE_SRAM RM_IHPSG13_2P_512x32_c2_bm_bist
`else
`define QIU_QUEUE_DEPTH 256
`define QIU_QUEUE_SRAM RM_IHPSG13_2P_256x32_c2_bm_bist
`endif

`endif
