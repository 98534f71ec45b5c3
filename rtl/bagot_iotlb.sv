// Nested two-stage IOTLB with hardware dirty update for four engine clusters.
module bagot_iotlb
  import iotlb_pkg::*;
(
  // CLOCKS AND RESETS
  input  logic                    clk_core,
  input  logic                    rst_core_n,
  input  logic                    clk_port0,
  input  logic                    clk_port1,
  input  logic                    clk_port2,
  input  logic                    clk_port3,
  input  logic                    port0_rst_n,
  input  logic                    port1_rst_n,
  input  logic                    port2_rst_n,
  input  logic                    port3_rst_n,
  input  logic                    clk_apb,
  input  logic                    apb_presetn,

  // CLUSTER 0
  input  logic                    port0_req_valid,
  output logic                    port0_req_ready,
  input  logic [IOVA_W-1:0]       port0_req_iova,
  input  logic [PASID_W-1:0]      port0_req_pasid,
  input  logic [VMID_W-1:0]       port0_req_vmid,
  input  logic                    port0_req_write,
  input  logic [TAG_W-1:0]        port0_req_tag,
  output logic                    port0_rsp_valid,
  input  logic                    port0_rsp_ready,
  output logic [HPA_W-1:0]        port0_rsp_addr,
  output logic [TAG_W-1:0]        port0_rsp_tag,
  output logic [FAULT_W-1:0]      port0_rsp_fault,

  // CLUSTER 1
  input  logic                    port1_req_valid,
  output logic                    port1_req_ready,
  input  logic [IOVA_W-1:0]       port1_req_iova,
  input  logic [PASID_W-1:0]      port1_req_pasid,
  input  logic [VMID_W-1:0]       port1_req_vmid,
  input  logic                    port1_req_write,
  input  logic [TAG_W-1:0]        port1_req_tag,
  output logic                    port1_rsp_valid,
  input  logic                    port1_rsp_ready,
  output logic [HPA_W-1:0]        port1_rsp_addr,
  output logic [TAG_W-1:0]        port1_rsp_tag,
  output logic [FAULT_W-1:0]      port1_rsp_fault,

  // CLUSTER 2
  input  logic                    port2_req_valid,
  output logic                    port2_req_ready,
  input  logic [IOVA_W-1:0]       port2_req_iova,
  input  logic [PASID_W-1:0]      port2_req_pasid,
  input  logic [VMID_W-1:0]       port2_req_vmid,
  input  logic                    port2_req_write,
  input  logic [TAG_W-1:0]        port2_req_tag,
  output logic                    port2_rsp_valid,
  input  logic                    port2_rsp_ready,
  output logic [HPA_W-1:0]        port2_rsp_addr,
  output logic [TAG_W-1:0]        port2_rsp_tag,
  output logic [FAULT_W-1:0]      port2_rsp_fault,

  // CLUSTER 3
  input  logic                    port3_req_valid,
  output logic                    port3_req_ready,
  input  logic [IOVA_W-1:0]       port3_req_iova,
  input  logic [PASID_W-1:0]      port3_req_pasid,
  input  logic [VMID_W-1:0]       port3_req_vmid,
  input  logic                    port3_req_write,
  input  logic [TAG_W-1:0]        port3_req_tag,
  output logic                    port3_rsp_valid,
  input  logic                    port3_rsp_ready,
  output logic [HPA_W-1:0]        port3_rsp_addr,
  output logic [TAG_W-1:0]        port3_rsp_tag,
  output logic [FAULT_W-1:0]      port3_rsp_fault,

  // WALKER MISS OUT
  output logic                    walk_req_valid,
  input  logic                    walk_req_ready,
  output logic [VPN_W-1:0]        walk_req_vpn,
  output logic [PASID_W-1:0]      walk_req_pasid,
  output logic [VMID_W-1:0]       walk_req_vmid,
  output logic [WALK_ID_W-1:0]    walk_req_id,

  // WALKER FILL IN
  input  logic                    walk_fill_valid,
  output logic                    walk_fill_ready,
  input  logic [WALK_ID_W-1:0]    walk_fill_id,
  input  logic [FILL_W-1:0]       walk_fill_data,

  // FABRIC COMPARE-AND-SWAP
  output logic                    cas_req_valid,
  input  logic                    cas_req_ready,
  output logic [CAS_ADDR_W-1:0]   cas_req_addr,
  output logic [63:0]             cas_req_compare,
  output logic [63:0]             cas_req_swap,
  output logic [CAS_ID_W-1:0]     cas_req_id,
  input  logic                    cas_rsp_valid,
  output logic                    cas_rsp_ready,
  input  logic [63:0]             cas_rsp_data,
  input  logic [CAS_ID_W-1:0]     cas_rsp_id,

  // INVALIDATION
  input  logic                    inv_req_valid,
  output logic                    inv_req_ready,
  input  logic [INV_KIND_W-1:0]   inv_req_kind,
  input  logic [VMID_W-1:0]       inv_req_vmid,
  input  logic [PASID_W-1:0]      inv_req_pasid,
  input  logic [VPN_W-1:0]        inv_req_vpn,
  output logic                    inv_done_valid,
  input  logic                    inv_done_ready,

  // APB
  input  logic                    apb_psel,
  input  logic                    apb_penable,
  input  logic                    apb_pwrite,
  input  logic [APB_ADDR_W-1:0]   apb_paddr,
  input  logic [APB_DATA_W-1:0]   apb_pwdata,
  output logic [APB_DATA_W-1:0]   apb_prdata,
  output logic                    apb_pready,
  output logic                    apb_pslverr,

  // READ-DATA NETWORK
  input  logic                    rdn_in_valid,
  input  logic [RDN_DATA_W-1:0]   rdn_in_data,
  input  logic [RDN_TAG_W-1:0]    rdn_in_tag,
  output logic                    rdn_out_valid,
  output logic [RDN_DATA_W-1:0]   rdn_out_data,
  output logic [RDN_TAG_W-1:0]    rdn_out_tag,

  // SCAN
  input  logic [ALL_SCAN_CHAINS-1:0] scan_in,
  output logic [ALL_SCAN_CHAINS-1:0] scan_out,
  input  logic                    scan_en,
  input  logic                    test_mode
);

endmodule
