// APB registers for control, status, fault records and event counters.
module iotlb_apb
  import iotlb_pkg::*;
(
  // CLOCKS AND RESETS
  input  logic                  clk_apb,
  input  logic                  apb_presetn,        // raw, asynchronous
  input  logic                  clk_core,
  input  logic                  rst_core_n,         // raw, asynchronous

  // APB SLAVE (clk_apb)
  input  logic                  psel,
  input  logic                  penable,
  input  logic                  pwrite,
  input  logic [APB_ADDR_W-1:0] paddr,
  input  logic [APB_DATA_W-1:0] pwdata,
  output logic [APB_DATA_W-1:0] prdata,
  output logic                  pready,
  output logic                  pslverr,

  // EVENTS (clk_core, one-cycle pulses)
  input  logic [1:0]            evt_lookup,         // per bank
  input  logic [1:0]            evt_hit,            // per bank
  input  logic                  evt_walk,
  input  logic                  evt_cas,
  input  logic                  evt_cas_retry,
  input  logic                  evt_invalidation,

  // STATUS (clk_core, levels)
  input  logic                  status_inv_busy,
  input  logic                  status_sweep_busy,
  input  logic [3:0]            status_link_up,
  input  logic [7:0]            status_sb_busy,

  // FAULT RECORD (clk_core)
  input  logic [3:0]            fault_sent,         // faulted answers, by port
  input  logic [FAULT_W-1:0]    fault_code,
  input  logic [1:0]            fault_port,
  input  logic                  fault_write,
  input  logic [VPN_W-1:0]      fault_vpn,

  // CONTROL (clk_core)
  output logic [7:0]            retry_limit
);

  localparam logic [APB_DATA_W-1:0] BLOCK_ID = 32'h10B4_0001;

  localparam logic [3:0] REG_ID             = 4'h0;
  localparam logic [3:0] REG_CTRL           = 4'h1;
  localparam logic [3:0] REG_STATUS         = 4'h2;
  localparam logic [3:0] REG_RETRY_LIMIT    = 4'h3;
  localparam logic [3:0] REG_FAULT_COUNT    = 4'h4;
  localparam logic [3:0] REG_FAULT_INFO     = 4'h5;
  localparam logic [3:0] REG_FAULT_VPN_LO   = 4'h6;
  localparam logic [3:0] REG_FAULT_VPN_HI   = 4'h7;
  localparam logic [3:0] REG_LOOKUPS0       = 4'h8;
  localparam logic [3:0] REG_LOOKUPS1       = 4'h9;
  localparam logic [3:0] REG_HITS           = 4'hA;
  localparam logic [3:0] REG_WALKS          = 4'hB;
  localparam logic [3:0] REG_CAS            = 4'hC;
  localparam logic [3:0] REG_CAS_RETRIES    = 4'hD;
  localparam logic [3:0] REG_INVALIDATIONS  = 4'hE;
  localparam logic [3:0] REG_CYCLES         = 4'hF;

  // RESETS AND LINK STATE
  logic apb_reset;
  logic apb_core_held;             // core reset pin low, seen in clk_apb
  logic apb_peer_reset;
  logic apb_link_up;
  logic apb_link_clear;
  logic core_reset;
  logic core_apb_held;
  logic core_peer_reset;
  logic core_link_up;
  logic core_link_clear;

  iotlb_link_reset u_link_reset (
    .clk_a        (clk_apb),
    .rst_a_n      (apb_presetn),
    .a_reset      (apb_reset),
    .a_peer_held  (apb_core_held),
    .a_peer_reset (apb_peer_reset),
    .a_link_up    (apb_link_up),
    .a_link_clear (apb_link_clear),
    .clk_b        (clk_core),
    .rst_b_n      (rst_core_n),
    .b_reset      (core_reset),
    .b_peer_held  (core_apb_held),
    .b_peer_reset (core_peer_reset),
    .b_link_up    (core_link_up),
    .b_link_clear (core_link_clear)
  );

  // The handshake below holds no pointers, so it is reset by the link state
  // alone and the clear and peer reset outputs have no load here. No register
  // has bits in pwdata[30:8], and the address is decoded on bits 11:2.
  logic unused_inputs;

  assign unused_inputs = ^{apb_peer_reset, apb_link_clear, core_apb_held, core_peer_reset, core_link_clear, pwdata[30:8], paddr[1:0]};

  // APB SIDE
  logic                  apb_request;
  logic                  apb_ack_at_apb;
  logic                  apb_write;
  logic [APB_ADDR_W-1:2] apb_addr;             // bits 1:0 are not decoded
  logic [7:0]            apb_wdata;            // only bits 31 and 7:0 are ever written
  logic                  apb_wdata_top;
  logic                  apb_start;
  logic                  core_ack;
  logic [APB_DATA_W-1:0] core_rdata;
  logic                  core_error;

  iotlb_sync u_sync_ack (
    .clk   (clk_apb),
    .clear (apb_reset),
    .d     (core_ack),
    .q     (apb_ack_at_apb)
  );

  assign apb_start = psel && !pready && !apb_request && !apb_ack_at_apb;

  // A transfer made while the core is held in reset completes with an error,
  // so the bus never hangs. One made while the link is only being set up again
  // waits for it, so an access right after a short core reset succeeds.
  always_ff @(posedge clk_apb) begin
    if (apb_reset) begin
      apb_request <= 1'b0;
      pready      <= 1'b0;
      pslverr     <= 1'b0;
      prdata      <= '0;
    end else if (!apb_link_up) begin
      apb_request <= 1'b0;
      pready      <= psel && penable && !pready && apb_core_held;
      pslverr     <= psel && penable && !pready && apb_core_held;
      prdata      <= '0;
    end else if (apb_request && apb_ack_at_apb) begin
      apb_request <= 1'b0;
      pready      <= 1'b1;
      pslverr     <= core_error;
      prdata      <= core_rdata;
    end else begin
      apb_request <= apb_request || apb_start;
      pready      <= 1'b0;
      pslverr     <= 1'b0;
    end
  end

  always_ff @(posedge clk_apb) begin
    if (apb_start) begin
      apb_write     <= pwrite;
      apb_addr      <= paddr[APB_ADDR_W-1:2];
      apb_wdata     <= pwdata[7:0];
      apb_wdata_top <= pwdata[31];
    end
  end

  // CORE SIDE HANDSHAKE
  logic                  apb_request_at_core;
  logic                  access;               // held data captured, access this cycle
  logic                  access_write;
  logic [APB_ADDR_W-1:2] access_addr;
  logic [7:0]            access_wdata;
  logic                  access_wdata_top;
  logic                  access_mapped;
  logic [3:0]            access_index;
  logic [APB_DATA_W-1:0] read_data;
  logic                  write_enable;

  iotlb_sync u_sync_request (
    .clk   (clk_core),
    .clear (core_reset),
    .d     (apb_request),
    .q     (apb_request_at_core)
  );

  always_ff @(posedge clk_core) begin
    if (!core_link_up) begin
      access   <= 1'b0;
      core_ack <= 1'b0;
    end else if (access) begin
      access   <= 1'b0;
      core_ack <= 1'b1;
    end else if (apb_request_at_core && !core_ack) begin
      access   <= 1'b1;
    end else if (!apb_request_at_core) begin
      core_ack <= 1'b0;
    end
  end

  // Read data and error are held from the acknowledge until the next access, and a core
  // reset leaves them alone, because the APB side can still take an acknowledge that was
  // on its way when the reset started.
  always_ff @(posedge clk_core) begin
    if (core_link_up && access) begin
      core_error <= !access_mapped;
      core_rdata <= access_write || !access_mapped ? '0 : read_data;
    end
  end

  always_ff @(posedge clk_core) begin
    if (apb_request_at_core && !core_ack && !access) begin
      access_write     <= apb_write;
      access_addr      <= apb_addr;
      access_wdata     <= apb_wdata;
      access_wdata_top <= apb_wdata_top;
    end
  end

  assign access_mapped = access_addr[APB_ADDR_W-1:6] == '0;
  assign access_index  = access_addr[5:2];
  assign write_enable  = access && access_write && access_mapped;

  // CONTROL REGISTERS
  logic        counters_enable;
  logic        counters_clear;
  logic        fault_info_valid;
  logic [2:0]  fault_info_code;
  logic [1:0]  fault_info_port;
  logic        fault_info_write;
  logic [35:0] fault_info_vpn;
  logic [31:0] fault_count;

  assign counters_clear = write_enable && access_index == REG_CTRL && access_wdata[1];

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      counters_enable <= 1'b1;
      retry_limit     <= 8'd4;
    end else if (write_enable) begin
      if (access_index == REG_CTRL) begin
        counters_enable <= access_wdata[0];
      end
      if (access_index == REG_RETRY_LIMIT) begin
        retry_limit <= access_wdata[7:0];
      end
    end
  end

  // FAULT RECORD
  // A fault arriving with a clearing write is kept, as it is the newer event.
  logic        fault_valid;
  logic [2:0]  fault_number;
  logic [32:0] fault_sum;

  assign fault_valid  = fault_sent != 4'b0000;
  assign fault_number = 3'(fault_sent[0]) + 3'(fault_sent[1]) + 3'(fault_sent[2]) + 3'(fault_sent[3]);
  assign fault_sum    = {1'b0, fault_count} + 33'(fault_number);

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      fault_info_valid <= 1'b0;
      fault_info_code  <= '0;
      fault_info_port  <= '0;
      fault_info_write <= 1'b0;
      fault_info_vpn   <= '0;
    end else if (fault_valid) begin
      fault_info_valid <= 1'b1;
      fault_info_code  <= fault_code;
      fault_info_port  <= fault_port;
      fault_info_write <= fault_write;
      fault_info_vpn   <= fault_vpn;
    end else if (write_enable && access_index == REG_FAULT_INFO && access_wdata_top) begin
      fault_info_valid <= 1'b0;
    end
  end

  // Several faults in one cycle can pass the limit, so the sum is one bit wider and clamped.
  always_ff @(posedge clk_core) begin
    if (core_reset || counters_clear) begin
      fault_count <= '0;
    end else if (fault_sum[32]) begin
      fault_count <= '1;
    end else begin
      fault_count <= fault_sum[31:0];
    end
  end

  // EVENT COUNTERS
  // Events are registered once on entry, and the enable is applied after that
  // register, so every counter covers exactly the same cycles.
  logic [1:0]  event_lookup;
  logic [1:0]  event_hit;
  logic        event_walk;
  logic        event_cas;
  logic        event_cas_retry;
  logic        event_invalidation;
  logic [31:0] count_lookups0;
  logic [31:0] count_lookups1;
  logic [31:0] count_hits;
  logic [31:0] count_walks;
  logic [31:0] count_cas;
  logic [31:0] count_cas_retries;
  logic [31:0] count_invalidations;
  logic [31:0] count_cycles;

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      event_lookup       <= '0;
      event_hit          <= '0;
      event_walk         <= 1'b0;
      event_cas          <= 1'b0;
      event_cas_retry    <= 1'b0;
      event_invalidation <= 1'b0;
    end else begin
      event_lookup       <= evt_lookup;
      event_hit          <= evt_hit;
      event_walk         <= evt_walk;
      event_cas          <= evt_cas;
      event_cas_retry    <= evt_cas_retry;
      event_invalidation <= evt_invalidation;
    end
  end

  always_ff @(posedge clk_core) begin
    if (core_reset || counters_clear) begin
      count_lookups0      <= '0;
      count_lookups1      <= '0;
      count_hits          <= '0;
      count_walks         <= '0;
      count_cas           <= '0;
      count_cas_retries   <= '0;
      count_invalidations <= '0;
      count_cycles        <= '0;
    end else if (counters_enable) begin
      count_lookups0      <= count_lookups0 + 32'(event_lookup[0]);
      count_lookups1      <= count_lookups1 + 32'(event_lookup[1]);
      count_hits          <= count_hits + 32'(event_hit[0]) + 32'(event_hit[1]);
      count_walks         <= count_walks + 32'(event_walk);
      count_cas           <= count_cas + 32'(event_cas);
      count_cas_retries   <= count_cas_retries + 32'(event_cas_retry);
      count_invalidations <= count_invalidations + 32'(event_invalidation);
      count_cycles        <= count_cycles + 32'd1;
    end
  end

  // READ MULTIPLEXER
  always_comb begin
    case (access_index)
      REG_ID:            read_data = BLOCK_ID;
      REG_CTRL:          read_data = {31'd0, counters_enable};
      REG_STATUS:        read_data = {16'd0, status_sb_busy, 2'd0, status_link_up, status_sweep_busy, status_inv_busy};
      REG_RETRY_LIMIT:   read_data = {24'd0, retry_limit};
      REG_FAULT_COUNT:   read_data = fault_count;
      REG_FAULT_INFO:    read_data = {fault_info_valid, 22'd0, fault_info_write, 2'd0, fault_info_port, 1'b0, fault_info_code};
      REG_FAULT_VPN_LO:  read_data = fault_info_vpn[31:0];
      REG_FAULT_VPN_HI:  read_data = {28'd0, fault_info_vpn[35:32]};
      REG_LOOKUPS0:      read_data = count_lookups0;
      REG_LOOKUPS1:      read_data = count_lookups1;
      REG_HITS:          read_data = count_hits;
      REG_WALKS:         read_data = count_walks;
      REG_CAS:           read_data = count_cas;
      REG_CAS_RETRIES:   read_data = count_cas_retries;
      REG_INVALIDATIONS: read_data = count_invalidations;
      default:           read_data = count_cycles;
    endcase
  end

endmodule
