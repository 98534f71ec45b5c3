// Port partition: micro-TLB and the clock crossing between a cluster and the core.
module iotlb_port
  import iotlb_pkg::*;
#(
  parameter int UTLB_ENTRIES = 12
) (
  // CLOCKS AND RESETS
  input  logic                    clk_port,
  input  logic                    rst_port_n,        // raw, asynchronous
  input  logic                    clk_core,
  input  logic                    rst_core_n,        // raw, asynchronous

  // CLUSTER REQUEST (clk_port)
  input  logic                    req_valid,
  output logic                    req_ready,
  input  logic [IOVA_W-1:0]       req_iova,
  input  logic [PASID_W-1:0]      req_pasid,
  input  logic [VMID_W-1:0]       req_vmid,
  input  logic                    req_write,
  input  logic [TAG_W-1:0]        req_tag,

  // CLUSTER RESPONSE (clk_port)
  output logic                    rsp_valid,
  input  logic                    rsp_ready,
  output logic [HPA_W-1:0]        rsp_addr,
  output logic [TAG_W-1:0]        rsp_tag,
  output logic [FAULT_W-1:0]      rsp_fault,

  // MISS TO THE SHARED CACHE (clk_core)
  output logic                    core_req_valid,
  input  logic                    core_req_ready,
  output logic [VPN_W-1:0]        core_req_vpn,
  output logic [PASID_W-1:0]      core_req_pasid,
  output logic [VMID_W-1:0]       core_req_vmid,
  output logic                    core_req_write,
  output logic [SLOT_ID_W-1:0]    core_req_slot,

  // ANSWER FROM THE SHARED CACHE (clk_core, never back-pressured)
  input  logic                    core_rsp_valid,
  input  logic [SLOT_ID_W-1:0]    core_rsp_slot,
  input  logic [PPN_W-1:0]        core_rsp_ppn,
  input  logic                    core_rsp_read,     // page grants read
  input  logic                    core_rsp_write,    // page grants write
  input  logic                    core_rsp_dirty,    // dirty in both stages
  input  logic [FAULT_W-1:0]      core_rsp_fault,
  input  logic                    core_rsp_noinstall,

  // MICRO-TLB INVALIDATION (clk_core, held until acknowledged)
  input  logic                    core_inv_valid,
  input  logic [INV_KIND_W-1:0]   core_inv_kind,
  input  logic [VMID_W-1:0]       core_inv_vmid,
  input  logic [PASID_W-1:0]      core_inv_pasid,
  input  logic [VPN_W-1:0]        core_inv_vpn,
  output logic                    core_inv_ack,      // one clk_core pulse
  output logic                    core_link_up,      // both halves out of reset (clk_core)

  // SCAN
  input  logic [PORT_SCAN_CHAINS-1:0] scan_in,
  output logic [PORT_SCAN_CHAINS-1:0] scan_out,
  input  logic                    scan_en,
  input  logic                    test_mode
);

endmodule
