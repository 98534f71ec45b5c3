module iotlb_port_tb;
  timeunit 1ps;
  timeprecision 1ps;

  import iotlb_pkg::*;

  // LIMITS THE BENCH HOLDS THE PARTITION TO
  localparam int RESET_SETTLE     = 4;      // edges after a reset pin falls until outputs hold reset values
  localparam int LINK_HANDSHAKE   = 4;      // cycles of the other half to see a reset
  localparam int LINK_OPEN_CYCLES = 16;     // cycles of each clock for the link to open after reset
  localparam int HIT_CYCLES       = 3;      // port cycles from a hit's transfer to its response
  localparam int FORMED_CORE      = 3;      // core cycles before an invalidation that make an answer formed
  localparam int INV_LIMIT        = 1024;   // core cycles of an invalidation, plus 16 port cycles
  localparam int DRAIN_LIMIT      = 4000;   // core cycles for every request to be answered
  localparam int ERROR_LIMIT      = 25;

  localparam int PAGES    = 24;
  localparam int UTLB     = 12;
  localparam int NO_TAG   = -1;

  // CLOCKS
  int   core_half_ps = 625;
  int   port_half_ps = 500;
  logic clk_core = 1'b0;
  logic clk_port = 1'b0;
  longint core_cycle = 0;
  longint port_cycle = 0;

  // Phase offsets keep edges of the two domains from meeting at one time stamp.
  initial forever #(core_half_ps) clk_core = ~clk_core;
  initial begin #(137); forever #(port_half_ps) clk_port = ~clk_port; end

  // RESETS
  logic rst_core_n = 1'b0;
  logic rst_port_n = 1'b0;
  longint core_fall_ps = 0;
  longint port_fall_ps = 0;

  // CLUSTER SIDE
  logic                 req_valid = 1'b0;
  wire                  req_ready;
  logic [IOVA_W-1:0]    req_iova = '0;
  logic [PASID_W-1:0]   req_pasid = '0;
  logic [VMID_W-1:0]    req_vmid = '0;
  logic                 req_write = 1'b0;
  logic [TAG_W-1:0]     req_tag = '0;
  wire                  rsp_valid;
  logic                 rsp_ready = 1'b0;
  wire [HPA_W-1:0]      rsp_addr;
  wire [TAG_W-1:0]      rsp_tag;
  wire [FAULT_W-1:0]    rsp_fault;

  // CORE SIDE
  wire                  core_req_valid;
  logic                 core_req_ready = 1'b0;
  wire [VPN_W-1:0]      core_req_vpn;
  wire [PASID_W-1:0]    core_req_pasid;
  wire [VMID_W-1:0]     core_req_vmid;
  wire                  core_req_write;
  wire [SLOT_ID_W-1:0]  core_req_slot;
  logic                 core_rsp_valid = 1'b0;
  logic [SLOT_ID_W-1:0] core_rsp_slot = '0;
  logic [PPN_W-1:0]     core_rsp_ppn = '0;
  logic                 core_rsp_read = 1'b0;
  logic                 core_rsp_write = 1'b0;
  logic                 core_rsp_dirty = 1'b0;
  logic [FAULT_W-1:0]   core_rsp_fault = '0;
  logic                 core_rsp_noinstall = 1'b0;
  logic                 core_inv_valid = 1'b0;
  logic [INV_KIND_W-1:0] core_inv_kind = '0;
  logic [VMID_W-1:0]    core_inv_vmid = '0;
  logic [PASID_W-1:0]   core_inv_pasid = '0;
  logic [VPN_W-1:0]     core_inv_vpn = '0;
  wire                  core_inv_ack;
  wire                  core_link_up;
  wire [PORT_SCAN_CHAINS-1:0] scan_out;

  iotlb_port dut (
    .clk_port           (clk_port),
    .rst_port_n         (rst_port_n),
    .clk_core           (clk_core),
    .rst_core_n         (rst_core_n),
    .req_valid          (req_valid),
    .req_ready          (req_ready),
    .req_iova           (req_iova),
    .req_pasid          (req_pasid),
    .req_vmid           (req_vmid),
    .req_write          (req_write),
    .req_tag            (req_tag),
    .rsp_valid          (rsp_valid),
    .rsp_ready          (rsp_ready),
    .rsp_addr           (rsp_addr),
    .rsp_tag            (rsp_tag),
    .rsp_fault          (rsp_fault),
    .core_req_valid     (core_req_valid),
    .core_req_ready     (core_req_ready),
    .core_req_vpn       (core_req_vpn),
    .core_req_pasid     (core_req_pasid),
    .core_req_vmid      (core_req_vmid),
    .core_req_write     (core_req_write),
    .core_req_slot      (core_req_slot),
    .core_rsp_valid     (core_rsp_valid),
    .core_rsp_slot      (core_rsp_slot),
    .core_rsp_ppn       (core_rsp_ppn),
    .core_rsp_read      (core_rsp_read),
    .core_rsp_write     (core_rsp_write),
    .core_rsp_dirty     (core_rsp_dirty),
    .core_rsp_fault     (core_rsp_fault),
    .core_rsp_noinstall (core_rsp_noinstall),
    .core_inv_valid     (core_inv_valid),
    .core_inv_kind      (core_inv_kind),
    .core_inv_vmid      (core_inv_vmid),
    .core_inv_pasid     (core_inv_pasid),
    .core_inv_vpn       (core_inv_vpn),
    .core_inv_ack       (core_inv_ack),
    .core_link_up       (core_link_up),
    .scan_in            ('0),
    .scan_out           (scan_out),
    .scan_en            (1'b0),
    .test_mode          (1'b0)
  );

  // ERRORS
  int    error_count = 0;
  bit    trace = 1'b0;
  string current_test = "reset";

  task automatic fail(string message);
    error_count = error_count + 1;
    if (error_count <= ERROR_LIMIT)
      $display("ERROR %0t ps [%s] %s", $time, current_test, message);
  endtask

  function automatic bit chance(int percent);
    return $urandom_range(99) < percent;
  endfunction

  // PAGES
  // Each page has its own VPN and one of three VMIDs and four PASIDs, so that
  // every invalidation kind matches a different subset.
  typedef struct packed {
    logic [PPN_W-1:0] ppn;
    logic             read;
    logic             write;
    logic             dirty;
  } install_t;

  logic [VMID_W-1:0]  page_vmid  [PAGES];
  logic [PASID_W-1:0] page_pasid [PAGES];
  logic [VPN_W-1:0]   page_vpn   [PAGES];
  bit                 page_read  [PAGES];
  bit                 page_write [PAGES];
  bit                 page_dirty [PAGES];
  logic [FAULT_W-1:0] page_fault [PAGES];
  int                 page_version [PAGES];
  install_t           allowed        [PAGES][$];   // translations a micro-TLB hit may return
  install_t           allowed_before [PAGES][$];   // the same, as they stood at the last core reset

  function automatic logic [PPN_W-1:0] page_ppn(int page);
    return {4'h8, page[5:0], 2'b01, page_version[page][11:0], ~page[7:0]};
  endfunction

  task automatic pages_init(bit all_ones);
    for (int i = 0; i < PAGES; i++) begin
      page_vmid[i]    = 16'h3a00 + 16'(i % 3);
      page_pasid[i]   = 20'h0c5a0 + 20'(i % 4);
      page_vpn[i]     = 36'h5_0000_0000 + 36'(i * 36'h1_0421);
      if (all_ones) begin
        page_vmid[i]  = ~page_vmid[i];
        page_pasid[i] = ~page_pasid[i];
        page_vpn[i]   = ~page_vpn[i];
      end
      page_read[i]    = (i % 7) != 3;
      page_write[i]   = (i % 5) != 1;
      page_dirty[i]   = (i % 3) != 2;
      page_fault[i]   = (i == 5) ? FAULT_STAGE1 : (i == 13) ? FAULT_STAGE2 : (i == 22) ? FAULT_ABORT : FAULT_NONE;
      page_version[i] = 0;
    end
  endtask

  function automatic int page_of(logic [VMID_W-1:0] vmid, logic [PASID_W-1:0] pasid, logic [VPN_W-1:0] vpn);
    for (int i = 0; i < PAGES; i++)
      if (page_vmid[i] == vmid && page_pasid[i] == pasid && page_vpn[i] == vpn) return i;
    return -1;
  endfunction

  function automatic bit page_clean(int page);
    return page_fault[page] == FAULT_NONE && page_read[page] && page_write[page];
  endfunction

  task automatic forget_installs(bit keep_before);
    for (int i = 0; i < PAGES; i++) begin
      if (keep_before) allowed_before[i] = allowed[i];
      allowed[i].delete();
    end
  endtask

  // CLUSTER REQUESTS
  typedef struct {
    int         page;
    logic [OFFSET_W-1:0] offset;
    logic       write;
    int         tag;
  } request_t;

  request_t  send_queue[$];
  bit        cluster_hold = 1'b1;              // cluster in reset, offers nothing
  int        valid_percent = 100;
  int        rsp_ready_percent = 100;

  bit        live      [64];                   // taken, response still due
  bit        queued    [64];
  bit        dead      [64];                   // taken before a port reset
  request_t  taken     [64];
  longint    taken_cycle [64];
  longint    taken_ps  [64];
  bit        forwarded [64];                   // sent to the core as a miss
  bit        answered  [64];
  logic [PPN_W-1:0]   answer_ppn   [64];
  logic [FAULT_W-1:0] answer_fault [64];
  longint    answer_ps [64];
  bit        reset_fault_ok [64];              // may be answered with fault 6
  bit        latency_check = 1'b0;
  int        next_tag = 0;
  int        responses = 0;
  int        hit_responses = 0;
  bit        core_reset_window = 1'b0;

  function automatic int free_tag();
    for (int n = 0; n < 64; n++) begin
      int t = (next_tag + n) % 64;
      if (!live[t] && !queued[t] && !dead[t]) begin
        next_tag = (t + 1) % 64;
        return t;
      end
    end
    return NO_TAG;
  endfunction

  function automatic bit page_busy(int page);
    foreach (send_queue[i]) if (send_queue[i].page == page) return 1'b1;
    for (int t = 0; t < 64; t++) begin
      if (live[t] && taken[t].page == page) return 1'b1;
      if (dead[t] && taken[t].page == page) return 1'b1;
    end
    return 1'b0;
  endfunction

  // One request per page at a time keeps the match of a miss to its request unique.
  task automatic send(int page, bit write);
    request_t request;
    int tag;
    tag = free_tag();
    while (tag == NO_TAG || page_busy(page)) begin
      @(posedge clk_port);
      tag = free_tag();
    end
    request.page   = page;
    request.offset = OFFSET_W'($urandom);
    request.write  = write;
    request.tag    = tag;
    queued[tag] = 1'b1;
    send_queue.push_back(request);
  endtask

  function automatic bit contains(int list[$], int value);
    foreach (list[i]) if (list[i] == value) return 1'b1;
    return 1'b0;
  endfunction

  function automatic int live_count();
    int n = 0;
    for (int t = 0; t < 64; t++) n += live[t] || queued[t];
    return n;
  endfunction

  function automatic bit allowed_hit(int page, logic [PPN_W-1:0] ppn, bit write, bit from_reset);
    foreach (allowed[page][i])
      if (allowed[page][i].ppn == ppn && (write ? allowed[page][i].write && allowed[page][i].dirty : allowed[page][i].read))
        return 1'b1;
    if (from_reset)
      foreach (allowed_before[page][i])
        if (allowed_before[page][i].ppn == ppn && (write ? allowed_before[page][i].write && allowed_before[page][i].dirty : allowed_before[page][i].read))
          return 1'b1;
    return 1'b0;
  endfunction

  task automatic response_taken(logic [HPA_W-1:0] addr, logic [TAG_W-1:0] tag, logic [FAULT_W-1:0] fault);
    request_t request;
    logic [HPA_W-1:0] expected;
    if (trace) $display("TRACE %0t response tag %0d page %0d addr %h fault %0d fwd %b", $time, tag, taken[tag].page, addr, fault, forwarded[tag]);
    responses = responses + 1;
    if (!live[tag]) begin
      if (dead[tag]) fail($sformatf("response for tag %0d, a request taken before the port reset", tag));
      else fail($sformatf("response for tag %0d, which has no request", tag));
      return;
    end
    request = taken[tag];
    live[tag] = 1'b0;
    if (reset_fault_ok[tag] && fault == FAULT_RESET) begin
      if (addr !== '0) fail($sformatf("tag %0d: reset fault with address %h", tag, addr));
      return;
    end
    if (forwarded[tag]) begin
      if (!answered[tag]) begin
        fail($sformatf("tag %0d: response %h fault %0d to a miss that the core has not answered", tag, addr, fault));
        return;
      end
      expected = (answer_fault[tag] != FAULT_NONE) ? '0 : {answer_ppn[tag], request.offset};
      if (fault !== answer_fault[tag] || addr !== expected)
        fail($sformatf("tag %0d: response %h fault %0d, the core answered %h fault %0d", tag, addr, fault, expected, answer_fault[tag]));
      return;
    end

    // MICRO-TLB HIT
    hit_responses = hit_responses + 1;
    if (fault !== FAULT_NONE || addr[OFFSET_W-1:0] !== request.offset
        || !allowed_hit(request.page, addr[HPA_W-1:OFFSET_W], request.write, reset_fault_ok[tag]))
      fail($sformatf("tag %0d: hit response %h fault %0d for page %0d %s, which holds no such translation",
                     tag, addr, fault, request.page, request.write ? "write" : "read"));
    if (latency_check && port_cycle - taken_cycle[tag] > HIT_CYCLES)
      fail($sformatf("tag %0d: hit answered %0d port cycles after its transfer", tag, port_cycle - taken_cycle[tag]));
  endtask

  // CLUSTER SIDE PROCESS
  bit               rsp_held = 1'b0;
  logic [HPA_W-1:0] held_addr;
  logic [TAG_W-1:0] held_tag;
  logic [FAULT_W-1:0] held_fault;
  int               port_reset_edges = 0;

  always @(posedge clk_port) begin
    port_cycle = port_cycle + 1;

    // RESET LEVELS
    if (!rst_port_n) begin
      port_reset_edges = port_reset_edges + 1;
      if (port_reset_edges >= RESET_SETTLE && (req_ready !== 1'b0 || rsp_valid !== 1'b0))
        fail($sformatf("port reset: req_ready %b and rsp_valid %b, not 0", req_ready, rsp_valid));
    end else begin
      port_reset_edges = 0;
    end
    if (!rst_core_n) begin
      if ($time - core_fall_ps > 2 * core_half_ps * RESET_SETTLE + 2 * port_half_ps * (LINK_HANDSHAKE + 1)
          && req_ready !== 1'b0)
        fail("core reset: req_ready is not 0");
    end

    // RESPONSE HELD UNTIL TAKEN
    if (rsp_held && rst_port_n && port_reset_edges == 0) begin
      if (rsp_valid !== 1'b1 || rsp_addr !== held_addr || rsp_tag !== held_tag || rsp_fault !== held_fault)
        fail($sformatf("response tag %0d changed or fell before it was taken", held_tag));
    end
    rsp_held   = rsp_valid === 1'b1 && rsp_ready === 1'b0 && rst_port_n;
    held_addr  = rsp_addr;
    held_tag   = rsp_tag;
    held_fault = rsp_fault;

    // TRANSFERS
    if (req_valid === 1'b1 && req_ready === 1'b1) begin
      request_t request;
      request = send_queue.pop_front();
      if (request.tag != int'(req_tag)) fail("bench: request queue out of step");
      queued[request.tag]      = 1'b0;
      live[request.tag]        = 1'b1;
      taken[request.tag]       = request;
      taken_cycle[request.tag] = port_cycle;
      taken_ps[request.tag]    = $time;
      forwarded[request.tag]   = 1'b0;
      answered[request.tag]    = 1'b0;
      reset_fault_ok[request.tag] = core_reset_window;
    end
    if (rsp_valid === 1'b1 && rsp_ready === 1'b1) response_taken(rsp_addr, rsp_tag, rsp_fault);
    if (rsp_valid === 1'bx || req_ready === 1'bx) if (rst_port_n && port_reset_edges == 0) fail("req_ready or rsp_valid unknown");

    // NEXT REQUEST
    if (cluster_hold) begin
      req_valid <= 1'b0;
    end else if (!req_valid || req_ready) begin
      if (send_queue.size() > 0 && chance(valid_percent)) begin
        request_t request;
        request = send_queue[0];
        req_valid <= 1'b1;
        req_iova  <= {page_vpn[request.page], request.offset};
        req_pasid <= page_pasid[request.page];
        req_vmid  <= page_vmid[request.page];
        req_write <= request.write;
        req_tag   <= TAG_W'(request.tag);
      end else begin
        req_valid <= 1'b0;
        req_iova  <= {$urandom, $urandom};
        req_tag   <= TAG_W'($urandom);
      end
    end
    rsp_ready <= !cluster_hold && chance(rsp_ready_percent);
  end

  // CORE SIDE: THE TOP'S PART
  // The bench answers every miss exactly once with its core_req_slot, after a
  // random delay or when a test releases it, as the top does.
  bit        top_busy  [8];
  int        top_tag   [8];                    // NO_TAG for a miss whose request is dead
  int        top_page  [8];
  bit        top_write [8];
  logic [SLOT_ID_W-1:0] top_slot_id [8];
  longint    top_due   [8];
  bit        top_hold  [8];
  bit        top_stale [8];                    // sent before the last port reset
  bit        answers_on = 1'b1;
  bit        hold_stale = 1'b0;                // hold the answer to the next miss from before a port reset
  int        core_ready_percent = 100;
  int        answer_delay_max = 12;
  int        noinstall_percent = 0;
  int        misses = 0;

  bit        generation_known = 1'b0;
  bit        generation = 1'b0;
  int        generation_checks = 0;

  bit        inv_pending = 1'b0;
  bit        inv_remap = 1'b0;
  bit        inv_dropped = 1'b0;
  longint    inv_dropped_cycle = 0;
  bit        inv_acked = 1'b0;
  int        inv_acks = 0;
  bit        old_answer_now = 1'b0;            // answer one held miss in the cycle the invalidation rises
  int        old_answer_slot = -1;

  bit        link_last = 1'b0;
  bit        core_req_offered = 1'b0;
  logic [VPN_W+PASID_W+VMID_W+1+SLOT_ID_W-1:0] core_req_last;
  int        core_reset_edges = 0;

  function automatic int stale_count();
    int n = 0;
    for (int s = 0; s < 8; s++) n += top_busy[s] && top_stale[s];
    return n;
  endfunction

  function automatic int busy_count();
    int n = 0;
    for (int s = 0; s < 8; s++) n += top_busy[s];
    return n;
  endfunction

  task automatic miss_taken();
    int page;
    int tag;
    int slot;
    slot = int'(core_req_slot[SLOT_W-1:0]);
    misses = misses + 1;
    page = page_of(core_req_vmid, core_req_pasid, core_req_vpn);
    if (top_busy[slot])
      fail($sformatf("miss sent on slot %0d, whose earlier miss is still unanswered", slot));
    if (page < 0) begin
      fail($sformatf("miss for VMID %h PASID %h VPN %h, which no request named", core_req_vmid, core_req_pasid, core_req_vpn));
      return;
    end

    // MATCH TO ITS REQUEST
    tag = NO_TAG;
    for (int t = 0; t < 64; t++)
      if (live[t] && !forwarded[t] && taken[t].page == page && taken[t].write == core_req_write) tag = t;
    if (tag == NO_TAG) begin
      bit found = 1'b0;
      for (int t = 0; t < 64; t++)
        if (dead[t] && !forwarded[t] && taken[t].page == page && taken[t].write == core_req_write) begin
          found = 1'b1;
          forwarded[t] = 1'b1;
        end
      if (!found) fail($sformatf("miss for page %0d %s, which no open request named", page, core_req_write ? "write" : "read"));
    end else begin
      forwarded[tag] = 1'b1;
      if (stale_count() > 0)
        fail($sformatf("miss for tag %0d sent while %0d answers from before the port reset are due", tag, stale_count()));
      if (generation_known) begin
        generation_checks = generation_checks + 1;
        if (core_req_slot[SLOT_W] !== generation)
          fail($sformatf("miss for tag %0d carries generation %b, not %b", tag, core_req_slot[SLOT_W], generation));
      end else begin
        generation_known = 1'b1;
        generation = core_req_slot[SLOT_W];
      end
    end
    top_busy[slot]    = 1'b1;
    top_tag[slot]     = tag;
    top_page[slot]    = page;
    top_write[slot]   = core_req_write;
    top_slot_id[slot] = core_req_slot;
    top_due[slot]     = core_cycle + $urandom_range(answer_delay_max);
    top_hold[slot]    = tag == NO_TAG && hold_stale;
    top_stale[slot]   = tag == NO_TAG;
    if (tag == NO_TAG) hold_stale = 1'b0;
  endtask

  task automatic answer(int slot, bit allow_install);
    int page;
    int tag;
    bit write;
    install_t install;
    logic [FAULT_W-1:0] fault;
    bit noinstall;
    page  = top_page[slot];
    tag   = top_tag[slot];
    write = top_write[slot];
    fault = page_fault[page];
    if (fault == FAULT_NONE && (write ? !page_write[page] : !page_read[page])) fault = FAULT_PERMISSION;
    if (fault == FAULT_NONE && write) page_dirty[page] = 1'b1;
    install.ppn   = fault == FAULT_NONE ? page_ppn(page) : '0;
    install.read  = page_read[page];
    install.write = page_write[page];
    install.dirty = page_dirty[page];
    noinstall = chance(noinstall_percent) || (inv_pending && !allow_install);

    if (trace) $display("TRACE %0t answer slot %h tag %0d page %0d ppn %h fault %0d noinstall %b inv %b allow %b", $time, top_slot_id[slot], tag, page, install.ppn, fault, noinstall, inv_pending, allow_install);
    core_rsp_valid     <= 1'b1;
    core_rsp_slot      <= top_slot_id[slot];
    core_rsp_ppn       <= install.ppn;
    core_rsp_read      <= install.read;
    core_rsp_write     <= install.write;
    core_rsp_dirty     <= install.dirty;
    core_rsp_fault     <= fault;
    core_rsp_noinstall <= noinstall;
    top_busy[slot] = 1'b0;

    if (tag != NO_TAG && live[tag]) begin
      answered[tag]     = 1'b1;
      answer_ppn[tag]   = install.ppn;
      answer_fault[tag] = fault;
      answer_ps[tag]    = $time;
      if (fault == FAULT_NONE && (allow_install || (!noinstall && !inv_pending))) allowed[page].push_back(install);
    end
  endtask

  always @(posedge clk_core) begin
    core_cycle = core_cycle + 1;

    // RESET LEVELS
    if (!rst_core_n) begin
      core_reset_edges = core_reset_edges + 1;
      if (core_reset_edges >= RESET_SETTLE && (core_req_valid !== 1'b0 || core_inv_ack !== 1'b0 || core_link_up !== 1'b0))
        fail($sformatf("core reset: core_req_valid %b, core_inv_ack %b, core_link_up %b, not 0", core_req_valid, core_inv_ack, core_link_up));
    end else begin
      core_reset_edges = 0;
    end
    if (!rst_port_n && $time - port_fall_ps > 2 * port_half_ps * RESET_SETTLE + 2 * core_half_ps * (LINK_HANDSHAKE + 1)
        && core_link_up !== 1'b0)
      fail("port reset: core_link_up is not 0");
    if (rst_core_n && core_reset_edges == 0 && (core_link_up === 1'bx || core_req_valid === 1'bx || core_inv_ack === 1'bx))
      fail("core_link_up, core_req_valid or core_inv_ack unknown");

    // MISS HELD UNTIL TAKEN
    if (core_req_offered && rst_core_n) begin
      if (core_req_valid !== 1'b1 || {core_req_vpn, core_req_pasid, core_req_vmid, core_req_write, core_req_slot} !== core_req_last)
        fail("miss changed or fell before it was taken");
    end else if (core_req_valid === 1'b1 && rst_core_n && !link_last && core_link_up !== 1'b1) begin
      fail("miss offered while the link is down");
    end
    core_req_offered = core_req_valid === 1'b1 && core_req_ready === 1'b0 && rst_core_n;
    core_req_last    = {core_req_vpn, core_req_pasid, core_req_vmid, core_req_write, core_req_slot};
    if (core_req_valid === 1'b1 && core_req_ready === 1'b1 && rst_core_n) begin
      miss_taken();
      core_req_offered = 1'b0;
    end

    // INVALIDATION ACKNOWLEDGE
    if (core_inv_ack === 1'b1 && rst_core_n) begin
      if (inv_pending) begin
        inv_complete();
        inv_pending    = 1'b0;
        inv_acked      = 1'b1;
        inv_acks       = inv_acks + 1;
        core_inv_valid <= 1'b0;
      end else if (!(inv_dropped && core_cycle - inv_dropped_cycle <= 2)) begin
        fail("core_inv_ack with no invalidation open");
      end
    end
    if (link_last && core_link_up !== 1'b1 && inv_pending) begin
      inv_pending       = 1'b0;
      inv_dropped       = 1'b1;
      inv_dropped_cycle = core_cycle;
      core_inv_valid <= 1'b0;
    end
    link_last = core_link_up === 1'b1;

    // ANSWERS
    core_rsp_valid <= 1'b0;
    if (rst_core_n) begin
      int start;
      int slot;
      bit sent;
      sent = 1'b0;
      if (old_answer_now && old_answer_slot >= 0 && top_busy[old_answer_slot]) begin
        answer(old_answer_slot, 1'b1);
        sent = 1'b1;
      end
      old_answer_now = 1'b0;
      start = $urandom_range(7);
      for (int n = 0; n < 8 && !sent; n++) begin
        slot = (start + n) % 8;
        if (top_busy[slot] && !top_hold[slot] && answers_on && top_due[slot] <= core_cycle) begin
          answer(slot, 1'b0);
          sent = 1'b1;
        end
      end
    end
    core_req_ready <= rst_core_n && chance(core_ready_percent);
  end

  // RESETS
  task automatic port_reset(int cycles, bit generation_flips);
    cluster_hold = 1'b1;
    @(posedge clk_port);
    @(negedge clk_port);
    rst_port_n   = 1'b0;
    port_fall_ps = $time;
    send_queue.delete();
    for (int t = 0; t < 64; t++) begin
      queued[t] = 1'b0;
      if (live[t]) begin
        live[t] = 1'b0;
        dead[t] = 1'b1;
      end
    end
    for (int s = 0; s < 8; s++) if (top_busy[s]) top_stale[s] = 1'b1;
    forget_installs(1'b0);
    if (trace) $display("TRACE %0t port reset", $time);
    if (generation_flips) generation = !generation;
    else generation_known = 1'b0;
    repeat (cycles) @(negedge clk_port);
    rst_port_n   = 1'b1;
    cluster_hold = 1'b0;
  endtask

  task automatic core_reset(int cycles);
    @(negedge clk_core);
    rst_core_n   = 1'b0;
    core_fall_ps = $time;
    core_reset_window = 1'b1;
    for (int t = 0; t < 64; t++) if (live[t]) reset_fault_ok[t] = 1'b1;
    for (int s = 0; s < 8; s++) top_busy[s] = 1'b0;
    for (int t = 0; t < 64; t++) if (dead[t]) dead[t] = 1'b0;
    forget_installs(1'b1);
    if (trace) $display("TRACE %0t core reset", $time);
    inv_pending    = 1'b0;
    core_inv_valid = 1'b0;
    generation     = 1'b0;
    generation_known = rst_port_n;
    repeat (cycles) @(negedge clk_core);
    rst_core_n = 1'b1;
  endtask

  // The link must open within 16 cycles of each clock after the later reset pin rises.
  task automatic wait_link();
    longint limit_ps;
    limit_ps = $time + 2 * LINK_OPEN_CYCLES * (core_half_ps + port_half_ps) + 2 * core_half_ps;
    while (core_link_up !== 1'b1) begin
      @(posedge clk_core);
      if ($time > limit_ps) begin
        fail("the link did not open within 16 cycles of each clock after reset");
        return;
      end
    end
    core_reset_window = 1'b0;
  endtask

  // Every live request must be answered, and every miss at the top answered.
  task automatic drain();
    longint limit;
    limit = core_cycle + DRAIN_LIMIT;
    while (live_count() > 0 || busy_count() > 0) begin
      @(posedge clk_core);
      if (core_cycle > limit) begin
        for (int t = 0; t < 64; t++)
          if (live[t] || queued[t])
            fail($sformatf("tag %0d (page %0d, %s) never answered", t, taken[t].page, forwarded[t] ? "sent to the core" : "not sent to the core"));
        if (busy_count() > 0) fail($sformatf("%0d misses held at the core", busy_count()));
        for (int t = 0; t < 64; t++) begin live[t] = 1'b0; queued[t] = 1'b0; end
        send_queue.delete();
        return;
      end
    end
    repeat (8) @(posedge clk_port);
    for (int t = 0; t < 64; t++) if (dead[t]) dead[t] = 1'b0;
  endtask

  // INVALIDATION
  function automatic bit inv_matches(int page, logic [1:0] kind, logic [VMID_W-1:0] vmid,
                                     logic [PASID_W-1:0] pasid, logic [VPN_W-1:0] vpn);
    case (kind)
      INV_ALL:   return 1'b1;
      INV_VMID:  return page_vmid[page] == vmid;
      INV_PASID: return page_vmid[page] == vmid && page_pasid[page] == pasid;
      default:   return page_vmid[page] == vmid && page_pasid[page] == pasid && page_vpn[page] == vpn;
    endcase
  endfunction

  // At the acknowledge, before any answer of that cycle, the matched pages
  // leave the micro-TLB model and take new page numbers.
  task automatic inv_complete();
    for (int i = 0; i < PAGES; i++) begin
      if (inv_matches(i, core_inv_kind, core_inv_vmid, core_inv_pasid, core_inv_vpn)) begin
        if (trace) $display("TRACE %0t invalidated page %0d", $time, i);
        allowed[i].delete();
        if (inv_remap) page_version[i] = page_version[i] + 1;
      end
    end
  endtask

  // Raises an invalidation and returns at its acknowledge. Fields that the kind
  // does not use are random. Matched pages are remapped after the acknowledge.
  task automatic invalidate(logic [1:0] kind, int page, bit remap);
    logic [VMID_W-1:0]  vmid;
    logic [PASID_W-1:0] pasid;
    logic [VPN_W-1:0]   vpn;
    bit formed_answer [64];
    longint limit;
    vmid  = kind >= INV_VMID ? page_vmid[page] : VMID_W'($urandom);
    pasid = kind >= INV_PASID ? page_pasid[page] : PASID_W'($urandom);
    vpn   = kind == INV_PAGE ? page_vpn[page] : {4'($urandom), 32'($urandom)};
    while (core_link_up !== 1'b1) @(posedge clk_core);
    @(posedge clk_core);
    #1;

    // RESPONSES FORMED BEFORE IT
    for (int t = 0; t < 64; t++) begin
      formed_answer[t] = live[t] && answered[t] && $time - answer_ps[t] > 2 * core_half_ps * FORMED_CORE;
    end
    core_inv_valid = 1'b1;
    core_inv_kind  = kind;
    core_inv_vmid  = vmid;
    core_inv_pasid = pasid;
    core_inv_vpn   = vpn;
    inv_remap      = remap;
    inv_pending    = 1'b1;
    inv_acked      = 1'b0;
    inv_dropped    = 1'b0;

    limit = core_cycle + INV_LIMIT + 2 * LINK_OPEN_CYCLES;
    while (inv_pending) begin
      @(posedge clk_core);
      #1;
      if (rsp_ready_percent > 0 && core_cycle > limit) begin
        fail("invalidation not acknowledged within its limit");
        inv_pending = 1'b0;
        core_inv_valid = 1'b0;
        return;
      end
    end
    if (!inv_acked) return;

    // ACKNOWLEDGED
    for (int t = 0; t < 64; t++) begin
      if (formed_answer[t] && live[t])
        fail($sformatf("invalidation acknowledged while the answer for tag %0d, queued before it, was not handed over", t));
    end
  endtask

  // TESTS

  // Fills the micro-TLB after a port reset and reads every entry back as a hit
  // within three port cycles, one hit per cycle.
  task automatic test_hits();
    int pages[$];
    int misses_before;
    port_reset(4, 1'b1);
    wait_link();
    rsp_ready_percent = 100;
    answer_delay_max = 4;
    for (int i = 0; i < PAGES && pages.size() < UTLB; i++) if (page_clean(i)) pages.push_back(i);
    foreach (pages[i]) send(pages[i], 1'b1);
    drain();
    misses_before = misses;
    latency_check = 1'b1;
    repeat (2) begin
      foreach (pages[i]) send(pages[i], i % 2);
      drain();
    end
    pages.shuffle();
    foreach (pages[i]) send(pages[i], 1'b0);
    drain();
    latency_check = 1'b0;
    if (misses != misses_before) fail($sformatf("%0d of the hits went to the core", misses - misses_before));

    // Two more pages replace two entries, and all fourteen are read again.
    for (int i = 0; i < PAGES && pages.size() < UTLB + 2; i++) begin
      if (page_fault[i] == FAULT_NONE && page_read[i] && !contains(pages, i)) begin
        send(i, 1'b0);
        pages.push_back(i);
      end
    end
    drain();
    misses_before = misses;
    foreach (pages[i]) send(pages[i], 1'b0);
    drain();
    if (misses - misses_before < 2) fail($sformatf("fourteen pages after twelve entries, but only %0d misses", misses - misses_before));
  endtask

  // Slot S's answer is held across a port reset while eight new misses wait.
  // Every new miss must wait for that answer, and none may take it.
  task automatic test_stale_slots();
    for (int s = 0; s < 8; s++) begin
      int old_pages[$];
      int new_pages[$];
      longint limit;
      for (int i = 0; i < 8; i++) old_pages.push_back((s + i) % PAGES);
      for (int i = 0; i < 8; i++) new_pages.push_back((s + 8 + i) % PAGES);
      port_reset(4, 1'b1);
      wait_link();
      answers_on = 1'b0;
      rsp_ready_percent = 100;
      foreach (old_pages[i]) send(old_pages[i], i % 2);
      limit = core_cycle + 400;
      while (busy_count() < 8 && core_cycle < limit) @(posedge clk_core);
      if (busy_count() < 8) fail($sformatf("only %0d of eight misses reached the core", busy_count()));
      if (!top_busy[s]) begin
        fail($sformatf("no miss on slot %0d", s));
        answers_on = 1'b1;
        drain();
        continue;
      end
      top_hold[s] = 1'b1;
      answers_on  = 1'b1;
      limit = core_cycle + 400;
      while (busy_count() > 1 && core_cycle < limit) @(posedge clk_core);
      repeat (20) @(posedge clk_port);

      port_reset(4 + s, 1'b1);
      foreach (new_pages[i]) send(new_pages[i], i % 3 == 0);
      wait_link();
      limit = core_cycle + 200;
      while (send_queue.size() > 0 && core_cycle < limit) @(posedge clk_core);
      if (send_queue.size() > 0) fail($sformatf("%0d of eight requests not taken after the port reset", send_queue.size()));
      repeat (40) @(posedge clk_core);
      if (busy_count() != 1) fail($sformatf("%0d misses at the core while slot %0d's old answer is held", busy_count(), s));
      top_hold[s] = 1'b0;
      drain();
    end
  endtask

  // A miss on slot K is still offered when the port reset comes. The top takes
  // it after the reset and holds its answer while eight new misses wait.
  task automatic test_held_over();
    for (int k = 0; k < 8; k++) begin
      int offered;
      longint limit;
      port_reset(4, 1'b1);
      wait_link();
      rsp_ready_percent = 100;
      answers_on = 1'b0;
      for (int i = 0; i < k; i++) send((k + i) % PAGES, 1'b0);
      limit = core_cycle + 400;
      while (busy_count() < k && core_cycle < limit) @(posedge clk_core);
      core_ready_percent = 0;
      send((k + 8) % PAGES, 1'b1);
      limit = core_cycle + 400;
      while (core_req_valid !== 1'b1 && core_cycle < limit) @(posedge clk_core);
      if (core_req_valid !== 1'b1) fail("the last miss was never offered");
      offered = int'(core_req_slot[SLOT_W-1:0]);

      port_reset(4 + k % 3, 1'b1);
      hold_stale = 1'b1;
      for (int i = 0; i < 8; i++) send((k + 9 + i) % PAGES, i % 2);
      repeat (6) @(posedge clk_core);
      core_ready_percent = 100;
      answers_on = 1'b1;
      wait_link();
      limit = core_cycle + 200;
      while (send_queue.size() > 0 && core_cycle < limit) @(posedge clk_core);
      repeat (40) @(posedge clk_core);
      if (hold_stale || !top_busy[offered] || !top_hold[offered])
        fail($sformatf("the miss offered on slot %0d at the port reset was not taken after it", offered));
      if (busy_count() != 1)
        fail($sformatf("%0d misses at the core while the answer to slot %0d from before the port reset is held", busy_count(), offered));
      hold_stale = 1'b0;
      for (int s = 0; s < 8; s++) top_hold[s] = 1'b0;
      drain();
    end
  endtask

  // The generation bit starts at 0 after a core reset and flips at each port reset.
  task automatic test_generation();
    for (int round = 0; round < 3; round++) begin
      core_reset(6 + round);
      wait_link();
      for (int r = 0; r < 4; r++) begin
        for (int i = 0; i < 4; i++) send((round * 5 + r * 4 + i) % PAGES, 1'b0);
        drain();
        port_reset(4 + r, 1'b1);
        wait_link();
      end
      for (int i = 0; i < 3; i++) send((round + i * 7) % PAGES, 1'b0);
      drain();
    end
  endtask

  // Fills the micro-TLB, stalls the cluster with hits and answers queued, and
  // invalidates by each kind. The acknowledge must wait for those responses,
  // and no matched translation may be returned after it.
  task automatic test_invalidation();
    int installed[$];
    int waiting[$];
    for (int round = 0; round < 8; round++) begin
      logic [1:0] kind;
      int target;
      kind = 2'(round % 4);
      installed.delete();
      waiting.delete();
      rsp_ready_percent = 100;
      answer_delay_max = 4;
      noinstall_percent = 0;
      for (int i = 0; i < PAGES && installed.size() < 10; i++) begin
        int page = (i + round * 5) % PAGES;
        if (page_fault[page] == FAULT_NONE && page_read[page]) installed.push_back(page);
      end
      foreach (installed[i]) send(installed[i], 1'b0);
      drain();
      for (int i = 0; i < PAGES; i++) if (!contains(installed, i) && waiting.size() < 5) waiting.push_back(i);

      // HELD WORK
      rsp_ready_percent = 0;
      answers_on = 1'b0;
      foreach (waiting[i]) send(waiting[i], 1'b0);
      installed.shuffle();
      for (int i = 0; i < 3; i++) send(installed[i], 1'b0);
      repeat (60) @(posedge clk_core);
      for (int s = 0; s < 8; s++) if (top_busy[s]) top_hold[s] = 1'b1;
      answers_on = 1'b1;
      old_answer_slot = -1;
      begin
        int n = 0;
        for (int s = 0; s < 8; s++) begin
          if (top_busy[s]) begin
            if (n < 2 + round % 3) top_hold[s] = 1'b0;
            else if (old_answer_slot < 0) old_answer_slot = s;
            n++;
          end
        end
      end
      repeat (20) @(posedge clk_core);

      // INVALIDATE
      target = installed[round % installed.size()];
      old_answer_now = 1'b1;
      fork
        invalidate(kind, target, 1'b1);
        begin
          repeat (80) @(posedge clk_core);
          if (inv_acked || !inv_pending) fail("invalidation acknowledged while the cluster holds its formed responses");
          for (int s = 0; s < 8; s++) top_hold[s] = 1'b0;
          rsp_ready_percent = 40;
        end
      join
      rsp_ready_percent = 100;
      drain();

      // READ BACK
      foreach (installed[i]) send(installed[i], 1'b0);
      foreach (waiting[i]) send(waiting[i], 1'b0);
      drain();
    end
  endtask

  // Misses, hits and queued answers meet a core reset, and then a port reset.
  task automatic test_resets();
    for (int round = 0; round < 6; round++) begin
      rsp_ready_percent = 100;
      answer_delay_max = 6;
      for (int i = 0; i < 6; i++) send((round * 3 + i) % PAGES, 1'b0);
      drain();
      rsp_ready_percent = 0;
      answers_on = 1'b0;
      for (int i = 6; i < 12; i++) send((round * 3 + i) % PAGES, i % 2);
      send((round * 3 + 1) % PAGES, 1'b0);
      send((round * 3 + 2) % PAGES, 1'b0);
      repeat (40) @(posedge clk_core);
      answers_on = 1'b1;
      for (int s = 0; s < 8; s++) if (top_busy[s] && s % 2 == round % 2) top_hold[s] = 1'b1;
      repeat (30) @(posedge clk_core);
      if (round % 2 == 0) begin
        fork
          core_reset(4 + round);
          begin
            repeat (2 + round) @(posedge clk_port);
            rsp_ready_percent = 70;
          end
        join
        wait_link();
      end else begin
        port_reset(4 + round * 3, 1'b1);
        wait_link();
        for (int s = 0; s < 8; s++) top_hold[s] = 1'b0;
        rsp_ready_percent = 70;
      end
      drain();
      // Nothing installed before the reset may hit now.
      for (int i = 0; i < 12; i++) send((round * 3 + i) % PAGES, 1'b0);
      drain();
    end

    // A port reset that lands while an invalidation waits on a stalled cluster
    rsp_ready_percent = 0;
    for (int i = 0; i < 4; i++) send(i, 1'b0);
    repeat (60) @(posedge clk_core);
    fork
      invalidate(INV_ALL, 0, 1'b0);
      begin
        repeat (30) @(posedge clk_core);
        port_reset(5, 1'b1);
      end
    join
    wait_link();
    rsp_ready_percent = 100;
    drain();

    // Two port resets, the second while the link handshake of the first runs
    port_reset(4, 1'b0);
    repeat (3) @(posedge clk_port);
    port_reset(4, 1'b0);
    wait_link();
    for (int i = 0; i < 8; i++) send(i, 1'b0);
    drain();
  endtask

  // Random traffic with random stalls on both sides, answers out of order,
  // no-install answers and invalidations.
  task automatic test_traffic();
    rsp_ready_percent = 80;
    core_ready_percent = 70;
    valid_percent = 80;
    noinstall_percent = 15;
    answer_delay_max = 30;
    for (int n = 0; n < 1500; n++) begin
      int page;
      page = $urandom_range(PAGES - 1);
      if (!page_busy(page)) send(page, chance(40));
      else @(posedge clk_port);
      if (n % 97 == 96) begin
        invalidate(2'($urandom), $urandom_range(PAGES - 1), 1'b1);
      end
      if (n % 150 == 75) begin
        rsp_ready_percent = 20;
        repeat (50) @(posedge clk_port);
        rsp_ready_percent = 80;
      end
    end
    drain();
    noinstall_percent = 0;
    valid_percent = 100;
    core_ready_percent = 100;
  endtask

  // MAIN
  longint watchdog_ps = 0;

  always @(posedge clk_core) begin
    if (error_count > ERROR_LIMIT || (watchdog_ps > 0 && $time > watchdog_ps)) begin
      if (error_count <= ERROR_LIMIT) fail("watchdog: the run took longer than its limit");
      $display("%0d errors", error_count);
      $display("BENCH FAIL");
      $finish;
    end
  end

  initial begin
    string tests;
    string names[$];
    string word;
    real period_ns;
    int seed;
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    if ($value$plusargs("period_ns=%f", period_ns)) core_half_ps = int'(period_ns * 500.0);
    if ($value$plusargs("port_ns=%f", period_ns)) port_half_ps = int'(period_ns * 500.0);
    if (!$value$plusargs("test=%s", tests)) tests = "traffic";
    pages_init($test$plusargs("ones"));
    trace = $test$plusargs("trace");
    for (int s = 0; s < 8; s++) top_tag[s] = NO_TAG;
    word = "";
    for (int i = 0; i < tests.len(); i++) begin
      if (tests.getc(i) == ",") begin
        names.push_back(word);
        word = "";
      end else begin
        word = {word, string'(tests.getc(i))};
      end
    end
    if (word != "") names.push_back(word);
    watchdog_ps = longint'(names.size()) * 2_000_000_000;

    // POWER-UP
    repeat (8) @(negedge clk_port);
    rst_port_n = 1'b1;
    repeat (6) @(negedge clk_core);
    rst_core_n = 1'b1;
    cluster_hold = 1'b0;
    wait_link();

    foreach (names[i]) begin
      current_test = names[i];
      $display("TEST %s", names[i]);
      case (names[i])
        "hits":         test_hits();
        "stale_slots":  test_stale_slots();
        "held_over":    test_held_over();
        "generation":   test_generation();
        "invalidation": test_invalidation();
        "resets":       test_resets();
        "traffic":      test_traffic();
        default:        fail($sformatf("no test named %s", names[i]));
      endcase
    end
    current_test = "end";
    drain();
    $display("%0d responses, %0d hits, %0d misses, %0d invalidations, %0d generation checks",
             responses, hit_responses, misses, inv_acks, generation_checks);
    if (generation_checks == 0) fail("no miss was checked for its generation bit");
    if (error_count == 0) $display("BENCH PASS");
    else begin
      $display("%0d errors", error_count);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
