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

  // CORE RESET
  logic rst_n;

  iotlb_sync u_reset_sync (
    .clk   (clk_core),
    .clear (1'b0),
    .d     (rst_core_n),
    .q     (rst_n)
  );

  // PARTITION SIGNALS
  logic [3:0]                    core_req_valid;
  logic [3:0]                    core_req_ready;
  logic [3:0][VPN_W-1:0]         core_req_vpn;
  logic [3:0][PASID_W-1:0]       core_req_pasid;
  logic [3:0][VMID_W-1:0]        core_req_vmid;
  logic [3:0]                    core_req_write;
  logic [3:0][SLOT_ID_W-1:0]     core_req_slot;
  logic [3:0]                    core_rsp_valid;
  logic [3:0][SLOT_ID_W-1:0]     core_rsp_slot;
  logic [3:0][PPN_W-1:0]         core_rsp_ppn;
  logic [3:0]                    core_rsp_read;
  logic [3:0]                    core_rsp_write;
  logic [3:0]                    core_rsp_dirty;
  logic [3:0][FAULT_W-1:0]       core_rsp_fault;
  logic [3:0]                    core_rsp_noinstall;
  logic [3:0]                    core_inv_valid;
  logic [INV_KIND_W-1:0]         core_inv_kind;
  logic [VMID_W-1:0]             core_inv_vmid;
  logic [PASID_W-1:0]            core_inv_pasid;
  logic [VPN_W-1:0]              core_inv_vpn;
  logic [3:0]                    core_inv_ack;
  logic [3:0]                    core_link_up;

  // PARTITIONS
  iotlb_port u_port0 (
    .clk_port           (clk_port0),
    .rst_port_n         (port0_rst_n),
    .clk_core           (clk_core),
    .rst_core_n         (rst_core_n),
    .req_valid          (port0_req_valid),
    .req_ready          (port0_req_ready),
    .req_iova           (port0_req_iova),
    .req_pasid          (port0_req_pasid),
    .req_vmid           (port0_req_vmid),
    .req_write          (port0_req_write),
    .req_tag            (port0_req_tag),
    .rsp_valid          (port0_rsp_valid),
    .rsp_ready          (port0_rsp_ready),
    .rsp_addr           (port0_rsp_addr),
    .rsp_tag            (port0_rsp_tag),
    .rsp_fault          (port0_rsp_fault),
    .core_req_valid     (core_req_valid[0]),
    .core_req_ready     (core_req_ready[0]),
    .core_req_vpn       (core_req_vpn[0]),
    .core_req_pasid     (core_req_pasid[0]),
    .core_req_vmid      (core_req_vmid[0]),
    .core_req_write     (core_req_write[0]),
    .core_req_slot      (core_req_slot[0]),
    .core_rsp_valid     (core_rsp_valid[0]),
    .core_rsp_slot      (core_rsp_slot[0]),
    .core_rsp_ppn       (core_rsp_ppn[0]),
    .core_rsp_read      (core_rsp_read[0]),
    .core_rsp_write     (core_rsp_write[0]),
    .core_rsp_dirty     (core_rsp_dirty[0]),
    .core_rsp_fault     (core_rsp_fault[0]),
    .core_rsp_noinstall (core_rsp_noinstall[0]),
    .core_inv_valid     (core_inv_valid[0]),
    .core_inv_kind      (core_inv_kind),
    .core_inv_vmid      (core_inv_vmid),
    .core_inv_pasid     (core_inv_pasid),
    .core_inv_vpn       (core_inv_vpn),
    .core_inv_ack       (core_inv_ack[0]),
    .core_link_up       (core_link_up[0]),
    .scan_in            (scan_in[0 +: PORT_SCAN_CHAINS]),
    .scan_out           (scan_out[0 +: PORT_SCAN_CHAINS]),
    .scan_en            (scan_en),
    .test_mode          (test_mode)
  );

  iotlb_port u_port1 (
    .clk_port           (clk_port1),
    .rst_port_n         (port1_rst_n),
    .clk_core           (clk_core),
    .rst_core_n         (rst_core_n),
    .req_valid          (port1_req_valid),
    .req_ready          (port1_req_ready),
    .req_iova           (port1_req_iova),
    .req_pasid          (port1_req_pasid),
    .req_vmid           (port1_req_vmid),
    .req_write          (port1_req_write),
    .req_tag            (port1_req_tag),
    .rsp_valid          (port1_rsp_valid),
    .rsp_ready          (port1_rsp_ready),
    .rsp_addr           (port1_rsp_addr),
    .rsp_tag            (port1_rsp_tag),
    .rsp_fault          (port1_rsp_fault),
    .core_req_valid     (core_req_valid[1]),
    .core_req_ready     (core_req_ready[1]),
    .core_req_vpn       (core_req_vpn[1]),
    .core_req_pasid     (core_req_pasid[1]),
    .core_req_vmid      (core_req_vmid[1]),
    .core_req_write     (core_req_write[1]),
    .core_req_slot      (core_req_slot[1]),
    .core_rsp_valid     (core_rsp_valid[1]),
    .core_rsp_slot      (core_rsp_slot[1]),
    .core_rsp_ppn       (core_rsp_ppn[1]),
    .core_rsp_read      (core_rsp_read[1]),
    .core_rsp_write     (core_rsp_write[1]),
    .core_rsp_dirty     (core_rsp_dirty[1]),
    .core_rsp_fault     (core_rsp_fault[1]),
    .core_rsp_noinstall (core_rsp_noinstall[1]),
    .core_inv_valid     (core_inv_valid[1]),
    .core_inv_kind      (core_inv_kind),
    .core_inv_vmid      (core_inv_vmid),
    .core_inv_pasid     (core_inv_pasid),
    .core_inv_vpn       (core_inv_vpn),
    .core_inv_ack       (core_inv_ack[1]),
    .core_link_up       (core_link_up[1]),
    .scan_in            (scan_in[16 +: PORT_SCAN_CHAINS]),
    .scan_out           (scan_out[16 +: PORT_SCAN_CHAINS]),
    .scan_en            (scan_en),
    .test_mode          (test_mode)
  );

  iotlb_port u_port2 (
    .clk_port           (clk_port2),
    .rst_port_n         (port2_rst_n),
    .clk_core           (clk_core),
    .rst_core_n         (rst_core_n),
    .req_valid          (port2_req_valid),
    .req_ready          (port2_req_ready),
    .req_iova           (port2_req_iova),
    .req_pasid          (port2_req_pasid),
    .req_vmid           (port2_req_vmid),
    .req_write          (port2_req_write),
    .req_tag            (port2_req_tag),
    .rsp_valid          (port2_rsp_valid),
    .rsp_ready          (port2_rsp_ready),
    .rsp_addr           (port2_rsp_addr),
    .rsp_tag            (port2_rsp_tag),
    .rsp_fault          (port2_rsp_fault),
    .core_req_valid     (core_req_valid[2]),
    .core_req_ready     (core_req_ready[2]),
    .core_req_vpn       (core_req_vpn[2]),
    .core_req_pasid     (core_req_pasid[2]),
    .core_req_vmid      (core_req_vmid[2]),
    .core_req_write     (core_req_write[2]),
    .core_req_slot      (core_req_slot[2]),
    .core_rsp_valid     (core_rsp_valid[2]),
    .core_rsp_slot      (core_rsp_slot[2]),
    .core_rsp_ppn       (core_rsp_ppn[2]),
    .core_rsp_read      (core_rsp_read[2]),
    .core_rsp_write     (core_rsp_write[2]),
    .core_rsp_dirty     (core_rsp_dirty[2]),
    .core_rsp_fault     (core_rsp_fault[2]),
    .core_rsp_noinstall (core_rsp_noinstall[2]),
    .core_inv_valid     (core_inv_valid[2]),
    .core_inv_kind      (core_inv_kind),
    .core_inv_vmid      (core_inv_vmid),
    .core_inv_pasid     (core_inv_pasid),
    .core_inv_vpn       (core_inv_vpn),
    .core_inv_ack       (core_inv_ack[2]),
    .core_link_up       (core_link_up[2]),
    .scan_in            (scan_in[32 +: PORT_SCAN_CHAINS]),
    .scan_out           (scan_out[32 +: PORT_SCAN_CHAINS]),
    .scan_en            (scan_en),
    .test_mode          (test_mode)
  );

  iotlb_port u_port3 (
    .clk_port           (clk_port3),
    .rst_port_n         (port3_rst_n),
    .clk_core           (clk_core),
    .rst_core_n         (rst_core_n),
    .req_valid          (port3_req_valid),
    .req_ready          (port3_req_ready),
    .req_iova           (port3_req_iova),
    .req_pasid          (port3_req_pasid),
    .req_vmid           (port3_req_vmid),
    .req_write          (port3_req_write),
    .req_tag            (port3_req_tag),
    .rsp_valid          (port3_rsp_valid),
    .rsp_ready          (port3_rsp_ready),
    .rsp_addr           (port3_rsp_addr),
    .rsp_tag            (port3_rsp_tag),
    .rsp_fault          (port3_rsp_fault),
    .core_req_valid     (core_req_valid[3]),
    .core_req_ready     (core_req_ready[3]),
    .core_req_vpn       (core_req_vpn[3]),
    .core_req_pasid     (core_req_pasid[3]),
    .core_req_vmid      (core_req_vmid[3]),
    .core_req_write     (core_req_write[3]),
    .core_req_slot      (core_req_slot[3]),
    .core_rsp_valid     (core_rsp_valid[3]),
    .core_rsp_slot      (core_rsp_slot[3]),
    .core_rsp_ppn       (core_rsp_ppn[3]),
    .core_rsp_read      (core_rsp_read[3]),
    .core_rsp_write     (core_rsp_write[3]),
    .core_rsp_dirty     (core_rsp_dirty[3]),
    .core_rsp_fault     (core_rsp_fault[3]),
    .core_rsp_noinstall (core_rsp_noinstall[3]),
    .core_inv_valid     (core_inv_valid[3]),
    .core_inv_kind      (core_inv_kind),
    .core_inv_vmid      (core_inv_vmid),
    .core_inv_pasid     (core_inv_pasid),
    .core_inv_vpn       (core_inv_vpn),
    .core_inv_ack       (core_inv_ack[3]),
    .core_link_up       (core_link_up[3]),
    .scan_in            (scan_in[48 +: PORT_SCAN_CHAINS]),
    .scan_out           (scan_out[48 +: PORT_SCAN_CHAINS]),
    .scan_en            (scan_en),
    .test_mode          (test_mode)
  );

  // Top chains are stitched by the flow.
  assign scan_out[ALL_SCAN_CHAINS-1:4 * PORT_SCAN_CHAINS] = '0;

  // CROSSBAR TO BANK SIGNALS
  logic [31:0]                   request_write;
  logic [31:0]                   request_generation;
  logic                          no_install;
  logic [1:0]                    lookup_valid;
  logic [1:0]                    lookup_ready;
  logic [1:0][VPN_W-1:0]         lookup_vpn;
  logic [1:0][PASID_W-1:0]       lookup_pasid;
  logic [1:0][VMID_W-1:0]        lookup_vmid;
  logic [1:0]                    lookup_write;
  logic [1:0][1:0]               lookup_port;
  logic [1:0][SLOT_ID_W-1:0]     lookup_slot;

  // BANK SIGNALS
  logic [1:0]                    clear_valid;
  logic [1:0]                    clear_ready;
  logic [1:0][7:0]               clear_set;
  logic [1:0][3:0]               clear_ways;
  logic [1:0]                    op_valid;
  logic [1:0]                    op_ready;
  logic [1:0]                    op_urgent;
  logic [1:0]                    op_write;
  logic [1:0]                    op_data_write;
  logic [1:0]                    op_sweep;
  logic [1:0][7:0]               op_set;
  logic [1:0][3:0]               op_ways;
  logic [1:0]                    op_tag_valid;
  logic [1:0][VMID_W-1:0]        op_vmid;
  logic [1:0][PASID_W-1:0]       op_pasid;
  logic [1:0][26:0]              op_tag;
  logic [1:0]                    op_match_vmid;
  logic [1:0]                    op_match_pasid;
  logic [1:0]                    op_match_tag;
  logic [127:0]                  op_data;
  logic [1:0]                    result_valid;
  logic [1:0]                    result_sweep;
  logic [1:0][7:0]               result_set;
  logic [1:0][3:0]               result_match;
  logic [1:0][3:0]               result_used;
  logic [1:0]                    miss_valid;
  logic [1:0]                    miss_taken;
  logic [1:0]                    update_valid;
  logic [1:0]                    update_taken;
  logic [1:0]                    replay_valid;
  logic [1:0][VPN_W-1:0]         look_vpn;
  logic [1:0][PASID_W-1:0]       look_pasid;
  logic [1:0][VMID_W-1:0]        look_vmid;
  logic [1:0][1:0]               look_port;
  logic [1:0][SLOT_ID_W-1:0]     look_slot;
  logic [1:0][3:0]               look_way;
  logic [1:0]                    look_write;
  logic [1:0][40:0]              look_s1_leaf;
  logic [1:0][40:0]              look_s2_leaf;
  logic [1:0]                    look_s1_dirty;
  logic [1:0]                    look_s2_dirty;
  logic [1:0]                    answer_valid;
  logic [1:0][1:0]               answer_port;
  logic [1:0][SLOT_ID_W-1:0]     answer_slot;
  logic [1:0][PPN_W-1:0]         answer_ppn;
  logic [1:0]                    answer_read;
  logic [1:0]                    answer_write;
  logic [1:0]                    answer_dirty;
  logic [1:0][FAULT_W-1:0]       answer_fault;
  logic [1:0][VPN_W-1:0]         answer_vpn;
  logic [1:0]                    answer_request_write;
  logic [1:0]                    evt_lookup;
  logic [1:0]                    evt_hit;

  // FILL UNIT SIGNALS
  logic [31:0]                   fill_replay;
  logic [3:0]                    fill_answer_valid;
  logic [3:0]                    fill_answer_taken;
  logic [3:0][SLOT_ID_W-1:0]     fill_answer_slot;
  logic [3:0][PPN_W-1:0]         fill_answer_ppn;
  logic [3:0]                    fill_answer_read;
  logic [3:0]                    fill_answer_write;
  logic [3:0]                    fill_answer_dirty;
  logic [3:0][FAULT_W-1:0]       fill_answer_fault;
  logic [3:0][VPN_W-1:0]         fill_answer_vpn;
  logic [3:0]                    fill_answer_request_write;
  logic [VPN_W-1:0]              walk_check_vpn;
  logic [PASID_W-1:0]            walk_check_pasid;
  logic [VMID_W-1:0]             walk_check_vmid;
  logic                          walk_check_match;
  logic [VPN_W-1:0]              fill_check_vpn;
  logic [PASID_W-1:0]            fill_check_pasid;
  logic [VMID_W-1:0]             fill_check_vmid;
  logic                          fill_check_match;
  logic [3:0]                    fill_check_held;
  logic                          fill_hold;
  logic                          cancel_window;
  logic                          cancel_pending;
  logic                          inv_busy;
  logic                          sweep_busy;
  logic                          evt_walk;
  logic                          evt_invalidation;

  // SCOREBOARD SIGNALS
  logic [31:0]                   update_replay;
  logic                          update_answer_valid;
  logic                          update_answer_taken;
  logic [1:0]                    update_answer_port;
  logic [SLOT_ID_W-1:0]          update_answer_slot;
  logic [VPN_W-1:0]              update_answer_vpn;
  logic [7:0]                    retry_limit;
  logic [7:0]                    update_busy;
  logic                          evt_cas;
  logic                          evt_cas_retry;

  // REGISTER BLOCK SIGNALS
  logic [3:0]                    fault_sent;
  logic [FAULT_W-1:0]            fault_code;
  logic [1:0]                    fault_port;
  logic                          fault_write;
  logic [VPN_W-1:0]              fault_vpn;

  assign no_install = inv_busy;

  // CROSSBAR
  iotlb_xbar u_xbar (
    .clk                       (clk_core),
    .rst_n                     (rst_n),
    .test_enable               (test_mode || scan_en),
    .core_req_valid            (core_req_valid),
    .core_req_ready            (core_req_ready),
    .core_req_vpn              (core_req_vpn),
    .core_req_pasid            (core_req_pasid),
    .core_req_vmid             (core_req_vmid),
    .core_req_write            (core_req_write),
    .core_req_slot             (core_req_slot),
    .core_rsp_valid            (core_rsp_valid),
    .core_rsp_slot             (core_rsp_slot),
    .core_rsp_ppn              (core_rsp_ppn),
    .core_rsp_read             (core_rsp_read),
    .core_rsp_write            (core_rsp_write),
    .core_rsp_dirty            (core_rsp_dirty),
    .core_rsp_fault            (core_rsp_fault),
    .core_rsp_noinstall        (core_rsp_noinstall),
    .no_install                (no_install),
    .request_write             (request_write),
    .request_generation        (request_generation),
    .lookup_valid              (lookup_valid),
    .lookup_ready              (lookup_ready),
    .lookup_vpn                (lookup_vpn),
    .lookup_pasid              (lookup_pasid),
    .lookup_vmid               (lookup_vmid),
    .lookup_write              (lookup_write),
    .lookup_port               (lookup_port),
    .lookup_slot               (lookup_slot),
    .bank_replay_valid         (replay_valid),
    .bank_replay_port          (look_port),
    .bank_replay_slot          (look_slot),
    .fill_replay               (fill_replay),
    .update_replay             (update_replay),
    .bank_answer_valid         (answer_valid),
    .bank_answer_port          (answer_port),
    .bank_answer_slot          (answer_slot),
    .bank_answer_ppn           (answer_ppn),
    .bank_answer_read          (answer_read),
    .bank_answer_write         (answer_write),
    .bank_answer_dirty         (answer_dirty),
    .bank_answer_fault         (answer_fault),
    .bank_answer_vpn           (answer_vpn),
    .bank_answer_request_write (answer_request_write),
    .fill_answer_valid         (fill_answer_valid),
    .fill_answer_taken         (fill_answer_taken),
    .fill_answer_slot          (fill_answer_slot),
    .fill_answer_ppn           (fill_answer_ppn),
    .fill_answer_read          (fill_answer_read),
    .fill_answer_write         (fill_answer_write),
    .fill_answer_dirty         (fill_answer_dirty),
    .fill_answer_fault         (fill_answer_fault),
    .fill_answer_vpn           (fill_answer_vpn),
    .fill_answer_request_write (fill_answer_request_write),
    .update_answer_valid       (update_answer_valid),
    .update_answer_taken       (update_answer_taken),
    .update_answer_port        (update_answer_port),
    .update_answer_slot        (update_answer_slot),
    .update_answer_vpn         (update_answer_vpn),
    .fault_sent                (fault_sent),
    .fault_code                (fault_code),
    .fault_port                (fault_port),
    .fault_write               (fault_write),
    .fault_vpn                 (fault_vpn)
  );

  // BANKS
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    iotlb_bank u_bank (
      .clk                  (clk_core),
      .rst_n                (rst_n),
      .lookup_valid         (lookup_valid[bank]),
      .lookup_ready         (lookup_ready[bank]),
      .lookup_vpn           (lookup_vpn[bank]),
      .lookup_pasid         (lookup_pasid[bank]),
      .lookup_vmid          (lookup_vmid[bank]),
      .lookup_write         (lookup_write[bank]),
      .lookup_port          (lookup_port[bank]),
      .lookup_slot          (lookup_slot[bank]),
      .clear_valid          (clear_valid[bank]),
      .clear_ready          (clear_ready[bank]),
      .clear_set            (clear_set[bank]),
      .clear_ways           (clear_ways[bank]),
      .op_valid             (op_valid[bank]),
      .op_ready             (op_ready[bank]),
      .op_urgent            (op_urgent[bank]),
      .op_write             (op_write[bank]),
      .op_data_write        (op_data_write[bank]),
      .op_sweep             (op_sweep[bank]),
      .op_set               (op_set[bank]),
      .op_ways              (op_ways[bank]),
      .op_tag_valid         (op_tag_valid[bank]),
      .op_vmid              (op_vmid[bank]),
      .op_pasid             (op_pasid[bank]),
      .op_tag               (op_tag[bank]),
      .op_match_vmid        (op_match_vmid[bank]),
      .op_match_pasid       (op_match_pasid[bank]),
      .op_match_tag         (op_match_tag[bank]),
      .op_data              (op_data),
      .result_valid         (result_valid[bank]),
      .result_sweep         (result_sweep[bank]),
      .result_set           (result_set[bank]),
      .result_match         (result_match[bank]),
      .result_used          (result_used[bank]),
      .miss_valid           (miss_valid[bank]),
      .miss_taken           (miss_taken[bank]),
      .update_valid         (update_valid[bank]),
      .update_taken         (update_taken[bank]),
      .replay_valid         (replay_valid[bank]),
      .look_vpn             (look_vpn[bank]),
      .look_pasid           (look_pasid[bank]),
      .look_vmid            (look_vmid[bank]),
      .look_port            (look_port[bank]),
      .look_slot            (look_slot[bank]),
      .look_way             (look_way[bank]),
      .look_write           (look_write[bank]),
      .look_s1_leaf         (look_s1_leaf[bank]),
      .look_s2_leaf         (look_s2_leaf[bank]),
      .look_s1_dirty        (look_s1_dirty[bank]),
      .look_s2_dirty        (look_s2_dirty[bank]),
      .answer_valid         (answer_valid[bank]),
      .answer_port          (answer_port[bank]),
      .answer_slot          (answer_slot[bank]),
      .answer_ppn           (answer_ppn[bank]),
      .answer_read          (answer_read[bank]),
      .answer_write         (answer_write[bank]),
      .answer_dirty         (answer_dirty[bank]),
      .answer_fault         (answer_fault[bank]),
      .answer_vpn           (answer_vpn[bank]),
      .answer_request_write (answer_request_write[bank]),
      .evt_lookup           (evt_lookup[bank]),
      .evt_hit              (evt_hit[bank])
    );
  end

  // FILL AND INVALIDATION
  iotlb_fill u_fill (
    .clk                  (clk_core),
    .rst_n                (rst_n),
    .test_enable          (test_mode || scan_en),
    .miss_valid           (miss_valid),
    .miss_taken           (miss_taken),
    .miss_vpn             (look_vpn),
    .miss_pasid           (look_pasid),
    .miss_vmid            (look_vmid),
    .miss_port            (look_port),
    .miss_slot            (look_slot),
    .request_write        (request_write),
    .request_generation   (request_generation),
    .walk_req_valid       (walk_req_valid),
    .walk_req_ready       (walk_req_ready),
    .walk_req_vpn         (walk_req_vpn),
    .walk_req_pasid       (walk_req_pasid),
    .walk_req_vmid        (walk_req_vmid),
    .walk_req_id          (walk_req_id),
    .walk_fill_valid      (walk_fill_valid),
    .walk_fill_ready      (walk_fill_ready),
    .walk_fill_id         (walk_fill_id),
    .walk_fill_data       (walk_fill_data),
    .op_valid             (op_valid),
    .op_ready             (op_ready),
    .op_urgent            (op_urgent),
    .op_write             (op_write),
    .op_data_write        (op_data_write),
    .op_sweep             (op_sweep),
    .op_set               (op_set),
    .op_ways              (op_ways),
    .op_tag_valid         (op_tag_valid),
    .op_vmid              (op_vmid),
    .op_pasid             (op_pasid),
    .op_tag               (op_tag),
    .op_match_vmid        (op_match_vmid),
    .op_match_pasid       (op_match_pasid),
    .op_match_tag         (op_match_tag),
    .op_data              (op_data),
    .result_valid         (result_valid),
    .result_sweep         (result_sweep),
    .result_set           (result_set),
    .result_match         (result_match),
    .result_used          (result_used),
    .walk_check_vpn       (walk_check_vpn),
    .walk_check_pasid     (walk_check_pasid),
    .walk_check_vmid      (walk_check_vmid),
    .walk_check_match     (walk_check_match),
    .fill_check_vpn       (fill_check_vpn),
    .fill_check_pasid     (fill_check_pasid),
    .fill_check_vmid      (fill_check_vmid),
    .fill_check_match     (fill_check_match),
    .fill_check_held      (fill_check_held),
    .fill_hold            (fill_hold),
    .inv_req_valid        (inv_req_valid),
    .inv_req_ready        (inv_req_ready),
    .inv_req_kind         (inv_req_kind),
    .inv_req_vmid         (inv_req_vmid),
    .inv_req_pasid        (inv_req_pasid),
    .inv_req_vpn          (inv_req_vpn),
    .inv_done_valid       (inv_done_valid),
    .inv_done_ready       (inv_done_ready),
    .core_inv_valid       (core_inv_valid),
    .inv_kind             (core_inv_kind),
    .inv_vmid             (core_inv_vmid),
    .inv_pasid            (core_inv_pasid),
    .inv_vpn              (core_inv_vpn),
    .core_inv_ack         (core_inv_ack),
    .core_link_up         (core_link_up),
    .cancel_window        (cancel_window),
    .cancel_pending       (cancel_pending),
    .inv_busy             (inv_busy),
    .sweep_busy           (sweep_busy),
    .replay               (fill_replay),
    .answer_valid         (fill_answer_valid),
    .answer_taken         (fill_answer_taken),
    .answer_slot          (fill_answer_slot),
    .answer_ppn           (fill_answer_ppn),
    .answer_read          (fill_answer_read),
    .answer_write         (fill_answer_write),
    .answer_dirty         (fill_answer_dirty),
    .answer_fault         (fill_answer_fault),
    .answer_vpn           (fill_answer_vpn),
    .answer_request_write (fill_answer_request_write),
    .evt_walk             (evt_walk),
    .evt_invalidation     (evt_invalidation)
  );

  // SCOREBOARD
  iotlb_scoreboard u_scoreboard (
    .clk                (clk_core),
    .rst_n              (rst_n),
    .test_enable        (test_mode || scan_en),
    .update_valid       (update_valid),
    .update_taken       (update_taken),
    .update_vpn         (look_vpn),
    .update_pasid       (look_pasid),
    .update_vmid        (look_vmid),
    .update_way         (look_way),
    .update_write       (look_write),
    .update_s1_leaf     (look_s1_leaf),
    .update_s2_leaf     (look_s2_leaf),
    .update_s1_dirty    (look_s1_dirty),
    .update_s2_dirty    (look_s2_dirty),
    .update_port        (look_port),
    .update_slot        (look_slot),
    .request_generation (request_generation),
    .cas_req_valid      (cas_req_valid),
    .cas_req_ready      (cas_req_ready),
    .cas_req_addr       (cas_req_addr),
    .cas_req_compare    (cas_req_compare),
    .cas_req_swap       (cas_req_swap),
    .cas_req_id         (cas_req_id),
    .cas_rsp_valid      (cas_rsp_valid),
    .cas_rsp_ready      (cas_rsp_ready),
    .cas_rsp_data       (cas_rsp_data),
    .cas_rsp_id         (cas_rsp_id),
    .retry_limit        (retry_limit),
    .clear_valid        (clear_valid),
    .clear_ready        (clear_ready),
    .clear_set          (clear_set),
    .clear_ways         (clear_ways),
    .walk_check_vpn     (walk_check_vpn),
    .walk_check_pasid   (walk_check_pasid),
    .walk_check_vmid    (walk_check_vmid),
    .walk_check_match   (walk_check_match),
    .fill_check_vpn     (fill_check_vpn),
    .fill_check_pasid   (fill_check_pasid),
    .fill_check_vmid    (fill_check_vmid),
    .fill_check_match   (fill_check_match),
    .fill_check_held    (fill_check_held),
    .fill_hold          (fill_hold),
    .cancel_window      (cancel_window),
    .inv_kind           (core_inv_kind),
    .inv_vmid           (core_inv_vmid),
    .inv_pasid          (core_inv_pasid),
    .inv_vpn            (core_inv_vpn),
    .cancel_pending     (cancel_pending),
    .replay             (update_replay),
    .answer_valid       (update_answer_valid),
    .answer_taken       (update_answer_taken),
    .answer_port        (update_answer_port),
    .answer_slot        (update_answer_slot),
    .answer_vpn         (update_answer_vpn),
    .busy               (update_busy),
    .evt_cas            (evt_cas),
    .evt_cas_retry      (evt_cas_retry)
  );

  // REGISTER BLOCK
  iotlb_apb u_apb (
    .clk_apb           (clk_apb),
    .apb_presetn       (apb_presetn),
    .clk_core          (clk_core),
    .rst_core_n        (rst_core_n),
    .psel              (apb_psel),
    .penable           (apb_penable),
    .pwrite            (apb_pwrite),
    .paddr             (apb_paddr),
    .pwdata            (apb_pwdata),
    .prdata            (apb_prdata),
    .pready            (apb_pready),
    .pslverr           (apb_pslverr),
    .evt_lookup        (evt_lookup),
    .evt_hit           (evt_hit),
    .evt_walk          (evt_walk),
    .evt_cas           (evt_cas),
    .evt_cas_retry     (evt_cas_retry),
    .evt_invalidation  (evt_invalidation),
    .status_inv_busy   (inv_busy),
    .status_sweep_busy (sweep_busy),
    .status_link_up    (core_link_up),
    .status_sb_busy    (update_busy),
    .fault_sent        (fault_sent),
    .fault_code        (fault_code),
    .fault_port        (fault_port),
    .fault_write       (fault_write),
    .fault_vpn         (fault_vpn),
    .retry_limit       (retry_limit)
  );

  // READ-DATA NETWORK
  iotlb_passthru u_passthru (
    .clk         (clk_core),
    .rst_n       (rst_n),
    .test_enable (test_mode || scan_en),
    .in_valid    (rdn_in_valid),
    .in_data     (rdn_in_data),
    .in_tag      (rdn_in_tag),
    .out_valid   (rdn_out_valid),
    .out_data    (rdn_out_data),
    .out_tag     (rdn_out_tag)
  );

endmodule
