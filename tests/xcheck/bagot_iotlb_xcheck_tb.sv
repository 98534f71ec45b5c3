`timescale 1ns/1ps

module bagot_iotlb_xcheck_tb;

  import iotlb_pkg::*;

  localparam int SETTLE_EDGES  = 3;     // edges after a reset pin falls until outputs hold reset values
  localparam int SHORT_RESET   = 4;     // cycles of the lone resets in mid-run
  localparam int WATCHDOG_NS   = 6000;

  // CLOCKS
  // Every clock sits at a different legal period and phase, so domain edges meet at few times.
  logic clk_core  = 1'b0;
  logic clk_port0 = 1'b0;
  logic clk_port1 = 1'b0;
  logic clk_port2 = 1'b0;
  logic clk_port3 = 1'b0;
  logic clk_apb   = 1'b0;

  initial forever #0.625 clk_core = ~clk_core;
  initial begin #0.137; forever #0.5   clk_port0 = ~clk_port0; end
  initial begin #0.211; forever #0.65  clk_port1 = ~clk_port1; end
  initial begin #0.293; forever #1.25  clk_port2 = ~clk_port2; end
  initial begin #0.379; forever #2.5   clk_port3 = ~clk_port3; end
  initial begin #0.053; forever #5.0   clk_apb   = ~clk_apb; end

  // Domains 0 to 3 are the ports, 4 is the APB and 5 the core.
  task automatic wait_edge(input int domain, input bit rising);
    case (domain)
      0: if (rising) @(posedge clk_port0); else @(negedge clk_port0);
      1: if (rising) @(posedge clk_port1); else @(negedge clk_port1);
      2: if (rising) @(posedge clk_port2); else @(negedge clk_port2);
      3: if (rising) @(posedge clk_port3); else @(negedge clk_port3);
      4: if (rising) @(posedge clk_apb); else @(negedge clk_apb);
      default: if (rising) @(posedge clk_core); else @(negedge clk_core);
    endcase
  endtask

  // DESIGN PORTS
  logic                       rst_core_n   = 1'b0;
  logic                       port0_rst_n  = 1'b0;
  logic                       port1_rst_n  = 1'b0;
  logic                       port2_rst_n  = 1'b0;
  logic                       port3_rst_n  = 1'b0;
  logic                       apb_presetn  = 1'b0;

  logic [3:0]                 req_valid    = '0;
  logic [3:0][IOVA_W-1:0]     req_iova     = '0;
  logic [3:0]                 rsp_ready    = '1;
  wire  [3:0]                 req_ready;
  wire  [3:0]                 rsp_valid;
  wire  [3:0][HPA_W-1:0]      rsp_addr;
  wire  [3:0][TAG_W-1:0]      rsp_tag;
  wire  [3:0][FAULT_W-1:0]    rsp_fault;

  wire                        walk_req_valid;
  logic                       walk_req_ready = 1'b1;
  wire  [VPN_W-1:0]           walk_req_vpn;
  wire  [PASID_W-1:0]         walk_req_pasid;
  wire  [VMID_W-1:0]          walk_req_vmid;
  wire  [WALK_ID_W-1:0]       walk_req_id;
  logic                       walk_fill_valid = 1'b0;
  wire                        walk_fill_ready;
  logic [WALK_ID_W-1:0]       walk_fill_id    = '0;
  logic [FILL_W-1:0]          walk_fill_data  = '0;

  wire                        cas_req_valid;
  logic                       cas_req_ready = 1'b1;
  wire  [CAS_ADDR_W-1:0]      cas_req_addr;
  wire  [63:0]                cas_req_compare;
  wire  [63:0]                cas_req_swap;
  wire  [CAS_ID_W-1:0]        cas_req_id;
  logic                       cas_rsp_valid = 1'b0;
  wire                        cas_rsp_ready;
  logic [63:0]                cas_rsp_data  = '0;
  logic [CAS_ID_W-1:0]        cas_rsp_id    = '0;

  logic                       inv_req_valid  = 1'b0;
  wire                        inv_req_ready;
  logic [INV_KIND_W-1:0]      inv_req_kind   = '0;
  logic [VMID_W-1:0]          inv_req_vmid   = '0;
  logic [PASID_W-1:0]         inv_req_pasid  = '0;
  logic [VPN_W-1:0]           inv_req_vpn    = '0;
  wire                        inv_done_valid;
  logic                       inv_done_ready = 1'b1;

  logic                       apb_psel    = 1'b0;
  logic                       apb_penable = 1'b0;
  logic                       apb_pwrite  = 1'b0;
  logic [APB_ADDR_W-1:0]      apb_paddr   = '0;
  logic [APB_DATA_W-1:0]      apb_pwdata  = '0;
  wire  [APB_DATA_W-1:0]      apb_prdata;
  wire                        apb_pready;
  wire                        apb_pslverr;

  logic                       rdn_in_valid = 1'b0;
  logic [RDN_DATA_W-1:0]      rdn_in_data  = '0;
  logic [RDN_TAG_W-1:0]       rdn_in_tag   = '0;
  wire                        rdn_out_valid;
  wire  [RDN_DATA_W-1:0]      rdn_out_data;
  wire  [RDN_TAG_W-1:0]       rdn_out_tag;

  logic [ALL_SCAN_CHAINS-1:0] scan_in   = '0;
  wire  [ALL_SCAN_CHAINS-1:0] scan_out;
  logic                       scan_en   = 1'b0;
  logic                       test_mode = 1'b0;

  bagot_iotlb dut (
    .clk_core        (clk_core),
    .rst_core_n      (rst_core_n),
    .clk_port0       (clk_port0),
    .clk_port1       (clk_port1),
    .clk_port2       (clk_port2),
    .clk_port3       (clk_port3),
    .port0_rst_n     (port0_rst_n),
    .port1_rst_n     (port1_rst_n),
    .port2_rst_n     (port2_rst_n),
    .port3_rst_n     (port3_rst_n),
    .clk_apb         (clk_apb),
    .apb_presetn     (apb_presetn),
    .port0_req_valid (req_valid[0]),
    .port0_req_ready (req_ready[0]),
    .port0_req_iova  (req_iova[0]),
    .port0_req_pasid (20'h00012),
    .port0_req_vmid  (16'h0003),
    .port0_req_write (1'b0),
    .port0_req_tag   (6'd0),
    .port0_rsp_valid (rsp_valid[0]),
    .port0_rsp_ready (rsp_ready[0]),
    .port0_rsp_addr  (rsp_addr[0]),
    .port0_rsp_tag   (rsp_tag[0]),
    .port0_rsp_fault (rsp_fault[0]),
    .port1_req_valid (req_valid[1]),
    .port1_req_ready (req_ready[1]),
    .port1_req_iova  (req_iova[1]),
    .port1_req_pasid (20'h00012),
    .port1_req_vmid  (16'h0003),
    .port1_req_write (1'b0),
    .port1_req_tag   (6'd1),
    .port1_rsp_valid (rsp_valid[1]),
    .port1_rsp_ready (rsp_ready[1]),
    .port1_rsp_addr  (rsp_addr[1]),
    .port1_rsp_tag   (rsp_tag[1]),
    .port1_rsp_fault (rsp_fault[1]),
    .port2_req_valid (req_valid[2]),
    .port2_req_ready (req_ready[2]),
    .port2_req_iova  (req_iova[2]),
    .port2_req_pasid (20'h00012),
    .port2_req_vmid  (16'h0003),
    .port2_req_write (1'b0),
    .port2_req_tag   (6'd2),
    .port2_rsp_valid (rsp_valid[2]),
    .port2_rsp_ready (rsp_ready[2]),
    .port2_rsp_addr  (rsp_addr[2]),
    .port2_rsp_tag   (rsp_tag[2]),
    .port2_rsp_fault (rsp_fault[2]),
    .port3_req_valid (req_valid[3]),
    .port3_req_ready (req_ready[3]),
    .port3_req_iova  (req_iova[3]),
    .port3_req_pasid (20'h00012),
    .port3_req_vmid  (16'h0003),
    .port3_req_write (1'b0),
    .port3_req_tag   (6'd3),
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
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .scan_en         (scan_en),
    .test_mode       (test_mode)
  );

  // CHECK TABLE
  // One entry for each output or output field, failed from the first sampled edge where it is
  // unknown while checked. The reduction XOR is unknown when any bit is X or Z. It stands in for
  // $isunknown, which Icarus 13 gets wrong for some concatenations.
  localparam int CHECKS = 32;

  string   check_name [CHECKS];
  int      check_misses [CHECKS];
  realtime check_first [CHECKS];

  initial begin
    check_name[0]  = "walk_req_valid";
    check_name[1]  = "walk_fill_ready";
    check_name[2]  = "cas_req_valid";
    check_name[3]  = "cas_rsp_ready";
    check_name[4]  = "inv_req_ready";
    check_name[5]  = "inv_done_valid";
    check_name[6]  = "rdn_out_valid";
    check_name[7]  = "scan_out";
    check_name[8]  = "walk_req_vpn/pasid/vmid/id while valid";
    check_name[9]  = "cas_req_addr/compare/swap/id while valid";
    check_name[10] = "rdn_out_data/tag while valid";
    check_name[11] = "apb_pready";
    check_name[12] = "apb_pslverr";
    check_name[13] = "apb_prdata while pready";
    for (int port = 0; port < 4; port++) begin
      check_name[14 + 4 * port] = $sformatf("port%0d_req_ready", port);
      check_name[15 + 4 * port] = $sformatf("port%0d_rsp_valid", port);
      check_name[16 + 4 * port] = $sformatf("port%0d_rsp_fault while valid", port);
      check_name[17 + 4 * port] = $sformatf("port%0d_rsp_addr/tag while valid", port);
    end
    check_name[30] = "every miss taken and answered";
    check_name[31] = "every APB read and read-data beat completed";
    for (int index = 0; index < CHECKS; index++) begin
      check_misses[index] = 0;
    end
  end

  task automatic expect_known(input int index, input logic unknown);
    if (unknown) begin
      if (check_misses[index] == 0) begin
        check_first[index] = $realtime;
        $display("xcheck: %s unknown at %0.3f ns", check_name[index], $realtime);
      end
      check_misses[index]++;
    end
  endtask

  // RESETS
  // Every reset pin is low from time zero and rises after reset_cycles edges of its own clock.
  // Checking of a domain starts once its reset has acted and never stops.
  int       reset_cycles = pulse_cycles();
  bit [5:0] checked = '0;

  function automatic int pulse_cycles();
    int cycles = 4;
    void'($value$plusargs("reset_cycles=%d", cycles));
    return cycles;
  endfunction

  task automatic set_reset(input int domain, input logic value);
    case (domain)
      0: port0_rst_n = value;
      1: port1_rst_n = value;
      2: port2_rst_n = value;
      3: port3_rst_n = value;
      4: apb_presetn = value;
      default: rst_core_n = value;
    endcase
  endtask

  for (genvar domain = 0; domain < 6; domain++) begin : g_reset
    initial begin
      fork
        begin
          repeat (reset_cycles) wait_edge(domain, 1'b1);
          wait_edge(domain, 1'b0);
          set_reset(domain, 1'b1);
        end
        begin
          repeat (SETTLE_EDGES) wait_edge(domain, 1'b1);
          #0.001 checked[domain] = 1'b1;
        end
      join
    end
  end

  task automatic pulse_reset(input int domain);
    wait_edge(domain, 1'b0);
    set_reset(domain, 1'b0);
    repeat (SHORT_RESET) wait_edge(domain, 1'b1);
    wait_edge(domain, 1'b0);
    set_reset(domain, 1'b1);
  endtask

  // CORE DOMAIN CHECKS
  always @(posedge clk_core) begin
    if (checked[5]) begin
      expect_known(0, ^walk_req_valid === 1'bx);
      expect_known(1, ^walk_fill_ready === 1'bx);
      expect_known(2, ^cas_req_valid === 1'bx);
      expect_known(3, ^cas_rsp_ready === 1'bx);
      expect_known(4, ^inv_req_ready === 1'bx);
      expect_known(5, ^inv_done_valid === 1'bx);
      expect_known(6, ^rdn_out_valid === 1'bx);
      expect_known(7, ^scan_out === 1'bx);
      expect_known(8, walk_req_valid === 1'b1
                      && (^{walk_req_vpn, walk_req_pasid, walk_req_vmid, walk_req_id} === 1'bx));
      expect_known(9, cas_req_valid === 1'b1
                      && (^{cas_req_addr, cas_req_compare, cas_req_swap, cas_req_id} === 1'bx));
      expect_known(10, rdn_out_valid === 1'b1 && (^{rdn_out_data, rdn_out_tag} === 1'bx));
    end
  end

  // APB DOMAIN CHECKS
  always @(posedge clk_apb) begin
    if (checked[4]) begin
      expect_known(11, ^apb_pready === 1'bx);
      expect_known(12, ^apb_pslverr === 1'bx);
      expect_known(13, apb_psel && apb_penable && apb_pready === 1'b1 && (^apb_prdata === 1'bx));
    end
  end

  // PORT DOMAIN CHECKS
  int response_count [4] = '{0, 0, 0, 0};

  for (genvar port = 0; port < 4; port++) begin : g_port_check
    always begin
      wait_edge(port, 1'b1);
      if (checked[port]) begin
        expect_known(14 + 4 * port, ^req_ready[port] === 1'bx);
        expect_known(15 + 4 * port, ^rsp_valid[port] === 1'bx);
        expect_known(16 + 4 * port, rsp_valid[port] === 1'b1 && (^rsp_fault[port] === 1'bx));
        expect_known(17 + 4 * port, rsp_valid[port] === 1'b1 && (^{rsp_addr[port], rsp_tag[port]} === 1'bx));
      end
      if (rsp_valid[port] === 1'b1) begin
        response_count[port]++;
      end
    end
  end

  // WALKER
  // Every walk is answered three core cycles later with a stage-1 fault, so nothing is installed.
  logic [WALK_ID_W-1:0] walk_queue [$];
  int                   walk_count = 0;

  always @(posedge clk_core) begin
    if (walk_req_valid === 1'b1 && walk_req_ready) begin
      walk_queue.push_back(walk_req_id);
      walk_count++;
    end
    if (walk_fill_valid && walk_fill_ready === 1'b1) begin
      walk_fill_valid <= 1'b0;
    end
  end

  initial begin
    forever begin
      @(posedge clk_core);
      if (walk_queue.size() != 0 && !walk_fill_valid) begin
        repeat (3) @(posedge clk_core);
        #0.1;
        walk_fill_id = walk_queue.pop_front();
        walk_fill_data = '0;
        walk_fill_data[FILL_FAULT_LSB +: FAULT_W] = FAULT_STAGE1;
        walk_fill_valid = 1'b1;
      end
    end
  end

  // CLUSTER REQUESTS
  int requests_taken [4] = '{0, 0, 0, 0};

  task automatic send_miss(input int port, input int page);
    wait_edge(port, 1'b0);
    req_iova[port] = {VPN_W'(36'h0_0004_0100 + 4 * page + port), OFFSET_W'(12'h040 * port)};
    req_valid[port] = 1'b1;
    for (int cycle = 0; cycle < 100; cycle++) begin
      wait_edge(port, 1'b1);
      if (req_ready[port] === 1'b1) begin
        requests_taken[port]++;
        break;
      end
    end
    #0.01 req_valid[port] = 1'b0;
  endtask

  // APB READS
  int apb_reads = 0;

  task automatic apb_read(input logic [APB_ADDR_W-1:0] address);
    @(negedge clk_apb);
    apb_psel = 1'b1;
    apb_paddr = address;
    @(negedge clk_apb);
    apb_penable = 1'b1;
    for (int cycle = 0; cycle < 32; cycle++) begin
      @(posedge clk_apb);
      if (apb_pready === 1'b1) begin
        apb_reads++;
        break;
      end
    end
    #0.1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  // READ-DATA NETWORK
  int rdn_transfers = 0;

  always @(posedge clk_core) if (rdn_out_valid === 1'b1) rdn_transfers++;

  task automatic rdn_send(input int count);
    for (int beat = 0; beat < count; beat++) begin
      @(negedge clk_core);
      rdn_in_valid = 1'b1;
      rdn_in_data = {16{32'hC0DE_0000 + 32'(beat)}};
      rdn_in_tag = RDN_TAG_W'(beat);
    end
    @(negedge clk_core);
    rdn_in_valid = 1'b0;
  endtask

  task automatic traffic(input int page);
    fork
      send_miss(0, page);
      send_miss(1, page);
      send_miss(2, page);
      send_miss(3, page);
      begin
        apb_read(12'h000);
        apb_read(12'h008);
        apb_read(12'hFFC);
      end
      rdn_send(5);
    join
  endtask

  // SEQUENCE
  // Idle through reset and the tag sweep, then one miss per port with register reads and
  // read-data beats. Then each domain alone is reset for the shortest allowed pulse, and the
  // traffic is repeated once the core has swept its tags again.
  initial begin
    repeat (350) @(posedge clk_core);
    traffic(0);
    repeat (50) @(posedge clk_core);

    for (int domain = 0; domain < 6; domain++) begin
      pulse_reset(domain);
      repeat (40) @(posedge clk_core);
    end

    repeat (300) @(posedge clk_core);
    traffic(1);
    repeat (100) @(posedge clk_core);
    finish_run();
  end

  initial begin
    #(WATCHDOG_NS);
    $display("xcheck: watchdog at %0d ns", WATCHDOG_NS);
    check_misses[30]++;
    finish_run();
  end

  task automatic finish_run();
    int failed;
    int passed;

    for (int port = 0; port < 4; port++) begin
      if (requests_taken[port] != 2 || response_count[port] != 2) begin
        $display("xcheck: port %0d took %0d of 2 misses and gave %0d responses",
                 port, requests_taken[port], response_count[port]);
        check_misses[30]++;
      end
    end
    if (apb_reads != 6 || rdn_transfers != 10) begin
      $display("xcheck: %0d of 6 APB reads and %0d of 10 read-data beats completed", apb_reads, rdn_transfers);
      check_misses[31]++;
    end

    failed = 0;
    passed = 0;
    for (int index = 0; index < CHECKS; index++) begin
      if (check_misses[index] == 0) begin
        passed++;
        $display("PASS %s", check_name[index]);
      end else if (index >= 30) begin
        failed++;
        $display("FAIL %s", check_name[index]);
      end else begin
        failed++;
        $display("FAIL %s (%0d edges, first at %0.3f ns)", check_name[index], check_misses[index], check_first[index]);
      end
    end
    $display("walks %0d, responses %0d %0d %0d %0d, reset pulse %0d cycles, %0.1f ns",
             walk_count, response_count[0], response_count[1], response_count[2], response_count[3],
             reset_cycles, $realtime);
    $display("xcheck: %0d passed, %0d failed", passed, failed);
    $finish;
  endtask

endmodule
