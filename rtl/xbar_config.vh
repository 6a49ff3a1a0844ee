// ============================================================================
// xbar_config.vh : crossbar sizing constants
// ============================================================================

`ifndef XBAR_CONFIG_VH
`define XBAR_CONFIG_VH

// Virtual channels per cluster port (8 or 12)
`ifndef XBAR_VCS_PER_PORT
`define XBAR_VCS_PER_PORT 8
`endif

`define XBAR_PORTS        8
`define XBAR_SLICES       8
`define XBAR_INSTANCES    4
`define XBAR_FLIT_BITS    168
`define XBAR_POOL_ENTRIES 128
`define XBAR_WINDOW       10
`define XBAR_REQ_DEPTH    4
`define XBAR_CREDIT_BITS  6
`define XBAR_RING_BITS    48
`define XBAR_SCAN_CHAINS  5

`define XBAR_VCW     ((`XBAR_VCS_PER_PORT > 8) ? 4 : 3)
`define XBAR_CLASSES (`XBAR_VCS_PER_PORT / `XBAR_INSTANCES)

`endif
