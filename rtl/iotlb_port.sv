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

  localparam int REQUEST_W  = SLOT_W + VMID_W + PASID_W + VPN_W + 1;
  localparam int RESPONSE_W = SLOT_W + PPN_W + 3 + FAULT_W + 1;

  // RESETS AND LINK STATE
  logic port_reset;
  logic port_peer_held;            // core reset pin low, seen in the port clock
  logic port_peer_reset;           // core reset seen in the port clock
  logic port_link_up;
  logic port_link_clear;
  logic port_open;
  logic core_reset;
  logic core_peer_held;
  logic core_peer_reset;           // port reset seen in the core clock
  logic core_link_clear;
  logic core_open;

  iotlb_link_reset u_link_reset (
    .clk_a        (clk_port),
    .rst_a_n      (rst_port_n),
    .a_reset      (port_reset),
    .a_peer_held  (port_peer_held),
    .a_peer_reset (port_peer_reset),
    .a_link_up    (port_link_up),
    .a_link_clear (port_link_clear),
    .clk_b        (clk_core),
    .rst_b_n      (rst_core_n),
    .b_reset      (core_reset),
    .b_peer_held  (core_peer_held),
    .b_peer_reset (core_peer_reset),
    .b_link_up    (core_link_up),
    .b_link_clear (core_link_clear)
  );

  assign port_open = port_link_up && !port_reset && !port_peer_reset;
  assign core_open = core_link_up && !core_reset && !core_peer_reset;

  // PORT SIDE DECLARATIONS
  logic                    head_valid;
  logic [IOVA_W-1:0]       head_iova;
  logic [PASID_W-1:0]      head_pasid;
  logic [VMID_W-1:0]       head_vmid;
  logic                    head_write;
  logic [TAG_W-1:0]        head_tag;
  logic                    skid_valid;
  logic [IOVA_W-1:0]       skid_iova;
  logic [PASID_W-1:0]      skid_pasid;
  logic [VMID_W-1:0]       skid_vmid;
  logic                    skid_write;
  logic [TAG_W-1:0]        skid_tag;
  logic                    skid_valid_next;
  logic                    accept;
  logic                    head_load;

  logic                    lookup_hit;
  logic [UTLB_ENTRIES-1:0] lookup_grant;
  logic [PPN_W-1:0]        hit_ppn;
  logic                    result_valid;
  logic                    result_hit;
  logic [UTLB_ENTRIES-1:0] result_grant;
  logic [VPN_W-1:0]        result_vpn;
  logic [OFFSET_W-1:0]     result_offset;
  logic [PASID_W-1:0]      result_pasid;
  logic [VMID_W-1:0]       result_vmid;
  logic                    result_write;
  logic [TAG_W-1:0]        result_tag;
  logic                    result_load;
  logic                    hit_go;
  logic                    miss_go;

  logic [SLOTS-1:0]        slot_busy;         // miss sent, answer not yet taken
  logic [SLOTS-1:0]        slot_answering;    // answer taken, not yet sent to the cluster
  logic [SLOTS-1:0]        slot_noinstall;
  logic [SLOTS-1:0]        slot_reset_fault;  // to be answered with the reset fault
  logic [TAG_W-1:0]        slot_tag    [SLOTS];
  logic [OFFSET_W-1:0]     slot_offset [SLOTS];
  logic [VMID_W-1:0]       slot_vmid   [SLOTS];
  logic [PASID_W-1:0]      slot_pasid  [SLOTS];
  logic [VPN_W-1:0]        slot_vpn    [SLOTS];
  logic [SLOTS-1:0]        slot_free;
  logic [SLOT_W-1:0]       new_slot;
  logic [SLOT_W-1:0]       reset_slot;
  logic [SLOTS-1:0]        taken_slots;
  logic [SLOTS-1:0]        sent_slots;

  logic                    request_write_ready;
  logic [REQUEST_W-1:0]    request_write_data;
  logic                    response_read_valid;
  logic [3:0]              response_read_level;
  logic [RESPONSE_W-1:0]   response_read_data;
  logic [SLOT_W-1:0]       response_slot;
  logic [PPN_W-1:0]        response_ppn;
  logic                    response_read;
  logic                    response_write;
  logic                    response_dirty;
  logic [FAULT_W-1:0]      response_fault;
  logic                    response_noinstall;

  logic                    answer_valid;
  logic [SLOT_W-1:0]       answer_slot;
  logic [PPN_W-1:0]        answer_ppn;
  logic                    answer_read;
  logic                    answer_write;
  logic                    answer_dirty;
  logic [FAULT_W-1:0]      answer_fault;
  logic                    answer_noinstall;
  logic                    answer_load;
  logic                    answer_go;
  logic                    take_reset_answer;
  logic                    take_core_answer;
  logic                    install_take;

  logic [UTLB_ENTRIES-1:0] utlb_written;
  logic                    utlb_dropping;
  logic                    invalidate_done;
  logic                    install_pending;
  logic                    inv_wanted;

  logic                    inv_request_at_port;
  logic                    inv_ack_port;
  logic                    inv_take;
  logic                    inv_draining;      // entries dropped, older responses still to leave
  logic [3:0]              older_in_queue;    // answers queued before the entries were dropped
  logic                    answer_older;
  logic                    out_older;
  logic                    out_skid_older;
  logic                    out_push_older;
  logic                    drained;

  logic                    out_push;
  logic                    out_load;
  logic [HPA_W-1:0]        out_push_addr;
  logic [TAG_W-1:0]        out_push_tag;
  logic [FAULT_W-1:0]      out_push_fault;
  logic                    out_skid_valid;
  logic [HPA_W-1:0]        out_skid_addr;
  logic [TAG_W-1:0]        out_skid_tag;
  logic [FAULT_W-1:0]      out_skid_fault;

  // CORE SIDE DECLARATIONS
  logic                    request_read_valid;
  logic [REQUEST_W-1:0]    request_read_data;
  logic [3:0]              request_read_level;
  logic                    generation;
  logic                    core_peer_reset_last;
  logic                    core_req_load;
  logic                    core_req_fire;
  logic                    core_req_old;      // taken before a port reset
  logic [SLOTS-1:0]        fired_slots;
  logic [SLOTS-1:0]        returned_slots;
  logic [SLOTS-1:0]        slot_outstanding;
  logic [SLOTS-1:0]        slot_stale;        // answer still due from before a port reset
  logic                    fire_stale;
  logic                    answer_forward;
  logic                    response_write_ready;
  logic [RESPONSE_W-1:0]   response_write_data;

  logic                    inv_request;
  logic                    inv_ack_at_core;
  logic [INV_KIND_W-1:0]   inv_kind;
  logic [VMID_W-1:0]       inv_vmid;
  logic [PASID_W-1:0]      inv_pasid;
  logic [VPN_W-1:0]        inv_vpn;

  // REQUEST INPUT STAGE
  // req_ready comes from a flop, so a request that meets a stall goes to the skid register.
  assign accept    = req_valid && req_ready;
  assign head_load = !head_valid || result_load;

  always_comb begin
    skid_valid_next = skid_valid;
    if (skid_valid || accept) begin
      skid_valid_next = !head_load;
    end
  end

  always_ff @(posedge clk_port) begin
    if (port_reset) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
      req_ready  <= 1'b0;
    end else begin
      if (head_load) begin
        head_valid <= skid_valid || accept;
      end
      skid_valid <= skid_valid_next;
      req_ready  <= !skid_valid_next && port_open;
    end
  end

  always_ff @(posedge clk_port) begin
    if (head_load) begin
      head_iova  <= skid_valid ? skid_iova : req_iova;
      head_pasid <= skid_valid ? skid_pasid : req_pasid;
      head_vmid  <= skid_valid ? skid_vmid : req_vmid;
      head_write <= skid_valid ? skid_write : req_write;
      head_tag   <= skid_valid ? skid_tag : req_tag;
    end
    if (!skid_valid && !head_load) begin
      skid_iova  <= req_iova;
      skid_pasid <= req_pasid;
      skid_vmid  <= req_vmid;
      skid_write <= req_write;
      skid_tag   <= req_tag;
    end
  end

  // MICRO-TLB
  iotlb_utlb #(
    .UTLB_ENTRIES (UTLB_ENTRIES)
  ) u_utlb (
    .clk              (clk_port),
    .reset            (port_reset),
    .flush            (port_peer_reset),
    .lookup_vmid      (head_vmid),
    .lookup_pasid     (head_pasid),
    .lookup_vpn       (head_iova[IOVA_W-1:OFFSET_W]),
    .lookup_write     (head_write),
    .lookup_hit       (lookup_hit),
    .lookup_grant     (lookup_grant),
    .read_select      (result_grant),
    .read_ppn         (hit_ppn),
    .install_valid    (install_take),
    .install_vmid     (slot_vmid[answer_slot]),
    .install_pasid    (slot_pasid[answer_slot]),
    .install_vpn      (slot_vpn[answer_slot]),
    .install_ppn      (answer_ppn),
    .install_read     (answer_read),
    .install_write    (answer_write),
    .install_dirty    (answer_dirty),
    .install_pending  (install_pending),
    .invalidate_valid (inv_take),
    .invalidate_kind  (inv_kind),
    .invalidate_vmid  (inv_vmid),
    .invalidate_pasid (inv_pasid),
    .invalidate_vpn   (inv_vpn),
    .invalidate_done  (invalidate_done),
    .written          (utlb_written),
    .dropping         (utlb_dropping)
  );

  // LOOKUP RESULT STAGE
  // The stage keeps the grant and reads the page number from the entry when
  // the answer leaves. A held hit whose entry is rewritten, and any hit met by
  // an invalidation or a flush, is sent to the core instead.
  assign hit_go      = result_valid && result_hit && !out_skid_valid && !answer_valid;
  assign miss_go     = result_valid && !result_hit && |slot_free && request_write_ready && port_open;
  assign result_load = !result_valid || hit_go || miss_go;

  always_ff @(posedge clk_port) begin
    if (port_reset) begin
      result_valid <= 1'b0;
    end else if (result_load) begin
      result_valid <= head_valid;
    end
  end

  always_ff @(posedge clk_port) begin
    if (result_load) begin
      result_hit    <= lookup_hit && !utlb_dropping;
      result_grant  <= lookup_grant;
      result_vpn    <= head_iova[IOVA_W-1:OFFSET_W];
      result_offset <= head_iova[OFFSET_W-1:0];
      result_pasid  <= head_pasid;
      result_vmid   <= head_vmid;
      result_write  <= head_write;
      result_tag    <= head_tag;
    end else if (utlb_dropping || |(result_grant & utlb_written)) begin
      result_hit    <= 1'b0;
    end
  end

  // SLOT TABLE
  // A slot is reused only after its answer has left for the cluster, because
  // the tag and page offset are read from the table at that point.
  assign slot_free = ~(slot_busy | slot_answering);

  always_comb begin
    new_slot = '0;
    for (int s = SLOTS - 1; s >= 0; s--) begin
      if (slot_free[s]) begin
        new_slot = SLOT_W'(s);
      end
    end
  end

  always_comb begin
    reset_slot = '0;
    for (int s = SLOTS - 1; s >= 0; s--) begin
      if (slot_reset_fault[s]) begin
        reset_slot = SLOT_W'(s);
      end
    end
  end

  always_comb begin
    taken_slots = '0;
    sent_slots  = '0;
    taken_slots[take_reset_answer ? reset_slot : response_slot] = take_reset_answer || take_core_answer;
    sent_slots[answer_slot]                                     = answer_go;
  end

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic allocate;

    assign allocate = miss_go && new_slot == SLOT_W'(s);

    // A core reset also blocks the install of answers already taken.
    always_ff @(posedge clk_port) begin
      if (port_reset) begin
        slot_busy[s]        <= 1'b0;
        slot_answering[s]   <= 1'b0;
        slot_noinstall[s]   <= 1'b0;
        slot_reset_fault[s] <= 1'b0;
      end else begin
        slot_busy[s]        <= allocate || (slot_busy[s] && !taken_slots[s]);
        slot_answering[s]   <= taken_slots[s] || (slot_answering[s] && !sent_slots[s]);
        slot_noinstall[s]   <= allocate ? inv_take : slot_noinstall[s] || inv_take || port_peer_reset;
        slot_reset_fault[s] <= (slot_reset_fault[s] || (port_peer_reset && slot_busy[s])) && !taken_slots[s];
      end
    end

    always_ff @(posedge clk_port) begin
      if (allocate) begin
        slot_tag[s]    <= result_tag;
        slot_offset[s] <= result_offset;
        slot_vmid[s]   <= result_vmid;
        slot_pasid[s]  <= result_pasid;
        slot_vpn[s]    <= result_vpn;
      end
    end
  end

  // REQUEST QUEUE
  assign request_write_data = {new_slot, result_vmid, result_pasid, result_vpn, result_write};

  iotlb_async_fifo #(
    .WIDTH (REQUEST_W)
  ) u_request_fifo (
    .write_clk   (clk_port),
    .write_reset (port_link_clear),
    .write_valid (miss_go),
    .write_ready (request_write_ready),
    .write_data  (request_write_data),
    .read_clk    (clk_core),
    .read_reset  (core_link_clear),
    .read_valid  (request_read_valid),
    .read_ready  (core_req_load),
    .read_data   (request_read_data),
    .read_level  (request_read_level)
  );

  // RESPONSE QUEUE
  assign response_write_data = {core_rsp_slot[SLOT_W-1:0], core_rsp_ppn, core_rsp_read, core_rsp_write, core_rsp_dirty, core_rsp_fault, core_rsp_noinstall};

  iotlb_async_fifo #(
    .WIDTH (RESPONSE_W)
  ) u_response_fifo (
    .write_clk   (clk_core),
    .write_reset (core_link_clear),
    .write_valid (answer_forward),
    .write_ready (response_write_ready),
    .write_data  (response_write_data),
    .read_clk    (clk_port),
    .read_reset  (port_link_clear),
    .read_valid  (response_read_valid),
    .read_ready  (take_core_answer),
    .read_data   (response_read_data),
    .read_level  (response_read_level)
  );

  assign {response_slot, response_ppn, response_read, response_write, response_dirty, response_fault, response_noinstall} = response_read_data;

  // ANSWER STAGE
  // Reset-fault answers go first, then answers from the core in arrival order.
  assign answer_load       = !answer_valid || answer_go;
  assign take_reset_answer = answer_load && |slot_reset_fault;
  assign take_core_answer  = answer_load && !(|slot_reset_fault) && response_read_valid && port_open;

  always_ff @(posedge clk_port) begin
    if (port_reset) begin
      answer_valid <= 1'b0;
    end else if (answer_load) begin
      answer_valid <= take_reset_answer || take_core_answer;
    end
  end

  always_ff @(posedge clk_port) begin
    if (answer_load) begin
      answer_slot      <= take_reset_answer ? reset_slot : response_slot;
      answer_fault     <= take_reset_answer ? FAULT_RESET : response_fault;
      answer_ppn       <= response_ppn;
      answer_read      <= response_read;
      answer_write     <= response_write;
      answer_dirty     <= response_dirty;
      answer_noinstall <= response_noinstall;
    end
  end

  // MICRO-TLB INSTALL
  // An invalidation waits for the install already taken, and answers sent
  // while it waits are not installed, as their slots were outstanding when it
  // came.
  assign install_take = answer_go && answer_fault == FAULT_NONE && !answer_noinstall && !slot_noinstall[answer_slot] && !inv_wanted;

  // INVALIDATION, PORT SIDE
  // The fields come from core flops that stay still while the request is up.
  iotlb_sync u_sync_inv_request (
    .clk   (clk_port),
    .clear (port_reset),
    .d     (inv_request),
    .q     (inv_request_at_port)
  );

  assign inv_wanted = inv_request_at_port && !inv_ack_port && !invalidate_done && !inv_draining && port_open;
  assign inv_take   = inv_wanted && !install_pending;

  // The acknowledge waits until every response formed before the entries were
  // dropped has left, so no old translation reaches the cluster after it. The
  // queued answers are counted when the entries are dropped, and answers and
  // responses carry a mark through the answer and output stages.
  assign drained = older_in_queue == '0 && !(answer_valid && answer_older) && !(rsp_valid && out_older) && !(out_skid_valid && out_skid_older);

  always_ff @(posedge clk_port) begin
    if (!port_open) begin
      inv_ack_port <= 1'b0;
      inv_draining <= 1'b0;
    end else if (invalidate_done) begin
      inv_draining <= 1'b1;
    end else if (inv_draining && drained) begin
      inv_ack_port <= 1'b1;
      inv_draining <= 1'b0;
    end else if (!inv_request_at_port) begin
      inv_ack_port <= 1'b0;
    end
  end

  always_ff @(posedge clk_port) begin
    if (!port_open) begin
      older_in_queue <= '0;
    end else if (invalidate_done) begin
      older_in_queue <= response_read_level - 4'(take_core_answer);
    end else if (take_core_answer && older_in_queue != '0) begin
      older_in_queue <= older_in_queue - 4'd1;
    end
  end

  always_ff @(posedge clk_port) begin
    if (invalidate_done) begin
      answer_older <= 1'b1;
    end else if (answer_load) begin
      answer_older <= take_core_answer && older_in_queue != '0;
    end
  end

  // RESPONSE OUTPUT STAGE
  // Answers from the core and reset faults go ahead of micro-TLB hits.
  assign answer_go      = answer_valid && !out_skid_valid;
  assign out_push       = answer_go || hit_go;
  assign out_push_addr  = !answer_valid ? {hit_ppn, result_offset} : answer_fault == FAULT_NONE ? {answer_ppn, slot_offset[answer_slot]} : '0;
  assign out_push_tag   = answer_valid ? slot_tag[answer_slot] : result_tag;
  assign out_push_fault = answer_valid ? answer_fault : FAULT_NONE;
  assign out_load       = !rsp_valid || rsp_ready;
  assign out_push_older = answer_valid && answer_older;

  always_ff @(posedge clk_port) begin
    if (port_reset) begin
      rsp_valid      <= 1'b0;
      out_skid_valid <= 1'b0;
    end else begin
      if (out_load) begin
        rsp_valid <= out_skid_valid || out_push;
      end
      out_skid_valid <= (out_skid_valid || out_push) && !out_load;
    end
  end

  always_ff @(posedge clk_port) begin
    if (out_load) begin
      rsp_addr  <= out_skid_valid ? out_skid_addr : out_push_addr;
      rsp_tag   <= out_skid_valid ? out_skid_tag : out_push_tag;
      rsp_fault <= out_skid_valid ? out_skid_fault : out_push_fault;
    end
    if (!out_skid_valid && !out_load) begin
      out_skid_addr  <= out_push_addr;
      out_skid_tag   <= out_push_tag;
      out_skid_fault <= out_push_fault;
    end
  end

  // Hits sent after the entries were dropped looked up the new entries.
  always_ff @(posedge clk_port) begin
    if (invalidate_done) begin
      out_older      <= 1'b1;
      out_skid_older <= 1'b1;
    end else begin
      if (out_load) begin
        out_older <= out_skid_valid ? out_skid_older : out_push_older;
      end
      if (!out_skid_valid && !out_load) begin
        out_skid_older <= out_push_older;
      end
    end
  end

  // REQUEST TO THE CORE
  // No request leaves while an answer from before a port reset is still due,
  // so a reused slot number can never pick up an old answer.
  assign core_req_fire = core_req_valid && core_req_ready;
  assign core_req_load = (!core_req_valid || core_req_ready) && !(core_req_valid && core_req_old) && request_read_valid && !(|slot_stale) && core_open;

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      core_req_valid <= 1'b0;
      core_req_old   <= 1'b0;
    end else begin
      if (core_req_load) begin
        core_req_valid <= 1'b1;
      end else if (core_req_ready) begin
        core_req_valid <= 1'b0;
      end
      if (core_req_load) begin
        core_req_old <= 1'b0;
      end else if (core_peer_reset) begin
        core_req_old <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (core_req_load) begin
      {core_req_slot[SLOT_W-1:0], core_req_vmid, core_req_pasid, core_req_vpn, core_req_write} <= request_read_data;
      core_req_slot[SLOT_ID_W-1] <= generation;
    end
  end

  // The generation bit flips at each port reset and restarts at a core reset.
  always_ff @(posedge clk_core) begin
    core_peer_reset_last <= core_peer_reset;
    if (core_reset) begin
      generation <= 1'b0;
    end else if (core_peer_reset && !core_peer_reset_last) begin
      generation <= !generation;
    end
  end

  // OUTSTANDING SLOTS, CORE SIDE
  always_comb begin
    fired_slots    = '0;
    returned_slots = '0;
    fired_slots[core_req_slot[SLOT_W-1:0]]    = core_req_fire;
    returned_slots[core_rsp_slot[SLOT_W-1:0]] = core_rsp_valid;
  end

  assign answer_forward = |(returned_slots & slot_outstanding) && core_open && response_write_ready;

  // A request sent while the port reset is under way, or held from before it,
  // is stale from the start.
  assign fire_stale = core_req_old || core_peer_reset;

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      slot_outstanding <= '0;
      slot_stale       <= '0;
    end else begin
      slot_outstanding <= core_peer_reset ? '0 : (slot_outstanding & ~returned_slots) | (fired_slots & {SLOTS{!fire_stale}});
      slot_stale       <= ((slot_stale | (slot_outstanding & {SLOTS{core_peer_reset}})) & ~returned_slots) | (fired_slots & {SLOTS{fire_stale}});
    end
  end

  // INVALIDATION, CORE SIDE
  iotlb_sync u_sync_inv_ack (
    .clk   (clk_core),
    .clear (core_reset),
    .d     (inv_ack_port),
    .q     (inv_ack_at_core)
  );

  always_ff @(posedge clk_core) begin
    if (!core_open) begin
      inv_request  <= 1'b0;
      core_inv_ack <= 1'b0;
    end else begin
      core_inv_ack <= inv_request && inv_ack_at_core;
      if (inv_request && inv_ack_at_core) begin
        inv_request <= 1'b0;
      end else if (!inv_request && !inv_ack_at_core && core_inv_valid) begin
        inv_request <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (!inv_request && !inv_ack_at_core && core_inv_valid) begin
      inv_kind  <= core_inv_kind;
      inv_vmid  <= core_inv_vmid;
      inv_pasid <= core_inv_pasid;
      inv_vpn   <= core_inv_vpn;
    end
  end

  // SCAN
  // The flow stitches the chains after placement. The generation bit of an
  // answer needs no check because stale answers are dropped by slot state,
  // and the reset pin of the other side acts through the link handshake alone.
  logic unused_signals;

  assign unused_signals = ^{scan_in, scan_en, test_mode, core_rsp_slot[SLOT_ID_W-1], request_read_level, port_peer_held, core_peer_held};
  assign scan_out      = '0;

endmodule
