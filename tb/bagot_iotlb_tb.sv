module bagot_iotlb_tb;
  timeunit 1ps;
  timeprecision 1ps;

  import iotlb_pkg::*;
  import iotlb_ref_model::*;

  // LIMITS THE BENCH HOLDS THE DESIGN TO
  localparam int RESET_SETTLE      = 4;      // edges after a reset pin falls until outputs hold reset values
  localparam int RESET_LEAVE       = 5;      // edges after a reset pin rises until the domain runs
  localparam int LINK_HANDSHAKE    = 4;      // cycles of the other half to see a partition reset
  localparam int LINK_OPEN_CYCLES  = 16;     // cycles of each clock for a link to open after reset
  localparam int APB_RESET_SETTLE  = 3;      // apb cycles before the APB side knows of a core reset
  localparam int APB_WAIT_LIMIT    = 16;     // apb cycles of one access phase
  localparam int INV_BASE_CYCLES   = 1024;   // core cycles of an invalidation, plus 16 port cycles
  localparam int SWEEP_CYCLES      = 256;
  localparam int ERROR_LIMIT       = 25;

  localparam logic [APB_ADDR_W-1:0] REG_ID           = 12'h000;
  localparam logic [APB_ADDR_W-1:0] REG_CTRL         = 12'h004;
  localparam logic [APB_ADDR_W-1:0] REG_STATUS       = 12'h008;
  localparam logic [APB_ADDR_W-1:0] REG_RETRY_LIMIT  = 12'h00C;
  localparam logic [APB_ADDR_W-1:0] REG_FAULT_COUNT  = 12'h010;
  localparam logic [APB_ADDR_W-1:0] REG_FAULT_INFO   = 12'h014;
  localparam logic [APB_ADDR_W-1:0] REG_FAULT_VPN_LO = 12'h018;
  localparam logic [APB_ADDR_W-1:0] REG_FAULT_VPN_HI = 12'h01C;
  localparam logic [APB_ADDR_W-1:0] REG_LOOKUPS0     = 12'h020;
  localparam logic [APB_ADDR_W-1:0] REG_LOOKUPS1     = 12'h024;
  localparam logic [APB_ADDR_W-1:0] REG_HITS         = 12'h028;
  localparam logic [APB_ADDR_W-1:0] REG_WALKS        = 12'h02C;
  localparam logic [APB_ADDR_W-1:0] REG_CAS          = 12'h030;
  localparam logic [APB_ADDR_W-1:0] REG_CAS_RETRIES  = 12'h034;
  localparam logic [APB_ADDR_W-1:0] REG_INVALIDATION = 12'h038;
  localparam logic [APB_ADDR_W-1:0] REG_CYCLES       = 12'h03C;
  localparam logic [31:0]           ID_VALUE         = 32'h10B4_0001;

  localparam logic [63:0] SOFTWARE_TOGGLE = 64'h1 << 9;

  // CLOCKS
  int  core_half_ps = 625;
  int  apb_half_ps = 5000;
  int  port_half_ps [4] = '{500, 500, 500, 500};
  bit  port_clock_run [4] = '{1'b1, 1'b1, 1'b1, 1'b1};
  logic clk_core = 1'b0;
  logic clk_apb = 1'b0;
  logic clk_port0 = 1'b0;
  logic clk_port1 = 1'b0;
  logic clk_port2 = 1'b0;
  logic clk_port3 = 1'b0;
  wire [3:0] clk_port = {clk_port3, clk_port2, clk_port1, clk_port0};

  // Phase offsets keep edges of different domains from meeting at one time stamp.
  initial forever #(core_half_ps) clk_core = ~clk_core;
  initial begin #(53); forever #(apb_half_ps) clk_apb = ~clk_apb; end
  initial begin #(137); forever begin #(port_half_ps[0]); if (port_clock_run[0] || clk_port0) clk_port0 = ~clk_port0; end end
  initial begin #(211); forever begin #(port_half_ps[1]); if (port_clock_run[1] || clk_port1) clk_port1 = ~clk_port1; end end
  initial begin #(293); forever begin #(port_half_ps[2]); if (port_clock_run[2] || clk_port2) clk_port2 = ~clk_port2; end end
  initial begin #(379); forever begin #(port_half_ps[3]); if (port_clock_run[3] || clk_port3) clk_port3 = ~clk_port3; end end

  // RESETS
  logic       rst_core_n = 1'b0;
  logic       apb_presetn = 1'b0;
  logic [3:0] port_rst_n = 4'h0;
  longint     core_reset_since = 0;          // NEVER while the core is out of reset
  longint     core_released_at = 0;
  longint     port_released_at [4] = '{0, 0, 0, 0};
  longint     apb_released_at = 0;

  // DUT SIGNALS
  wire [3:0]           req_valid;
  wire [3:0]           req_ready;
  wire [IOVA_W-1:0]    req_iova [4];
  wire [PASID_W-1:0]   req_pasid [4];
  wire [VMID_W-1:0]    req_vmid [4];
  wire [3:0]           req_write;
  wire [TAG_W-1:0]     req_tag [4];
  wire [3:0]           rsp_valid;
  wire [3:0]           rsp_ready;
  wire [HPA_W-1:0]     rsp_addr [4];
  wire [TAG_W-1:0]     rsp_tag [4];
  wire [FAULT_W-1:0]   rsp_fault [4];

  wire                 walk_req_valid;
  logic                walk_req_ready = 1'b0;
  wire [VPN_W-1:0]     walk_req_vpn;
  wire [PASID_W-1:0]   walk_req_pasid;
  wire [VMID_W-1:0]    walk_req_vmid;
  wire [WALK_ID_W-1:0] walk_req_id;
  logic                walk_fill_valid = 1'b0;
  wire                 walk_fill_ready;
  logic [WALK_ID_W-1:0] walk_fill_id = '0;
  logic [FILL_W-1:0]   walk_fill_data = '0;

  wire                 cas_req_valid;
  logic                cas_req_ready = 1'b0;
  wire [CAS_ADDR_W-1:0] cas_req_addr;
  wire [63:0]          cas_req_compare;
  wire [63:0]          cas_req_swap;
  wire [CAS_ID_W-1:0]  cas_req_id;
  logic                cas_rsp_valid = 1'b0;
  wire                 cas_rsp_ready;
  logic [63:0]         cas_rsp_data = '0;
  logic [CAS_ID_W-1:0] cas_rsp_id = '0;

  logic                inv_req_valid = 1'b0;
  wire                 inv_req_ready;
  logic [INV_KIND_W-1:0] inv_req_kind = '0;
  logic [VMID_W-1:0]   inv_req_vmid = '0;
  logic [PASID_W-1:0]  inv_req_pasid = '0;
  logic [VPN_W-1:0]    inv_req_vpn = '0;
  wire                 inv_done_valid;
  logic                inv_done_ready = 1'b0;

  logic                apb_psel = 1'b0;
  logic                apb_penable = 1'b0;
  logic                apb_pwrite = 1'b0;
  logic [APB_ADDR_W-1:0] apb_paddr = '0;
  logic [APB_DATA_W-1:0] apb_pwdata = '0;
  wire [APB_DATA_W-1:0] apb_prdata;
  wire                 apb_pready;
  wire                 apb_pslverr;

  logic                rdn_in_valid = 1'b0;
  logic [RDN_DATA_W-1:0] rdn_in_data = '0;
  logic [RDN_TAG_W-1:0] rdn_in_tag = '0;
  wire                 rdn_out_valid;
  wire [RDN_DATA_W-1:0] rdn_out_data;
  wire [RDN_TAG_W-1:0] rdn_out_tag;

  wire [ALL_SCAN_CHAINS-1:0] scan_out;

  bagot_iotlb dut (
    .clk_core        (clk_core),
    .rst_core_n      (rst_core_n),
    .clk_port0       (clk_port0),
    .clk_port1       (clk_port1),
    .clk_port2       (clk_port2),
    .clk_port3       (clk_port3),
    .port0_rst_n     (port_rst_n[0]),
    .port1_rst_n     (port_rst_n[1]),
    .port2_rst_n     (port_rst_n[2]),
    .port3_rst_n     (port_rst_n[3]),
    .clk_apb         (clk_apb),
    .apb_presetn     (apb_presetn),
    .port0_req_valid (req_valid[0]),
    .port0_req_ready (req_ready[0]),
    .port0_req_iova  (req_iova[0]),
    .port0_req_pasid (req_pasid[0]),
    .port0_req_vmid  (req_vmid[0]),
    .port0_req_write (req_write[0]),
    .port0_req_tag   (req_tag[0]),
    .port0_rsp_valid (rsp_valid[0]),
    .port0_rsp_ready (rsp_ready[0]),
    .port0_rsp_addr  (rsp_addr[0]),
    .port0_rsp_tag   (rsp_tag[0]),
    .port0_rsp_fault (rsp_fault[0]),
    .port1_req_valid (req_valid[1]),
    .port1_req_ready (req_ready[1]),
    .port1_req_iova  (req_iova[1]),
    .port1_req_pasid (req_pasid[1]),
    .port1_req_vmid  (req_vmid[1]),
    .port1_req_write (req_write[1]),
    .port1_req_tag   (req_tag[1]),
    .port1_rsp_valid (rsp_valid[1]),
    .port1_rsp_ready (rsp_ready[1]),
    .port1_rsp_addr  (rsp_addr[1]),
    .port1_rsp_tag   (rsp_tag[1]),
    .port1_rsp_fault (rsp_fault[1]),
    .port2_req_valid (req_valid[2]),
    .port2_req_ready (req_ready[2]),
    .port2_req_iova  (req_iova[2]),
    .port2_req_pasid (req_pasid[2]),
    .port2_req_vmid  (req_vmid[2]),
    .port2_req_write (req_write[2]),
    .port2_req_tag   (req_tag[2]),
    .port2_rsp_valid (rsp_valid[2]),
    .port2_rsp_ready (rsp_ready[2]),
    .port2_rsp_addr  (rsp_addr[2]),
    .port2_rsp_tag   (rsp_tag[2]),
    .port2_rsp_fault (rsp_fault[2]),
    .port3_req_valid (req_valid[3]),
    .port3_req_ready (req_ready[3]),
    .port3_req_iova  (req_iova[3]),
    .port3_req_pasid (req_pasid[3]),
    .port3_req_vmid  (req_vmid[3]),
    .port3_req_write (req_write[3]),
    .port3_req_tag   (req_tag[3]),
    .port3_rsp_valid (rsp_valid[3]),
    .port3_rsp_ready (rsp_ready[3]),
    .port3_rsp_addr  (rsp_addr[3]),
    .port3_rsp_tag   (rsp_tag[3]),
    .port3_rsp_fault (rsp_fault[3]),
    .walk_req_valid  (walk_req_valid),
    .walk_req_ready  (walk_req_ready),
    .walk_req_vpn    (walk_req_vpn),
    .walk_req_pasid  (walk_req_pasid),
    .walk_req_vmid   (walk_req_vmid),
    .walk_req_id     (walk_req_id),
    .walk_fill_valid (walk_fill_valid),
    .walk_fill_ready (walk_fill_ready),
    .walk_fill_id    (walk_fill_id),
    .walk_fill_data  (walk_fill_data),
    .cas_req_valid   (cas_req_valid),
    .cas_req_ready   (cas_req_ready),
    .cas_req_addr    (cas_req_addr),
    .cas_req_compare (cas_req_compare),
    .cas_req_swap    (cas_req_swap),
    .cas_req_id      (cas_req_id),
    .cas_rsp_valid   (cas_rsp_valid),
    .cas_rsp_ready   (cas_rsp_ready),
    .cas_rsp_data    (cas_rsp_data),
    .cas_rsp_id      (cas_rsp_id),
    .inv_req_valid   (inv_req_valid),
    .inv_req_ready   (inv_req_ready),
    .inv_req_kind    (inv_req_kind),
    .inv_req_vmid    (inv_req_vmid),
    .inv_req_pasid   (inv_req_pasid),
    .inv_req_vpn     (inv_req_vpn),
    .inv_done_valid  (inv_done_valid),
    .inv_done_ready  (inv_done_ready),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .rdn_in_valid    (rdn_in_valid),
    .rdn_in_data     (rdn_in_data),
    .rdn_in_tag      (rdn_in_tag),
    .rdn_out_valid   (rdn_out_valid),
    .rdn_out_data    (rdn_out_data),
    .rdn_out_tag     (rdn_out_tag),
    .scan_in         ({ALL_SCAN_CHAINS{1'b0}}),
    .scan_out        (scan_out),
    .scan_en         (1'b0),
    .test_mode       (1'b0)
  );

  // REPORTING
  string current_test = "setup";
  bit    trace = 1'b0;
  int    error_count = 0;

  function automatic void fail(string message);
    error_count++;
    if (error_count <= ERROR_LIMIT) $display("ERROR %0t ps [%s] %s", $time, current_test, message);
  endfunction

  function automatic void note(string message);
    $display("%0t ps [%s] %s", $time, current_test, message);
  endfunction

  function automatic bit chance(int percent);
    if (percent >= 100) return 1'b1;
    if (percent <= 0) return 1'b0;
    return $urandom_range(99) < percent;
  endfunction

  function automatic int between(int low, int high);
    if (high <= low) return low;
    return $urandom_range(high, low);
  endfunction

  iotlb_model    model = new;
  passthru_model passthru = new;

  // CLUSTER STATE
  class cluster_state;
    int               port;
    port_request      pending[$];
    port_request      presented;
    port_request      outstanding [int];
    bit               traffic;
    page_key_t        pool[$];
    bit               cyclic;
    int               cursor;
    int               write_percent;
    int               valid_percent;
    int               ready_percent;
    int unsigned      cycle;
    int               own_reset_cycles;
    int               core_reset_cycles;
    int unsigned      accepted_count;
    int unsigned      answered_count;
    int unsigned      fault_count;
    int unsigned      quick_count;       // answers within 3 port cycles, as a hit is
    int unsigned      window_start;
    int unsigned      window_length;
    int unsigned      window_count;
    int               window_latency;    // most port cycles from request to answer in the window
    int               tag_cursor;
    longint           link_deadline;
    bit               drive_valid;
    logic [IOVA_W-1:0]  drive_iova;
    logic [PASID_W-1:0] drive_pasid;
    logic [VMID_W-1:0]  drive_vmid;
    bit               drive_write;
    logic [TAG_W-1:0] drive_tag;
    bit               drive_ready;
    bit               held;
    logic [HPA_W-1:0] held_addr;
    logic [TAG_W-1:0] held_tag;
    logic [FAULT_W-1:0] held_fault;

    function new(int number);
      port = number;
      clear();
    endfunction

    function void clear();
      pending.delete();
      presented = null;
      outstanding.delete();
      traffic = 1'b0;
      pool.delete();
      cyclic = 1'b0;
      cursor = 0;
      write_percent = 0;
      valid_percent = 100;
      ready_percent = 100;
      own_reset_cycles = 0;
      core_reset_cycles = 0;
      accepted_count = 0;
      answered_count = 0;
      fault_count = 0;
      quick_count = 0;
      window_start = 0;
      window_length = 0;
      window_count = 0;
      window_latency = 0;
      tag_cursor = 0;
      link_deadline = 0;
      drive_valid = 1'b0;
      drive_iova = '0;
      drive_pasid = '0;
      drive_vmid = '0;
      drive_write = 1'b0;
      drive_tag = '0;
      drive_ready = 1'b0;
      held = 1'b0;
      held_addr = '0;
      held_tag = '0;
      held_fault = '0;
    endfunction

    function int free_tag();
      for (int step = 0; step < (1 << TAG_W); step++) begin
        int tag;
        tag = (tag_cursor + step) % (1 << TAG_W);
        if (!outstanding.exists(tag)) begin
          tag_cursor = tag + 1;
          return tag;
        end
      end
      return -1;
    endfunction

    function bit idle();
      return pending.size() == 0 && presented == null && outstanding.size() == 0;
    endfunction
  endclass

  cluster_state cluster [4];

  // The core takes its reset by its third edge, and the port half sees it within LINK_HANDSHAKE port cycles.
  function automatic int core_settle_in_port_cycles(int port);
    return (3 * core_half_ps + port_half_ps[port] - 1) / port_half_ps[port] + LINK_HANDSHAKE + 1;
  endfunction

  function automatic longint link_open_deadline(int port);
    longint later;
    later = port_released_at[port] > core_released_at ? port_released_at[port] : core_released_at;
    return later + LINK_OPEN_CYCLES * 2 * (longint'(port_half_ps[port]) + longint'(core_half_ps))
                 + 2 * 2 * longint'(port_half_ps[port]);
  endfunction

  // One port clock edge: handshakes, checks, then the values to drive for the next cycle.
  function automatic void cluster_edge(cluster_state c, logic own_reset_n, logic core_reset_n,
                                       logic ready, logic valid_out, logic [HPA_W-1:0] addr,
                                       logic [TAG_W-1:0] tag, logic [FAULT_W-1:0] fault);
    port_request request;
    string message;
    int next_tag;
    bit released;
    longint now;
    request = null;
    now = $time;
    c.cycle++;

    // A request held from the end of a reset must be taken once the link opens.
    released = own_reset_n && core_reset_n && (c.own_reset_cycles > 0 || c.core_reset_cycles > 0);
    c.own_reset_cycles = own_reset_n ? 0 : c.own_reset_cycles + 1;
    c.core_reset_cycles = core_reset_n ? 0 : c.core_reset_cycles + 1;
    if (released) begin
      c.link_deadline = (c.outstanding.size() == 0 && c.ready_percent >= 100) ? link_open_deadline(c.port) : 0;
    end else if (c.link_deadline > 0) begin
      if (c.own_reset_cycles > 0 || c.core_reset_cycles > 0 || !c.drive_valid || ready === 1'b1) begin
        c.link_deadline = 0;
      end else if (now > c.link_deadline) begin
        fail($sformatf("port %0d: a request offered since the end of a reset is not taken within %0d port and %0d core cycles",
                       c.port, LINK_OPEN_CYCLES, LINK_OPEN_CYCLES));
        c.link_deadline = 0;
      end
    end

    // NO TRANSFER DURING RESET
    if ((c.own_reset_cycles >= RESET_SETTLE || c.core_reset_cycles >= core_settle_in_port_cycles(c.port))
        && ready === 1'b1)
      fail($sformatf("port %0d takes requests while %s is in reset", c.port,
                     c.own_reset_cycles > 0 ? "the port" : "the core"));
    if (c.own_reset_cycles >= RESET_SETTLE && valid_out === 1'b1)
      fail($sformatf("port %0d offers a response during its own reset", c.port));

    // CLUSTER IN RESET
    if (!own_reset_n) begin
      if (c.own_reset_cycles == 1) begin
        foreach (c.outstanding[t]) c.outstanding[t].dropped = 1'b1;
        c.outstanding.delete();
        if (c.presented != null && !c.presented.tracked) c.presented = null;
      end
      c.drive_valid = 1'b0;
      c.drive_ready = 1'b0;
      c.held = 1'b0;
      return;
    end

    // REQUEST TAKEN
    if (c.drive_valid && ready === 1'b1) begin
      if (trace) note($sformatf("taken %s iova %h", c.presented.text(), c.drive_iova));
      c.presented.accepted = 1'b1;
      c.presented.accepted_at = now;
      c.outstanding[c.presented.tag] = c.presented;
      c.presented = null;
      c.accepted_count++;
    end

    // RESPONSE TAKEN
    if (valid_out === 1'b1 && c.drive_ready) begin
      if (!c.outstanding.exists(tag)) begin
        fail($sformatf("port %0d answers tag %0d, which is not outstanding (address %h fault %0d)",
                       c.port, tag, addr, fault));
      end else begin
        request = c.outstanding[tag];
        c.outstanding.delete(tag);
        request.done = 1'b1;
        request.addr = addr;
        request.fault = fault;
        request.answered_at = now;
        c.answered_count++;
        if (fault != FAULT_NONE && fault != FAULT_RESET) c.fault_count++;
        if (now - request.accepted_at <= 3 * 2 * port_half_ps[c.port]) c.quick_count++;
        message = model.check_answer(request.key, request.write, request.offset, request.accepted_at, now,
                                     addr, fault);
        if (trace) note($sformatf("answer %s: %h fault %0d", request.text(), addr, fault));
        if (message != "") fail($sformatf("%s accepted at %0d: %s", request.text(), request.accepted_at, message));
      end
      if (c.window_length > 0 && c.cycle >= c.window_start && c.cycle < c.window_start + c.window_length) begin
        c.window_count++;
        if (request != null && (now - request.accepted_at) / (2 * port_half_ps[c.port]) > c.window_latency)
          c.window_latency = (now - request.accepted_at) / (2 * port_half_ps[c.port]);
      end
    end

    // RESPONSE HELD UNTIL TAKEN
    if (c.held && (valid_out !== 1'b1 || addr !== c.held_addr || tag !== c.held_tag || fault !== c.held_fault))
      fail($sformatf("port %0d changes a response before it is taken", c.port));
    c.held = valid_out === 1'b1 && !c.drive_ready;
    c.held_addr = addr;
    c.held_tag = tag;
    c.held_fault = fault;

    // NEXT REQUEST
    if (c.presented == null) begin
      next_tag = c.free_tag();
      if (next_tag >= 0) begin
        if (c.pending.size() > 0) begin
          c.presented = c.pending.pop_front();
        end else if (c.traffic && c.pool.size() > 0 && chance(c.valid_percent)) begin
          page_key_t key;
          if (c.cyclic) begin
            key = c.pool[c.cursor % c.pool.size()];
            c.cursor = (c.cursor + 1) % c.pool.size();
          end else begin
            key = c.pool[$urandom_range(c.pool.size() - 1)];
          end
          c.presented = new(c.port, key, chance(c.write_percent), $urandom_range((1 << OFFSET_W) - 1));
        end
        if (c.presented != null) c.presented.tag = TAG_W'(next_tag);
      end
    end
    c.drive_valid = c.presented != null;
    if (c.presented != null) begin
      c.drive_iova  = {key_vpn(c.presented.key), c.presented.offset};
      c.drive_pasid = key_pasid(c.presented.key);
      c.drive_vmid  = key_vmid(c.presented.key);
      c.drive_write = c.presented.write;
      c.drive_tag   = c.presented.tag;
    end
    c.drive_ready = chance(c.ready_percent);
  endfunction

  for (genvar g = 0; g < 4; g++) begin : g_cluster
    logic               valid_q = 1'b0;
    logic [IOVA_W-1:0]  iova_q = '0;
    logic [PASID_W-1:0] pasid_q = '0;
    logic [VMID_W-1:0]  vmid_q = '0;
    logic               write_q = 1'b0;
    logic [TAG_W-1:0]   tag_q = '0;
    logic               ready_q = 1'b0;

    assign req_valid[g] = valid_q;
    assign req_iova[g]  = iova_q;
    assign req_pasid[g] = pasid_q;
    assign req_vmid[g]  = vmid_q;
    assign req_write[g] = write_q;
    assign req_tag[g]   = tag_q;
    assign rsp_ready[g] = ready_q;

    always @(posedge clk_port[g]) begin
      cluster_edge(cluster[g], port_rst_n[g], rst_core_n, req_ready[g], rsp_valid[g], rsp_addr[g],
                   rsp_tag[g], rsp_fault[g]);
      valid_q <= cluster[g].drive_valid;
      iova_q  <= cluster[g].drive_iova;
      pasid_q <= cluster[g].drive_pasid;
      vmid_q  <= cluster[g].drive_vmid;
      write_q <= cluster[g].drive_write;
      tag_q   <= cluster[g].drive_tag;
      ready_q <= cluster[g].drive_ready;
    end
  end

  // FABRIC COMPARE-AND-SWAP
  class cas_job;
    int               id;
    logic [HPA_W-1:0] address;
    logic [63:0]      compare;
    logic [63:0]      swap;
    logic [63:0]      result;
    int unsigned      due;
  endclass

  class cas_event;
    logic [HPA_W-1:0] address;
    bit               real_swap;
    longint           sent;
    int               id;
  endclass

  class cas_state;
    cas_job      jobs[$];
    cas_job      presenting;
    bit          busy [1 << CAS_ID_W];
    bit          known [1 << CAS_ID_W];
    logic [HPA_W-1:0] last_address [1 << CAS_ID_W];
    logic [63:0] last_data [1 << CAS_ID_W];
    int          latency_min;
    int          latency_max;
    int          ready_percent;
    int          inject_percent;
    bit          check_order;
    int          latency_for [logic [HPA_W-1:0]];
    int          inject_for [logic [HPA_W-1:0]];
    logic [63:0] remap_after_read [logic [HPA_W-1:0]];
    logic [63:0] flip_before_swap [logic [HPA_W-1:0]];   // leaf bits inverted once, just before the next swap
    cas_event    log[$];
    int unsigned cycle;
    int          reset_cycles;
    int          running_cycles;
    int          stray_responses;
    bit          stray;
    int unsigned request_count;
    int unsigned cancelled_miscompares;   // miscompares that an invalidation of their page may have cancelled
    bit          drive_ready;
    bit          drive_valid;
    logic [63:0] drive_data;
    logic [CAS_ID_W-1:0] drive_id;

    function new();
      clear();
    endfunction

    function void clear();
      jobs.delete();
      presenting = null;
      foreach (busy[i]) begin
        busy[i] = 1'b0;
        known[i] = 1'b0;
        last_address[i] = '0;
        last_data[i] = '0;
      end
      latency_min = 4;
      latency_max = 30;
      ready_percent = 100;
      inject_percent = 0;
      check_order = 1'b1;
      latency_for.delete();
      inject_for.delete();
      remap_after_read.delete();
      flip_before_swap.delete();
      log.delete();
      reset_cycles = 0;
      running_cycles = 0;
      stray_responses = 0;
      stray = 1'b0;
      request_count = 0;
      cancelled_miscompares = 0;
      drive_ready = 1'b0;
      drive_valid = 1'b0;
      drive_data = '0;
      drive_id = '0;
    endfunction

    function bit idle();
      return jobs.size() == 0 && presenting == null;
    endfunction

    function int count_to(logic [HPA_W-1:0] address, bit real_only);
      int total;
      total = 0;
      foreach (log[i]) if (log[i].address == address && (log[i].real_swap || !real_only)) total++;
      return total;
    endfunction
  endclass

  cas_state fabric = new;

  // The invalidation in progress, mirrored here for the fabric model
  bit                    inv_busy = 1'b0;
  logic [INV_KIND_W-1:0] inv_busy_kind = '0;
  logic [VMID_W-1:0]     inv_busy_vmid = '0;
  logic [PASID_W-1:0]    inv_busy_pasid = '0;
  logic [VPN_W-1:0]      inv_busy_vpn = '0;

  function automatic bit invalidation_covers(logic [HPA_W-1:0] address);
    if (!inv_busy) return 1'b0;
    foreach (model.page_keys[i]) begin
      if (model.page(model.page_keys[i]).uses_address(address)
          && inv_matches(inv_busy_kind, inv_busy_vmid, inv_busy_pasid, inv_busy_vpn, model.page_keys[i]))
        return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic void cas_edge(cas_state s, logic reset_n, logic request_valid, logic [HPA_W-1:0] address,
                                   logic [63:0] compare, logic [63:0] swap, logic [CAS_ID_W-1:0] id,
                                   logic response_ready);
    cas_job job;
    cas_event entry;
    string error;
    int pick;
    bit is_real;
    longint now;
    now = $time;
    s.cycle++;

    // FABRIC PORT RESET WITH THE CORE
    if (!reset_n) begin
      s.reset_cycles++;
      s.running_cycles = 0;
      if (s.reset_cycles >= RESET_SETTLE) begin
        if (request_valid === 1'b1) fail("compare-and-swap request while the core is in reset");
        if (response_ready === 1'b1) fail("compare-and-swap response input ready while the core is in reset");
      end
      s.jobs.delete();
      s.presenting = null;
      foreach (s.busy[i]) begin
        s.busy[i] = 1'b0;
        s.known[i] = 1'b0;
      end
      s.drive_ready = 1'b0;
      s.drive_valid = 1'b0;
      s.stray = 1'b0;
      return;
    end
    s.reset_cycles = 0;
    s.running_cycles++;
    if (s.running_cycles > RESET_LEAVE && response_ready !== 1'b1)
      fail("compare-and-swap response input not ready with the core out of reset");

    // REQUEST
    if (request_valid === 1'b1 && s.drive_ready) begin
      is_real = compare != swap;
      if (!is_real && compare != '0)
        fail($sformatf("descriptor read to %h compares and swaps %h, not 0", address, compare));
      if (s.busy[id]) fail($sformatf("compare-and-swap id %0d sent again before its response", id));
      if (address[2:0] != 3'b000) fail($sformatf("compare-and-swap address %h is not 8-byte aligned", address));
      if (is_real && !(s.known[id] && s.last_address[id] == address && s.last_data[id] == compare))
        fail($sformatf("compare-and-swap id %0d to %h compares %h, not the value last returned on that id",
                       id, address, compare));
      if (is_real && s.check_order) begin
        foreach (model.page_keys[i]) begin
          if (model.s1_address_of(model.page_keys[i]) == address
              && model.current(model.page_keys[i]).fault == FAULT_NONE
              && !model.current(model.page_keys[i]).s2_dirty)
            fail($sformatf("stage-1 update to %h sent while the stage-2 leaf of %s is clean", address,
                           key_text(model.page_keys[i])));
        end
      end
      job = new;
      job.id = id;
      job.address = address;
      job.compare = compare;
      job.swap = swap;
      job.due = s.cycle + (s.latency_for.exists(address) ? s.latency_for[address]
                                                         : between(s.latency_min, s.latency_max));
      s.busy[id] = 1'b1;
      s.jobs.push_back(job);
      s.request_count++;
      entry = new;
      entry.address = address;
      entry.real_swap = is_real;
      entry.sent = now;
      entry.id = id;
      s.log.push_back(entry);
    end

    // RESPONSE TAKEN
    if (s.drive_valid && response_ready === 1'b1) begin
      if (!s.stray) begin
        s.busy[s.presenting.id] = 1'b0;
        s.known[s.presenting.id] = 1'b1;
        s.last_address[s.presenting.id] = s.presenting.address;
        s.last_data[s.presenting.id] = s.presenting.result;
      end
      s.stray = 1'b0;
      s.presenting = null;
    end

    // NEXT RESPONSE: THE SWAP HAPPENS WHEN IT IS OFFERED
    if (s.presenting == null) begin
      pick = -1;
      foreach (s.jobs[i]) begin
        if (s.jobs[i].due <= s.cycle && (pick < 0 || s.jobs[i].due < s.jobs[pick].due)) pick = i;
      end
      if (pick >= 0) begin
        job = s.jobs[pick];
        s.jobs.delete(pick);
        is_real = job.compare != job.swap;
        if (is_real && ((s.inject_for.exists(job.address) && s.inject_for[job.address] > 0)
                        || chance(s.inject_percent))) begin
          if (s.inject_for.exists(job.address) && s.inject_for[job.address] > 0) s.inject_for[job.address]--;
          model.write_memory(job.address, model.read_memory(job.address) ^ SOFTWARE_TOGGLE, now);
        end
        if (is_real && s.flip_before_swap.exists(job.address)) begin
          model.write_memory(job.address, model.read_memory(job.address) ^ s.flip_before_swap[job.address], now);
          s.flip_before_swap.delete(job.address);
        end
        job.result = model.compare_and_swap(job.address, job.compare, job.swap, now, error);
        if (error != "") fail(error);
        if (is_real && job.result != job.compare && invalidation_covers(job.address)) s.cancelled_miscompares++;
        if (trace) note($sformatf("compare-and-swap id %0d to %h compare %h swap %h returns %h%s", job.id, job.address,
                                  job.compare, job.swap, job.result,
                                  is_real && job.result != job.compare ? " (miscompare)" : ""));
        if (!is_real && s.remap_after_read.exists(job.address)) begin
          model.write_memory(job.address, s.remap_after_read[job.address], now);
          s.remap_after_read.delete(job.address);
        end
        s.presenting = job;
      end else if (s.stray_responses > 0) begin
        // A response for an id with no compare-and-swap outstanding
        for (int i = 0; i < (1 << CAS_ID_W); i++) begin
          if (!s.busy[i] && s.presenting == null) begin
            job = new;
            job.id = i;
            job.result = {$urandom, $urandom};
            s.presenting = job;
            s.stray = 1'b1;
            s.stray_responses--;
          end
        end
      end
    end
    s.drive_valid = s.presenting != null;
    if (s.presenting != null) begin
      s.drive_data = s.presenting.result;
      s.drive_id = CAS_ID_W'(s.presenting.id);
    end
    s.drive_ready = chance(s.ready_percent);
  endfunction

  always @(posedge clk_core) begin
    cas_edge(fabric, rst_core_n, cas_req_valid, cas_req_addr, cas_req_compare, cas_req_swap, cas_req_id,
             cas_rsp_ready);
    cas_req_ready <= fabric.drive_ready;
    cas_rsp_valid <= fabric.drive_valid;
    cas_rsp_data  <= fabric.drive_data;
    cas_rsp_id    <= fabric.drive_id;
  end

  // WALKER
  class walk_job;
    int                   id;
    page_key_t            key;
    translation           version;
    int unsigned          due;
    longint               sent;
    bit                   stray;
    logic [FAULT_W-1:0]   code;        // what the answers must carry
    logic [FILL_W-1:0]    data;
  endclass

  class walker_state;
    walk_job     jobs[$];
    walk_job     presenting;
    bit          busy [1 << WALK_ID_W];
    int          latency_min;
    int          latency_max;
    int          abort_percent;
    int          ready_percent;
    int          latency_for [page_key_t];
    int          abort_for [page_key_t];
    logic [FAULT_W-1:0] bad_code_for [page_key_t];
    int          stray_fills;
    int          walks_of [page_key_t];
    int          fills_of [page_key_t];
    longint      filled_at [page_key_t];
    int          id_of [page_key_t];      // id of the last walk of each page
    bit          request_held;
    logic [VPN_W-1:0]     held_vpn;
    logic [PASID_W-1:0]   held_pasid;
    logic [VMID_W-1:0]    held_vmid;
    logic [WALK_ID_W-1:0] held_id;
    int unsigned cycle;
    int          reset_cycles;
    int unsigned walk_count;
    bit          drive_ready;
    bit          drive_valid;
    logic [WALK_ID_W-1:0] drive_id;
    logic [FILL_W-1:0] drive_data;

    function new();
      clear();
    endfunction

    function void clear();
      jobs.delete();
      presenting = null;
      foreach (busy[i]) busy[i] = 1'b0;
      latency_min = 4;
      latency_max = 40;
      abort_percent = 0;
      ready_percent = 100;
      latency_for.delete();
      abort_for.delete();
      bad_code_for.delete();
      stray_fills = 0;
      walks_of.delete();
      fills_of.delete();
      filled_at.delete();
      id_of.delete();
      request_held = 1'b0;
      held_vpn = '0;
      held_pasid = '0;
      held_vmid = '0;
      held_id = '0;
      reset_cycles = 0;
      walk_count = 0;
      drive_ready = 1'b0;
      drive_valid = 1'b0;
      drive_id = '0;
      drive_data = '0;
    endfunction

    function bit idle();
      return jobs.size() == 0 && presenting == null;
    endfunction

    function int walks(page_key_t key);
      return walks_of.exists(key) ? walks_of[key] : 0;
    endfunction

    function int fills(page_key_t key);
      return fills_of.exists(key) ? fills_of[key] : 0;
    endfunction
  endclass

  walker_state walker = new;

  function automatic logic [FILL_W-1:0] noise_word();
    logic [FILL_W-1:0] word;
    for (int i = 0; i < FILL_W / 32; i++) word[i*32 +: 32] = $urandom;
    return word;
  endfunction

  function automatic void walker_edge(walker_state w, logic reset_n, logic request_valid,
                                      logic [VPN_W-1:0] vpn, logic [PASID_W-1:0] pasid,
                                      logic [VMID_W-1:0] vmid, logic [WALK_ID_W-1:0] id, logic fill_ready);
    walk_job job;
    page_key_t key;
    int pick;
    longint now;
    now = $time;
    w.cycle++;

    // WALKER RESET WITH THE CORE
    if (!reset_n) begin
      w.reset_cycles++;
      if (w.reset_cycles >= RESET_SETTLE) begin
        if (request_valid === 1'b1) fail("walk request while the core is in reset");
        if (fill_ready === 1'b1) fail("walk fill input ready while the core is in reset");
      end
      w.jobs.delete();
      w.presenting = null;
      foreach (w.busy[i]) w.busy[i] = 1'b0;
      w.request_held = 1'b0;
      w.drive_ready = 1'b0;
      w.drive_valid = 1'b0;
      return;
    end
    w.reset_cycles = 0;

    // REQUEST HELD UNTIL TAKEN
    if (w.request_held && (request_valid !== 1'b1 || vpn !== w.held_vpn || pasid !== w.held_pasid
                           || vmid !== w.held_vmid || id !== w.held_id))
      fail($sformatf("walk request id %0d %s changed or withdrawn before it was taken", w.held_id,
                     key_text(make_key(w.held_vmid, w.held_pasid, w.held_vpn))));
    w.request_held = request_valid === 1'b1 && !w.drive_ready;
    w.held_vpn = vpn;
    w.held_pasid = pasid;
    w.held_vmid = vmid;
    w.held_id = id;

    // WALK REQUEST
    if (request_valid === 1'b1 && w.drive_ready) begin
      key = make_key(vmid, pasid, vpn);
      job = new;
      job.id = id;
      job.key = key;
      job.sent = now;
      job.stray = 1'b0;
      if (w.busy[id]) fail($sformatf("walk id %0d sent again before its fill", id));
      if (!model.has_page(key)) begin
        fail($sformatf("walk for %s, which no request named", key_text(key)));
        job.version = new;
        job.version.fault = FAULT_STAGE1;
      end else begin
        job.version = model.current(key);
        foreach (w.jobs[i]) begin
          if (w.jobs[i].key == key && !w.jobs[i].stray && !model.invalidated_since(key, w.jobs[i].sent))
            fail($sformatf("second walk for %s while walk id %0d is outstanding", key_text(key), w.jobs[i].id));
        end
        if (w.presenting != null && w.presenting.key == key && !w.presenting.stray
            && !model.invalidated_since(key, w.presenting.sent))
          fail($sformatf("second walk for %s while walk id %0d is outstanding", key_text(key), w.presenting.id));
        foreach (fabric.jobs[i]) begin
          if (model.page(key).uses_address(fabric.jobs[i].address))
            fail($sformatf("walk for %s while a compare-and-swap of its dirty update is outstanding", key_text(key)));
        end
        if (fabric.presenting != null && model.page(key).uses_address(fabric.presenting.address))
          fail($sformatf("walk for %s while a compare-and-swap of its dirty update is outstanding", key_text(key)));
      end
      job.due = w.cycle + (w.latency_for.exists(key) ? w.latency_for[key] : between(w.latency_min, w.latency_max));
      job.code = job.version.fault;
      if (w.abort_for.exists(key) && w.abort_for[key] > 0) begin
        w.abort_for[key]--;
        job.code = FAULT_ABORT;
      end else if (chance(w.abort_percent)) begin
        job.code = FAULT_ABORT;
      end
      job.data = job.version.fill_word(job.code, noise_word());
      if (w.bad_code_for.exists(key)) begin
        job.data[FILL_FAULT_LSB +: FAULT_W] = w.bad_code_for[key];
        job.code = FAULT_ABORT;
        w.bad_code_for.delete(key);
      end
      if (trace) note($sformatf("walk id %0d %s", id, key_text(key)));
      w.busy[id] = 1'b1;
      w.jobs.push_back(job);
      w.walk_count++;
      w.walks_of[key] = w.walks(key) + 1;
      w.id_of[key] = id;
    end

    // FILL TAKEN
    if (w.drive_valid && fill_ready === 1'b1) begin
      if (trace) note($sformatf("fill id %0d %s code %0d ppn %h data %h", w.presenting.id, key_text(w.presenting.key),
                                w.presenting.code, w.presenting.version.ppn, w.presenting.data));
      if (!w.presenting.stray) begin
        model.record_fill(w.presenting.key, w.presenting.version, w.presenting.code, now);
        w.filled_at[w.presenting.key] = now;
        w.fills_of[w.presenting.key] = w.fills(w.presenting.key) + 1;
        w.busy[w.presenting.id] = 1'b0;
      end
      w.presenting = null;
    end

    // NEXT FILL, EARLIEST DUE FIRST
    if (w.presenting == null) begin
      pick = -1;
      foreach (w.jobs[i]) begin
        if (w.jobs[i].due <= w.cycle && (pick < 0 || w.jobs[i].due < w.jobs[pick].due)) pick = i;
      end
      if (pick >= 0) begin
        w.presenting = w.jobs[pick];
        w.jobs.delete(pick);
      end else if (w.stray_fills > 0) begin
        // A fill for an id with no walk outstanding, carrying a page that no request has
        for (int i = 0; i < (1 << WALK_ID_W); i++) begin
          if (!w.busy[i] && w.presenting == null) begin
            job = new;
            job.id = i;
            job.stray = 1'b1;
            job.version = new;
            job.version.ppn = $urandom;
            job.version.read = 1'b1;
            job.version.write = 1'b1;
            job.version.s1_dirty = 1'b1;
            job.version.s2_dirty = 1'b1;
            job.data = job.version.fill_word(FAULT_NONE, noise_word());
            w.presenting = job;
            w.stray_fills--;
          end
        end
      end
    end
    w.drive_valid = w.presenting != null;
    if (w.presenting != null) begin
      w.drive_id = WALK_ID_W'(w.presenting.id);
      w.drive_data = w.presenting.data;
    end
    w.drive_ready = chance(w.ready_percent);
  endfunction

  always @(posedge clk_core) begin
    walker_edge(walker, rst_core_n, walk_req_valid, walk_req_vpn, walk_req_pasid, walk_req_vmid, walk_req_id,
                walk_fill_ready);
    walk_req_ready  <= walker.drive_ready;
    walk_fill_valid <= walker.drive_valid;
    walk_fill_id    <= walker.drive_id;
    walk_fill_data  <= walker.drive_data;
  end

  // INVALIDATION SOURCE
  class inv_command;
    logic [INV_KIND_W-1:0] kind;
    logic [VMID_W-1:0]     vmid;
    logic [PASID_W-1:0]    pasid;
    logic [VPN_W-1:0]      vpn;
    bit                    accepted;
    bit                    done;
    bit                    dropped;
    longint                accepted_at;
    longint                done_at;
    int unsigned           accepted_cycle;
    int unsigned           done_cycle;

    function string text();
      string names [4] = '{"all", "vmid", "pasid", "page"};
      return $sformatf("invalidation by %s (vmid %h pasid %h vpn %h)", names[kind], vmid, pasid, vpn);
    endfunction
  endclass

  class inv_state;
    inv_command  queue[$];
    inv_command  active;
    bit          waiting;
    bit          offered;
    int          done_ready_percent;
    int          limit_cycles;
    int unsigned cycle;
    int          reset_cycles;
    int          running_cycles;
    int unsigned done_count;
    bit          done_held;
    bit          done_seen;
    bit          unbounded;       // a cluster held its responses, so the bound does not apply
    bit          drive_valid;
    logic [INV_KIND_W-1:0] drive_kind;
    logic [VMID_W-1:0]     drive_vmid;
    logic [PASID_W-1:0]    drive_pasid;
    logic [VPN_W-1:0]      drive_vpn;
    bit          drive_done_ready;

    function new();
      clear();
    endfunction

    function void clear();
      queue.delete();
      active = null;
      waiting = 1'b0;
      done_ready_percent = 100;
      limit_cycles = 0;
      reset_cycles = 0;
      running_cycles = 0;
      done_count = 0;
      done_held = 1'b0;
      done_seen = 1'b0;
      drive_valid = 1'b0;
      drive_kind = '0;
      drive_vmid = '0;
      drive_pasid = '0;
      drive_vpn = '0;
      drive_done_ready = 1'b0;
    endfunction

    function bit idle();
      return queue.size() == 0 && active == null;
    endfunction
  endclass

  inv_state invalidator = new;

  // The bound of the interface, plus the longest compare-and-swap that may be in flight
  function automatic int inv_limit_cycles();
    int slowest;
    int longest;
    slowest = 0;
    for (int p = 0; p < 4; p++) if (port_rst_n[p] && 2 * port_half_ps[p] > slowest) slowest = 2 * port_half_ps[p];
    longest = fabric.latency_max;
    foreach (fabric.latency_for[a]) if (fabric.latency_for[a] > longest) longest = fabric.latency_for[a];
    return INV_BASE_CYCLES + (16 * slowest + 2 * core_half_ps - 1) / (2 * core_half_ps) + longest + 2;
  endfunction

  function automatic void inv_edge(inv_state s, logic reset_n, logic request_ready, logic done_valid);
    longint now;
    now = $time;
    s.cycle++;

    // SOURCE RESET WITH THE CORE
    if (!reset_n) begin
      s.reset_cycles++;
      s.running_cycles = 0;
      if (s.reset_cycles >= RESET_SETTLE) begin
        if (request_ready === 1'b1) fail("invalidation input ready while the core is in reset");
        if (done_valid === 1'b1) fail("invalidation completion while the core is in reset");
      end
      if (s.active != null) s.active.dropped = 1'b1;
      s.active = null;
      s.waiting = 1'b0;
      inv_busy = 1'b0;
      s.done_held = 1'b0;
      s.drive_valid = 1'b0;
      s.drive_done_ready = 1'b0;
      return;
    end
    s.reset_cycles = 0;
    s.running_cycles++;
    if (s.running_cycles > RESET_LEAVE && s.running_cycles <= SWEEP_CYCLES && request_ready === 1'b1)
      fail("invalidation input ready during the tag sweep after a core reset");

    // ACCEPTANCE, ONE AT A TIME
    if (s.drive_valid && request_ready === 1'b1) begin
      s.active.accepted = 1'b1;
      s.active.accepted_at = now;
      s.active.accepted_cycle = s.cycle;
      s.waiting = 1'b1;
      s.done_seen = 1'b0;
      s.unbounded = 1'b0;
      inv_busy = 1'b1;
      inv_busy_kind = s.active.kind;
      inv_busy_vmid = s.active.vmid;
      inv_busy_pasid = s.active.pasid;
      inv_busy_vpn = s.active.vpn;
      s.limit_cycles = inv_limit_cycles();
      s.drive_valid = 1'b0;
      model.invalidation_taken(s.active.kind, s.active.vmid, s.active.pasid, s.active.vpn, now);
    end else if (s.waiting && request_ready === 1'b1) begin
      fail("invalidation input ready before the previous completion was taken");
    end

    // COMPLETION
    if (s.done_held && done_valid !== 1'b1) fail("invalidation completion withdrawn before it was taken");
    if (done_valid === 1'b1 && s.drive_done_ready) begin
      if (!s.waiting) begin
        fail("invalidation completion with none in progress");
      end else begin
        model.invalidate(s.active.kind, s.active.vmid, s.active.pasid, s.active.vpn, s.active.accepted_at, now);
        if (trace) note($sformatf("%s taken at %0d done", s.active.text(), s.active.accepted_at));
        s.active.done = 1'b1;
        s.active.done_at = now;
        s.active.done_cycle = s.cycle;
        s.active = null;
        s.waiting = 1'b0;
        inv_busy = 1'b0;
        s.done_count++;
      end
    end
    s.done_held = done_valid === 1'b1 && !s.drive_done_ready;
    if (s.waiting && done_valid === 1'b1) s.done_seen = 1'b1;
    for (int p = 0; p < 4; p++) if (s.waiting && port_rst_n[p] && !cluster[p].drive_ready) s.unbounded = 1'b1;
    if (s.waiting && !s.done_seen && !s.unbounded && s.cycle - s.active.accepted_cycle == s.limit_cycles)
      fail($sformatf("%s not complete after %0d core cycles", s.active.text(), s.limit_cycles));

    // NEXT COMMAND
    if (s.active == null && s.queue.size() > 0) begin
      s.active = s.queue.pop_front();
      s.drive_valid = 1'b1;
      s.drive_kind = s.active.kind;
      s.drive_vmid = s.active.vmid;
      s.drive_pasid = s.active.pasid;
      s.drive_vpn = s.active.vpn;
    end
    s.drive_done_ready = chance(s.done_ready_percent);
  endfunction

  always @(posedge clk_core) begin
    inv_edge(invalidator, rst_core_n, inv_req_ready, inv_done_valid);
    inv_req_valid  <= invalidator.drive_valid;
    inv_req_kind   <= invalidator.drive_kind;
    inv_req_vmid   <= invalidator.drive_vmid;
    inv_req_pasid  <= invalidator.drive_pasid;
    inv_req_vpn    <= invalidator.drive_vpn;
    inv_done_ready <= invalidator.drive_done_ready;
  end

  // APB MASTER
  class apb_op;
    bit                    write;
    logic [APB_ADDR_W-1:0] addr;
    logic [APB_DATA_W-1:0] wdata;
    logic [APB_DATA_W-1:0] rdata;
    bit                    slverr;
    bit                    done;
    bit                    aborted;
    bit                    background;
    longint                started;
    longint                finished;
  endclass

  class apb_state;
    apb_op       queue[$];
    apb_op       current;
    int          phase;
    int          waited;
    bit          poll;
    int          reset_cycles;
    int unsigned background_checked;
    bit          drive_psel;
    bit          drive_penable;
    bit          drive_pwrite;
    logic [APB_ADDR_W-1:0] drive_paddr;
    logic [APB_DATA_W-1:0] drive_pwdata;

    function new();
      clear();
    endfunction

    function void clear();
      queue.delete();
      current = null;
      phase = 0;
      waited = 0;
      poll = 1'b0;
      reset_cycles = 0;
      drive_psel = 1'b0;
      drive_penable = 1'b0;
      drive_pwrite = 1'b0;
      drive_paddr = '0;
      drive_pwdata = '0;
    endfunction
  endclass

  apb_state apb = new;

  function automatic bit apb_mapped(logic [APB_ADDR_W-1:0] addr);
    return addr[APB_ADDR_W-1:2] <= REG_CYCLES[APB_ADDR_W-1:2];
  endfunction

  // Rules that hold for every access, whoever asked for it
  function automatic void apb_check(apb_op op);
    longint apb_period;
    apb_period = 2 * apb_half_ps;
    if (!apb_mapped(op.addr)) begin
      if (!op.slverr) fail($sformatf("APB access to unmapped %h gives no error", op.addr));
      if (!op.write && op.rdata != '0) fail($sformatf("APB read of unmapped %h returns %h", op.addr, op.rdata));
      return;
    end
    if (core_reset_since != NEVER && core_reset_since + APB_RESET_SETTLE * apb_period <= op.started
        && rst_core_n == 1'b0) begin
      if (!op.slverr || op.rdata != '0)
        fail($sformatf("APB access to %h during a core reset gives error %0d data %h, not error 1 data 0",
                       op.addr, op.slverr, op.rdata));
      return;
    end
    // The APB side learns that the core left reset through its own link handshake.
    if (core_reset_since == NEVER
        && core_released_at + LINK_OPEN_CYCLES * (apb_period + 2 * core_half_ps) <= op.started) begin
      if (op.slverr)
        fail($sformatf("APB access to %h started %0d ns after the APB reset and %0d ns after the core reset gives an error",
                       op.addr, (op.started - apb_released_at) / 1000, (op.started - core_released_at) / 1000));
      if (!op.write && op.addr == REG_ID && op.rdata != ID_VALUE)
        fail($sformatf("ID reads %h", op.rdata));
    end
  endfunction

  function automatic void apb_edge(apb_state s, logic reset_n, logic ready, logic [APB_DATA_W-1:0] rdata,
                                   logic slverr);
    apb_op op;
    logic [APB_ADDR_W-1:0] polled [8] = '{REG_ID, REG_STATUS, REG_RETRY_LIMIT, REG_FAULT_COUNT, REG_HITS,
                                          REG_CYCLES, REG_LOOKUPS0, REG_WALKS};
    if (!reset_n) begin
      s.reset_cycles++;
      if (s.reset_cycles >= RESET_SETTLE && (ready === 1'b1 || slverr === 1'b1))
        fail("APB ready or error high during an APB reset");
      if (s.current != null) begin
        s.current.aborted = 1'b1;
        s.current.done = 1'b1;
      end
      s.current = null;
      s.phase = 0;
      s.drive_psel = 1'b0;
      s.drive_penable = 1'b0;
      return;
    end
    s.reset_cycles = 0;
    case (s.phase)
      0: begin
        if (s.queue.size() == 0 && s.poll && chance(50)) begin
          op = new;
          op.write = 1'b0;
          op.addr = polled[$urandom_range(7)];
          op.background = 1'b1;
          s.queue.push_back(op);
        end
        if (s.queue.size() > 0) begin
          s.current = s.queue.pop_front();
          s.current.started = $time;
          s.drive_psel = 1'b1;
          s.drive_penable = 1'b0;
          s.drive_pwrite = s.current.write;
          s.drive_paddr = s.current.addr;
          s.drive_pwdata = s.current.wdata;
          s.waited = 0;
          s.phase = 1;
        end
      end
      1: begin
        s.drive_penable = 1'b1;
        s.phase = 2;
      end
      default: begin
        if (ready === 1'b1) begin
          s.current.rdata = rdata;
          s.current.slverr = slverr;
          s.current.finished = $time;
          s.current.done = 1'b1;
          apb_check(s.current);
          if (s.current.background) s.background_checked++;
          s.current = null;
          s.drive_psel = 1'b0;
          s.drive_penable = 1'b0;
          s.phase = 0;
        end else begin
          s.waited++;
          if (s.waited == APB_WAIT_LIMIT) fail($sformatf("APB access to %h hangs", s.current.addr));
        end
      end
    endcase
  endfunction

  always @(posedge clk_apb) begin
    apb_edge(apb, apb_presetn, apb_pready, apb_prdata, apb_pslverr);
    apb_psel    <= apb.drive_psel;
    apb_penable <= apb.drive_penable;
    apb_pwrite  <= apb.drive_pwrite;
    apb_paddr   <= apb.drive_paddr;
    apb_pwdata  <= apb.drive_pwdata;
  end

  // READ-DATA NETWORK
  int          rdn_valid_percent = 50;
  int          rdn_reset_cycles = 0;
  int          rdn_running_cycles = 0;
  int unsigned rdn_checked = 0;
  bit          rdn_pattern = 1'b0;
  int unsigned rdn_serial = 0;

  always @(posedge clk_core) begin
    string message;
    logic [RDN_DATA_W-1:0] data;
    if (!rst_core_n) begin
      rdn_reset_cycles = rdn_reset_cycles + 1;
      rdn_running_cycles = 0;
    end else begin
      rdn_reset_cycles = 0;
      rdn_running_cycles = rdn_running_cycles + 1;
    end
    if (rdn_reset_cycles >= RESET_SETTLE && rdn_out_valid === 1'b1)
      fail("read-data network output valid while the core is in reset");

    // Beats around a core reset edge may reach the data registers without valid showing.
    if (rdn_reset_cycles == 1) passthru.uncertain_pipe();
    if ((rdn_reset_cycles >= 1 && rdn_reset_cycles <= RESET_SETTLE)
        || (rdn_running_cycles >= 1 && rdn_running_cycles <= PASSTHRU_CYCLES + 3))
      passthru.uncertain(rdn_in_valid, rdn_in_data);

    // DATA HELD THROUGH A CORE RESET
    if (rdn_reset_cycles > RESET_SETTLE) begin
      message = passthru.check_hold(rdn_out_data);
      if (message != "") fail({"read-data network during a core reset: ", message});
      if (rdn_out_tag !== '0) fail($sformatf("read-data network tag %h during a core reset, not 0", rdn_out_tag));
    end

    if (rdn_running_cycles > PASSTHRU_CYCLES + 3) begin
      message = passthru.check(rdn_out_valid, rdn_out_data, rdn_out_tag);
      if (message != "") fail({"read-data network: ", message});
      if (rdn_out_valid === 1'b1) rdn_checked = rdn_checked + 1;
    end
    passthru.push(rdn_in_valid, rdn_in_data, rdn_in_tag);
    rdn_serial = rdn_serial + 1;
    if (rdn_pattern) begin
      data = '0;
      data[rdn_serial % RDN_DATA_W] = 1'b1;
      rdn_in_valid <= rdn_serial % 5 != 0;
      rdn_in_data  <= (rdn_serial % 7 == 3) ? ~data : data;
      rdn_in_tag   <= RDN_TAG_W'(rdn_serial);
    end else begin
      for (int i = 0; i < RDN_DATA_W / 32; i++) data[i*32 +: 32] = $urandom;
      rdn_in_valid <= chance(rdn_valid_percent);
      rdn_in_data  <= data;
      rdn_in_tag   <= $urandom_range((1 << RDN_TAG_W) - 1);
    end
  end

  // ERROR LIMIT AND WATCHDOG
  longint watchdog_ps = 0;

  task automatic finish_run();
    if (error_count > ERROR_LIMIT) $display("%0d errors in all, the first %0d shown", error_count, ERROR_LIMIT);
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  always @(posedge clk_core) begin
    if (error_count > ERROR_LIMIT) finish_run();
    if (watchdog_ps > 0 && $time > watchdog_ps) begin
      fail("watchdog: the run took longer than its limit");
      finish_run();
    end
  end

  // RESETS
  task automatic set_core_reset(logic value);
    if (!value) begin
      rst_core_n = 1'b0;
      core_reset_since = $time;
      model.core_reset_begin($time);
    end else begin
      rst_core_n = 1'b1;
      core_reset_since = NEVER;
      core_released_at = $time;
      model.core_reset_end($time);
      model.set_retry_limit(DEFAULT_RETRY_LIMIT, $time);
    end
  endtask

  // A pulse of exactly cycles periods of the domain clock, at a random phase
  task automatic pulse_core_reset(int cycles);
    int phase;
    phase = between(1, 2 * core_half_ps - 1);
    @(posedge clk_core);
    #(phase);
    set_core_reset(1'b0);
    repeat (cycles) @(posedge clk_core);
    #(phase);
    set_core_reset(1'b1);
  endtask

  task automatic set_port_reset(int port, logic value);
    port_rst_n[port] = value;
    if (value) port_released_at[port] = $time;
  endtask

  task automatic wait_port_edges(int port, int edges);
    repeat (edges) @(posedge clk_port[port]);
  endtask

  task automatic pulse_port_reset(int port, int cycles);
    int phase;
    phase = between(1, 2 * port_half_ps[port] - 1);
    @(posedge clk_port[port]);
    #(phase);
    set_port_reset(port, 1'b0);
    wait_port_edges(port, cycles);
    #(phase);
    set_port_reset(port, 1'b1);
  endtask

  task automatic pulse_apb_reset(int cycles);
    int phase;
    phase = between(1, 2 * apb_half_ps - 1);
    @(posedge clk_apb);
    #(phase);
    apb_presetn = 1'b0;
    repeat (cycles) @(posedge clk_apb);
    #(phase);
    apb_presetn = 1'b1;
    apb_released_at = $time;
  endtask

  task automatic set_port_periods(int p0, int p1, int p2, int p3);
    port_half_ps[0] = p0 / 2;
    port_half_ps[1] = p1 / 2;
    port_half_ps[2] = p2 / 2;
    port_half_ps[3] = p3 / 2;
  endtask

  // Each port's rising edges move to the given time within its period, through one longer low phase.
  task automatic set_port_phases(int p0, int p1, int p2, int p3);
    int phase [4];
    longint period;
    longint shift;
    phase = '{p0, p1, p2, p3};
    for (int p = 0; p < 4; p++) begin
      period = 2 * port_half_ps[p];
      @(posedge clk_port[p]);
      shift = ((longint'(phase[p]) - longint'($time) % period) % period + period) % period;
      if (shift != 0) begin
        port_half_ps[p] += int'(shift);
        @(negedge clk_port[p]);
        port_half_ps[p] -= int'(shift);
      end
    end
    for (int p = 0; p < 4; p++) begin
      @(posedge clk_port[p]);
      if ($time % (2 * port_half_ps[p]) != phase[p])
        fail($sformatf("port %0d clock rises at %0d ps within its period, not at %0d", p,
                       $time % (2 * port_half_ps[p]), phase[p]));
    end
  endtask

  // APB ACCESS
  function automatic apb_op apb_start(bit write, logic [APB_ADDR_W-1:0] addr, logic [APB_DATA_W-1:0] data);
    apb_op op;
    op = new;
    op.write = write;
    op.addr = addr;
    op.wdata = data;
    op.background = 1'b0;
    apb.queue.push_back(op);
    return op;
  endfunction

  task automatic apb_finish(apb_op op);
    int edges;
    edges = 0;
    while (!op.done && edges < 4 * APB_WAIT_LIMIT) begin
      @(posedge clk_apb);
      edges++;
    end
    if (!op.done) fail($sformatf("APB access to %h never started or finished", op.addr));
  endtask

  task automatic apb_read(logic [APB_ADDR_W-1:0] addr, output logic [APB_DATA_W-1:0] data, output bit error);
    apb_op op;
    op = apb_start(1'b0, addr, '0);
    apb_finish(op);
    data = op.rdata;
    error = op.slverr;
  endtask

  task automatic apb_write(logic [APB_ADDR_W-1:0] addr, logic [APB_DATA_W-1:0] data);
    apb_op op;
    op = apb_start(1'b1, addr, data);
    apb_finish(op);
    if (op.slverr) fail($sformatf("APB write to %h gives an error", addr));
  endtask

  task automatic apb_expect(logic [APB_ADDR_W-1:0] addr, logic [APB_DATA_W-1:0] mask,
                            logic [APB_DATA_W-1:0] value, string what);
    logic [APB_DATA_W-1:0] data;
    bit error;
    apb_read(addr, data, error);
    if (error) fail($sformatf("%s: APB read of %h gives an error", what, addr));
    else if ((data & mask) != (value & mask))
      fail($sformatf("%s: register %h reads %h, expected %h under mask %h", what, addr, data, value, mask));
  endtask

  task automatic apb_value(logic [APB_ADDR_W-1:0] addr, output logic [APB_DATA_W-1:0] data);
    bit error;
    apb_read(addr, data, error);
    if (error) fail($sformatf("APB read of %h gives an error", addr));
  endtask

  task automatic set_retry_limit(int limit);
    model.set_retry_limit(limit, $time);
    apb_write(REG_RETRY_LIMIT, 32'(limit));
    model.set_retry_limit(limit, $time);
  endtask

  // TRAFFIC
  function automatic port_request send(int port, page_key_t key, bit write);
    port_request request;
    request = new(port, key, write, $urandom_range((1 << OFFSET_W) - 1));
    request.tracked = 1'b1;
    cluster[port].pending.push_back(request);
    return request;
  endfunction

  task automatic await(port_request request, int timeout_ns = 20000);
    longint limit;
    limit = $time + longint'(timeout_ns) * 1000;
    while (!request.done && !request.dropped && $time < limit) @(posedge clk_core);
    if (!request.done && !request.dropped) fail($sformatf("%s not answered in %0d ns", request.text(), timeout_ns));
  endtask

  task automatic expect_fault(port_request request, logic [FAULT_W-1:0] fault, int timeout_ns = 20000);
    await(request, timeout_ns);
    if (request.done && request.fault != fault)
      fail($sformatf("%s answered with fault %0d, expected %0d", request.text(), request.fault, fault));
  endtask

  task automatic expect_ppn(port_request request, page_key_t key, int timeout_ns = 20000);
    await(request, timeout_ns);
    if (request.done && (request.fault != FAULT_NONE
                         || request.addr[HPA_W-1:OFFSET_W] != model.current(key).ppn))
      fail($sformatf("%s answered %h fault %0d, expected the current page %h", request.text(), request.addr,
                     request.fault, model.current(key).ppn));
  endtask

  task automatic start_traffic(int port, page_key_t pool[$], int write_percent, bit cyclic = 1'b0);
    cluster[port].pool = pool;
    cluster[port].write_percent = write_percent;
    cluster[port].cyclic = cyclic;
    cluster[port].cursor = 0;
    cluster[port].traffic = 1'b1;
  endtask

  task automatic stop_traffic();
    for (int p = 0; p < 4; p++) cluster[p].traffic = 1'b0;
  endtask

  task automatic wait_ns(int ns);
    #(longint'(ns) * 1000);
  endtask

  function automatic inv_command invalidate(logic [INV_KIND_W-1:0] kind, page_key_t key);
    inv_command command;
    command = new;
    command.kind = kind;
    command.vmid = key_vmid(key);
    command.pasid = key_pasid(key);
    command.vpn = key_vpn(key);
    invalidator.queue.push_back(command);
    return command;
  endfunction

  task automatic await_invalidation(inv_command command, int timeout_ns = 20000);
    longint limit;
    limit = $time + longint'(timeout_ns) * 1000;
    while (!command.done && !command.dropped && $time < limit) @(posedge clk_core);
    if (!command.done && !command.dropped) fail($sformatf("%s not complete in %0d ns", command.text(), timeout_ns));
  endtask

  function automatic bit bench_quiet();
    for (int p = 0; p < 4; p++) if (!cluster[p].idle()) return 1'b0;
    return walker.idle() && fabric.idle() && invalidator.idle();
  endfunction

  task automatic drain(int timeout_ns = 20000);
    longint limit;
    stop_traffic();
    limit = $time + longint'(timeout_ns) * 1000;
    while (!bench_quiet() && $time < limit) @(posedge clk_core);
    if (!bench_quiet()) begin
      fail($sformatf("traffic does not drain in %0d ns", timeout_ns));
      for (int p = 0; p < 4; p++) begin
        foreach (cluster[p].outstanding[t])
          note($sformatf("  still outstanding: %s accepted at %0d", cluster[p].outstanding[t].text(),
                         cluster[p].outstanding[t].accepted_at));
        if (cluster[p].presented != null) note($sformatf("  still offered: %s", cluster[p].presented.text()));
      end
      note($sformatf("  walks waiting %0d, compare-and-swaps waiting %0d, invalidation busy %0d",
                     walker.jobs.size(), fabric.jobs.size(), !invalidator.idle()));
    end
  endtask

  // PAGES
  function automatic logic [VPN_W-1:0] bank_vpn(int bank, int set, int tag);
    return {27'(tag), 8'(set), 1'(bank)};
  endfunction

  function automatic page_key_t add_page(int vmid, int pasid, logic [VPN_W-1:0] vpn, logic [63:0] s1_bits,
                                         logic [63:0] s2_bits);
    return model.add_page(VMID_W'(vmid), PASID_W'(pasid), vpn, s1_bits, s2_bits, $time);
  endfunction

  // A new host page behind the existing stage-2 leaf
  function automatic void remap_stage2(page_key_t key);
    logic [HPA_W-1:0] address;
    logic [63:0] value;
    address = model.s2_address_of(key);
    value = model.read_memory(address);
    value = (value & ~LEAF_OA_MASK) | (64'(model.fresh_ppn()) << 12);
    fabric.check_order = 1'b0;
    model.write_memory(address, value, $time);
  endfunction

  // A new intermediate page, so a new stage-2 leaf, with the given stage-2 bits
  function automatic void remap_stage1(page_key_t key, logic [63:0] s2_bits);
    logic [HPA_W-1:0] address;
    logic [63:0] value;
    logic [PPN_W-1:0] ipa;
    ipa = model.add_stage2(key_vmid(key), s2_bits, model.fresh_ppn());
    address = model.s1_address_of(key);
    value = model.read_memory(address);
    value = (value & ~LEAF_OA_MASK) | (64'(ipa) << 12);
    fabric.check_order = 1'b0;
    model.write_memory(address, value, $time);
  endfunction

  // Once software changes a leaf, a pending update may rightly find its stage-2 leaf clean again.
  function automatic void change_leaf(logic [HPA_W-1:0] address, logic [63:0] set_bits, logic [63:0] clear_bits);
    fabric.check_order = 1'b0;
    model.write_memory(address, (model.read_memory(address) | set_bits) & ~clear_bits, $time);
  endfunction

  function automatic void clean_page(page_key_t key);
    change_leaf(model.s1_address_of(key), '0, LEAF_ACCESSED | LEAF_DIRTY);
    change_leaf(model.s2_address_of(key), '0, LEAF_ACCESSED | LEAF_DIRTY);
  endfunction

  // A random change of one page that software could make
  function automatic void random_remap(page_key_t key);
    case ($urandom_range(5))
      0: remap_stage2(key);
      1: remap_stage1(key, LEAF_WRITTEN);
      2: change_leaf(model.s1_address_of(key), '0, LEAF_WRITE);
      3: change_leaf(model.s1_address_of(key), LEAF_WRITE | LEAF_READ | LEAF_VALID, '0);
      4: clean_page(key);
      default: change_leaf(model.s1_address_of(key), '0, LEAF_VALID);
    endcase
    if (model.current(key).fault == FAULT_STAGE1) change_leaf(model.s1_address_of(key), LEAF_VALID, '0);
  endfunction

  // RUN SET-UP
  task automatic await_links_and_sweep();
    logic [APB_DATA_W-1:0] status;
    bit error;
    int tries;
    tries = 0;
    do begin
      wait_ns(100);
      apb_read(REG_STATUS, status, error);
      tries++;
    end while ((error || status[1] || status[5:2] != 4'hF) && tries < 40);
    if (error || status[1] || status[5:2] != 4'hF)
      fail($sformatf("after reset STATUS reads %h (error %0d), links and sweep never settle", status, error));
  endtask

  task automatic reset_all();
    int order [6];
    stop_traffic();
    for (int p = 0; p < 4; p++) begin
      cluster[p].pending.delete();
      port_clock_run[p] = 1'b1;
    end
    invalidator.queue.delete();
    apb.queue.delete();
    apb.poll = 1'b0;
    set_core_reset(1'b0);
    port_rst_n = 4'h0;
    apb_presetn = 1'b0;
    wait_ns(60);
    for (int p = 0; p < 4; p++) wait_port_edges(p, 5);

    // FRESH TABLES AND MODELS
    model.clear();
    passthru.clear();
    for (int p = 0; p < 4; p++) cluster[p].clear();
    walker.clear();
    fabric.clear();
    invalidator.clear();
    apb.clear();
    rdn_pattern = 1'b0;
    rdn_valid_percent = 50;
    model.core_reset_begin($time);

    // RELEASE IN A RANDOM ORDER
    for (int i = 0; i < 6; i++) order[i] = i;
    for (int i = 5; i > 0; i--) begin
      int j;
      int swap;
      j = $urandom_range(i);
      swap = order[i];
      order[i] = order[j];
      order[j] = swap;
    end
    for (int i = 0; i < 6; i++) begin
      #(between(100, 3000));
      case (order[i])
        4: begin
          apb_presetn = 1'b1;
          apb_released_at = $time;
        end
        5: set_core_reset(1'b1);
        default: set_port_reset(order[i], 1'b1);
      endcase
    end

    // LINKS UP AND TAG SWEEP DONE
    await_links_and_sweep();
  endtask

  task automatic begin_test(string name);
    current_test = name;
    note("start");
  endtask

  task automatic end_test();
    drain();
    for (int p = 0; p < 4; p++) begin
      if (cluster[p].accepted_count < cluster[p].answered_count)
        fail($sformatf("port %0d answered %0d requests but accepted only %0d", p, cluster[p].answered_count,
                       cluster[p].accepted_count));
    end
    note($sformatf("done: requests %0d %0d %0d %0d, walks %0d, compare-and-swaps %0d, invalidations %0d, rdn %0d",
                   cluster[0].accepted_count, cluster[1].accepted_count, cluster[2].accepted_count,
                   cluster[3].accepted_count, walker.walk_count, fabric.request_count, invalidator.done_count,
                   rdn_checked));
  endtask

  task automatic clear_counters();
    apb_write(REG_CTRL, 32'h3);
  endtask

  task automatic expect_counter(logic [APB_ADDR_W-1:0] addr, int unsigned value, string what);
    apb_expect(addr, 32'hFFFF_FFFF, 32'(value), what);
  endtask

  // FAULT RECORD
  task automatic read_fault_record(output logic [APB_DATA_W-1:0] info, output logic [2*APB_DATA_W-1:0] vpn);
    logic [APB_DATA_W-1:0] low;
    logic [APB_DATA_W-1:0] high;
    apb_value(REG_FAULT_INFO, info);
    apb_value(REG_FAULT_VPN_LO, low);
    apb_value(REG_FAULT_VPN_HI, high);
    vpn = {high, low};
  endtask

  function automatic logic [APB_DATA_W-1:0] fault_info_of(port_request request);
    return {1'b1, 22'h0, request.write, 2'b00, 2'(request.port), 1'b0, request.fault};
  endfunction

  function automatic bit record_holds(logic [APB_DATA_W-1:0] info, logic [2*APB_DATA_W-1:0] vpn,
                                      port_request request);
    return info == fault_info_of(request) && vpn == 64'(key_vpn(request.key));
  endfunction

  function automatic string record_text(logic [APB_DATA_W-1:0] info, logic [2*APB_DATA_W-1:0] vpn);
    return $sformatf("FAULT_INFO %h vpn %h", info, vpn);
  endfunction

  // TESTS
  class page_list;
    page_key_t keys[$];
  endclass

  function automatic page_key_t pick(page_list list);
    return list.keys[$urandom_range(list.keys.size() - 1)];
  endfunction

  task automatic await_all(port_request requests[$], int timeout_ns = 20000);
    foreach (requests[i]) await(requests[i], timeout_ns);
  endtask

  task automatic wait_walk(page_key_t key, int count, int timeout_ns = 5000);
    longint limit;
    limit = $time + longint'(timeout_ns) * 1000;
    while (walker.walks(key) < count && $time < limit) @(posedge clk_core);
    if (walker.walks(key) < count) fail($sformatf("no walk for %s in %0d ns", key_text(key), timeout_ns));
  endtask

  // The compare-and-swaps sent to the leaves of one page since a time, in order
  function automatic string cas_sequence(page_key_t key, longint from);
    string text;
    text = "";
    foreach (fabric.log[i]) begin
      if (fabric.log[i].sent < from) continue;
      if (fabric.log[i].address == model.s1_address_of(key))
        text = {text, fabric.log[i].real_swap ? " s1-update" : " s1-read"};
      else if (fabric.log[i].address == model.s2_address_of(key))
        text = {text, fabric.log[i].real_swap ? " s2-update" : " s2-read"};
    end
    return text;
  endfunction

  function automatic longint last_update_sent(page_key_t key);
    longint last;
    last = 0;
    foreach (fabric.log[i]) begin
      if (fabric.log[i].real_swap && fabric.log[i].address == model.s1_address_of(key)) last = fabric.log[i].sent;
    end
    return last;
  endfunction

  // TEST: SUSTAINED WORKLOAD AND THE THROUGHPUT FIGURES
  task automatic test_workload();
    page_list hot [4];
    page_list banked [4];
    page_list clean = new;
    page_list mixed = new;
    logic [APB_DATA_W-1:0] lookups0;
    logic [APB_DATA_W-1:0] lookups1;
    logic [APB_DATA_W-1:0] cycles;
    logic [APB_DATA_W-1:0] hits;
    real port_figure;
    real bank_figure;
    real rate;
    bit windows_open;
    int unsigned taken [4];
    int unsigned quick [4];
    int unsigned walks_start;
    int unsigned cas_start;
    int unsigned miscompare_start;
    int unsigned cancelled_start;
    int unsigned invalidations_start;
    logic [APB_DATA_W-1:0] faults_start;
    logic [APB_DATA_W-1:0] faults;
    logic [APB_DATA_W-1:0] retries;
    page_key_t key;
    set_port_periods(1000, 1000, 1000, 1000);
    reset_all();
    walker.latency_min = 20;
    walker.latency_max = 60;
    fabric.latency_min = 10;
    fabric.latency_max = 40;
    for (int p = 0; p < 4; p++) begin
      hot[p] = new;
      banked[p] = new;
      for (int i = 0; i < 8; i++)
        hot[p].keys.push_back(add_page(16'h100 + p, 20'h10 + p, bank_vpn(i % 2, 128 + 8 * p + i, 3),
                                       LEAF_WRITTEN, LEAF_WRITTEN));
      // With 48 pages in a cycle, twice the micro-TLB and more, round-robin replacement never hits.
      for (int i = 0; i < 48; i++)
        banked[p].keys.push_back(add_page(16'h100 + p, 20'h10 + p, bank_vpn(p / 2, 64 * (p % 2) + i, 5 + p),
                                          LEAF_WRITTEN, LEAF_WRITTEN));
    end
    for (int i = 0; i < 16; i++)
      clean.keys.push_back(add_page(16'h200, 20'h20, bank_vpn(i % 2, 200 + i, 7), LEAF_CLEAN, LEAF_CLEAN));

    // MICRO-TLB HITS
    for (int p = 0; p < 4; p++) start_traffic(p, hot[p].keys, 30);
    wait_ns(800);
    for (int p = 0; p < 4; p++) begin
      cluster[p].window_count = 0;
      cluster[p].window_length = 2000;
      cluster[p].window_start = cluster[p].cycle + 4;
    end
    do begin
      @(posedge clk_core);
      windows_open = 1'b0;
      for (int p = 0; p < 4; p++)
        if (cluster[p].cycle < cluster[p].window_start + cluster[p].window_length) windows_open = 1'b1;
    end while (windows_open);
    port_figure = 1.0e9;
    for (int p = 0; p < 4; p++) begin
      rate = real'(cluster[p].window_count) / real'(cluster[p].window_length);
      note($sformatf("port %0d: %0d hit answers in %0d port cycles, at most %0d cycles after the request", p,
                     cluster[p].window_count, cluster[p].window_length, cluster[p].window_latency));
      if (cluster[p].window_latency > 3)
        fail($sformatf("port %0d: a micro-TLB hit answered %0d port cycles after its request, more than 3", p,
                       cluster[p].window_latency));
      if (rate < port_figure) port_figure = rate;
      cluster[p].window_length = 0;
    end

    // SHARED-CACHE HITS, TWO PORTS ON EACH BANK
    for (int p = 0; p < 4; p++) start_traffic(p, banked[p].keys, 20, 1'b1);
    wait_ns(2000);
    for (int p = 0; p < 4; p++) taken[p] = cluster[p].accepted_count;
    for (int p = 0; p < 4; p++) quick[p] = cluster[p].quick_count;
    clear_counters();
    wait_ns(2500);
    apb_write(REG_CTRL, 32'h0);
    for (int p = 0; p < 4; p++)
      note($sformatf("port %0d: %0d requests taken in the counting window, %0d answered as fast as a hit", p,
                     cluster[p].accepted_count - taken[p], cluster[p].quick_count - quick[p]));
    apb_value(REG_LOOKUPS0, lookups0);
    apb_value(REG_LOOKUPS1, lookups1);
    apb_value(REG_CYCLES, cycles);
    apb_value(REG_HITS, hits);
    apb_write(REG_CTRL, 32'h1);
    note($sformatf("bank lookups %0d and %0d, hits %0d, in %0d core cycles", lookups0, lookups1, hits, cycles));
    if (cycles == 0) begin
      fail("EVT_CYCLES did not count");
      bank_figure = 0.0;
    end else begin
      bank_figure = real'(lookups0 < lookups1 ? lookups0 : lookups1) / real'(cycles);
    end

    // MIXED TRAFFIC WITH UPDATES AND INVALIDATIONS
    for (int p = 0; p < 4; p++) begin
      foreach (hot[p].keys[i]) mixed.keys.push_back(hot[p].keys[i]);
      for (int i = 0; i < 6; i++) mixed.keys.push_back(banked[p].keys[i]);
    end
    foreach (clean.keys[i]) mixed.keys.push_back(clean.keys[i]);
    drain();
    clear_counters();
    walks_start = walker.walk_count;
    cas_start = fabric.request_count;
    miscompare_start = model.miscompare_count;
    cancelled_start = fabric.cancelled_miscompares;
    invalidations_start = invalidator.done_count;
    apb_value(REG_FAULT_COUNT, faults_start);
    for (int p = 0; p < 4; p++) faults_start -= cluster[p].fault_count;
    walker.abort_percent = 2;
    fabric.inject_percent = 10;
    for (int p = 0; p < 4; p++) start_traffic(p, mixed.keys, 35);
    apb.poll = 1'b1;
    for (int round = 0; round < 6; round++) begin
      wait_ns(300);
      key = pick(clean);
      clean_page(key);
      void'(invalidate(round % 2 ? INV_PAGE : INV_PASID, key));
    end
    end_test();

    // EVENT COUNTERS OVER THE MIXED TRAFFIC
    apb.poll = 1'b0;
    expect_counter(REG_WALKS, walker.walk_count - walks_start, "walks over the mixed traffic");
    expect_counter(REG_CAS, fabric.request_count - cas_start, "compare-and-swaps over the mixed traffic");
    expect_counter(REG_INVALIDATION, invalidator.done_count - invalidations_start, "invalidations over the mixed traffic");
    faults = faults_start;
    for (int p = 0; p < 4; p++) faults += cluster[p].fault_count;
    expect_counter(REG_FAULT_COUNT, faults, "faulted answers against those the clusters saw");
    // A miscompare that returns to an update cancelled by an invalidation may go uncounted.
    apb_value(REG_CAS_RETRIES, retries);
    if (retries > model.miscompare_count - miscompare_start
        || retries < model.miscompare_count - miscompare_start - (fabric.cancelled_miscompares - cancelled_start))
      fail($sformatf("EVT_CAS_RETRIES reads %0d over the mixed traffic, expected %0d less at most %0d cancelled", retries,
                     model.miscompare_count - miscompare_start, fabric.cancelled_miscompares - cancelled_start));
    $display("FIGURE port_hits_per_cycle %0.4f", port_figure);
    $display("FIGURE bank_lookups_per_cycle %0.4f", bank_figure);
  endtask

  // A hit is answered within three port cycles of being taken.
  task automatic expect_hit(port_request request, page_key_t key);
    longint bound;
    expect_ppn(request, key);
    bound = 3 * 2 * longint'(port_half_ps[request.port]);
    if (request.done && request.answered_at - request.accepted_at > bound)
      fail($sformatf("%s should hit in the micro-TLB, but is answered %0d port cycles after it was taken", request.text(),
                     (request.answered_at - request.accepted_at) / (2 * port_half_ps[request.port])));
  endtask

  task automatic install_one(int port, page_key_t key);
    expect_ppn(send(port, key, 1'b0), key);
    wait_port_edges(port, 6);
  endtask

  // Port 0 starts empty and alone, so page n goes to entry n. Round 0 sets every bit of VMID, PASID and VPN tag,
  // round 1 clears them.
  task automatic utlb_entry_round(int round);
    page_key_t pages [14];
    port_request requests[$];
    inv_command command;
    logic [VMID_W-1:0]  vmid;
    logic [PASID_W-1:0] pasid;
    vmid = round ? '0 : '1;
    pasid = round ? '0 : '1;
    for (int n = 0; n < 14; n++)
      pages[n] = add_page(vmid, pasid, bank_vpn(n % 2, 60 + 20 * round + n, round ? 27'h0 : 27'h7FF_FFFF),
                          LEAF_WRITTEN, LEAF_WRITTEN);
    pulse_port_reset(0, 6);
    wait_ns(100);

    // FOUR PAGES TWICE EACH, INSTALLED IN CONSECUTIVE CYCLES
    // The answers are held until all eight have come back, so the second copy of a page meets the first one's
    // write. A duplicated page would push two of the twelve pages out below.
    cluster[0].ready_percent = 0;
    for (int n = 0; n < 4; n++) begin
      requests.push_back(send(0, pages[n], 1'b0));
      requests.push_back(send(0, pages[n], 1'b0));
    end
    wait_ns(400);
    cluster[0].ready_percent = 100;
    foreach (requests[i]) expect_ppn(requests[i], requests[i].key);
    wait_port_edges(0, 6);
    for (int n = 4; n < 12; n++) install_one(0, pages[n]);

    // EVERY ENTRY HITS FOR A READ AND A WRITE
    for (int n = 0; n < 12; n++) begin
      expect_hit(send(0, pages[n], 1'b0), pages[n]);
      expect_hit(send(0, pages[n], 1'b1), pages[n]);
    end

    // TWO MORE PAGES REPLACE TWO DIFFERENT ENTRIES
    install_one(0, pages[12]);
    install_one(0, pages[13]);
    expect_hit(send(0, pages[12], 1'b0), pages[12]);
    expect_hit(send(0, pages[13], 1'b0), pages[13]);

    // ENTRY 11 BY ITS PAGE, THEN EVERY ENTRY BY PASID AND BY VMID, EACH PAGE REMAPPED FIRST
    remap_stage2(pages[11]);
    command = invalidate(INV_PAGE, pages[11]);
    await_invalidation(command);
    expect_ppn(send(0, pages[11], 1'b0), pages[11]);
    for (int kind = INV_PASID; kind >= INV_VMID; kind--) begin
      wait_port_edges(0, 6);
      for (int n = 2; n < 14; n++) remap_stage2(pages[n]);
      command = invalidate(INV_KIND_W'(kind), pages[2]);
      await_invalidation(command);
      for (int n = 2; n < 14; n++) expect_ppn(send(0, pages[n], 1'b0), pages[n]);
    end
  endtask

  // TEST: MICRO-TLB AND SHARED-CACHE HITS AND MISSES, PERMISSIONS
  task automatic test_utlb_hits();
    page_list pool = new;
    page_list few = new;
    page_list cycle_pages = new;
    page_key_t page_a;
    page_key_t page_ro;
    page_key_t page_noread;
    port_request request;
    set_port_periods(1000, 1600, 2300, 5000);
    reset_all();
    page_a = add_page(16'h11, 20'h5, bank_vpn(0, 10, 1), LEAF_WRITTEN, LEAF_WRITTEN);
    page_ro = add_page(16'h11, 20'h5, bank_vpn(1, 10, 1), LEAF_READ_ONLY, LEAF_WRITTEN);
    page_noread = add_page(16'h11, 20'h5, bank_vpn(0, 11, 1), LEAF_NO_READ, LEAF_WRITTEN);
    clear_counters();

    // MISS, MICRO-TLB HIT, SHARED HIT
    request = send(0, page_a, 1'b0);
    expect_ppn(request, page_a);
    wait_ns(20);
    request = send(0, page_a, 1'b0);
    expect_ppn(request, page_a);
    request = send(1, page_a, 1'b0);
    expect_ppn(request, page_a);
    request = send(2, page_a, 1'b1);
    expect_ppn(request, page_a);
    if (walker.walks(page_a) != 1) fail($sformatf("one page read by three ports is walked %0d times", walker.walks(page_a)));
    if (fabric.request_count != 0) fail("a write to a page dirty in both stages sends compare-and-swap");
    wait_ns(100);
    expect_counter(REG_WALKS, 1, "walks after one miss");
    expect_counter(REG_LOOKUPS0, 3, "bank 0 lookups: one miss and two shared hits");
    expect_counter(REG_LOOKUPS1, 0, "bank 1 lookups");
    expect_counter(REG_HITS, 2, "shared hits");

    // PERMISSIONS
    request = send(0, page_ro, 1'b1);
    expect_fault(request, FAULT_PERMISSION);
    request = send(0, page_ro, 1'b0);
    expect_ppn(request, page_ro);
    request = send(0, page_ro, 1'b1);
    expect_fault(request, FAULT_PERMISSION);
    request = send(1, page_noread, 1'b0);
    expect_fault(request, FAULT_PERMISSION);
    request = send(1, page_noread, 1'b1);
    expect_ppn(request, page_noread);
    request = send(1, page_noread, 1'b0);
    expect_fault(request, FAULT_PERMISSION);
    wait_ns(50);
    expect_counter(REG_FAULT_COUNT, 4, "faulted answers");

    // MORE PAGES THAN ENTRIES
    for (int i = 0; i < 30; i++) begin
      pool.keys.push_back(add_page(16'h12, 20'h6, bank_vpn(i % 2, 20 + i, 1),
                                   i < 20 ? LEAF_WRITTEN : (i < 25 ? LEAF_READ_ONLY : LEAF_NO_READ), LEAF_WRITTEN));
      if (i < 20) cycle_pages.keys.push_back(pool.keys[i]);
      if (i < 6) few.keys.push_back(pool.keys[i]);
    end
    start_traffic(0, cycle_pages.keys, 20, 1'b1);
    start_traffic(1, few.keys, 30);
    start_traffic(2, pool.keys, 30);
    start_traffic(3, pool.keys, 30);
    cluster[1].ready_percent = 80;
    cluster[2].ready_percent = 60;
    cluster[3].valid_percent = 70;
    wait_ns(4000);
    drain();
    for (int p = 1; p < 4; p++) begin
      cluster[p].ready_percent = 100;
      cluster[p].valid_percent = 100;
    end

    // EACH ENTRY OF PORT 0
    utlb_entry_round(0);
    utlb_entry_round(1);
    end_test();
  endtask

  // TEST: WALKER FAULTS AND THE FAULT RECORD
  task automatic test_walk_faults();
    page_list pool = new;
    page_key_t bad1;
    page_key_t bad2;
    page_key_t aborting;
    page_key_t crowd;
    port_request request;
    port_request requests[$];
    int unsigned faults;
    set_port_periods(1300, 1000, 3700, 2100);
    reset_all();
    bad1 = add_page(16'h21, 20'h7, bank_vpn(0, 40, 2), LEAF_CLEAN & ~LEAF_VALID, LEAF_WRITTEN);
    bad2 = add_page(16'h21, 20'h7, bank_vpn(1, 40, 2), LEAF_WRITTEN, LEAF_WRITTEN & ~LEAF_VALID);
    aborting = add_page(16'h21, 20'h7, bank_vpn(0, 41, 2), LEAF_WRITTEN, LEAF_WRITTEN);
    walker.abort_for[aborting] = 1;

    // STAGE-1 FAULT AND ITS RECORD
    request = send(0, bad1, 1'b0);
    expect_fault(request, FAULT_STAGE1);
    wait_ns(50);
    apb_expect(REG_FAULT_INFO, 32'hFFFF_FFFF, 32'h8000_0001, "record of a stage-1 read fault on port 0");
    apb_expect(REG_FAULT_VPN_LO, 32'hFFFF_FFFF, key_vpn(bad1)[31:0], "vpn of the last fault");
    apb_expect(REG_FAULT_VPN_HI, 32'hF, 32'(key_vpn(bad1)[35:32]), "vpn of the last fault");
    expect_counter(REG_FAULT_COUNT, 1, "faulted answers");
    apb_write(REG_FAULT_INFO, 32'h8000_0000);
    apb_expect(REG_FAULT_INFO, 32'h8000_0000, 32'h0, "fault record after write-1-to-clear");
    apb_expect(REG_FAULT_VPN_LO, 32'hFFFF_FFFF, key_vpn(bad1)[31:0], "vpn kept after write-1-to-clear");

    // STAGE-2 FAULT ON A WRITE FROM PORT 1
    request = send(1, bad2, 1'b1);
    expect_fault(request, FAULT_STAGE2);
    wait_ns(50);
    apb_expect(REG_FAULT_INFO, 32'hFFFF_FFFF, 32'h8000_0112, "record of a stage-2 write fault on port 1");

    // EXTERNAL ABORT
    request = send(2, aborting, 1'b0);
    expect_fault(request, FAULT_ABORT);
    wait_ns(50);
    apb_expect(REG_FAULT_INFO, 32'hFFFF_FFFF, 32'h8000_0025, "record of an abort on port 2");

    // FAULTS ARE NEVER INSTALLED
    request = send(0, bad1, 1'b0);
    expect_fault(request, FAULT_STAGE1);
    if (walker.walks(bad1) != 2) fail($sformatf("a faulted page is walked %0d times for two misses", walker.walks(bad1)));
    request = send(3, aborting, 1'b0);
    expect_ppn(request, aborting);
    change_leaf(model.s1_address_of(bad1), LEAF_VALID, '0);
    request = send(0, bad1, 1'b1);
    expect_ppn(request, bad1);
    wait_ns(50);
    expect_counter(REG_FAULT_COUNT, 4, "faulted answers");

    // FAULT CODES THE WALKER MUST NOT SEND BECOME ABORTS
    for (int code = 3; code < 8; code++) begin
      if (code == FAULT_ABORT) continue;
      walker.bad_code_for[bad2] = FAULT_W'(code);
      request = send(code % 4, bad2, 1'b0);
      expect_fault(request, FAULT_ABORT);
    end

    // A FILL FOR NO WALK IS IGNORED
    wait_ns(100);
    walker.stray_fills = 3;
    wait_ns(100);
    if (walker.stray_fills != 0) fail("stray fills were never taken");
    for (int p = 0; p < 4; p++) begin
      request = send(p, aborting, 1'b0);
      expect_ppn(request, aborting);
    end

    // FILLS FOR NO WALK JUST AFTER A FILL WITH SIXTEEN REQUESTS WAITING
    crowd = add_page(16'h21, 20'h9, bank_vpn(0, 44, 2), LEAF_WRITTEN, LEAF_WRITTEN);
    walker.latency_for[crowd] = 150;
    for (int i = 0; i < 16; i++) requests.push_back(send(i % 4, crowd, 1'b0));
    while (!walker.filled_at.exists(crowd) && walker.walks(crowd) < 2) @(posedge clk_core);
    walker.stray_fills = 3;
    foreach (requests[i]) expect_ppn(requests[i], crowd);
    wait_ns(100);
    if (walker.stray_fills != 0) fail("stray fills were never taken");
    if (walker.walks(crowd) != 1) fail($sformatf("a page with sixteen waiting requests was walked %0d times", walker.walks(crowd)));

    // RANDOM FAULTS FROM EVERY PORT
    for (int i = 0; i < 26; i++)
      pool.keys.push_back(add_page(16'h22, 20'h8, bank_vpn(i % 2, 50 + i, 2),
                                   i < 3 ? (LEAF_WRITTEN & ~LEAF_VALID) : LEAF_WRITTEN,
                                   (i >= 3 && i < 6) ? (LEAF_WRITTEN & ~LEAF_VALID) : LEAF_WRITTEN));
    walker.abort_percent = 10;
    walker.latency_min = 2;
    walker.latency_max = 200;
    walker.ready_percent = 70;
    for (int p = 0; p < 4; p++) begin
      start_traffic(p, pool.keys, 30);
      cluster[p].ready_percent = 60 + 10 * p;
    end
    wait_ns(4000);
    end_test();
    faults = 0;
    for (int p = 0; p < 4; p++) faults += cluster[p].fault_count;
    expect_counter(REG_FAULT_COUNT, faults, "faulted answers against those the clusters saw");
  endtask

  // TEST: FIRST WRITES TO CLEAN PAGES
  task automatic test_dirty_update();
    page_list clean = new;
    page_list pool = new;
    page_key_t key;
    port_request requests[$];
    int unsigned cas_start;
    int miscompare_start;
    logic [APB_DATA_W-1:0] value;
    set_port_periods(1000, 1900, 1000, 2900);
    reset_all();
    fabric.latency_min = 5;
    fabric.latency_max = 80;
    fabric.ready_percent = 70;
    walker.latency_max = 60;
    for (int i = 0; i < 24; i++) begin
      clean.keys.push_back(add_page(16'h31, 20'h9 + i % 2, bank_vpn(i % 2, 60 + i, 4), LEAF_CLEAN, LEAF_CLEAN));
      pool.keys.push_back(clean.keys[i]);
    end
    pool.keys.push_back(add_page(16'h31, 20'h9, bank_vpn(0, 90, 4), LEAF_CLEAN, LEAF_WRITTEN));
    pool.keys.push_back(add_page(16'h31, 20'h9, bank_vpn(1, 90, 4), LEAF_WRITTEN, LEAF_CLEAN));
    for (int i = 0; i < 8; i++) pool.keys.push_back(add_page(16'h31, 20'h9, bank_vpn(i % 2, 91 + i, 4),
                                                            LEAF_WRITTEN, LEAF_WRITTEN));
    clear_counters();
    cas_start = fabric.request_count;
    miscompare_start = model.miscompare_count;

    // ONE PAGE FROM EVERY PORT AT ONCE
    key = clean.keys[0];
    for (int p = 0; p < 4; p++) requests.push_back(send(p, key, p != 1));
    foreach (requests[i]) expect_ppn(requests[i], key);
    if (!model.current(key).dirty_both()) fail("page written by three ports is not dirty in both stages");

    // EACH PORT ITS OWN PAGES
    requests.delete();
    for (int p = 0; p < 4; p++)
      for (int k = 0; k < 3; k++) requests.push_back(send(p, clean.keys[1 + 3 * p + k], 1'b1));
    foreach (requests[i]) expect_ppn(requests[i], requests[i].key);

    // A RESPONSE FOR NO COMPARE-AND-SWAP IS IGNORED
    wait_ns(100);
    fabric.stray_responses = 3;
    wait_ns(100);
    if (fabric.stray_responses != 0) fail("stray compare-and-swap responses were never taken");
    requests.delete();
    for (int p = 0; p < 4; p++) requests.push_back(send(p, clean.keys[20 + p], 1'b1));
    foreach (requests[i]) expect_ppn(requests[i], requests[i].key);

    // RANDOM TRAFFIC WITH MISCOMPARES AND PAGES CLEANED AGAIN
    fabric.inject_percent = 15;
    for (int p = 0; p < 4; p++) begin
      start_traffic(p, pool.keys, 50);
      cluster[p].ready_percent = 75;
    end
    for (int round = 0; round < 10; round++) begin
      wait_ns(350);
      key = pick(clean);
      clean_page(key);
      void'(invalidate(INV_PAGE, key));
    end
    end_test();
    expect_counter(REG_CAS, fabric.request_count - cas_start, "compare-and-swaps sent");
    // A miscompare that returns to an update cancelled by an invalidation may go uncounted.
    apb_value(REG_CAS_RETRIES, value);
    if (value > model.miscompare_count - miscompare_start
        || value < model.miscompare_count - miscompare_start - fabric.cancelled_miscompares)
      fail($sformatf("EVT_CAS_RETRIES reads %0d, expected %0d less at most %0d cancelled", value,
                     model.miscompare_count - miscompare_start, fabric.cancelled_miscompares));
  endtask

  // TEST: THE RETRY LIMIT
  task automatic test_retry_limit();
    page_key_t pages [7];
    page_key_t many [4];
    port_request request;
    port_request requests[$];
    set_port_periods(1000, 1000, 1400, 1000);
    reset_all();
    for (int i = 0; i < 7; i++) pages[i] = add_page(16'h35, 20'h3, bank_vpn(i % 2, 70 + i, 8), LEAF_CLEAN, LEAF_CLEAN);
    clear_counters();
    set_retry_limit(2);

    // THREE MISCOMPARES ON THE STAGE-2 LEAF
    fabric.inject_for[model.s2_address_of(pages[1])] = 3;
    request = send(0, pages[1], 1'b1);
    expect_fault(request, FAULT_DIRTY);
    wait_ns(50);
    apb_expect(REG_FAULT_INFO, 32'h8000_0137, 32'h8000_0104, "record of a dirty-update fault on port 0");

    // TWO MISCOMPARES ARE ALLOWED
    fabric.inject_for[model.s1_address_of(pages[2])] = 2;
    request = send(1, pages[2], 1'b1);
    expect_ppn(request, pages[2]);
    fabric.inject_for[model.s2_address_of(pages[3])] = 1;
    fabric.inject_for[model.s1_address_of(pages[3])] = 1;
    request = send(2, pages[3], 1'b1);
    expect_ppn(request, pages[3]);

    // THE COUNT RUNS OVER BOTH STAGES
    fabric.inject_for[model.s2_address_of(pages[4])] = 2;
    fabric.inject_for[model.s1_address_of(pages[4])] = 1;
    request = send(3, pages[4], 1'b1);
    expect_fault(request, FAULT_DIRTY);
    request = send(3, pages[4], 1'b1);
    expect_ppn(request, pages[4]);

    // LIMIT ZERO
    set_retry_limit(0);
    request = send(0, pages[5], 1'b1);
    expect_ppn(request, pages[5]);
    fabric.inject_for[model.s1_address_of(pages[6])] = 1;
    request = send(0, pages[6], 1'b1);
    expect_fault(request, FAULT_DIRTY);
    request = send(1, pages[6], 1'b0);
    expect_ppn(request, pages[6]);

    // MANY MISCOMPARES AT ONCE, SO THE COUNTERS CARRY INTO THEIR UPPER BITS
    set_retry_limit(255);
    fabric.latency_min = 2;
    fabric.latency_max = 9;
    for (int i = 0; i < 4; i++) begin
      many[i] = add_page(16'h35, 20'h4 + i, bank_vpn(i % 2, 80 + i, 8), LEAF_CLEAN, LEAF_CLEAN);
      fabric.inject_for[model.s2_address_of(many[i])] = 30 + 7 * i;
      fabric.inject_for[model.s1_address_of(many[i])] = 25 + 5 * i;
      requests.push_back(send(i, many[i], 1'b1));
    end
    foreach (requests[i]) expect_ppn(requests[i], many[i]);
    wait_ns(50);
    expect_counter(REG_CAS_RETRIES, model.miscompare_count, "real miscompares");
    expect_counter(REG_CAS, fabric.request_count, "compare-and-swaps sent");
    expect_counter(REG_WALKS, walker.walk_count, "walks sent");
    set_retry_limit(DEFAULT_RETRY_LIMIT);
    end_test();
  endtask

  // TEST: EVERY INVALIDATION KIND IN MID-TRAFFIC
  task automatic test_inv_kinds();
    page_list pool = new;
    page_key_t key;
    inv_command command;
    port_request requests[$];
    set_port_periods(1000, 1300, 2200, 1000);
    reset_all();
    invalidator.done_ready_percent = 60;
    fabric.check_order = 1'b0;
    for (int vm = 0; vm < 2; vm++)
      for (int pa = 0; pa < 2; pa++)
        for (int i = 0; i < 8; i++)
          pool.keys.push_back(add_page(16'h40 + vm, 20'h50 + pa, bank_vpn(i % 2, 90 + i, 6),
                                       i % 3 == 0 ? LEAF_CLEAN : LEAF_WRITTEN, LEAF_WRITTEN));
    clear_counters();
    for (int p = 0; p < 4; p++) begin
      start_traffic(p, pool.keys, 25);
      cluster[p].ready_percent = 85;
    end
    wait_ns(800);
    for (int round = 0; round < 12; round++) begin
      key = pick(pool);
      random_remap(key);
      command = invalidate(INV_KIND_W'(round % 4), key);
      await_invalidation(command);
      for (int p = 0; p < 4; p++) requests.push_back(send(p, key, chance(30)));
      wait_ns(between(50, 300));
    end

    // INVALIDATIONS BACK TO BACK
    for (int round = 0; round < 4; round++) void'(invalidate(INV_KIND_W'(3 - round), pick(pool)));
    wait_ns(1000);
    await_all(requests);
    end_test();
    expect_counter(REG_INVALIDATION, invalidator.done_count, "invalidations completed");
  endtask

  // TEST: READ-DATA NETWORK LATENCY
  task automatic test_passthru_latency();
    int unsigned checked_before;
    set_port_periods(1000, 1000, 1000, 1000);
    reset_all();
    checked_before = rdn_checked;
    rdn_pattern = 1'b1;
    wait_ns(400);
    pulse_core_reset(6);
    wait_ns(400);
    rdn_pattern = 1'b0;
    rdn_valid_percent = 100;
    wait_ns(200);
    rdn_valid_percent = 0;
    wait_ns(50);
    rdn_valid_percent = 50;
    wait_ns(100);

    // BEATS OFFERED DURING A CORE RESET NEVER REACH THE HELD DATA
    rdn_valid_percent = 100;
    pulse_core_reset(20);
    rdn_valid_percent = 0;
    wait_ns(60);
    rdn_valid_percent = 30;
    wait_ns(200);
    if (rdn_checked - checked_before < 500) fail($sformatf("only %0d read-data network transfers checked", rdn_checked - checked_before));
    end_test();
  endtask

  // TEST: APB REGISTERS
  task automatic test_apb_registers();
    page_key_t page_a;
    page_key_t page_b;
    page_key_t page_c;
    port_request request;
    apb_op start_op;
    apb_op stop_op;
    logic [APB_DATA_W-1:0] data;
    logic [APB_DATA_W-1:0] again;
    bit error;
    longint low;
    longint high;
    logic [APB_ADDR_W-1:0] unmapped [4] = '{12'h040, 12'h100, 12'h800, 12'hFFC};
    logic [APB_ADDR_W-1:0] counters [9] = '{REG_FAULT_COUNT, REG_LOOKUPS0, REG_LOOKUPS1, REG_HITS, REG_WALKS, REG_CAS,
                                           REG_CAS_RETRIES, REG_INVALIDATION, REG_CYCLES};
    set_port_periods(1000, 1000, 1000, 1000);
    // A slower APB clock, 8.5 core cycles, so that accesses meet the core clock at both of its phases
    apb_half_ps = 5313;
    reset_all();

    // RESET VALUES
    apb_expect(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID");
    apb_expect(REG_CTRL, 32'hFFFF_FFFF, 32'h1, "CTRL after reset");
    apb_expect(REG_RETRY_LIMIT, 32'hFFFF_FFFF, 32'h4, "RETRY_LIMIT after reset");
    apb_expect(REG_STATUS, 32'hFFFF_FFFF, 32'h003C, "STATUS with every link up and nothing busy");
    apb_expect(REG_FAULT_COUNT, 32'hFFFF_FFFF, 32'h0, "FAULT_COUNT after reset");
    apb_expect(REG_FAULT_INFO, 32'hFFFF_FFFF, 32'h0, "FAULT_INFO after reset");
    apb_expect(REG_FAULT_VPN_LO, 32'hFFFF_FFFF, 32'h0, "FAULT_VPN_LO after reset");
    apb_expect(REG_FAULT_VPN_HI, 32'hFFFF_FFFF, 32'h0, "FAULT_VPN_HI after reset");
    apb_expect(12'h001, 32'hFFFF_FFFF, ID_VALUE, "ID at a byte address inside its word");
    apb_expect(12'h00F, 32'hFFFF_FFFF, 32'h4, "RETRY_LIMIT at a byte address inside its word");

    // READ-ONLY REGISTERS IGNORE WRITES
    apb_write(REG_ID, 32'h0);
    apb_expect(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after a write");
    apb_write(REG_STATUS, 32'hFFFF_FFFF);
    apb_expect(REG_STATUS, 32'hFFFF_FFFF, 32'h003C, "STATUS after a write");
    apb_write(REG_FAULT_COUNT, 32'h55);
    apb_expect(REG_FAULT_COUNT, 32'hFFFF_FFFF, 32'h0, "FAULT_COUNT after a write");

    // READ-WRITE REGISTERS
    apb_write(REG_RETRY_LIMIT, 32'h1A5);
    apb_expect(REG_RETRY_LIMIT, 32'hFFFF_FFFF, 32'hA5, "RETRY_LIMIT after a write");
    apb_write(REG_RETRY_LIMIT, 32'h4);
    apb_write(REG_CTRL, 32'hFFFF_FFF0);
    apb_expect(REG_CTRL, 32'hFFFF_FFFF, 32'h0, "CTRL with counting off");
    apb_write(REG_CTRL, 32'h2);
    apb_expect(REG_CTRL, 32'hFFFF_FFFF, 32'h0, "CTRL after a clear with counting off");

    // UNMAPPED ADDRESSES
    foreach (unmapped[i]) begin
      apb_read(unmapped[i], data, error);
      if (!error) fail($sformatf("read of unmapped %h gives no error", unmapped[i]));
      start_op = apb_start(1'b1, unmapped[i], 32'hFFFF_FFFF);
      apb_finish(start_op);
    end

    // EVENT COUNTERS OVER A KNOWN WINDOW
    page_a = add_page(16'h51, 20'h1, bank_vpn(0, 30, 11), LEAF_WRITTEN, LEAF_WRITTEN);
    page_b = add_page(16'h51, 20'h1, bank_vpn(1, 30, 11), LEAF_WRITTEN, LEAF_WRITTEN);
    page_c = add_page(16'h51, 20'h1, bank_vpn(1, 31, 11), LEAF_WRITTEN, LEAF_WRITTEN);
    start_op = apb_start(1'b1, REG_CTRL, 32'h3);
    apb_finish(start_op);
    request = send(0, page_a, 1'b0);
    expect_ppn(request, page_a);
    request = send(1, page_a, 1'b0);
    expect_ppn(request, page_a);
    request = send(2, page_b, 1'b0);
    expect_ppn(request, page_b);
    request = send(3, page_b, 1'b0);
    expect_ppn(request, page_b);
    wait_ns(100);
    stop_op = apb_start(1'b1, REG_CTRL, 32'h0);
    apb_finish(stop_op);
    expect_counter(REG_WALKS, 2, "walks");
    expect_counter(REG_LOOKUPS0, 2, "bank 0 lookups");
    expect_counter(REG_LOOKUPS1, 2, "bank 1 lookups");
    expect_counter(REG_HITS, 2, "shared hits");
    expect_counter(REG_CAS, 0, "compare-and-swaps");
    expect_counter(REG_INVALIDATION, 0, "invalidations");
    apb_value(REG_CYCLES, data);
    low = (stop_op.started - start_op.finished) / (2 * core_half_ps);
    high = (stop_op.finished - start_op.started) / (2 * core_half_ps) + 1;
    if (data < low || data > high) fail($sformatf("EVT_CYCLES counts %0d, expected %0d to %0d", data, low, high));

    // COUNTERS HOLD WHILE COUNTING IS OFF
    request = send(0, page_c, 1'b0);
    expect_ppn(request, page_c);
    wait_ns(50);
    expect_counter(REG_WALKS, 2, "walks with counting off");
    apb_value(REG_CYCLES, again);
    if (again != data) fail($sformatf("EVT_CYCLES moves from %0d to %0d with counting off", data, again));

    // EVERY COUNTER STANDS STILL, READ AT EITHER PHASE OF THE CORE CLOCK
    foreach (counters[i]) begin
      apb_value(counters[i], data);
      for (int n = 0; n < 4; n++) begin
        if (n % 2) @(posedge clk_apb);
        apb_value(counters[i], again);
        if (again != data) fail($sformatf("register %h reads %h, then %h, with counting off", counters[i], data, again));
      end
    end
    apb_write(REG_CTRL, 32'h1);
    request = send(1, page_c, 1'b0);
    expect_ppn(request, page_c);
    wait_ns(50);
    expect_counter(REG_HITS, 3, "shared hits after counting resumes");

    // CLEAR
    apb_write(REG_CTRL, 32'h3);
    expect_counter(REG_WALKS, 0, "walks after a clear");
    expect_counter(REG_HITS, 0, "hits after a clear");
    apb_value(REG_CYCLES, data);
    if (data > 200 || data == 0) fail($sformatf("EVT_CYCLES reads %0d soon after a clear", data));
    end_test();
    apb_half_ps = 5000;
  endtask

  // TEST: EACH RESET ALONE IN MID-TRAFFIC
  task automatic test_reset_each_domain();
    page_list pool = new;
    port_request first [4];
    apb_op op;
    longint reset_start;
    set_port_periods(1000, 2700, 1300, 4100);
    reset_all();
    walker.latency_min = 5;
    walker.latency_max = 80;
    fabric.latency_min = 5;
    fabric.latency_max = 60;
    fabric.inject_percent = 10;
    for (int i = 0; i < 24; i++)
      pool.keys.push_back(add_page(16'h61, 20'h2 + i % 3, bank_vpn(i % 2, 110 + i, 12),
                                   i < 16 ? LEAF_WRITTEN : (i < 22 ? LEAF_CLEAN : LEAF_READ_ONLY), LEAF_WRITTEN));
    for (int p = 0; p < 4; p++) begin
      start_traffic(p, pool.keys, 30);
      cluster[p].ready_percent = 80;
    end
    apb.poll = 1'b1;
    set_retry_limit(7);
    wait_ns(1500);

    // CORE RESET
    for (int p = 0; p < 4; p++) first[p] = send(p, pool.keys[p], 1'b0);
    pulse_core_reset(20);
    wait_ns(1500);
    for (int p = 0; p < 4; p++) await(first[p]);

    // A LONGER CORE RESET WITH AN APB ACCESS INSIDE IT
    op = null;
    fork
      pulse_core_reset(200);
      begin
        wait_ns(60);
        reset_start = $time;
        op = apb_start(1'b0, REG_ID, '0);
        apb_finish(op);
      end
    join
    if (op != null && op.done && !op.aborted && (!op.slverr || op.rdata != '0))
      fail($sformatf("APB read during a core reset gives error %0d data %h", op.slverr, op.rdata));
    wait_ns(200);
    set_retry_limit(7);
    wait_ns(1200);

    // EACH PORT ALONE, WITH A REQUEST IN THE FIRST CYCLE AFTER
    for (int p = 0; p < 4; p++) begin
      fork
        pulse_port_reset(p, between(6, 20));
        begin
          wait_port_edges(p, 3);
          first[p] = send(p, pool.keys[5 + p], 1'b1);
        end
      join
      wait_ns(900);
      await(first[p]);
      if (first[p].dropped) fail($sformatf("port %0d: the request offered after its reset was lost", p));
    end

    // APB ALONE, WITH AN ACCESS IN THE FIRST CYCLE AFTER
    fork
      pulse_apb_reset(6);
      begin
        repeat (3) @(posedge clk_apb);
        op = apb_start(1'b0, REG_ID, '0);
      end
    join
    apb_finish(op);
    if (op.slverr || op.rdata != ID_VALUE)
      fail($sformatf("first APB read after an APB reset gives error %0d data %h", op.slverr, op.rdata));
    if (op.started - apb_released_at > 2 * apb_half_ps + 10)
      fail("the first APB access did not start in the first cycle after reset");
    apb_expect(REG_RETRY_LIMIT, 32'hFF, 32'h7, "RETRY_LIMIT kept through an APB reset");
    wait_ns(800);
    apb.poll = 1'b0;
    set_retry_limit(DEFAULT_RETRY_LIMIT);
    end_test();
  endtask

  // TEST: AN APB READ MET BY A CORE RESET AT EACH CORE CYCLE OF THE ACCESS
  task automatic test_apb_read_core_reset();
    apb_op op;
    set_port_periods(1000, 1000, 1000, 1000);
    apb_half_ps = 5000;
    reset_all();
    for (int delay = 0; delay < 64; delay++) begin
      op = apb_start(1'b0, REG_ID, '0);
      while (op.started == 0) @(posedge clk_core);

      // RESET AFTER DELAY CORE CYCLES
      repeat (delay) @(posedge clk_core);
      #(core_half_ps / 2);
      set_core_reset(1'b0);
      apb_finish(op);

      // The reset meets the access at any point, so either answer is allowed, but not a mix of the two.
      if (op.done && !(op.slverr ? op.rdata == '0 : op.rdata == ID_VALUE))
        fail($sformatf("APB read of ID with the core reset %0d core cycles after its setup phase gives error %0d data %h",
                       delay, op.slverr, op.rdata));

      // RELEASE AND SETTLE
      repeat (2 * RESET_SETTLE) @(posedge clk_core);
      set_core_reset(1'b1);
      await_links_and_sweep();
    end
    end_test();
  endtask

  // TEST: AN INVALIDATION WHILE ONE PORT IS HELD IN RESET
  task automatic test_inv_port_in_reset();
    page_list pool = new;
    page_key_t key;
    inv_command command;
    port_request request;
    set_port_periods(1000, 1700, 1000, 1000);
    reset_all();
    for (int i = 0; i < 16; i++)
      pool.keys.push_back(add_page(16'h71, 20'h3, bank_vpn(i % 2, 130 + i, 13), LEAF_WRITTEN, LEAF_WRITTEN));
    for (int p = 0; p < 4; p++) start_traffic(p, pool.keys, 20);
    wait_ns(600);

    // PORT 3 IN RESET, THEN ITS CLOCK STOPPED
    @(posedge clk_port[3]);
    #(100);
    set_port_reset(3, 1'b0);
    wait_port_edges(3, 10);
    port_clock_run[3] = 1'b0;
    wait_ns(200);
    apb_expect(REG_STATUS, 32'h3C, 32'h1C, "STATUS links with port 3 in reset");
    for (int kind = 0; kind < 4; kind++) begin
      key = pick(pool);
      random_remap(key);
      command = invalidate(INV_KIND_W'(kind), key);
      await_invalidation(command, 3000);
      for (int p = 0; p < 3; p++) void'(send(p, key, 1'b0));
    end

    // PORT 3 BACK
    port_clock_run[3] = 1'b1;
    wait_port_edges(3, 5);
    request = send(3, key, 1'b0);
    #(100);
    set_port_reset(3, 1'b1);
    expect_ppn(request, key);
    command = invalidate(INV_ALL, key);
    await_invalidation(command, 3000);
    end_test();
  endtask

  // TEST: CORE RESET WITH WALKS, UPDATES AND AN INVALIDATION OUTSTANDING
  task automatic test_core_reset_walks();
    page_key_t early [8];
    page_key_t late [4];
    page_key_t hot;
    page_key_t clean;
    port_request after [4];
    port_request hot_after [4];
    port_request request;
    inv_command command;
    logic [APB_DATA_W-1:0] status;
    bit error;
    longint limit;
    set_port_periods(1000, 1500, 1000, 2500);
    reset_all();
    for (int i = 0; i < 8; i++) early[i] = add_page(16'h81, 20'h4, bank_vpn(i % 2, 150 + i, 14), LEAF_WRITTEN, LEAF_WRITTEN);
    for (int i = 0; i < 4; i++) late[i] = add_page(16'h81, 20'h4, bank_vpn(i % 2, 160 + i, 14), LEAF_WRITTEN, LEAF_WRITTEN);
    hot = add_page(16'h81, 20'h4, bank_vpn(0, 170, 14), LEAF_WRITTEN, LEAF_WRITTEN);
    clean = add_page(16'h81, 20'h4, bank_vpn(1, 170, 14), LEAF_CLEAN, LEAF_CLEAN);
    walker.latency_min = 250;
    walker.latency_max = 400;
    fabric.latency_min = 150;
    fabric.latency_max = 250;
    walker.latency_for[hot] = 5;
    walker.latency_for[clean] = 5;

    // HOT PAGE IN EVERY MICRO-TLB, CLEAN PAGE IN THE BANK
    for (int p = 0; p < 4; p++) begin
      request = send(p, hot, 1'b0);
      expect_ppn(request, hot);
    end
    request = send(0, clean, 1'b0);
    expect_ppn(request, clean);

    // WALKS, AN UPDATE AND AN INVALIDATION IN FLIGHT
    void'(send(0, clean, 1'b1));
    for (int i = 0; i < 8; i++) void'(send(i % 4, early[i], 1'b0));
    command = invalidate(INV_VMID, make_key(16'h7F, 20'h0, 36'h0));
    limit = $time + 2_000_000;
    while ((walker.jobs.size() < 4 || fabric.jobs.size() == 0 || !command.accepted) && $time < limit)
      @(posedge clk_core);
    if (walker.jobs.size() < 4 || !command.accepted) fail("walks and the invalidation never got in flight");
    remap_stage2(hot);

    // RESET, WITH NEW REQUESTS OFFERED WHILE IT IS ASSERTED
    fork
      pulse_core_reset(8);
      begin
        repeat (3) @(posedge clk_core);
        for (int p = 0; p < 4; p++) begin
          after[p] = send(p, late[p], 1'b0);
          hot_after[p] = send(p, hot, 1'b0);
        end
      end
    join
    if (command.done) note("the invalidation completed before the reset");
    for (int p = 0; p < 4; p++) begin
      expect_ppn(after[p], late[p]);
      expect_ppn(hot_after[p], hot);
    end

    // A NEW INVALIDATION COMPLETES
    command = invalidate(INV_ALL, hot);
    await_invalidation(command);

    // TAG SWEEP VISIBLE AFTER A CORE RESET
    pulse_core_reset(6);
    wait_ns(20);
    apb_read(REG_STATUS, status, error);
    if (!error && !status[1]) fail($sformatf("STATUS reads %h right after a core reset, with no sweep busy", status));
    for (int p = 0; p < 4; p++) begin
      request = send(p, early[p], 1'b0);
      expect_ppn(request, early[p]);
    end
    end_test();
  endtask

  // TEST: FIRST WRITE TO AN UNCACHED CLEAN PAGE
  task automatic test_first_write_uncached();
    page_key_t both;
    page_key_t stage1;
    page_key_t stage2;
    page_key_t readonly;
    page_key_t shared;
    port_request request;
    port_request requests[$];
    longint start;
    int unsigned cas_before;
    string order_text;
    set_port_periods(1000, 1200, 1000, 1700);
    reset_all();
    fabric.latency_min = 20;
    fabric.latency_max = 40;
    both = add_page(16'h91, 20'h1, bank_vpn(0, 12, 15), LEAF_CLEAN, LEAF_CLEAN);
    stage1 = add_page(16'h91, 20'h1, bank_vpn(1, 12, 15), LEAF_CLEAN, LEAF_WRITTEN);
    stage2 = add_page(16'h91, 20'h1, bank_vpn(0, 14, 15), LEAF_WRITTEN, LEAF_CLEAN);
    readonly = add_page(16'h91, 20'h1, bank_vpn(0, 13, 15), LEAF_VALID | LEAF_READ, LEAF_CLEAN);
    shared = add_page(16'h91, 20'h1, bank_vpn(1, 13, 15), LEAF_CLEAN, LEAF_CLEAN);

    // BOTH LEAVES CLEAN
    start = $time;
    request = send(0, both, 1'b1);
    expect_ppn(request, both);
    order_text = cas_sequence(both, start);
    if (order_text != " s2-read s2-update s1-read s1-update")
      fail($sformatf("first write to a clean page sends%s, expected s2-read s2-update s1-read s1-update", order_text));
    if (walker.walks(both) != 2) fail($sformatf("first write to an uncached page walks %0d times, expected 2",
                                                walker.walks(both)));
    cas_before = fabric.request_count;
    request = send(0, both, 1'b1);
    expect_ppn(request, both);
    request = send(1, both, 1'b1);
    expect_ppn(request, both);
    if (fabric.request_count != cas_before) fail("writes to a page already dirty send compare-and-swap");

    // ONLY THE STAGE-1 LEAF CLEAN
    start = $time;
    request = send(1, stage1, 1'b1);
    expect_ppn(request, stage1);
    order_text = cas_sequence(stage1, start);
    if (order_text != " s1-read s1-update")
      fail($sformatf("first write with only stage 1 clean sends%s, expected s1-read s1-update", order_text));

    // ONLY THE STAGE-2 LEAF CLEAN
    start = $time;
    request = send(3, stage2, 1'b1);
    expect_ppn(request, stage2);
    order_text = cas_sequence(stage2, start);
    if (order_text != " s2-read s2-update")
      fail($sformatf("first write with only stage 2 clean sends%s, expected s2-read s2-update", order_text));

    // NO WRITE PERMISSION
    request = send(2, readonly, 1'b1);
    expect_fault(request, FAULT_PERMISSION);
    if (cas_sequence(readonly, 0) != "") fail("a write without permission sends compare-and-swap");

    // SEVERAL WRITERS AND A READER
    for (int p = 0; p < 4; p++) requests.push_back(send(p, shared, p != 3));
    foreach (requests[i]) expect_ppn(requests[i], shared);
    order_text = cas_sequence(shared, 0);
    if (order_text != " s2-read s2-update s1-read s1-update")
      fail($sformatf("three writers of one clean page send%s, expected one update", order_text));
    end_test();
  endtask

  // TEST: SOFTWARE BITS IN BOTH LEAVES AND A CONCURRENT CHANGE
  task automatic test_cas_software_bits();
    logic [63:0] s1_software;
    logic [63:0] s2_software;
    logic [63:0] s1_before;
    logic [63:0] s2_before;
    page_key_t pages [3];
    port_request request;
    set_port_periods(1000, 1000, 1000, 1000);
    reset_all();
    s1_software = 64'hF5A0_0000_0000_0F38 & LEAF_SOFTWARE;
    s2_software = 64'h0C30_0000_0000_0A28 & LEAF_SOFTWARE;
    for (int i = 0; i < 3; i++)
      pages[i] = add_page(16'h1C1, 20'h1, bank_vpn(i % 2, 5 + i, 9), LEAF_CLEAN | s1_software, LEAF_CLEAN | s2_software);
    clear_counters();

    // LIMIT ZERO, NO INTERFERENCE
    set_retry_limit(0);
    s1_before = model.read_memory(model.s1_address_of(pages[0]));
    s2_before = model.read_memory(model.s2_address_of(pages[0]));
    request = send(0, pages[0], 1'b1);
    expect_ppn(request, pages[0]);
    if (model.read_memory(model.s1_address_of(pages[0])) != (s1_before | LEAF_ACCESSED | LEAF_DIRTY))
      fail($sformatf("stage-1 leaf %h after the update, expected %h", model.read_memory(model.s1_address_of(pages[0])),
                     s1_before | LEAF_ACCESSED | LEAF_DIRTY));
    if (model.read_memory(model.s2_address_of(pages[0])) != (s2_before | LEAF_ACCESSED | LEAF_DIRTY))
      fail($sformatf("stage-2 leaf %h after the update, expected %h", model.read_memory(model.s2_address_of(pages[0])),
                     s2_before | LEAF_ACCESSED | LEAF_DIRTY));
    if (fabric.count_to(model.s1_address_of(pages[0]), 1'b0) != 2 || fabric.count_to(model.s2_address_of(pages[0]), 1'b0) != 2)
      fail($sformatf("first write sends%s, expected two compare-and-swaps to each leaf", cas_sequence(pages[0], 0)));
    expect_counter(REG_CAS_RETRIES, 0, "miscompares with no interference");

    // ONE CONCURRENT CHANGE, LIMIT ONE
    set_retry_limit(1);
    fabric.inject_for[model.s1_address_of(pages[1])] = 1;
    s1_before = model.read_memory(model.s1_address_of(pages[1]));
    request = send(1, pages[1], 1'b1);
    expect_ppn(request, pages[1]);
    if (model.read_memory(model.s1_address_of(pages[1])) != ((s1_before ^ SOFTWARE_TOGGLE) | LEAF_ACCESSED | LEAF_DIRTY))
      fail("the software bit changed during the update is not kept");
    expect_counter(REG_CAS_RETRIES, 1, "miscompares after one concurrent change");

    // TWO CONCURRENT CHANGES, LIMIT ONE
    fabric.inject_for[model.s2_address_of(pages[2])] = 2;
    request = send(2, pages[2], 1'b1);
    expect_fault(request, FAULT_DIRTY);
    expect_counter(REG_CAS_RETRIES, 3, "miscompares after two more concurrent changes");
    set_retry_limit(DEFAULT_RETRY_LIMIT);
    end_test();
  endtask

  // TEST: WHICH SWAP RESPONSES COUNT AS RETRIES
  task automatic test_cas_retry_count();
    page_key_t pages [3];
    port_request request;
    logic [63:0] flips [3] = '{64'h1 << 50, LEAF_ACCESSED | LEAF_DIRTY, LEAF_WRITE};
    int swaps [3] = '{2, 1, 1};
    logic [FAULT_W-1:0] faults [3] = '{FAULT_NONE, FAULT_NONE, FAULT_PERMISSION};
    set_port_periods(1000, 1000, 1000, 1000);
    reset_all();
    for (int i = 0; i < 3; i++)
      pages[i] = add_page(16'h1C3, 20'h2, bank_vpn(i % 2, 12 + i, 10), LEAF_CLEAN, LEAF_CLEAN);
    set_retry_limit(4);
    clear_counters();

    // Page 0: a software bit changes, one retry. Page 1: another agent sets accessed and dirty, the
    // stage ends. Page 2: write permission is taken away, the update ends and the walk gives fault 3.
    for (int i = 0; i < 3; i++) begin
      request = send(i, pages[i], 1'b0);
      expect_ppn(request, pages[i]);
      fabric.flip_before_swap[model.s2_address_of(pages[i])] = flips[i];
      request = send(i, pages[i], 1'b1);
      if (faults[i] == FAULT_NONE) expect_ppn(request, pages[i]);
      else expect_fault(request, faults[i]);
      if (fabric.count_to(model.s2_address_of(pages[i]), 1'b1) != swaps[i])
        fail($sformatf("page %0d: stage-2 swaps%s, expected %0d swaps", i, cas_sequence(pages[i], 0), swaps[i]));
    end

    wait_ns(50);
    expect_counter(REG_CAS_RETRIES, 1, "retries after one software change, one stage ended and one update ended");
    set_retry_limit(DEFAULT_RETRY_LIMIT);
    end_test();
  endtask

  // TEST: A FILL INTO A SET WHOSE WAYS ARE HELD BY PENDING UPDATES
  task automatic test_fill_held_way();
    page_key_t held [4];
    page_key_t other;
    page_key_t spare [4];
    page_key_t extra;
    page_key_t group [4];
    page_key_t outsider;
    int free;
    port_request writes[$];
    port_request request;
    port_request late;
    longint earliest;
    logic [APB_DATA_W-1:0] status;
    set_port_periods(1000, 1000, 1000, 1000);
    reset_all();
    fabric.check_order = 1'b1;
    for (int i = 0; i < 4; i++) begin
      held[i] = add_page(16'hA1, 20'h1, bank_vpn(0, 77, 10 + i), LEAF_CLEAN, LEAF_CLEAN);
      spare[i] = add_page(16'hA1, 20'h1, bank_vpn(0, 78, 10 + i), LEAF_CLEAN, LEAF_CLEAN);
    end
    other = add_page(16'hA1, 20'h1, bank_vpn(0, 77, 20), LEAF_WRITTEN, LEAF_WRITTEN);
    extra = add_page(16'hA1, 20'h1, bank_vpn(0, 78, 20), LEAF_WRITTEN, LEAF_WRITTEN);

    // ALL FOUR WAYS OF SET 77 FILLED, THEN HELD
    for (int i = 0; i < 4; i++) begin
      request = send(1, held[i], 1'b0);
      expect_ppn(request, held[i]);
    end
    for (int i = 0; i < 4; i++) begin
      fabric.latency_for[model.s2_address_of(held[i])] = 300;
      writes.push_back(send(0, held[i], 1'b1));
    end
    wait_ns(150);
    apb_value(REG_STATUS, status);
    if ($countones(status[15:8]) != 4) fail($sformatf("STATUS reads %h with four updates pending", status));
    request = send(3, held[0], 1'b0);
    expect_ppn(request, held[0]);
    if (writes[0].done) fail("the update finished before the read test; its compare-and-swaps are too fast");
    late = send(2, other, 1'b0);
    foreach (writes[i]) expect_ppn(writes[i], held[i]);
    expect_ppn(late, other);
    earliest = NEVER;
    for (int i = 0; i < 4; i++) if (last_update_sent(held[i]) < earliest) earliest = last_update_sent(held[i]);
    if (late.done && late.answered_at < earliest)
      fail("a fill into a set with every way held was answered before any update finished");

    // THREE WAYS OF SET 78 HELD, ONE FREE
    writes.delete();
    for (int i = 0; i < 4; i++) begin
      request = send(1, spare[i], 1'b0);
      expect_ppn(request, spare[i]);
    end
    for (int i = 0; i < 3; i++) begin
      fabric.latency_for[model.s2_address_of(spare[i])] = 400;
      writes.push_back(send(0, spare[i], 1'b1));
    end
    wait_ns(150);
    late = send(2, extra, 1'b0);
    expect_ppn(late, extra);
    foreach (writes[i]) begin
      if (writes[i].done) fail("an update finished before the fill that had a free way");
    end
    foreach (writes[i]) expect_ppn(writes[i], spare[i]);

    // THE UPDATES CLEAR ONLY THEIR OWN WAYS
    request = send(1, extra, 1'b0);
    expect_ppn(request, extra);
    if (walker.walks(extra) != 1)
      fail($sformatf("the page filled into the one unheld way was walked %0d times, so a held way took it",
                     walker.walks(extra)));

    // THE SAME WITH OTHER FREE WAYS, SETS AND LFSR STATES
    for (int round = 0; round < 8; round++) begin
      free = round % 2 ? 1 : 3;
      for (int i = 0; i < 4; i++) begin
        group[i] = add_page(16'hA2, 20'(round), bank_vpn(round % 2, 100 + round, 10 + i), LEAF_CLEAN, LEAF_CLEAN);
        request = send(1, group[i], 1'b0);
        expect_ppn(request, group[i]);
      end
      outsider = add_page(16'hA2, 20'(round), bank_vpn(round % 2, 100 + round, 20), LEAF_WRITTEN, LEAF_WRITTEN);
      writes.delete();
      for (int i = 0; i < 4; i++) begin
        if (i == free) continue;
        fabric.latency_for[model.s2_address_of(group[i])] = 250 + 7 * round;
        writes.push_back(send(0, group[i], 1'b1));
      end
      wait_ns(100);
      request = send(2, outsider, 1'b0);
      expect_ppn(request, outsider);
      await_all(writes);
      request = send(3, outsider, 1'b0);
      expect_ppn(request, outsider);
      if (walker.walks(outsider) != 1)
        fail($sformatf("round %0d: the page filled into the one unheld way was walked %0d times", round,
                       walker.walks(outsider)));
    end

    // EVERY WAY STILL TRANSLATES CORRECTLY
    for (int i = 0; i < 4; i++) begin
      request = send(3, held[i], 1'b0);
      expect_ppn(request, held[i]);
      request = send(3, spare[i], 1'b0);
      expect_ppn(request, spare[i]);
    end
    request = send(3, other, 1'b0);
    expect_ppn(request, other);
    request = send(3, extra, 1'b0);
    expect_ppn(request, extra);
    end_test();
  endtask

  // TEST: LOOKUPS FROM TWO PORTS WHILE THEIR PAGE IS FILLED
  task automatic test_fill_lookup_race();
    page_key_t even;
    page_key_t odd;
    port_request requests[$];
    set_port_periods(1000, 1000, 1000, 1000);
    reset_all();
    for (int k = 0; k < 16; k++) begin
      even = add_page(16'hB1, 20'(k), bank_vpn(0, 100 + k, 30), LEAF_WRITTEN, LEAF_WRITTEN);
      odd = add_page(16'hB1, 20'(k), bank_vpn(1, 100 + k, 30), LEAF_WRITTEN, LEAF_WRITTEN);
      walker.latency_for[even] = k;
      walker.latency_for[odd] = 15 - k;
      requests.delete();
      for (int j = 0; j < 8; j++) begin
        requests.push_back(send(0, even, j % 4 == 3));
        requests.push_back(send(2, odd, j % 4 == 1));
      end
      wait_ns(k % 5);
      for (int j = 0; j < 8; j++) begin
        requests.push_back(send(1, even, 1'b0));
        requests.push_back(send(3, odd, 1'b0));
      end
      await_all(requests);
      if (walker.walks(even) != 1) fail($sformatf("page read by two ports during its fill is walked %0d times (latency %0d)",
                                                  walker.walks(even), k));
      if (walker.walks(odd) != 1) fail($sformatf("page read by two ports during its fill is walked %0d times (latency %0d)",
                                                 walker.walks(odd), 15 - k));
    end
    end_test();
  endtask

  // TEST: A WALK IN FLIGHT DURING AN INVALIDATION, WITH A SECOND PORT MERGING
  task automatic test_inv_walk_merge();
    page_key_t key;
    inv_command command;
    port_request first;
    port_request requests[$];
    port_request request;
    apb_op op;
    set_port_periods(1000, 1000, 1300, 1000);
    reset_all();
    for (int variant = 0; variant < 3; variant++) begin
      key = add_page(16'hC1, 20'(variant), bank_vpn(variant % 2, 120 + variant, 40), LEAF_WRITTEN, LEAF_WRITTEN);
      walker.latency_for[key] = variant == 0 ? 700 : (variant == 1 ? 150 : 320);
      first = send(0, key, 1'b0);
      wait_walk(key, 1);
      remap_stage2(key);
      command = invalidate(INV_PAGE, key);
      requests.delete();
      while (!command.accepted) @(posedge clk_core);
      op = apb_start(1'b0, REG_STATUS, '0);
      while (!command.done && !command.dropped) begin
        requests.push_back(send(1, key, 1'b0));
        wait_ns(between(20, 60));
      end
      apb_finish(op);
      if (op.finished < command.done_at && !op.rdata[0])
        fail($sformatf("STATUS reads %h while an invalidation is in progress", op.rdata));
      if (variant == 0 && command.done && walker.fills(key) != 0)
        fail("the invalidation waited for the fill of the walk in flight");
      for (int p = 1; p < 4; p++) requests.push_back(send(p, key, 1'b0));
      await(first);
      await_all(requests);
      while (walker.walks(key) > 0 && !walker.filled_at.exists(key)) @(posedge clk_core);
      wait_ns(100);
      for (int p = 0; p < 4; p++) begin
        request = send(p, key, 1'b0);
        expect_ppn(request, key);
      end
    end

    // AN ANSWER HELD BEHIND OTHERS ACROSS THE INVALIDATION IS NOT INSTALLED
    for (int p = 0; p < 4; p++) begin
      key = add_page(16'hC2, 20'(p), bank_vpn(p % 2, 124 + p, 40), LEAF_WRITTEN, LEAF_WRITTEN);
      request = send((p + 1) % 4, key, 1'b0);
      expect_ppn(request, key);
      requests.delete();
      cluster[p].ready_percent = 0;
      for (int i = 0; i < 2; i++)
        requests.push_back(send(p, add_page(16'hC3, 20'(p), bank_vpn(i, 124 + p, 41), LEAF_WRITTEN, LEAF_WRITTEN), 1'b0));
      wait_ns(300);
      first = send(p, key, 1'b0);
      wait_ns(100);
      remap_stage2(key);
      command = invalidate(p % 2 ? INV_PASID : INV_PAGE, key);
      wait_ns(1000);
      cluster[p].ready_percent = 100;
      await_invalidation(command);
      await(first);
      await_all(requests);
      wait_ns(20);
      request = send(p, key, 1'b0);
      expect_ppn(request, key);
    end
    end_test();
  endtask

  // TEST: MORE MISSES THAN THE MISS TABLE AND MORE UPDATES THAN THE SCOREBOARD
  task automatic test_tables_full();
    page_key_t key;
    page_list clean = new;
    port_request requests[$];
    set_port_periods(1000, 1300, 1000, 2000);
    reset_all();
    walker.latency_min = 150;
    walker.latency_max = 250;

    // 32 MISSES TO DISTINCT PAGES
    for (int p = 0; p < 4; p++)
      for (int i = 0; i < 8; i++) begin
        key = add_page(16'h1D1, 20'(p), bank_vpn(i % 2, 8 * p + i, 100), LEAF_WRITTEN, LEAF_WRITTEN);
        requests.push_back(send(p, key, i % 3 == 0));
      end
    foreach (requests[i]) expect_ppn(requests[i], requests[i].key);
    foreach (requests[i])
      if (walker.walks(requests[i].key) != 1)
        fail($sformatf("page %s walked %0d times", key_text(requests[i].key), walker.walks(requests[i].key)));

    // 16 FIRST WRITES TO CACHED CLEAN PAGES
    walker.latency_min = 4;
    walker.latency_max = 20;
    fabric.latency_min = 60;
    fabric.latency_max = 120;
    requests.delete();
    for (int i = 0; i < 16; i++) begin
      clean.keys.push_back(add_page(16'h1D2, 20'h1, bank_vpn(i % 2, 40 + i, 100), LEAF_CLEAN, LEAF_CLEAN));
      requests.push_back(send(i % 4, clean.keys[i], 1'b0));
    end
    foreach (requests[i]) expect_ppn(requests[i], requests[i].key);
    requests.delete();
    for (int i = 0; i < 16; i++) requests.push_back(send((i + 1) % 4, clean.keys[i], 1'b1));
    foreach (requests[i]) expect_ppn(requests[i], requests[i].key);
    foreach (clean.keys[i])
      if (cas_sequence(clean.keys[i], 0) != " s2-read s2-update s1-read s1-update")
        fail($sformatf("page %s updated with%s", key_text(clean.keys[i]), cas_sequence(clean.keys[i], 0)));
    end_test();
  endtask

  // TEST: A FILL INTO A SET WHOSE HELD WAY WAS JUST SWEPT (protocol model counterexample C1)
  task automatic test_sweep_held_way();
    page_key_t updated;
    page_key_t filled;
    port_request write;
    port_request read;
    port_request request;
    inv_command command;
    longint limit;
    set_port_periods(1000, 1000, 1000, 1000);
    reset_all();
    fabric.check_order = 1'b1;
    updated = add_page(16'h1E1, 20'h1, bank_vpn(0, 90, 1), LEAF_CLEAN, LEAF_CLEAN);
    filled = add_page(16'h1E1, 20'h1, bank_vpn(0, 90, 2), LEAF_WRITTEN, LEAF_WRITTEN);
    fabric.latency_for[model.s2_address_of(updated)] = 400;
    walker.latency_for[filled] = 150;

    // UPDATE PENDING ON THE WAY, THEN A MISS IN THE SAME SET
    write = send(0, updated, 1'b1);
    limit = $time + 2_000_000;
    while (fabric.count_to(model.s2_address_of(updated), 1'b0) == 0 && $time < limit) @(posedge clk_core);
    if (fabric.count_to(model.s2_address_of(updated), 1'b0) == 0) fail("the update never sent its first compare-and-swap");
    read = send(1, filled, 1'b0);
    wait_walk(filled, 1);

    // THE SWEEP CLEARS THE HELD WAY BEFORE THE FILL ARRIVES
    command = invalidate(INV_PAGE, updated);
    expect_ppn(read, filled);
    await_invalidation(command);
    expect_ppn(write, updated);

    // THE FILLED PAGE IS STILL IN THE BANK
    request = send(2, filled, 1'b0);
    expect_ppn(request, filled);
    if (walker.walks(filled) != 1) fail($sformatf("the page filled beside a held way was walked %0d times", walker.walks(filled)));
    request = send(3, updated, 1'b1);
    expect_ppn(request, updated);
    end_test();
  endtask

  // TEST: AN OLD ANSWER STILL IN THE RESPONSE QUEUE WHEN THE PORT TAKES AN INVALIDATION (protocol model counterexample C2)
  task automatic test_inv_queued_answer();
    page_key_t key;
    port_request queued;
    port_request requests[$];
    port_request request;
    inv_command command;
    set_port_periods(1000, 5000, 1000, 3000);
    reset_all();
    for (int p = 1; p < 4; p += 2) begin
      key = add_page(16'h1E2, 20'(p), bank_vpn(p % 2, 95, 1), LEAF_WRITTEN, LEAF_WRITTEN);
      request = send(0, key, 1'b0);
      expect_ppn(request, key);

      // THREE ANSWERS WAITING AHEAD OF IT, SO IT STAYS IN THE QUEUE
      cluster[p].ready_percent = 0;
      requests.delete();
      for (int i = 0; i < 3; i++)
        requests.push_back(send(p, add_page(16'h1E3, 20'(p), bank_vpn(i % 2, 96 + i, 1), LEAF_WRITTEN, LEAF_WRITTEN), 1'b0));
      wait_ns(600);
      queued = send(p, key, 1'b0);
      wait_ns(100);
      remap_stage2(key);
      command = invalidate(INV_PAGE, key);
      wait_ns(1000);

      // THE OLD ANSWER MAY COME ONLY BEFORE THE INVALIDATION COMPLETES
      cluster[p].ready_percent = 100;
      await_invalidation(command);
      await(queued);
      await_all(requests);
      for (int q = 0; q < 4; q++) begin
        request = send(q, key, 1'b0);
        expect_ppn(request, key);
      end
    end

    // EIGHT OLD ANSWERS AT EACH PORT LEAVING SLOWLY AFTER THE ENTRIES ARE DROPPED
    // Each cluster takes about eight cycles for each response, so an acknowledge given before the last old answer
    // has left would let it reach the cluster after the completion.
    requests.delete();
    for (int p = 0; p < 4; p++) begin
      cluster[p].ready_percent = 0;
      for (int i = 0; i < 8; i++) begin
        key = add_page(16'h1E4, 20'h9, bank_vpn(i % 2, 100 + i, 2 + p), LEAF_WRITTEN, LEAF_WRITTEN);
        requests.push_back(send(p, key, 1'b0));
      end
    end
    wait_ns(800);
    foreach (requests[i]) remap_stage2(requests[i].key);
    command = invalidate(INV_PASID, key);
    wait_ns(1000);
    for (int p = 0; p < 4; p++) cluster[p].ready_percent = 12;
    await_invalidation(command);
    await_all(requests);
    for (int p = 0; p < 4; p++) cluster[p].ready_percent = 100;
    foreach (requests[i]) begin
      request = send(requests[i].port, requests[i].key, 1'b0);
      expect_ppn(request, requests[i].key);
    end
    end_test();
  endtask

  // TEST: SHARED-CACHE HITS ON A PAGE WHILE THE SWEEP OF ITS INVALIDATION CLEARS IT
  // Three ports look the page up in the bank about once per core cycle, and each round starts the invalidation
  // one core cycle later against the burst. In most rounds one lookup reads the tag just before the sweep clears
  // it and answers in the cycle of the clear, and the two behind it are replayed.
  task automatic test_inv_drain_race();
    page_key_t key;
    port_request requests[$];
    port_request request;
    inv_command command;
    set_port_periods(1000, 1000, 1000, 1000);
    reset_all();
    for (int offset = 0; offset < 28; offset++) begin
      key = add_page(16'h1E6, 20'h5, bank_vpn(offset % 2, 130 + offset, 7), LEAF_WRITTEN, LEAF_WRITTEN);
      request = send(0, key, 1'b0);
      expect_ppn(request, key);
      wait_ns(20);

      // MICRO-TLB MISSES THAT HIT THE BANK
      requests.delete();
      for (int i = 0; i < 8; i++)
        for (int p = 1; p < 4; p++) requests.push_back(send(p, key, 1'b0));
      repeat (offset) @(posedge clk_core);

      // INVALIDATION AGAINST THE BURST
      remap_stage2(key);
      command = invalidate(INV_PAGE, key);
      await_invalidation(command);
      await_all(requests);

      // ONLY THE NEW MAPPING AFTER THE COMPLETION
      for (int p = 0; p < 4; p++) begin
        request = send(p, key, 1'b0);
        expect_ppn(request, key);
      end
    end
    end_test();
  endtask

  // TEST: A LEAF REMAPPED BEFORE ITS DIRTY UPDATE
  task automatic test_remap_during_dirty();
    page_key_t key;
    port_request request;
    logic [PPN_W-1:0] old_ppn;
    logic [PPN_W-1:0] ipa;
    logic [HPA_W-1:0] address;
    set_port_periods(1000, 1000, 1000, 1000);
    reset_all();
    fabric.check_order = 1'b0;
    fabric.latency_min = 20;
    fabric.latency_max = 30;
    for (int variant = 0; variant < 4; variant++) begin
      key = add_page(16'hD1, 20'(variant), bank_vpn(variant % 2, 140 + variant, 50), LEAF_CLEAN, LEAF_CLEAN);
      request = send(1, key, 1'b0);
      expect_ppn(request, key);
      old_ppn = model.current(key).ppn;
      case (variant)
        0: begin
          ipa = model.add_stage2(key_vmid(key), LEAF_CLEAN, model.fresh_ppn());
          address = model.s1_address_of(key);
          fabric.remap_after_read[address] = (model.read_memory(address) & ~LEAF_OA_MASK) | (64'(ipa) << 12);
        end
        1: begin
          address = model.s2_address_of(key);
          fabric.remap_after_read[address] = (model.read_memory(address) & ~LEAF_OA_MASK)
                                             | (64'(model.fresh_ppn()) << 12);
        end
        2: begin
          address = model.s1_address_of(key);
          fabric.remap_after_read[address] = model.read_memory(address) & ~LEAF_WRITE;
        end
        default: begin
          address = model.s2_address_of(key);
          fabric.remap_after_read[address] = model.read_memory(address) & ~LEAF_VALID;
        end
      endcase
      request = send(0, key, 1'b1);
      case (variant)
        0, 1: begin
          expect_ppn(request, key);
          if (request.done && request.addr[HPA_W-1:OFFSET_W] == old_ppn)
            fail("write answered with the page from before the remap");
        end
        2: expect_fault(request, FAULT_PERMISSION);
        default: expect_fault(request, FAULT_STAGE2);
      endcase
      if (fabric.remap_after_read.exists(address)) fail("the remap was never triggered by a descriptor read");
    end
    end_test();
  endtask

  // TEST: TWO PORT RESETS DURING ONE LONG WALK
  task automatic test_double_port_reset();
    page_key_t slow;
    page_key_t quick;
    port_request request;
    port_request other;
    port_request fresh;
    set_port_periods(1000, 1000, 1000, 1000);
    reset_all();
    slow = add_page(16'hE1, 20'h1, bank_vpn(0, 160, 60), LEAF_WRITTEN, LEAF_WRITTEN);
    quick = add_page(16'hE1, 20'h1, bank_vpn(1, 160, 60), LEAF_WRITTEN, LEAF_WRITTEN);
    walker.latency_for[slow] = 3000;
    walker.latency_for[quick] = 10;
    request = send(0, slow, 1'b0);
    wait_walk(slow, 1);
    other = send(1, slow, 1'b0);
    pulse_port_reset(0, 8);
    request = send(0, slow, 1'b0);
    wait_ns(100);
    pulse_port_reset(0, 8);
    fresh = send(0, quick, 1'b0);
    wait_ns(200);
    if (!fresh.accepted) fail("port 0 takes no request while answers from before its resets are missing");
    expect_ppn(fresh, quick, 10000);
    if (fresh.done && walker.filled_at.exists(slow) && fresh.answered_at < walker.filled_at[slow])
      fail("port 0 was answered before the answers from before its resets came back");
    if (fresh.done && !walker.filled_at.exists(slow))
      fail("port 0 was answered while a walk from before its resets was still outstanding");
    expect_ppn(other, slow, 10000);
    fresh = send(0, slow, 1'b0);
    expect_ppn(fresh, slow);
    end_test();
  endtask

  // TEST: REPLAYED LOOKUPS AND ANSWERS FROM BOTH BANKS TO ONE PORT
  task automatic test_replay_return_route();
    page_list stream0 = new;
    page_list stream3 = new;
    page_list fillers = new;
    inv_command command;
    set_port_periods(1000, 1000, 1000, 1000);
    reset_all();
    walker.latency_min = 2;
    walker.latency_max = 12;
    for (int i = 0; i < 20; i++) begin
      stream0.keys.push_back(add_page(16'hF1, 20'h1, bank_vpn(i % 2, 180 + i / 2, 70), LEAF_WRITTEN, LEAF_WRITTEN));
      stream3.keys.push_back(add_page(16'hF1, 20'h1, bank_vpn(i % 2, 180 + i / 2, 71), LEAF_WRITTEN, LEAF_WRITTEN));
      for (int j = 0; j < 2; j++)
        fillers.keys.push_back(add_page(16'hF1, 20'h2, bank_vpn(i % 2, 180 + i / 2, 72 + j), LEAF_WRITTEN, LEAF_WRITTEN));
    end
    start_traffic(0, stream0.keys, 10, 1'b1);
    start_traffic(3, stream3.keys, 10, 1'b1);
    start_traffic(1, fillers.keys, 0);
    start_traffic(2, fillers.keys, 0);
    wait_ns(600);
    for (int round = 0; round < 8; round++) begin
      command = invalidate(round % 2 ? INV_PASID : INV_PAGE, pick(fillers));
      await_invalidation(command);
      wait_ns(between(100, 300));
    end
    end_test();
  endtask

  // TEST: A FOUR-CYCLE CORE RESET SEEN BY A 5 NS PORT
  task automatic test_short_reset_slow_port();
    page_list pool = new;
    port_request requests[$];
    set_port_periods(5000, 1000, 1000, 1000);
    reset_all();
    walker.latency_min = 40;
    walker.latency_max = 120;
    for (int i = 0; i < 16; i++)
      pool.keys.push_back(add_page(16'h1A1, 20'h1, bank_vpn(i % 2, 190 + i, 80), LEAF_WRITTEN, LEAF_WRITTEN));
    start_traffic(0, pool.keys, 20);
    start_traffic(1, pool.keys, 20);
    for (int round = 0; round < 6; round++) begin
      wait_ns(between(300, 900));
      pulse_core_reset(4);
    end
    for (int round = 0; round < 3; round++) begin
      wait_ns(between(300, 900));
      pulse_port_reset(0, 4);
    end
    wait_ns(1500);
    drain();
    foreach (pool.keys[i]) requests.push_back(send(0, pool.keys[i], i % 3 == 0));
    foreach (requests[i]) expect_ppn(requests[i], requests[i].key);
    end_test();
  endtask

  // TEST: RANDOM MIX OF EVERYTHING
  task automatic test_random_mix();
    page_list pool = new;
    page_key_t key;
    set_port_periods(between(1000, 5000), between(1000, 5000), between(1000, 3000), 1000);
    reset_all();
    walker.abort_percent = 3;
    walker.latency_min = 2;
    walker.latency_max = 150;
    walker.ready_percent = 80;
    fabric.inject_percent = 10;
    fabric.latency_min = 2;
    fabric.latency_max = 100;
    fabric.ready_percent = 80;
    fabric.check_order = 1'b0;
    invalidator.done_ready_percent = 70;
    for (int i = 0; i < 40; i++)
      pool.keys.push_back(add_page(16'h1B0 + i % 2, 20'h5 + i % 3, bank_vpn(i % 2, 210 + i / 2, 90 + i % 4),
                                   i % 4 == 0 ? LEAF_CLEAN : (i % 9 == 1 ? LEAF_READ_ONLY : LEAF_WRITTEN),
                                   i % 5 == 0 ? LEAF_CLEAN : LEAF_WRITTEN));
    for (int p = 0; p < 4; p++) begin
      start_traffic(p, pool.keys, 35);
      cluster[p].ready_percent = between(70, 100);
      cluster[p].valid_percent = between(60, 100);
    end
    apb.poll = 1'b1;
    for (int step = 0; step < 40; step++) begin
      wait_ns(between(200, 600));
      key = pick(pool);
      case ($urandom_range(7))
        0, 1: begin
          random_remap(key);
          void'(invalidate(INV_KIND_W'($urandom_range(3)), key));
        end
        2: void'(invalidate(INV_KIND_W'($urandom_range(3)), key));
        3: pulse_port_reset($urandom_range(3), between(4, 30));
        4: pulse_core_reset(between(4, 60));
        5: pulse_apb_reset(between(4, 8));
        6: begin
          clean_page(key);
          void'(invalidate(INV_PAGE, key));
        end
        default: set_retry_limit(between(0, 5));
      endcase
    end
    apb.poll = 1'b0;
    end_test();
  endtask

  // EXACT MICRO-TLB AND BANK CONTENTS
  // Runs that use these keep every port at or below its twelve entries and every set at or below four pages,
  // so no replacement happens and each request's way through the block is known in advance.
  localparam int KIND_WRITTEN = 0;
  localparam int KIND_READ_DIRTY = 1;   // no write permission, dirty in both stages
  localparam int KIND_READ_ONLY = 2;
  localparam int KIND_NO_READ = 3;
  localparam int EXACT_PAGES = 12;
  localparam int EXACT_KINDS [EXACT_PAGES] = '{KIND_WRITTEN, KIND_READ_DIRTY, KIND_WRITTEN, KIND_READ_ONLY,
                                               KIND_NO_READ, KIND_READ_DIRTY, KIND_WRITTEN, KIND_WRITTEN,
                                               KIND_READ_DIRTY, KIND_WRITTEN, KIND_NO_READ, KIND_READ_ONLY};

  utlb_model   utlb [4];
  bit          bank_holds [page_key_t];
  page_key_t   exact_pages [4][EXACT_PAGES];
  logic [VMID_W-1:0]  exact_vmid;
  logic [PASID_W-1:0] exact_pasid;
  logic [VPN_W-1:0]   exact_vpn [4];
  int          exact_vmid_bit;
  int          exact_pasid_bit;
  int          exact_vpn_bit [4][3];         // the two VPN neighbours of each port, then a bit that no page flips
  int unsigned exact_misses = 0;
  int unsigned exact_walks = 0;

  function automatic logic [63:0] kind_stage1(int kind);
    case (kind)
      KIND_WRITTEN:    return LEAF_WRITTEN;
      KIND_READ_DIRTY: return LEAF_READ_ONLY | LEAF_DIRTY;
      KIND_READ_ONLY:  return LEAF_READ_ONLY;
      default:         return LEAF_NO_READ;
    endcase
  endfunction

  task automatic read_lookups(output longint total);
    logic [APB_DATA_W-1:0] bank0;
    logic [APB_DATA_W-1:0] bank1;
    apb_value(REG_LOOKUPS0, bank0);
    apb_value(REG_LOOKUPS1, bank1);
    total = longint'(bank0) + longint'(bank1);
  endtask

  // Copies are offered back to back, so they all meet the micro-TLB in the same state.
  task automatic exact_request(int port, page_key_t key, bit write, int copies = 1);
    port_request requests[$];
    bit hit;
    longint bound;
    hit = utlb[port].hit(key, write);
    if (!hit) begin
      exact_misses += copies;
      if (!bank_holds.exists(key)) exact_walks++;
    end
    for (int i = 0; i < copies; i++) requests.push_back(send(port, key, write));
    bound = 3 * 2 * longint'(port_half_ps[port]);
    foreach (requests[i]) begin
      await(requests[i]);
      if (!requests[i].done) continue;
      if (hit && requests[i].answered_at - requests[i].accepted_at > bound)
        fail($sformatf("%s should hit in the micro-TLB, but is answered %0d port cycles after it was taken",
                       requests[i].text(), (requests[i].answered_at - requests[i].accepted_at) / (2 * port_half_ps[port])));
      if (!hit && (requests[i].fault == FAULT_NONE || requests[i].fault == FAULT_PERMISSION)) bank_holds[key] = 1'b1;
      if (!hit && requests[i].fault == FAULT_NONE) utlb[port].install(key, model.current(key));
    end
    if (utlb[port].size() > EXACT_PAGES) fail($sformatf("bench: port %0d would hold %0d pages", port, utlb[port].size()));
    // The install lands a few cycles after the answer leaves.
    wait_port_edges(port, 6);
  endtask

  // Mode 0 installs every page by two requests back to back. Mode 1 reads each page that grants read and writes each
  // page that is dirty in both stages.
  task automatic exact_port_pass(int port, int mode);
    int kind;
    for (int n = 0; n < EXACT_PAGES; n++) begin
      kind = EXACT_KINDS[n];
      if (mode == 0) begin
        exact_request(port, exact_pages[port][n], kind == KIND_NO_READ, 2);
      end else begin
        if (kind != KIND_NO_READ) exact_request(port, exact_pages[port][n], 1'b0);
        if (kind != KIND_READ_ONLY) exact_request(port, exact_pages[port][n], 1'b1);
      end
    end
  endtask

  // Every micro-TLB miss is one lookup in a bank, and only a page that no bank holds is walked.
  task automatic exact_counts(longint lookups_before, int unsigned misses_before, int unsigned walks_before,
                              int unsigned walker_before, string what);
    longint lookups_after;
    read_lookups(lookups_after);
    if (lookups_after - lookups_before != longint'(exact_misses - misses_before))
      fail($sformatf("%s: %0d bank lookups, but the micro-TLBs should have sent %0d misses", what,
                     lookups_after - lookups_before, exact_misses - misses_before));
    if (walker.walk_count - walker_before != exact_walks - walks_before)
      fail($sformatf("%s: %0d walks, expected %0d", what, walker.walk_count - walker_before, exact_walks - walks_before));
  endtask

  task automatic exact_pass(int mode, string what);
    longint lookups_before;
    int unsigned misses_before;
    int unsigned walks_before;
    int unsigned walker_before;
    read_lookups(lookups_before);
    misses_before = exact_misses;
    walks_before = exact_walks;
    walker_before = walker.walk_count;
    fork
      exact_port_pass(0, mode);
      exact_port_pass(1, mode);
      exact_port_pass(2, mode);
      exact_port_pass(3, mode);
    join
    exact_counts(lookups_before, misses_before, walks_before, walker_before, what);
  endtask

  // Answers held back, then handed over in consecutive port cycles, so their installs follow each other.
  task automatic exact_burst(int port);
    port_request requests[$];
    bit write;
    cluster[port].ready_percent = 0;
    for (int n = 0; n < EXACT_PAGES; n++) begin
      write = EXACT_KINDS[n] == KIND_NO_READ;
      if (utlb[port].hit(exact_pages[port][n], write)) fail("bench: a page of the burst is still held");
      exact_misses++;
      if (!bank_holds.exists(exact_pages[port][n])) exact_walks++;
      requests.push_back(send(port, exact_pages[port][n], write));
    end
    wait_ns(400);
    cluster[port].ready_percent = 100;
    foreach (requests[i]) begin
      await(requests[i]);
      if (requests[i].done && requests[i].fault == FAULT_NONE) utlb[port].install(requests[i].key, model.current(requests[i].key));
    end
    wait_port_edges(port, 6);
  endtask

  function automatic void exact_invalidated(inv_command command);
    page_key_t dropped[$];
    for (int p = 0; p < 4; p++) utlb[p].invalidate(command.kind, command.vmid, command.pasid, command.vpn);
    foreach (bank_holds[key]) if (inv_matches(command.kind, command.vmid, command.pasid, command.vpn, key)) dropped.push_back(key);
    foreach (dropped[i]) bank_holds.delete(dropped[i]);
  endfunction

  // Each step names its kind and, by 0 or 1, the VMID and PASID of the grid, and a VPN of the port:
  // 0 to 2 are its three VPNs and 3 is one that no page has. Steps of kind INV_PAGE are sent to each port.
  localparam int EXACT_STEPS = 11;
  localparam int EXACT_STEP [EXACT_STEPS][4] = '{
    '{INV_PAGE, 0, 0, 0}, '{INV_PAGE, 1, 1, 1}, '{INV_PASID, 0, 0, 3}, '{INV_PASID, 1, 1, 0},
    '{INV_VMID, 1, 0, 0}, '{INV_VMID, 0, 1, 1}, '{INV_PAGE, 0, 0, 3}, '{INV_PAGE, 1, 0, 2},
    '{INV_PAGE, 0, 1, 2}, '{INV_PASID, 0, 1, 2}, '{INV_PASID, 1, 0, 1}};

  function automatic logic [VPN_W-1:0] exact_grid_vpn(int port, int choice);
    if (choice == 0) return exact_vpn[port];
    return exact_vpn[port] ^ (VPN_W'(1) << exact_vpn_bit[port][choice - 1]);
  endfunction

  function automatic inv_command exact_command(int port, int step);
    inv_command command;
    command = new;
    command.kind = INV_KIND_W'(EXACT_STEP[step][0]);
    command.vmid = EXACT_STEP[step][1] ? exact_vmid ^ (VMID_W'(1) << exact_vmid_bit) : exact_vmid;
    command.pasid = EXACT_STEP[step][2] ? exact_pasid ^ (PASID_W'(1) << exact_pasid_bit) : exact_pasid;
    command.vpn = exact_grid_vpn(port, EXACT_STEP[step][3]);
    return command;
  endfunction

  // Every port holds the same grid of two VMIDs, two PASIDs and three VPNs, each pair of values one bit apart,
  // so every entry has neighbours that differ from it in one field only. Page 2k+1 differs from page 2k in
  // the PASID alone, and the pair goes into adjacent entries.
  task automatic exact_make_pages(int round);
    exact_vmid = round ? 16'h0200 : 16'hFDFF;
    exact_pasid = round ? 20'h00040 : 20'hFFFBF;
    exact_vmid_bit = round ? 4 : 13;
    exact_pasid_bit = round ? 18 : 1;
    for (int p = 0; p < 4; p++) begin
      // Each port owns the sets in which vpn[8:5] has its own pattern, so no port's fill replays another's lookup.
      // Every page of a round is in one bank, so two permission faults never come from both banks at once.
      exact_vpn[p] = round ? VPN_W'(1) << (5 + p) : ~(VPN_W'(1) << (5 + p));
      exact_vpn_bit[p][0] = 1 + (p + round) % 4;
      exact_vpn_bit[p][1] = 1 + (p + round + 2) % 4;
      exact_vpn_bit[p][2] = 9 + (11 * p + 13 * round) % 27;
      for (int n = 0; n < EXACT_PAGES; n++)
        exact_pages[p][n] = add_page((n / 2) % 2 ? exact_vmid ^ (VMID_W'(1) << exact_vmid_bit) : exact_vmid,
                                     n % 2 ? exact_pasid ^ (PASID_W'(1) << exact_pasid_bit) : exact_pasid,
                                     exact_grid_vpn(p, n / 4), kind_stage1(EXACT_KINDS[n]), LEAF_WRITTEN);
    end
  endtask

  task automatic exact_invalidate(inv_command command);
    for (int q = 0; q < 4; q++)
      for (int n = 0; n < EXACT_PAGES; n++)
        if (inv_matches(command.kind, command.vmid, command.pasid, command.vpn, exact_pages[q][n]))
          remap_stage2(exact_pages[q][n]);
    invalidator.queue.push_back(command);
    await_invalidation(command);
    exact_invalidated(command);
  endtask

  // TEST: WHICH PAGES THE MICRO-TLBS HOLD, DROP AND KEEP
  task automatic test_utlb_exact();
    inv_command command;
    longint lookups_before;
    int unsigned misses_before;
    int unsigned walks_before;
    int unsigned walker_before;
    set_port_periods(1000, 1300, 1000, 2100);
    reset_all();
    walker.latency_min = 20;
    walker.latency_max = 30;
    for (int p = 0; p < 4; p++) utlb[p].clear();
    bank_holds.delete();
    for (int round = 0; round < 2; round++) begin
      exact_make_pages(round);

      // INSTALLED IN PAIRS, THEN EVERY PAGE ANSWERED BY ITS OWN ENTRY
      exact_pass(0, $sformatf("round %0d, pages installed by two requests each", round));
      exact_pass(1, $sformatf("round %0d, every page read and written", round));

      // INVALIDATIONS OF EACH KIND, WITH THE DROPPED PAGES REMAPPED
      for (int step = 0; step < EXACT_STEPS; step++) begin
        if (round == 1 && step != 0 && step != 2 && step != 3 && step != 4 && step != 9 && step != 10) continue;
        if (EXACT_STEP[step][0] == INV_PAGE) begin
          for (int p = 0; p < 4; p++) exact_invalidate(exact_command(p, step));
        end else begin
          exact_invalidate(exact_command(0, step));
        end
        exact_pass(1, $sformatf("round %0d, after invalidation step %0d", round, step));
      end

      // INSTALLS IN CONSECUTIVE CYCLES AFTER EVERY MICRO-TLB IS EMPTIED
      fork
        pulse_port_reset(0, 6);
        pulse_port_reset(1, 6);
        pulse_port_reset(2, 6);
        pulse_port_reset(3, 6);
      join
      for (int p = 0; p < 4; p++) utlb[p].clear();
      wait_ns(200);
      read_lookups(lookups_before);
      misses_before = exact_misses;
      walks_before = exact_walks;
      walker_before = walker.walk_count;
      fork
        exact_burst(0);
        exact_burst(1);
        exact_burst(2);
        exact_burst(3);
      join
      exact_counts(lookups_before, misses_before, walks_before, walker_before,
                   $sformatf("round %0d, burst after port resets", round));
      exact_pass(1, $sformatf("round %0d, after the burst", round));

      command = invalidate(INV_ALL, exact_pages[0][0]);
      await_invalidation(command);
      exact_invalidated(command);
    end
    end_test();
  endtask

  // TEST: EVERY SET OF BOTH BANKS FULL, WITH NEIGHBOURS IN EACH SET THAT DIFFER IN ONE BIT
  task automatic test_bank_sets();
    page_key_t keys[$];
    port_request requests[$];
    logic [VMID_W-1:0]  vmid;
    logic [PASID_W-1:0] pasid;
    logic [26:0]        tag;
    logic [VPN_W-1:0]   vpn;
    bit ones;
    set_port_periods(1000, 1000, 1000, 1000);
    reset_all();
    walker.latency_min = 2;
    walker.latency_max = 8;
    for (int bank = 0; bank < 2; bank++) begin
      for (int set = 0; set < 256; set++) begin
        ones = (set + bank) % 2;
        vmid = VMID_W'(set * 37 + bank * 11) ^ (ones ? '1 : '0);
        pasid = PASID_W'(set * 1021 + bank * 7) ^ (ones ? '1 : '0);
        tag = 27'(set * 40503 + bank * 3) ^ (ones ? '1 : '0);
        vpn = {tag, 8'(set), 1'(bank)};
        keys.push_back(add_page(vmid, pasid, vpn, LEAF_WRITTEN, LEAF_WRITTEN));
        keys.push_back(add_page(vmid ^ (VMID_W'(1) << (set % VMID_W)), pasid, vpn, LEAF_WRITTEN, LEAF_WRITTEN));
        keys.push_back(add_page(vmid, pasid ^ (PASID_W'(1) << (set % PASID_W)), vpn, LEAF_WRITTEN, LEAF_WRITTEN));
        keys.push_back(add_page(vmid, pasid, {tag ^ (27'(1) << (set % 27)), 8'(set), 1'(bank)}, LEAF_WRITTEN,
                                LEAF_WRITTEN));
      end
    end

    // EACH PAGE WALKED ONCE
    clear_counters();
    foreach (keys[i]) requests.push_back(send(i % 4, keys[i], 1'b0));
    foreach (requests[i]) expect_ppn(requests[i], keys[i]);
    wait_ns(50);
    expect_counter(REG_WALKS, keys.size(), "walks for every way of every set");

    // EACH PAGE FOUND AGAIN FROM ANOTHER PORT
    clear_counters();
    requests.delete();
    foreach (keys[i]) requests.push_back(send((i + 1) % 4, keys[i], i % 3 == 0));
    foreach (requests[i]) expect_ppn(requests[i], keys[i]);
    wait_ns(50);
    expect_counter(REG_LOOKUPS0, keys.size() / 2, "bank 0 lookups, one for each page");
    expect_counter(REG_LOOKUPS1, keys.size() / 2, "bank 1 lookups, one for each page");
    expect_counter(REG_HITS, keys.size(), "hits, one for each page");
    expect_counter(REG_WALKS, 0, "walks for pages that every set holds");
    foreach (keys[i])
      if (walker.walks(keys[i]) != 1) fail($sformatf("%s walked %0d times while its set held it", key_text(keys[i]),
                                                    walker.walks(keys[i])));
    end_test();
  endtask

  // TEST: INVALIDATIONS THAT MISS PENDING WALKS, A PENDING UPDATE AND CACHED PAGES BY ONE FIELD
  task automatic test_inv_scope();
    page_key_t pages [8];
    page_key_t pending;
    port_request requests[$];
    port_request request;
    port_request write;
    inv_command commands[$];
    inv_command command;
    logic [VMID_W-1:0]  vmid;
    logic [PASID_W-1:0] pasid;
    longint start;
    string order_text;
    set_port_periods(1000, 1000, 1000, 1000);
    reset_all();
    vmid = 16'hC35A;
    pasid = 20'h3A5C6;
    for (int k = 0; k < 8; k++) begin
      pages[k] = add_page(vmid, pasid, bank_vpn(k % 2, 60 + 8 * k, 300 + k), LEAF_WRITTEN, LEAF_WRITTEN);
      walker.latency_for[pages[k]] = 3200;
    end
    pending = add_page(vmid, pasid, bank_vpn(1, 250, 301), LEAF_CLEAN, LEAF_CLEAN);

    // A DIRTY UPDATE WAITING ON ITS FIRST COMPARE-AND-SWAP, AND EIGHT WALKS IN FLIGHT
    request = send(3, pending, 1'b0);
    expect_ppn(request, pending);
    fabric.latency_for[model.s2_address_of(pending)] = 1600;
    start = $time;
    write = send(3, pending, 1'b1);
    for (int k = 0; k < 8; k++) requests.push_back(send(k % 4, pages[k], 1'b0));
    for (int k = 0; k < 8; k++) wait_walk(pages[k], 1);

    // EACH INVALIDATION DIFFERS FROM SOME PENDING WORK IN EXACTLY ONE FIELD
    for (int i = 0; i < 27; i++) begin
      command = new;
      command.vmid = vmid;
      command.pasid = pasid;
      command.vpn = key_vpn(pages[i % 8]);
      if (i < 3) begin
        command.kind = i == 0 ? INV_VMID : INV_PASID;
        if (i != 1) command.vmid = vmid ^ (VMID_W'(1) << (i == 0 ? 10 : 3));
        if (i == 1) command.pasid = pasid ^ (PASID_W'(1) << 17);
      end else begin
        command.kind = INV_PAGE;
        case ((i - 3) / 8)
          0: command.pasid = pasid ^ (PASID_W'(1) << (2 * (i % 8) + 1));
          1: command.vmid = vmid ^ (VMID_W'(1) << (i % 8 + 5));
          default: command.vpn = command.vpn ^ (VPN_W'(1) << (9 + 3 * (i % 8)));
        endcase
      end
      commands.push_back(command);
      invalidator.queue.push_back(command);
    end
    foreach (commands[i]) await_invalidation(commands[i], 5000);
    foreach (requests[i]) expect_ppn(requests[i], pages[i]);
    expect_ppn(write, pending);
    for (int k = 0; k < 8; k++)
      if (walker.walks(pages[k]) != 1)
        fail($sformatf("%s walked %0d times, though no invalidation matched it", key_text(pages[k]), walker.walks(pages[k])));
    order_text = cas_sequence(pending, start);
    if (order_text != " s2-read s2-update s1-read s1-update")
      fail($sformatf("a dirty update that no invalidation matched sends%s", order_text));
    if (walker.walks(pending) != 2) fail($sformatf("the updated page was walked %0d times, expected 2", walker.walks(pending)));

    // THE SWEEP KEEPS CACHED PAGES THAT DIFFER IN ONE FIELD
    commands.delete();
    for (int i = 0; i < 3; i++) begin
      command = new;
      command.kind = INV_KIND_W'(i + 1);
      command.vmid = i == 0 ? vmid ^ (VMID_W'(1) << 15) : vmid;
      command.pasid = i == 1 ? pasid ^ (PASID_W'(1) << 0) : pasid;
      command.vpn = i == 2 ? key_vpn(pages[5]) ^ (VPN_W'(1) << 8) : key_vpn(pages[5]);
      commands.push_back(command);
      invalidator.queue.push_back(command);
    end
    foreach (commands[i]) await_invalidation(commands[i]);
    for (int k = 0; k < 8; k++) begin
      request = send((k + 1) % 4, pages[k], 1'b0);
      expect_ppn(request, pages[k]);
      if (walker.walks(pages[k]) != 1)
        fail($sformatf("%s walked again after invalidations that did not match it", key_text(pages[k])));
    end
    request = send(0, pending, 1'b1);
    expect_ppn(request, pending);
    if (walker.walks(pending) != 2) fail("the updated page walked again after invalidations that did not match it");
    end_test();
  endtask

  // TEST: A FIRST WRITE IN ANOTHER SET WHILE A FILL IS WRITTEN
  task automatic test_fill_write_race();
    page_key_t written;
    page_key_t filled;
    port_request read;
    port_request write;
    port_request request;
    longint lookups_before;
    longint lookups_after;
    longint reference;
    int bank;
    int flip;
    set_port_periods(1000, 1000, 1000, 1000);
    reset_all();
    fabric.latency_min = 4;
    fabric.latency_max = 8;
    reference = -1;
    for (int trial = 0; trial < 36; trial++) begin
      bank = trial % 2;
      flip = (trial / 2) % 9;
      written = add_page(16'h2A7, 20'h5C + trial, bank_vpn(bank, (8 * trial + 3) % 256, 400 + trial), LEAF_CLEAN, LEAF_CLEAN);
      filled = add_page(16'h2A7, 20'h5C + trial, key_vpn(written) ^ (VPN_W'(1) << flip), LEAF_WRITTEN, LEAF_WRITTEN);
      walker.latency_for[filled] = 2;
      request = send(3, written, 1'b0);
      expect_ppn(request, written);
      wait_ns(20);
      read_lookups(lookups_before);

      // The write reaches its bank later in each pair of trials, sweeping across the fill's write slot.
      fork
        read = send(0, filled, 1'b0);
        begin
          #(longint'(trial / 2) * 1250);
          write = send(1, written, 1'b1);
        end
      join
      expect_ppn(read, filled);
      expect_ppn(write, written);
      wait_ns(20);
      read_lookups(lookups_after);
      if (reference < 0) reference = lookups_after - lookups_before;
      else if (lookups_after - lookups_before != reference)
        fail($sformatf("a write to %s offered %0d ps after a miss in another set takes %0d lookups, not %0d",
                       key_text(written), longint'(trial / 2) * 1250, lookups_after - lookups_before, reference));
    end
    end_test();
  endtask

  // TEST: EVERY PENDING UPDATE FAILS WITH WRITES FROM EVERY PORT AND SLOT WAITING ON IT
  task automatic test_dirty_fault_slots();
    page_key_t pages [8];
    port_request reads[$];
    port_request writes[$];
    set_port_periods(1000, 1000, 1000, 1000);
    reset_all();
    set_retry_limit(0);
    fabric.latency_min = 20;
    fabric.latency_max = 30;
    for (int round = 0; round < 8; round++) begin
      reads.delete();
      writes.delete();
      for (int j = 0; j < 8; j++) begin
        pages[j] = add_page(16'h3F1, 20'h70 + round, bank_vpn(j % 2, 32 * round + 4 * j, 9), LEAF_CLEAN, LEAF_CLEAN);
        fabric.inject_for[model.s2_address_of(pages[j])] = 1;
        reads.push_back(send(j % 4, pages[j], 1'b0));
      end
      foreach (reads[i]) expect_ppn(reads[i], pages[i]);

      // Each port takes its slots in a different order of pages in each round.
      for (int k = 0; k < 8; k++)
        for (int p = 0; p < 4; p++) writes.push_back(send(p, pages[(k + 3 * p + round) % 8], 1'b1));
      await_all(writes);
      foreach (writes[i])
        if (writes[i].done && writes[i].fault != FAULT_DIRTY && writes[i].fault != FAULT_NONE)
          fail($sformatf("%s answered with fault %0d during a failing update", writes[i].text(), writes[i].fault));
      wait_ns(100);
      apb_expect(REG_STATUS, 32'h0000_FF00, 32'h0, $sformatf("scoreboard after round %0d of failed updates", round));
    end
    set_retry_limit(DEFAULT_RETRY_LIMIT);
    end_test();
  endtask

  // TEST: FAULT 4 ANSWERS FROM EACH SCOREBOARD ENTRY
  function automatic bit all_answered(port_request requests[$]);
    foreach (requests[i]) if (!requests[i].done) return 1'b0;
    return 1'b1;
  endfunction

  // Round e holds e updates open on slow stage-2 leaves, so the update that fails takes entry e, the lowest free
  // one. Every slot of every port waits on it except those of the holding updates, which rotate over the ports.
  task automatic test_dirty_fault_entries();
    page_key_t failing [8];
    page_key_t held [8][$];
    page_key_t fresh;
    port_request loads[$];
    port_request holds[$];
    port_request writes[$];
    port_request reads[$];
    longint start;
    longint limit;
    bit started;
    int holder_port;
    int entry;
    int faults;
    int errors_before;
    set_port_periods(1000, 1000, 1000, 1000);
    reset_all();
    set_retry_limit(0);
    clear_counters();
    errors_before = error_count;

    // CLEAN PAGES CACHED
    for (int round = 0; round < 8; round++) begin
      failing[round] = add_page(16'h3F6, 20'h50 + round, bank_vpn(round % 2, 8 * round, 13), LEAF_CLEAN, LEAF_CLEAN);
      loads.push_back(send(round % 4, failing[round], 1'b0));
      for (int k = 0; k < round; k++) begin
        held[round].push_back(add_page(16'h3F6, 20'h50 + round, bank_vpn((round + k + 1) % 2, 8 * round + 1 + k, 13),
                                       LEAF_CLEAN, LEAF_CLEAN));
        loads.push_back(send(k % 4, held[round][k], 1'b0));
      end
    end
    foreach (loads[i]) expect_ppn(loads[i], loads[i].key);

    for (int round = 0; round < 8; round++) begin
      holds.delete();
      writes.delete();
      reads.delete();
      holder_port = (round + 1) % 4;

      // UPDATES HELD OPEN BELOW THE FAILING ONE
      start = $time;
      foreach (held[round][k]) begin
        fabric.latency_for[model.s2_address_of(held[round][k])] = 120;
        holds.push_back(send(holder_port, held[round][k], 1'b1));
      end
      limit = $time + 2_000_000;
      do begin
        @(posedge clk_core);
        started = 1'b1;
        foreach (held[round][k]) if (cas_sequence(held[round][k], start) == "") started = 1'b0;
      end while (!started && $time < limit);
      if (!started) fail($sformatf("round %0d: the held updates do not all start in 2000 ns", round));

      // EVERY FREE SLOT WAITS ON THE FAILING UPDATE
      // The stage-2 leaf answers slowly, so every write joins before the one miscompare that the limit of 0 refuses.
      start = $time;
      fabric.latency_for[model.s2_address_of(failing[round])] = 100;
      fabric.inject_for[model.s2_address_of(failing[round])] = 1;
      for (int p = 0; p < 4; p++)
        for (int s = (p == holder_port) ? round : 0; s < 8; s++) writes.push_back(send(p, failing[round], 1'b1));
      limit = $time + 3_000_000;
      while (!all_answered(writes) && $time < limit) @(posedge clk_core);
      foreach (writes[i])
        if (!writes[i].done)
          fail($sformatf("round %0d: %s not answered in 3000 ns", round, writes[i].text()));
        else if (writes[i].fault != FAULT_DIRTY)
          fail($sformatf("round %0d: %s answered with fault %0d, expected %0d", round, writes[i].text(), writes[i].fault,
                         FAULT_DIRTY));
      entry = -1;
      foreach (fabric.log[i])
        if (entry < 0 && fabric.log[i].sent >= start && fabric.log[i].address == model.s2_address_of(failing[round]))
          entry = fabric.log[i].id;
      if (entry != round)
        fail($sformatf("bench: the failing update of round %0d has compare-and-swap id %0d, so it misses entry %0d",
                       round, entry, round));

      // THE SLOTS TAKE NEW MISSES AT ONCE
      // A slot whose fault answer came twice would give one of these the second.
      for (int p = 0; p < 4; p++) begin
        fresh = add_page(16'h3F6, 20'h60 + round, bank_vpn(p % 2, 100 + 4 * round + p, 13), LEAF_WRITTEN,
                         LEAF_WRITTEN);
        walker.latency_for[fresh] = 150;
        reads.push_back(send(p, fresh, 1'b0));
      end
      foreach (reads[i]) expect_ppn(reads[i], reads[i].key, 3000);
      foreach (holds[i]) expect_ppn(holds[i], holds[i].key, 3000);

      // ONE FAULTED ANSWER PER WRITE, EVERY ENTRY FREE
      wait_ns(50);
      apb_expect(REG_STATUS, 32'h0000_FF00, 32'h0, $sformatf("scoreboard after the failed update in entry %0d", round));
      faults = 0;
      for (int p = 0; p < 4; p++) faults += cluster[p].fault_count;
      expect_counter(REG_FAULT_COUNT, faults, $sformatf("FAULT_COUNT after the failed update in entry %0d", round));

      // Later rounds need every entry free, so after a failed round they would only time out.
      if (error_count > errors_before) break;
    end
    set_retry_limit(DEFAULT_RETRY_LIMIT);
    end_test();
  endtask

  // TEST: PERMISSION FAULTS FROM BOTH BANKS IN ONE CYCLE
  // Each is a shared-cache hit with neither bank busy with writes, so each is answered without a replay.
  task automatic test_fault_pair();
    page_key_t even;
    page_key_t odd;
    port_request even_write;
    port_request odd_write;
    port_request request;
    logic [APB_DATA_W-1:0] faults_before;
    logic [APB_DATA_W-1:0] info;
    logic [2*APB_DATA_W-1:0] vpn;
    longint lookups_before;
    longint lookups_after;
    longint offset;
    longint gap;
    longint port_period;
    longint core_period;
    int even_port;
    int odd_port;
    int pairs;
    int replayed;
    int met;
    int apart;
    int open_records;
    bit may_meet;
    bit even_may_be_later;
    bit odd_may_be_later;
    bit even_kept;
    bit odd_kept;
    set_port_periods(1000, 1000, 1000, 1000);

    // Odd ports' edges follow the even ports' by 50 to 142 ps, and no port edge meets a core edge.
    set_port_phases(637, 711, 661, 779);
    reset_all();
    port_period = 2 * port_half_ps[0];
    core_period = 2 * core_half_ps;
    pairs = 40;
    replayed = 0;
    met = 0;
    apart = 0;
    open_records = 0;
    for (int trial = 0; trial < pairs; trial++) begin
      even_port = 2 * ((trial / 2) % 2);
      odd_port = 1 + 2 * ((trial / 4) % 2);
      offset = longint'(trial % 8) * 250 - 750;
      even = add_page(16'h3E1, 20'h90 + trial, bank_vpn(0, 20 + 4 * trial, 31 + (trial % 16) * (1 << 23)),
                      LEAF_READ_ONLY, LEAF_WRITTEN);
      odd = add_page(16'h3E1, 20'h90 + trial, bank_vpn(1, 20 + 4 * trial, 31 + (trial % 16) * (1 << 23)),
                     LEAF_READ_ONLY, LEAF_WRITTEN);
      request = send(odd_port ^ 1, even, 1'b0);
      expect_ppn(request, even);
      request = send(even_port ^ 1, odd, 1'b0);
      expect_ppn(request, odd);

      // Every fourth pair finds the record's valid bit cleared
      if (trial % 4 == 3) apb_write(REG_FAULT_INFO, 32'h8000_0000);
      apb_value(REG_FAULT_COUNT, faults_before);
      read_lookups(lookups_before);

      // The first 32 pairs are offered from -750 to 1000 ps apart, from different pairs of ports. In the others
      // one write is offered only after the other is answered, bank 0 first in every other pair.
      #(longint'(trial % 5) * 211);
      if (trial < 32) begin
        fork
          begin
            if (offset < 0) #(-offset);
            even_write = send(even_port, even, 1'b1);
          end
          begin
            if (offset > 0) #(offset);
            odd_write = send(odd_port, odd, 1'b1);
          end
        join
      end else if (trial % 2 == 0) begin
        even_write = send(even_port, even, 1'b1);
        await(even_write);
        odd_write = send(odd_port, odd, 1'b1);
      end else begin
        odd_write = send(odd_port, odd, 1'b1);
        await(odd_write);
        even_write = send(even_port, even, 1'b1);
      end
      expect_fault(even_write, FAULT_PERMISSION);
      expect_fault(odd_write, FAULT_PERMISSION);
      wait_ns(20);
      read_lookups(lookups_after);
      if (lookups_after - lookups_before != 2) begin
        if (replayed == 0)
          note($sformatf("first case: ports %0d and %0d, writes %0d ps apart, %0d lookups", even_port, odd_port, offset,
                         lookups_after - lookups_before));
        replayed++;
      end
      expect_counter(REG_FAULT_COUNT, faults_before + 2,
                     $sformatf("FAULT_COUNT after two permission faults from ports %0d and %0d, taken at %0d and %0d ps",
                               even_port, odd_port, even_write.answered_at, odd_write.answered_at));

      // WHICH ANSWER THE RECORD KEEPS
      // Both partitions are one design on equal port clocks with ready high, so an answer sent in core cycle T
      // is taken by its cluster a fixed number of port edges after the first edge that follows one core edge.
      // Two answers of one cycle are therefore taken at most a port period apart, and an answer sent a cycle
      // later is taken at least a core period less a port period after the other.
      gap = odd_write.answered_at - even_write.answered_at;
      may_meet = gap <= port_period && gap >= -port_period;
      odd_may_be_later = gap >= core_period - port_period;
      even_may_be_later = gap <= port_period - core_period;
      if (!odd_may_be_later && !even_may_be_later) met++;
      if (!may_meet) apart++;
      if (odd_may_be_later && (may_meet || even_may_be_later)) open_records++;
      read_fault_record(info, vpn);
      even_kept = record_holds(info, vpn, even_write);
      odd_kept = record_holds(info, vpn, odd_write);
      if (!even_kept && !odd_kept)
        fail($sformatf("record holds %s after permission faults from ports %0d and %0d, expected %s or %s",
                       record_text(info, vpn), even_port, odd_port,
                       record_text(fault_info_of(even_write), 64'(key_vpn(even))),
                       record_text(fault_info_of(odd_write), 64'(key_vpn(odd)))));
      else if (odd_kept && !odd_may_be_later)
        fail($sformatf("record holds bank 1's fault from port %0d (taken at %0d ps), though bank 0's from port %0d (taken at %0d ps) was sent in the same%s core cycle, expected %s",
                       odd_port, odd_write.answered_at, even_port, even_write.answered_at,
                       even_may_be_later ? string'(" or a later") : string'(""),
                       record_text(fault_info_of(even_write), 64'(key_vpn(even)))));
      else if (even_kept && !may_meet && !even_may_be_later)
        fail($sformatf("record holds bank 0's fault from port %0d (taken at %0d ps), though bank 1's from port %0d (taken at %0d ps) was sent in a later core cycle, expected %s",
                       even_port, even_write.answered_at, odd_port, odd_write.answered_at,
                       record_text(fault_info_of(odd_write), 64'(key_vpn(odd)))));
    end
    if (replayed > 0)
      fail($sformatf("in %0d of %0d cases two writes without permission, one to each bank, take more than 2 lookups",
                     replayed, pairs));
    note($sformatf("fault pairs sent in one core cycle %0d, in different cycles %0d, undecided %0d, record open %0d",
                   met, apart, pairs - met - apart, open_records));

    // A pair that never met, or never parted, leaves one rule of the record unchecked.
    if (met == 0) fail("no pair of permission faults was sent in one core cycle");
    if (apart == 0) fail("no pair of permission faults was sent in different core cycles");
    end_test();
  endtask

  // TEST: DIRTY UPDATES AND MISSES FROM BOTH BANKS IN ONE CYCLE
  // Counting stops once every first lookup of a round has been decided and before any update or walk of the round
  // has finished, so each bank's count is one lookup for each request plus that bank's replays.
  function automatic int stage1_updates_sent(page_key_t keys[$], longint sent_by);
    int total;
    total = 0;
    foreach (fabric.log[i])
      if (fabric.log[i].real_swap && fabric.log[i].sent <= sent_by)
        foreach (keys[k]) if (fabric.log[i].address == model.s1_address_of(keys[k])) total++;
    return total;
  endfunction

  function automatic bit all_accepted(port_request requests[$]);
    foreach (requests[i]) if (!requests[i].accepted) return 1'b0;
    return 1'b1;
  endfunction

  task automatic stop_counting(output logic [APB_DATA_W-1:0] lookups0, output logic [APB_DATA_W-1:0] lookups1,
                               output longint stopped);
    apb_write(REG_CTRL, 32'h0);
    stopped = $time;
    apb_value(REG_LOOKUPS0, lookups0);
    apb_value(REG_LOOKUPS1, lookups1);
  endtask

  task automatic test_both_banks_same_cycle();
    page_key_t joined;
    page_key_t opened[$];
    page_key_t single[$];
    page_key_t pages[$];
    page_key_t held[$];
    page_key_t late;
    page_key_t ninth;
    port_request loads[$];
    port_request bank0[$];
    port_request bank1[$];
    port_request writes[$];
    port_request request;
    logic [APB_DATA_W-1:0] lookups0;
    logic [APB_DATA_W-1:0] lookups1;
    longint start;
    longint stopped;
    longint limit;
    longint offset;
    bit started;
    bit filled;
    int write_replays;
    int miss_replays;
    set_port_periods(1000, 1000, 1000, 1000);
    reset_all();
    fabric.latency_min = 160;
    fabric.latency_max = 180;
    write_replays = 0;
    miss_replays = 0;

    for (int round = 0; round < 4; round++) begin
      // CLEAN PAGES CACHED IN BOTH BANKS
      opened.delete();
      single.delete();
      loads.delete();
      bank0.delete();
      bank1.delete();
      joined = add_page(16'h4B1, 20'h20 + round, bank_vpn(0, 16 * round, 21), LEAF_CLEAN, LEAF_CLEAN);
      if (round % 2)
        for (int k = 0; k < 2; k++)
          opened.push_back(add_page(16'h4B1, 20'h20 + round, bank_vpn(0, 16 * round + 1 + k, 21), LEAF_CLEAN,
                                    LEAF_CLEAN));
      for (int k = 0; k < 4; k++)
        single.push_back(add_page(16'h4B1, 20'h20 + round, bank_vpn(1, 16 * round + k, 21), LEAF_CLEAN, LEAF_CLEAN));
      pages = {joined, opened, single};
      foreach (pages[k]) loads.push_back(send(k % 4, pages[k], 1'b0));
      foreach (loads[k]) expect_ppn(loads[k], loads[k].key);
      apb_expect(REG_STATUS, 32'h0000_FF00, 32'h0, $sformatf("scoreboard before round %0d of writes", round));

      // BANK 0'S UPDATE OPEN BEFORE THE WRITES MEET
      start = $time;
      bank0.push_back(send(0, joined, 1'b1));
      limit = $time + 2_000_000;
      while (cas_sequence(joined, start) == "" && $time < limit) @(posedge clk_core);
      if (cas_sequence(joined, start) == "")
        fail($sformatf("round %0d: the first write to %s sends no compare-and-swap", round, key_text(joined)));
      clear_counters();

      // BANK 0 FROM THREE PORTS, BANK 1 FROM THE FOURTH
      // Port 0 already has one slot busy, so it sends one write less and no write waits for a slot.
      offset = longint'(round) * 5000;
      fork
        for (int p = 0; p < 3; p++)
          for (int k = (p == 0) ? 1 : 0; k < 8; k++)
            bank0.push_back(send(p, (round % 2 && p > 0 && k == 3) ? opened[p - 1] : joined, 1'b1));
        begin
          #(offset);
          foreach (single[k]) bank1.push_back(send(3, single[k], 1'b1));
        end
      join

      // COUNTING STOPPED WITH EVERY UPDATE STILL OPEN
      limit = $time + 2_000_000;
      do begin
        @(posedge clk_core);
        started = all_accepted(bank0) && all_accepted(bank1);
        foreach (opened[k]) if (cas_sequence(opened[k], start) == "") started = 1'b0;
        foreach (single[k]) if (cas_sequence(single[k], start) == "") started = 1'b0;
      end while (!started && $time < limit);
      if (!started) fail($sformatf("round %0d: the writes are not all taken with their updates started in 2000 ns", round));
      wait_ns(100);
      stop_counting(lookups0, lookups1, stopped);
      if (stage1_updates_sent(pages, stopped) != 0)
        fail($sformatf("bench: an update of round %0d was finishing before counting stopped", round));
      if (lookups0 != bank0.size() - 1)
        fail($sformatf("round %0d: bank 0 counts %0d lookups for %0d write hits, expected no replay", round, lookups0,
                       bank0.size() - 1));
      if (lookups1 <= bank1.size())
        fail($sformatf("round %0d: bank 1 counts %0d lookups for %0d writes needing new entries, expected replays",
                       round, lookups1, bank1.size()));
      note($sformatf("round %0d of writes, bank 1 offered %0d ns later: bank 1 lookups %0d for %0d writes, bank 0 %0d for %0d",
                     round, offset / 1000, lookups1, bank1.size(), lookups0, bank0.size() - 1));
      write_replays += int'(lookups1) - bank1.size();

      // EVERY WRITE ANSWERED AFTER ITS PAGE'S ONE UPDATE
      writes = {bank0, bank1};
      foreach (writes[i]) begin
        expect_ppn(writes[i], writes[i].key);
        if (writes[i].done && writes[i].answered_at <= last_update_sent(writes[i].key))
          fail($sformatf("%s answered before its page's stage-1 leaf was set dirty", writes[i].text()));
      end
      foreach (pages[k]) begin
        if (cas_sequence(pages[k], start) != " s2-read s2-update s1-read s1-update")
          fail($sformatf("round %0d: page %s updated with%s", round, key_text(pages[k]), cas_sequence(pages[k], start)));
        if (!model.current(pages[k]).dirty_both())
          fail($sformatf("round %0d: page %s is not dirty in both stages after its writes", round, key_text(pages[k])));
      end
    end

    // MISSES WITH ONE MISS ENTRY FREE
    wait_ns(50);
    for (int round = 0; round < 2; round++) begin
      held.delete();
      loads.delete();
      bank0.delete();
      for (int k = 0; k < 7; k++) begin
        held.push_back(add_page(16'h4B2, 20'h30 + round, bank_vpn(k < 4 ? 0 : 1, 100 + 16 * round + k, 22),
                                LEAF_WRITTEN, LEAF_WRITTEN));
        walker.latency_for[held[k]] = 700;
        loads.push_back(send(3, held[k], k % 2));
      end
      late = add_page(16'h4B2, 20'h30 + round, bank_vpn(1, 100 + 16 * round + 8, 22), LEAF_WRITTEN, LEAF_WRITTEN);
      ninth = add_page(16'h4B2, 20'h30 + round, bank_vpn(0, 100 + 16 * round + 9, 22), LEAF_WRITTEN, LEAF_WRITTEN);
      walker.latency_for[late] = 700;
      foreach (held[k]) wait_walk(held[k], 1);
      clear_counters();

      // BANK 0 JOINS ITS WAITING PAGES WHILE BANK 1 NEEDS THE FREE ENTRY
      offset = 3000 + longint'(round) * 8000;
      fork
        for (int p = 0; p < 3; p++)
          for (int k = 0; k < 7; k++) bank0.push_back(send(p, held[(p + k) % 4], k % 2));
        begin
          #(offset);
          request = send(3, late, 1'b1);
        end
      join

      // COUNTING STOPPED BEFORE ANY WALK RETURNS
      limit = $time + 2_000_000;
      do @(posedge clk_core);
      while (!(all_accepted(bank0) && request.accepted && walker.walks(late) > 0) && $time < limit);
      if (walker.walks(late) == 0) fail($sformatf("round %0d: no walk for %s in 2000 ns", round, key_text(late)));
      wait_ns(100);
      stop_counting(lookups0, lookups1, stopped);
      filled = walker.fills(late) > 0;
      foreach (held[k]) if (walker.fills(held[k]) > 0) filled = 1'b1;
      if (filled) fail($sformatf("bench: a walk of round %0d of misses returned before counting stopped", round));
      if (lookups0 != bank0.size())
        fail($sformatf("round %0d: bank 0 counts %0d lookups for %0d misses joining open entries, expected no replay",
                       round, lookups0, bank0.size()));
      if (lookups1 <= 1)
        fail($sformatf("round %0d: bank 1 counts %0d lookups for one miss needing the last free entry, expected replays",
                       round, lookups1));
      note($sformatf("round %0d of misses, bank 1 offered %0d ns later: bank 1 lookups %0d for 1 miss, bank 0 %0d for %0d",
                     round, offset / 1000, lookups1, lookups0, bank0.size()));
      miss_replays += int'(lookups1) - 1;

      // A NINTH PAGE WAITS FOR A FREE ENTRY
      loads.push_back(send(0, ninth, 1'b0));
      limit = $time + 5_000_000;
      while (walker.walks(ninth) == 0 && $time < limit) @(posedge clk_core);
      filled = walker.fills(late) > 0;
      foreach (held[k]) if (walker.fills(held[k]) > 0) filled = 1'b1;
      if (walker.walks(ninth) == 0) fail($sformatf("round %0d: no walk for %s in 5000 ns", round, key_text(ninth)));
      else if (!filled)
        fail($sformatf("round %0d: %s is walked while eight miss entries wait for their walks", round, key_text(ninth)));

      // EVERY MISS ANSWERED FROM ONE WALK OF ITS PAGE
      loads.push_back(request);
      loads = {loads, bank0};
      foreach (loads[k]) expect_ppn(loads[k], loads[k].key);
      held.push_back(late);
      held.push_back(ninth);
      foreach (held[k])
        if (walker.walks(held[k]) != 1)
          fail($sformatf("round %0d: page %s walked %0d times", round, key_text(held[k]), walker.walks(held[k])));
    end
    apb_write(REG_CTRL, 32'h1);
    note($sformatf("replays in bank 1: %0d for 16 writes, %0d for 2 misses", write_replays, miss_replays));
    end_test();
  endtask

  // TEST: SHARED-CACHE HITS SENT ALONE
  // The latency bound stands at the partitions' core pins, which this bench does not reach. The test reports the time
  // at the cluster pins, and tb/core_hit_latency_probe.sv judges the same requests at the partition pins.
  localparam logic [VMID_W-1:0] ALONE_VMID = 16'h7A10;   // the probe judges only this VMID

  task automatic test_core_hit_latency();
    page_key_t pages [16];
    port_request warm[$];
    port_request request;
    logic [APB_DATA_W-1:0] hits;
    logic [APB_DATA_W-1:0] walks;
    longint lookups;
    longint taken;
    longint fastest [4];
    longint slowest [4];
    real core_period;
    int sent;
    set_port_periods(1000, 1300, 2100, 5000);
    reset_all();
    for (int n = 0; n < 16; n++)
      pages[n] = add_page(ALONE_VMID, 20'h7A, bank_vpn(n % 2, 16 * n + 5, 600 + n), LEAF_WRITTEN, LEAF_WRITTEN);

    // PAGES CACHED THROUGH PORT 0
    foreach (pages[n]) warm.push_back(send(0, pages[n], 1'b0));
    foreach (warm[i]) expect_ppn(warm[i], warm[i].key);
    foreach (pages[n])
      if (walker.walks(pages[n]) != 1) fail($sformatf("%s is walked %0d times", key_text(pages[n]), walker.walks(pages[n])));

    // PORT 0 FORGETS THEM
    pulse_port_reset(0, 6);
    wait_ns(400);
    clear_counters();

    // EVERY PAGE FROM EVERY PORT, ONE REQUEST AT A TIME
    sent = 0;
    for (int p = 0; p < 4; p++) begin
      fastest[p] = -1;
      slowest[p] = -1;
      foreach (pages[n]) begin
        if (!bench_quiet()) fail("traffic is still in flight before a request that must go alone");
        request = send(p, pages[n], 1'b0);
        expect_ppn(request, pages[n]);
        if (request.done) begin
          taken = request.answered_at - request.accepted_at;
          if (fastest[p] < 0 || taken < fastest[p]) fastest[p] = taken;
          if (taken > slowest[p]) slowest[p] = taken;
          sent++;
        end
        wait_ns(40);
      end
    end

    // ONE LOOKUP EACH, AND EACH A HIT
    apb_value(REG_HITS, hits);
    apb_value(REG_WALKS, walks);
    read_lookups(lookups);
    if (hits != sent || lookups != sent || walks != 0)
      fail($sformatf("%0d requests sent alone give %0d hits in %0d lookups and %0d walks, not one lookup that hits each",
                     sent, hits, lookups, walks));

    core_period = 2.0 * core_half_ps;
    note($sformatf("%0d shared-cache hits sent alone", sent));
    for (int p = 0; p < 4; p++)
      note($sformatf("port %0d at the cluster pins: %0.1f to %0.1f ns (%0.1f to %0.1f core cycles) from request taken to response",
                     p, fastest[p] / 1000.0, slowest[p] / 1000.0, fastest[p] / core_period, slowest[p] / core_period));
    note("the bound of 6 core cycles at the partition pins is not judged in this bench, only in a run with the latency probe bound in");
    end_test();
  endtask

  // TEST: WALK ISSUE UNDER THE WALKER'S BACK-PRESSURE
  task automatic test_walker_backpressure();
    page_key_t opened [8];
    page_key_t late [2];
    page_key_t offered;
    page_list pool = new;
    port_request first[$];
    port_request second[$];
    logic [APB_DATA_W-1:0] walks;
    bit id_taken [1 << WALK_ID_W];
    int id;
    int offered_cycles;
    int walked_pages;
    int unsigned released_at;
    longint limit;
    set_port_periods(1000, 1700, 1300, 2900);
    reset_all();
    clear_counters();
    walker.ready_percent = 0;
    walker.latency_min = 2;
    walker.latency_max = 60;
    for (int i = 0; i < 8; i++)
      opened[i] = add_page(16'h2B1, 20'h31, bank_vpn(i % 2, 20 + i, 40), LEAF_WRITTEN, LEAF_WRITTEN);
    foreach (late[i]) late[i] = add_page(16'h2B1, 20'h31, bank_vpn(i, 30, 40), LEAF_WRITTEN, LEAF_WRITTEN);

    // EIGHT MISSES, TWO FROM EACH PORT, ONE TO EACH BANK
    for (int i = 0; i < 8; i++) first.push_back(send(i / 2, opened[i], i % 3 == 1));
    limit = $time + 2_000_000;
    while (!all_accepted(first) && $time < limit) @(posedge clk_core);
    if (!all_accepted(first)) fail("the eight first misses are not all taken");
    wait_ns(100);

    // JOINERS, THEN MISSES THAT FIND THE TABLE FULL
    second.push_back(send(3, opened[0], 1'b0));
    second.push_back(send(2, opened[3], 1'b1));
    second.push_back(send(1, opened[6], 1'b0));
    wait_ns(100);
    foreach (late[i]) second.push_back(send(2 * i, late[i], 1'b0));

    // READY HELD LOW FOR 400 CORE CYCLES
    offered_cycles = 0;
    repeat (400) begin
      @(negedge clk_core);
      if (walk_req_valid === 1'b1) offered_cycles++;
    end
    if (walk_req_valid !== 1'b1) fail("no walk is offered while the walker holds its ready low");
    offered = make_key(walk_req_vmid, walk_req_pasid, walk_req_vpn);
    id = walk_req_id;
    if (!model.has_page(offered) || key_vpn(offered)[0] != (id >= 4))
      fail($sformatf("walk id %0d offered for %s, which is not a miss of its bank", id, key_text(offered)));
    apb_value(REG_WALKS, walks);
    if (walks != 0) fail($sformatf("EVT_WALKS reads %0d while no walk has been taken", walks));
    foreach (first[i]) if (first[i].done) fail($sformatf("%s answered with no walk taken", first[i].text()));
    foreach (second[i]) if (second[i].done) fail($sformatf("%s answered with no walk taken", second[i].text()));
    note($sformatf("a walk offered in %0d of 400 core cycles with the ready low", offered_cycles));

    // RELEASE
    released_at = walker.cycle;
    walker.ready_percent = 100;
    limit = $time + 1_000_000;
    while (walker.walk_count < 8 && $time < limit) @(posedge clk_core);
    note($sformatf("%0d walks taken in the %0d core cycles after the ready rose", walker.walk_count,
                   walker.cycle - released_at));
    if (walker.id_of.exists(offered) && walker.id_of[offered] != id)
      fail($sformatf("%s offered with walk id %0d is taken with id %0d", key_text(offered), id, walker.id_of[offered]));
    foreach (first[i]) expect_ppn(first[i], first[i].key);
    foreach (second[i]) expect_ppn(second[i], second[i].key);

    // ONE WALK FOR EACH PAGE, BANK 0 FROM THE LOW ENTRIES AND BANK 1 FROM THE HIGH ONES
    foreach (opened[i]) begin
      if (walker.walks(opened[i]) != 1) begin
        fail($sformatf("%s walked %0d times", key_text(opened[i]), walker.walks(opened[i])));
      end else begin
        id = walker.id_of[opened[i]];
        if (id_taken[id] || (i % 2 == 0 && id >= 4) || (i % 2 == 1 && id < 4))
          fail($sformatf("%s walked with id %0d, which is taken or not of its bank", key_text(opened[i]), id));
        id_taken[id] = 1'b1;
      end
    end
    foreach (late[i])
      if (walker.walks(late[i]) != 1) fail($sformatf("%s walked %0d times", key_text(late[i]), walker.walks(late[i])));

    // RANDOM TRAFFIC WITH THE READY LOW OR AT A LOW PERCENTAGE
    for (int i = 0; i < 48; i++)
      pool.keys.push_back(add_page(16'h2B2, 20'h32 + i % 3, bank_vpn(i % 2, 40 + i, 41), LEAF_WRITTEN, LEAF_WRITTEN));
    walker.latency_max = 120;
    for (int p = 0; p < 4; p++) start_traffic(p, pool.keys, 30);
    for (int round = 0; round < 6; round++) begin
      walker.ready_percent = 0;
      wait_ns(between(100, 400));
      walker.ready_percent = between(5, 20);
      wait_ns(between(200, 500));
    end
    end_test();

    // EVERY PAGE WALKED ONCE, EVERY WALK COUNTED
    walked_pages = 0;
    foreach (pool.keys[i]) begin
      if (walker.walks(pool.keys[i]) > 1)
        fail($sformatf("%s walked %0d times", key_text(pool.keys[i]), walker.walks(pool.keys[i])));
      if (walker.walks(pool.keys[i]) > 0) walked_pages++;
    end
    note($sformatf("%0d of 48 pages walked under random back-pressure", walked_pages));
    expect_counter(REG_WALKS, walker.walk_count, "walks taken");
  endtask

  // Each test runs in its own process, which keeps every test a separate function for the compiler.
  event test_start;
  bit   test_claimed = 1'b0;
  bit   test_done = 1'b0;

  initial forever begin @(test_start); if (current_test == "workload") begin test_claimed = 1'b1; test_workload(); test_done = 1'b1; end end
  initial forever begin @(test_start); if (current_test == "utlb_hits") begin test_claimed = 1'b1; test_utlb_hits(); test_done = 1'b1; end end
  initial forever begin @(test_start); if (current_test == "walk_faults") begin test_claimed = 1'b1; test_walk_faults(); test_done = 1'b1; end end
  initial forever begin @(test_start); if (current_test == "dirty_update") begin test_claimed = 1'b1; test_dirty_update(); test_done = 1'b1; end end
  initial forever begin @(test_start); if (current_test == "retry_limit") begin test_claimed = 1'b1; test_retry_limit(); test_done = 1'b1; end end
  initial forever begin @(test_start); if (current_test == "inv_kinds") begin test_claimed = 1'b1; test_inv_kinds(); test_done = 1'b1; end end
  initial forever begin @(test_start); if (current_test == "passthru_latency") begin test_claimed = 1'b1; test_passthru_latency(); test_done = 1'b1; end end
  initial forever begin @(test_start); if (current_test == "apb_registers") begin test_claimed = 1'b1; test_apb_registers(); test_done = 1'b1; end end
  initial forever begin @(test_start); if (current_test == "reset_each_domain") begin test_claimed = 1'b1; test_reset_each_domain(); test_done = 1'b1; end end
  initial forever begin @(test_start); if (current_test == "inv_port_in_reset") begin test_claimed = 1'b1; test_inv_port_in_reset(); test_done = 1'b1; end end
  initial forever begin @(test_start); if (current_test == "core_reset_walks") begin test_claimed = 1'b1; test_core_reset_walks(); test_done = 1'b1; end end
  initial forever begin @(test_start); if (current_test == "first_write_uncached") begin test_claimed = 1'b1; test_first_write_uncached(); test_done = 1'b1; end end
  initial forever begin @(test_start); if (current_test == "fill_held_way") begin test_claimed = 1'b1; test_fill_held_way(); test_done = 1'b1; end end
  initial forever begin @(test_start); if (current_test == "fill_lookup_race") begin test_claimed = 1'b1; test_fill_lookup_race(); test_done = 1'b1; end end
  initial forever begin @(test_start); if (current_test == "inv_walk_merge") begin test_claimed = 1'b1; test_inv_walk_merge(); test_done = 1'b1; end end
  initial forever begin @(test_start); if (current_test == "remap_during_dirty") begin test_claimed = 1'b1; test_remap_during_dirty(); test_done = 1'b1; end end
  initial forever begin @(test_start); if (current_test == "cas_software_bits") begin test_claimed = 1'b1; test_cas_software_bits(); test_done = 1'b1; end end
  initial forever begin @(test_start); if (current_test == "double_port_reset") begin test_claimed = 1'b1; test_double_port_reset(); test_done = 1'b1; end end
  initial forever begin @(test_start); if (current_test == "replay_return_route") begin test_claimed = 1'b1; test_replay_return_route(); test_done = 1'b1; end end
  initial forever begin @(test_start); if (current_test == "short_reset_slow_port") begin test_claimed = 1'b1; test_short_reset_slow_port(); test_done = 1'b1; end end
  initial forever begin @(test_start); if (current_test == "random_mix") begin test_claimed = 1'b1; test_random_mix(); test_done = 1'b1; end end
  initial forever begin @(test_start); if (current_test == "tables_full") begin test_claimed = 1'b1; test_tables_full(); test_done = 1'b1; end end
  initial forever begin @(test_start); if (current_test == "sweep_held_way") begin test_claimed = 1'b1; test_sweep_held_way(); test_done = 1'b1; end end
  initial forever begin @(test_start); if (current_test == "inv_queued_answer") begin test_claimed = 1'b1; test_inv_queued_answer(); test_done = 1'b1; end end
  initial forever begin @(test_start); if (current_test == "utlb_exact") begin test_claimed = 1'b1; test_utlb_exact(); test_done = 1'b1; end end
  initial forever begin @(test_start); if (current_test == "bank_sets") begin test_claimed = 1'b1; test_bank_sets(); test_done = 1'b1; end end
  initial forever begin @(test_start); if (current_test == "inv_scope") begin test_claimed = 1'b1; test_inv_scope(); test_done = 1'b1; end end
  initial forever begin @(test_start); if (current_test == "fill_write_race") begin test_claimed = 1'b1; test_fill_write_race(); test_done = 1'b1; end end
  initial forever begin @(test_start); if (current_test == "dirty_fault_slots") begin test_claimed = 1'b1; test_dirty_fault_slots(); test_done = 1'b1; end end
  initial forever begin @(test_start); if (current_test == "dirty_fault_entries") begin test_claimed = 1'b1; test_dirty_fault_entries(); test_done = 1'b1; end end
  initial forever begin @(test_start); if (current_test == "fault_pair") begin test_claimed = 1'b1; test_fault_pair(); test_done = 1'b1; end end
  initial forever begin @(test_start); if (current_test == "both_banks_same_cycle") begin test_claimed = 1'b1; test_both_banks_same_cycle(); test_done = 1'b1; end end
  initial forever begin @(test_start); if (current_test == "core_hit_latency") begin test_claimed = 1'b1; test_core_hit_latency(); test_done = 1'b1; end end
  initial forever begin @(test_start); if (current_test == "walker_backpressure") begin test_claimed = 1'b1; test_walker_backpressure(); test_done = 1'b1; end end
  initial forever begin @(test_start); if (current_test == "apb_read_core_reset") begin test_claimed = 1'b1; test_apb_read_core_reset(); test_done = 1'b1; end end
  initial forever begin @(test_start); if (current_test == "cas_retry_count") begin test_claimed = 1'b1; test_cas_retry_count(); test_done = 1'b1; end end
  initial forever begin @(test_start); if (current_test == "inv_drain_race") begin test_claimed = 1'b1; test_inv_drain_race(); test_done = 1'b1; end end

  task automatic run_test(string name);
    begin_test(name);
    test_claimed = 1'b0;
    test_done = 1'b0;
    -> test_start;
    #(1);
    if (!test_claimed) begin
      fail($sformatf("no test named %s", name));
      return;
    end
    while (!test_done) @(posedge clk_core);
  endtask

  // MAIN
  initial begin
    string tests;
    string names[$];
    string word;
    real period_ns;
    int seed;
    for (int p = 0; p < 4; p++) begin
      cluster[p] = new(p);
      utlb[p] = new;
    end
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    if ($value$plusargs("period_ns=%f", period_ns)) core_half_ps = int'(period_ns * 500.0);
    if (!$value$plusargs("test=%s", tests)) tests = "workload";
    trace = $test$plusargs("trace");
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
    watchdog_ps = longint'(names.size()) * 60_000_000;
    foreach (names[i]) run_test(names[i]);
    current_test = "end";
    finish_run();
  end

endmodule
