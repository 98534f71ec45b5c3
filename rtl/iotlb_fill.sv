// Miss table, walks, fills, tag sweeps and invalidations of the shared cache.
module iotlb_fill
  import iotlb_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          test_enable,

  // MISSES FROM THE BANKS (CYCLE 4)
  input  logic [1:0]                    miss_valid,
  output logic [1:0]                    miss_taken,
  input  logic [1:0][VPN_W-1:0]         miss_vpn,
  input  logic [1:0][PASID_W-1:0]       miss_pasid,
  input  logic [1:0][VMID_W-1:0]        miss_vmid,
  input  logic [1:0][1:0]               miss_port,
  input  logic [1:0][SLOT_ID_W-1:0]     miss_slot,
  input  logic [31:0]                   request_write,
  input  logic [31:0]                   request_generation,

  // WALKER
  output logic                          walk_req_valid,
  input  logic                          walk_req_ready,
  output logic [VPN_W-1:0]              walk_req_vpn,
  output logic [PASID_W-1:0]            walk_req_pasid,
  output logic [VMID_W-1:0]             walk_req_vmid,
  output logic [WALK_ID_W-1:0]          walk_req_id,
  input  logic                          walk_fill_valid,
  output logic                          walk_fill_ready,
  input  logic [WALK_ID_W-1:0]          walk_fill_id,
  input  logic [FILL_W-1:0]             walk_fill_data,

  // BANK OPERATIONS
  output logic [1:0]                    op_valid,
  input  logic [1:0]                    op_ready,
  output logic [1:0]                    op_urgent,
  output logic [1:0]                    op_write,
  output logic [1:0]                    op_data_write,
  output logic [1:0]                    op_sweep,
  output logic [1:0][7:0]               op_set,
  output logic [1:0][3:0]               op_ways,
  output logic [1:0]                    op_tag_valid,
  output logic [1:0][VMID_W-1:0]        op_vmid,
  output logic [1:0][PASID_W-1:0]       op_pasid,
  output logic [1:0][26:0]              op_tag,
  output logic [1:0]                    op_match_vmid,
  output logic [1:0]                    op_match_pasid,
  output logic [1:0]                    op_match_tag,
  output logic [127:0]                  op_data,
  input  logic [1:0]                    result_valid,
  input  logic [1:0]                    result_sweep,
  input  logic [1:0][7:0]               result_set,
  input  logic [1:0][3:0]               result_match,
  input  logic [1:0][3:0]               result_used,

  // SCOREBOARD CHECKS
  output logic [VPN_W-1:0]              walk_check_vpn,
  output logic [PASID_W-1:0]            walk_check_pasid,
  output logic [VMID_W-1:0]             walk_check_vmid,
  input  logic                          walk_check_match,
  output logic [VPN_W-1:0]              fill_check_vpn,
  output logic [PASID_W-1:0]            fill_check_pasid,
  output logic [VMID_W-1:0]             fill_check_vmid,
  input  logic                          fill_check_match,
  input  logic [3:0]                    fill_check_held,
  output logic                          fill_hold,            // no new scoreboard entry in the fill's set

  // INVALIDATION
  input  logic                          inv_req_valid,
  output logic                          inv_req_ready,
  input  logic [INV_KIND_W-1:0]         inv_req_kind,
  input  logic [VMID_W-1:0]             inv_req_vmid,
  input  logic [PASID_W-1:0]            inv_req_pasid,
  input  logic [VPN_W-1:0]              inv_req_vpn,
  output logic                          inv_done_valid,
  input  logic                          inv_done_ready,
  output logic [3:0]                    core_inv_valid,
  output logic [INV_KIND_W-1:0]         inv_kind,
  output logic [VMID_W-1:0]             inv_vmid,
  output logic [PASID_W-1:0]            inv_pasid,
  output logic [VPN_W-1:0]              inv_vpn,
  input  logic [3:0]                    core_inv_ack,
  input  logic [3:0]                    core_link_up,
  output logic                          cancel_window,
  input  logic                          cancel_pending,
  output logic                          inv_busy,
  output logic                          sweep_busy,

  // REPLAYS OF WAITING REQUESTS, BY PORT AND SLOT
  output logic [31:0]                   replay,

  // ANSWERS, ONE PER PORT
  output logic [3:0]                    answer_valid,
  input  logic [3:0]                    answer_taken,
  output logic [3:0][SLOT_ID_W-1:0]     answer_slot,
  output logic [3:0][PPN_W-1:0]         answer_ppn,
  output logic [3:0]                    answer_read,
  output logic [3:0]                    answer_write,
  output logic [3:0]                    answer_dirty,
  output logic [3:0][FAULT_W-1:0]       answer_fault,
  output logic [3:0][VPN_W-1:0]         answer_vpn,
  output logic [3:0]                    answer_request_write,

  // EVENTS
  output logic                          evt_walk,
  output logic                          evt_invalidation
);

  localparam int ENTRIES = 8;

  // TAG CLEAR AFTER RESET
  logic       reset_busy;
  logic [7:0] reset_set;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_busy <= 1'b1;
      reset_set  <= 8'd0;
    end else if (reset_busy && op_ready[0] && op_ready[1]) begin
      reset_set <= reset_set + 8'd1;
      if (reset_set == 8'd255) begin
        reset_busy <= 1'b0;
      end
    end
  end

  assign sweep_busy = reset_busy;

  // INVALIDATION SEQUENCE
  localparam logic [2:0] INV_IDLE   = 3'd0;
  localparam logic [2:0] INV_STALE  = 3'd1;
  localparam logic [2:0] INV_SWEEP  = 3'd2;
  localparam logic [2:0] INV_CANCEL = 3'd3;
  localparam logic [2:0] INV_PORTS  = 3'd4;
  localparam logic [2:0] INV_DONE   = 3'd5;

  logic [2:0] inv_state;
  logic [3:0] port_pending;
  logic [1:0] sweep_reading;
  logic [1:0] sweep_done;
  logic [3:0] answer_old;    // answer loaded before the entries were marked stale
  logic [2:0] drain_count;

  assign inv_req_ready  = inv_state == INV_IDLE && !reset_busy;
  assign inv_done_valid = inv_state == INV_DONE;
  assign inv_busy       = inv_state != INV_IDLE;
  assign cancel_window  = inv_state == INV_STALE || inv_state == INV_SWEEP;
  assign core_inv_valid = port_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inv_state        <= INV_IDLE;
      port_pending     <= 4'b0000;
      evt_invalidation <= 1'b0;
    end else begin
      evt_invalidation <= 1'b0;
      case (inv_state)
        INV_IDLE: begin
          if (inv_req_valid && inv_req_ready) begin
            inv_state <= INV_STALE;
          end
        end
        INV_STALE: begin
          inv_state <= INV_SWEEP;
        end
        INV_SWEEP: begin
          if (&sweep_done) begin
            inv_state <= INV_CANCEL;
          end
        end
        INV_CANCEL: begin
          if (!cancel_pending && answer_old == 4'b0000 && drain_count == 3'd0) begin
            inv_state    <= INV_PORTS;
            port_pending <= core_link_up;
          end
        end
        INV_PORTS: begin
          port_pending <= port_pending & ~core_inv_ack & core_link_up;
          if (port_pending == 4'b0000) begin
            inv_state <= INV_DONE;
          end
        end
        default: begin
          if (inv_done_ready) begin
            inv_state        <= INV_IDLE;
            evt_invalidation <= 1'b1;
          end
        end
      endcase
    end
  end

  // Lookups granted up to the last sweep write leave the bank response register within
  // four cycles of it, before the ports are asked.
  always_ff @(posedge clk) begin
    if (inv_state == INV_SWEEP) begin
      drain_count <= 3'd4;
    end else if (drain_count != 3'd0) begin
      drain_count <= drain_count - 3'd1;
    end
  end

  logic inv_clk;

  iotlb_clock_gate u_inv_gate (
    .clk         (clk),
    .enable      (inv_req_valid && inv_req_ready),
    .test_enable (test_enable),
    .gated_clk   (inv_clk)
  );

  always_ff @(posedge inv_clk) begin
    inv_kind  <= inv_req_kind;
    inv_vmid  <= inv_req_vmid;
    inv_pasid <= inv_req_pasid;
    inv_vpn   <= inv_req_vpn;
  end

  // SWEEP
  // A sweep read that finds matching ways issues their clear in the cycle its result
  // arrives, ahead of every other bank slot, so no result ever waits.
  logic [1:0][7:0] sweep_set;
  logic [1:0][7:0] sweep_last;
  logic [1:0][2:0] sweep_in_flight;
  logic [1:0]      sweep_read_go;
  logic [1:0]      sweep_result;

  for (genvar bank = 0; bank < 2; bank++) begin : g_sweep
    assign sweep_result[bank] = result_valid[bank] && result_sweep[bank];
    assign sweep_done[bank]   = !sweep_reading[bank] && sweep_in_flight[bank] == 3'd0;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        sweep_reading[bank]   <= 1'b0;
        sweep_in_flight[bank] <= 3'd0;
      end else begin
        if (inv_state == INV_STALE) begin
          sweep_reading[bank] <= inv_kind != INV_PAGE || inv_vpn[0] == 1'(bank);
        end else if (sweep_read_go[bank] && sweep_set[bank] == sweep_last[bank]) begin
          sweep_reading[bank] <= 1'b0;
        end
        sweep_in_flight[bank] <= sweep_in_flight[bank] + 3'(sweep_read_go[bank]) - 3'(sweep_result[bank]);
      end
    end

    always_ff @(posedge clk) begin
      if (inv_state == INV_STALE) begin
        sweep_set[bank]  <= inv_kind == INV_PAGE ? inv_vpn[8:1] : 8'd0;
        sweep_last[bank] <= inv_kind == INV_PAGE ? inv_vpn[8:1] : 8'd255;
      end else if (sweep_read_go[bank]) begin
        sweep_set[bank] <= sweep_set[bank] + 8'd1;
      end
    end
  end

  // MISS TABLE
  logic [ENTRIES-1:0]               entry_valid;
  logic [ENTRIES-1:0]               entry_stale;
  logic [ENTRIES-1:0]               entry_walked;    // walk loaded for the walker
  logic [ENTRIES-1:0]               entry_sent;      // walk taken by the walker
  logic [ENTRIES-1:0]               entry_filled;    // bank written, or fill discarded
  logic [ENTRIES-1:0][VPN_W-1:0]    entry_vpn;
  logic [ENTRIES-1:0][PASID_W-1:0]  entry_pasid;
  logic [ENTRIES-1:0][VMID_W-1:0]   entry_vmid;
  logic [ENTRIES-1:0][31:0]         entry_waiting;
  logic [ENTRIES-1:0][PPN_W-1:0]    entry_ppn;
  logic [ENTRIES-1:0]               entry_read;
  logic [ENTRIES-1:0]               entry_write;
  logic [ENTRIES-1:0]               entry_dirty;
  logic [ENTRIES-1:0][FAULT_W-1:0]  entry_fault;

  logic [ENTRIES-1:0] entry_open;
  logic [ENTRIES-1:0] inv_match;

  assign entry_open = entry_valid & ~entry_stale & ~entry_filled;

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_inv
    iotlb_inv_match u_match (
      .kind      (inv_kind),
      .inv_vmid  (inv_vmid),
      .inv_pasid (inv_pasid),
      .inv_vpn   (inv_vpn),
      .vmid      (entry_vmid[entry]),
      .pasid     (entry_pasid[entry]),
      .vpn       (entry_vpn[entry]),
      .match     (inv_match[entry])
    );
  end

  // JOIN OR ALLOCATE
  logic [1:0][ENTRIES-1:0] page_match;
  logic [1:0]              join_entry;
  logic [2:0]              low_free;
  logic [2:0]              high_free;
  logic                    any_free;
  logic [1:0]              allocate;

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      for (int entry = 0; entry < ENTRIES; entry++) begin
        page_match[bank][entry] = entry_open[entry]
                               && entry_vpn[entry] == miss_vpn[bank]
                               && entry_pasid[entry] == miss_pasid[bank]
                               && entry_vmid[entry] == miss_vmid[bank];
      end
      join_entry[bank] = |page_match[bank];
    end
  end

  always_comb begin
    low_free  = 3'd0;
    high_free = 3'd0;
    any_free  = 1'b0;
    for (int entry = ENTRIES - 1; entry >= 0; entry--) begin
      if (!entry_valid[entry]) begin
        low_free = 3'(entry);
        any_free = 1'b1;
      end
    end
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (!entry_valid[entry]) begin
        high_free = 3'(entry);
      end
    end
  end

  assign allocate[0]   = miss_valid[0] && !join_entry[0] && any_free;
  // With one entry free, a miss in bank 1 is replayed whenever bank 0 has a miss, so that
  // the entry's page registers can select their bank ahead of the page match.
  assign allocate[1]   = miss_valid[1] && !join_entry[1] && any_free && !(miss_valid[0] && low_free == high_free);
  assign miss_taken[0] = miss_valid[0] && (join_entry[0] || allocate[0]);
  assign miss_taken[1] = miss_valid[1] && (join_entry[1] || allocate[1]);

  // WALK ISSUE
  // A candidate entry is picked, its page is registered in the next cycle, and the
  // registered page is checked against the pending dirty updates in the cycle after. A
  // candidate with a pending update is skipped for now and tried again on a later turn of
  // the pointer. The request's fields load whenever an entry under check finds the walk
  // slot free, so only the valid bit and the walked mark wait for the check.
  logic [2:0] walk_pointer;
  logic       walk_pick;
  logic [2:0] walk_entry;
  logic       candidate_valid;
  logic [2:0] candidate_entry;
  logic       candidate_done;
  logic       check_valid;
  logic [2:0] check_entry;
  logic       check_done;
  logic       walk_slot_free;
  logic       walk_load;

  always_comb begin
    walk_pick  = 1'b0;
    walk_entry = 3'd0;
    for (int step = 0; step < ENTRIES; step++) begin
      logic [2:0] entry;
      entry = walk_pointer + 3'(step);
      if (!walk_pick && entry_valid[entry] && !entry_walked[entry]
          && !(candidate_valid && candidate_entry == entry)
          && !(check_valid && check_entry == entry)) begin
        walk_pick  = 1'b1;
        walk_entry = entry;
      end
    end
  end

  assign walk_slot_free = !walk_req_valid || walk_req_ready;
  assign check_done     = check_valid && walk_slot_free;
  assign walk_load      = check_done && !walk_check_match;
  assign candidate_done = candidate_valid && (!check_valid || walk_slot_free);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_req_valid  <= 1'b0;
      walk_pointer    <= 3'd0;
      candidate_valid <= 1'b0;
      check_valid     <= 1'b0;
      evt_walk        <= 1'b0;
    end else begin
      evt_walk <= walk_req_valid && walk_req_ready;
      if (walk_load) begin
        walk_req_valid <= 1'b1;
      end else if (walk_req_ready) begin
        walk_req_valid <= 1'b0;
      end
      if (!check_valid || walk_slot_free) begin
        check_valid <= candidate_valid;
      end
      if (!candidate_valid || candidate_done) begin
        candidate_valid <= walk_pick;
        if (walk_pick) begin
          walk_pointer <= walk_entry + 3'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!candidate_valid || candidate_done) begin
      candidate_entry <= walk_entry;
    end
  end

  // Page of the entry under check
  always_ff @(posedge clk) begin
    if (candidate_done) begin
      check_entry      <= candidate_entry;
      walk_check_vpn   <= entry_vpn[candidate_entry];
      walk_check_pasid <= entry_pasid[candidate_entry];
      walk_check_vmid  <= entry_vmid[candidate_entry];
    end
  end

  always_ff @(posedge clk) begin
    if (check_done) begin
      walk_req_vpn   <= walk_check_vpn;
      walk_req_pasid <= walk_check_pasid;
      walk_req_vmid  <= walk_check_vmid;
      walk_req_id    <= check_entry;
    end
  end

  // FILL ENGINE
  localparam logic [1:0] ENGINE_IDLE  = 2'd0;
  localparam logic [1:0] ENGINE_PROBE = 2'd1;   // read the set's tags
  localparam logic [1:0] ENGINE_WAIT  = 2'd2;
  localparam logic [1:0] ENGINE_WRITE = 2'd3;

  logic [1:0]         fill_state;
  logic [2:0]         fill_entry;
  logic [119:0]       fill_word;
  logic [VPN_W-1:0]   fill_vpn;
  logic [PASID_W-1:0] fill_pasid;
  logic [VMID_W-1:0]  fill_vmid;
  logic [3:0]         probe_hit;
  logic [3:0]         probe_used;
  logic               fill_take;
  logic               fill_known;
  logic [FAULT_W-1:0] fill_fault;
  logic               fill_bank;
  logic               fill_stale;
  logic               probe_go;
  logic               write_go;
  logic               write_possible;
  logic [3:0]         write_way;
  logic               write_decided;
  logic [3:0]         write_way_chosen;
  logic               probe_request;
  logic               write_request;

  assign walk_fill_ready = fill_state == ENGINE_IDLE && !reset_busy;
  assign fill_take       = walk_fill_valid && walk_fill_ready;
  assign fill_known      = entry_valid[walk_fill_id] && entry_sent[walk_fill_id] && !entry_filled[walk_fill_id];
  // A fault field other than 0, 1 or 2 is taken as an abort, so no walker value can
  // reach a cluster as a code of the cache's own.
  always_comb begin
    case (walk_fill_data[FILL_FAULT_LSB +: FAULT_W])
      FAULT_NONE:   fill_fault = FAULT_NONE;
      FAULT_STAGE1: fill_fault = FAULT_STAGE1;
      FAULT_STAGE2: fill_fault = FAULT_STAGE2;
      default:      fill_fault = FAULT_ABORT;
    endcase
  end
  assign fill_bank       = fill_vpn[0];
  assign fill_stale      = entry_stale[fill_entry];

  assign fill_check_vpn   = fill_vpn;
  assign fill_check_pasid = fill_pasid;
  assign fill_check_vmid  = fill_vmid;

  // WAY CHOICE
  // A page already present is written in place. Otherwise an invalid way, otherwise the
  // LFSR's way or the next one after it, never a way that a pending update holds.
  logic [1:0][7:0] lfsr;
  logic [3:0]      invalid_free;
  logic [3:0]      lowest_invalid;
  logic [3:0]      unheld;
  logic [3:0]      rotated;
  logic [1:0]      lfsr_way;

  assign invalid_free   = ~probe_used & ~fill_check_held;
  assign lowest_invalid = invalid_free & (~invalid_free + 4'd1);
  assign unheld         = ~fill_check_held;
  assign lfsr_way       = lfsr[fill_bank][1:0];

  always_comb begin
    rotated = 4'b0000;
    for (int step = 3; step >= 0; step--) begin
      logic [1:0] way;
      way = lfsr_way + 2'(step);
      if (unheld[way]) begin
        rotated = 4'b0001 << way;
      end
    end
    if ((probe_hit & fill_check_held) != 4'b0000) begin
      write_way = 4'b0000;
    end else if (probe_hit != 4'b0000) begin
      write_way = probe_hit;
    end else if (invalid_free != 4'b0000) begin
      write_way = lowest_invalid;
    end else begin
      write_way = rotated;
    end
  end

  // The way is chosen one cycle before the write is requested, so the request is a
  // register. While the engine is in its write step the scoreboard takes no new entry in
  // this set, so the held ways can only be released between the choice and the write.
  // An entry marked stale in that cycle may still be written once, which is safe because
  // its sweep reads come after it.
  assign write_possible = write_way != 4'b0000 && !fill_check_match && !fill_stale;
  assign probe_request  = fill_state == ENGINE_PROBE;
  assign write_request  = fill_state == ENGINE_WRITE && write_decided;
  assign fill_hold      = fill_state == ENGINE_WRITE;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_decided <= 1'b0;
    end else begin
      write_decided <= fill_state == ENGINE_WRITE && !write_go && write_possible;
    end
  end

  always_ff @(posedge clk) begin
    write_way_chosen <= write_way;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lfsr <= {8'h01, 8'h01};
    end else begin
      for (int bank = 0; bank < 2; bank++) begin
        lfsr[bank] <= {lfsr[bank][6:0], lfsr[bank][7] ^ lfsr[bank][5] ^ lfsr[bank][4] ^ lfsr[bank][3]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_state <= ENGINE_IDLE;
    end else begin
      case (fill_state)
        ENGINE_IDLE: begin
          if (fill_take && fill_known && !entry_stale[walk_fill_id] && fill_fault == FAULT_NONE) begin
            fill_state <= ENGINE_PROBE;
          end
        end
        ENGINE_PROBE: begin
          if (probe_go) begin
            fill_state <= ENGINE_WAIT;
          end
        end
        ENGINE_WAIT: begin
          if (result_valid[fill_bank] && !result_sweep[fill_bank]) begin
            fill_state <= fill_stale ? ENGINE_IDLE : ENGINE_WRITE;
          end
        end
        default: begin
          if (fill_stale || write_go) begin
            fill_state <= ENGINE_IDLE;
          end
        end
      endcase
    end
  end

  logic take_clk;

  iotlb_clock_gate u_take_gate (
    .clk         (clk),
    .enable      (fill_take),
    .test_enable (test_enable),
    .gated_clk   (take_clk)
  );

  always_ff @(posedge take_clk) begin
    fill_entry <= walk_fill_id;
    fill_word  <= walk_fill_data[119:0];
    fill_vpn   <= entry_vpn[walk_fill_id];
    fill_pasid <= entry_pasid[walk_fill_id];
    fill_vmid  <= entry_vmid[walk_fill_id];
  end

  always_ff @(posedge clk) begin
    if (fill_state == ENGINE_WAIT) begin
      probe_hit  <= result_match[fill_bank];
      probe_used <= result_used[fill_bank];
    end
  end

  assign op_data = {8'd0,
                    fill_word[FILL_S2_ADDR_LSB +: 41],
                    fill_word[FILL_S1_ADDR_LSB +: 41],
                    fill_word[FILL_S2_DIRTY],
                    fill_word[FILL_S2_ACCESSED],
                    fill_word[FILL_S1_DIRTY],
                    fill_word[FILL_S1_ACCESSED],
                    fill_word[FILL_WRITE],
                    fill_word[FILL_READ],
                    fill_word[FILL_PPN_LSB +: PPN_W]};

  // BANK OPERATION SELECT
  logic [1:0] sweep_clear_request;
  logic [1:0] sweep_read_request;

  always_comb begin
    probe_go      = 1'b0;
    write_go      = 1'b0;
    sweep_read_go = 2'b00;
    for (int bank = 0; bank < 2; bank++) begin
      sweep_clear_request[bank] = sweep_result[bank] && result_match[bank] != 4'b0000;
      sweep_read_request[bank]  = sweep_reading[bank] && inv_state == INV_SWEEP;

      op_urgent[bank]      = 1'b0;
      op_write[bank]       = 1'b0;
      op_data_write[bank]  = 1'b0;
      op_sweep[bank]       = 1'b0;
      op_tag_valid[bank]   = 1'b0;
      op_ways[bank]        = 4'b1111;
      op_set[bank]         = fill_vpn[8:1];
      op_vmid[bank]        = fill_vmid;
      op_pasid[bank]       = fill_pasid;
      op_tag[bank]         = fill_vpn[35:9];
      op_match_vmid[bank]  = 1'b1;
      op_match_pasid[bank] = 1'b1;
      op_match_tag[bank]   = 1'b1;

      if (reset_busy) begin
        op_valid[bank]  = 1'b1;
        op_urgent[bank] = 1'b1;
        op_write[bank]  = 1'b1;
        op_set[bank]    = reset_set;
      end else if (sweep_clear_request[bank]) begin
        op_valid[bank]  = 1'b1;
        op_urgent[bank] = 1'b1;
        op_write[bank]  = 1'b1;
        op_set[bank]    = result_set[bank];
        op_ways[bank]   = result_match[bank];
      end else if (write_request && fill_bank == 1'(bank)) begin
        op_valid[bank]      = 1'b1;
        op_write[bank]      = 1'b1;
        op_data_write[bank] = 1'b1;
        op_tag_valid[bank]  = 1'b1;
        op_ways[bank]       = write_way_chosen;
        write_go            = op_ready[bank];
      end else if (probe_request && fill_bank == 1'(bank)) begin
        op_valid[bank] = 1'b1;
        probe_go       = op_ready[bank];
      end else if (sweep_read_request[bank]) begin
        op_valid[bank]       = 1'b1;
        op_sweep[bank]       = 1'b1;
        op_set[bank]         = sweep_set[bank];
        op_vmid[bank]        = inv_vmid;
        op_pasid[bank]       = inv_pasid;
        op_tag[bank]         = inv_vpn[35:9];
        op_match_vmid[bank]  = inv_kind != INV_ALL;
        op_match_pasid[bank] = inv_kind == INV_PASID || inv_kind == INV_PAGE;
        op_match_tag[bank]   = inv_kind == INV_PAGE;
        sweep_read_go[bank]  = op_ready[bank];
      end else begin
        op_valid[bank] = 1'b0;
      end
    end
  end

  // RELEASE OF WAITING REQUESTS
  // In the cycle after the bank write, waiting writes to a page that allows writes but is
  // not dirty in both stages replay to reach the scoreboard. Answers start one cycle later.
  // Every request waiting in a stale entry replays to walk again.
  logic [ENTRIES-1:0]       entry_answering;
  logic [ENTRIES-1:0]       releasing;
  logic [ENTRIES-1:0]       writes_replay;
  logic [ENTRIES-1:0][31:0] answer_bits;
  logic [ENTRIES-1:0][31:0] replay_bits;

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      releasing[entry]     = entry_valid[entry] && entry_filled[entry] && !entry_stale[entry] && !entry_answering[entry];
      writes_replay[entry] = entry_fault[entry] == FAULT_NONE && entry_write[entry] && !entry_dirty[entry];
      answer_bits[entry]   = entry_valid[entry] && entry_answering[entry] && !entry_stale[entry]
                             ? entry_waiting[entry] : 32'd0;
      if (entry_valid[entry] && entry_stale[entry]) begin
        replay_bits[entry] = entry_waiting[entry];
      end else if (releasing[entry] && writes_replay[entry]) begin
        replay_bits[entry] = entry_waiting[entry] & request_write;
      end else begin
        replay_bits[entry] = 32'd0;
      end
    end
  end

  always_comb begin
    replay = 32'd0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      replay = replay | replay_bits[entry];
    end
  end

  // ANSWER PICK
  // One answer is picked per cycle for the next port in turn with room. The picked entry's
  // fields are muxed into one shared answer stage in the next cycle, and the stage loads the
  // port's answer register in the cycle after. A port has no room while it holds an answer or
  // one is in flight for it, so a request in flight is never picked twice.
  logic [3:0]           answer_room;
  logic [3:0]           answer_waiting;
  logic [1:0]           answer_pointer;
  logic                 answer_pick;
  logic [1:0]           pick_port;
  logic [2:0]           pick_entry;
  logic [2:0]           pick_slot;
  logic                 chosen;
  logic [1:0]           chosen_port;
  logic [ENTRIES-1:0]   chosen_select;    // one-hot entry
  logic [2:0]           chosen_slot;
  logic [4:0]           chosen_index;
  logic                 chosen_write;     // the request is a write
  logic                 chosen_denied;
  logic [PPN_W-1:0]     chosen_ppn;
  logic                 chosen_read;
  logic                 chosen_page_write;
  logic                 chosen_dirty;
  logic [FAULT_W-1:0]   chosen_fault;
  logic [VPN_W-1:0]     chosen_vpn;
  logic                 staged;
  logic [1:0]           staged_port;
  logic [ENTRIES-1:0]   staged_select;
  logic [4:0]           staged_index;
  logic [SLOT_ID_W-1:0] staged_slot;
  logic [PPN_W-1:0]     staged_ppn;
  logic                 staged_read;
  logic                 staged_write;
  logic                 staged_dirty;
  logic [FAULT_W-1:0]   staged_fault;
  logic [VPN_W-1:0]     staged_vpn;
  logic                 staged_request_write;
  logic                 staged_stale;
  logic [3:0]           answer_load;

  // Each port's entry and slot are found alongside the port choice.
  logic [3:0][2:0] port_entry;
  logic [3:0][2:0] port_slot;

  always_comb begin
    for (int port = 0; port < 4; port++) begin
      answer_room[port]    = !answer_valid[port] && !(chosen && chosen_port == 2'(port))
                          && !(staged && staged_port == 2'(port));
      answer_waiting[port] = 1'b0;
      port_entry[port]     = 3'd0;
      for (int entry = ENTRIES - 1; entry >= 0; entry--) begin
        if (answer_bits[entry][port * SLOTS +: SLOTS] != 8'd0) begin
          answer_waiting[port] = answer_room[port];
          port_entry[port]     = 3'(entry);
        end
      end
      port_slot[port] = 3'd0;
      for (int slot = SLOTS - 1; slot >= 0; slot--) begin
        if (answer_bits[port_entry[port]][port * SLOTS + slot]) begin
          port_slot[port] = 3'(slot);
        end
      end
    end
    answer_pick = 1'b0;
    pick_port   = 2'd0;
    for (int step = 0; step < 4; step++) begin
      logic [1:0] port;
      port = answer_pointer + 2'(step);
      if (!answer_pick && answer_waiting[port]) begin
        answer_pick = 1'b1;
        pick_port   = port;
      end
    end
    pick_entry = port_entry[pick_port];
    pick_slot  = port_slot[pick_port];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chosen         <= 1'b0;
      staged         <= 1'b0;
      answer_pointer <= 2'd0;
    end else begin
      chosen <= answer_pick;
      staged <= chosen;
      if (answer_pick) begin
        answer_pointer <= pick_port + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    chosen_port   <= pick_port;
    chosen_select <= ENTRIES'(1) << pick_entry;
    chosen_slot   <= pick_slot;
  end

  // SHARED ANSWER STAGE
  assign chosen_index = {chosen_port, chosen_slot};
  assign chosen_write = request_write[chosen_index];

  always_comb begin
    chosen_ppn        = '0;
    chosen_read       = 1'b0;
    chosen_page_write = 1'b0;
    chosen_dirty      = 1'b0;
    chosen_fault      = '0;
    chosen_vpn        = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      chosen_ppn        = chosen_ppn | (entry_ppn[entry] & {PPN_W{chosen_select[entry]}});
      chosen_read       = chosen_read | (entry_read[entry] && chosen_select[entry]);
      chosen_page_write = chosen_page_write | (entry_write[entry] && chosen_select[entry]);
      chosen_dirty      = chosen_dirty | (entry_dirty[entry] && chosen_select[entry]);
      chosen_fault      = chosen_fault | (entry_fault[entry] & {FAULT_W{chosen_select[entry]}});
      chosen_vpn        = chosen_vpn | (entry_vpn[entry] & {VPN_W{chosen_select[entry]}});
    end
  end

  assign chosen_denied = chosen_write ? !chosen_page_write : !chosen_read;

  logic stage_clk;

  iotlb_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (chosen),
    .test_enable (test_enable),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    staged_port          <= chosen_port;
    staged_select        <= chosen_select;
    staged_index         <= chosen_index;
    staged_slot          <= {request_generation[chosen_index], chosen_slot};
    staged_ppn           <= chosen_ppn;
    staged_read          <= chosen_read;
    staged_write         <= chosen_page_write;
    staged_dirty         <= chosen_dirty;
    staged_vpn           <= chosen_vpn;
    staged_request_write <= chosen_write;
    if (chosen_fault != FAULT_NONE) begin
      staged_fault <= chosen_fault;
    end else if (chosen_denied) begin
      staged_fault <= FAULT_PERMISSION;
    end else begin
      staged_fault <= FAULT_NONE;
    end
  end

  // A staged answer whose entry turned stale meanwhile is dropped, and its request replays.
  assign staged_stale = (staged_select & entry_stale) != '0;
  assign answer_load  = staged && !staged_stale ? 4'b0001 << staged_port : 4'b0000;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      answer_old <= 4'b0000;
    end else if (inv_state == INV_STALE) begin
      answer_old <= (answer_valid & ~answer_taken) | answer_load;
    end else begin
      answer_old <= answer_old & ~answer_taken;
    end
  end

  for (genvar port = 0; port < 4; port++) begin : g_answer
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        answer_valid[port] <= 1'b0;
      end else if (answer_load[port]) begin
        answer_valid[port] <= 1'b1;
      end else if (answer_taken[port]) begin
        answer_valid[port] <= 1'b0;
      end
    end

    logic answer_clk;

    iotlb_clock_gate u_answer_gate (
      .clk         (clk),
      .enable      (answer_load[port]),
      .test_enable (test_enable),
      .gated_clk   (answer_clk)
    );

    always_ff @(posedge answer_clk) begin
      answer_slot[port]          <= staged_slot;
      answer_ppn[port]           <= staged_ppn;
      answer_read[port]          <= staged_read;
      answer_write[port]         <= staged_write;
      answer_dirty[port]         <= staged_dirty;
      answer_fault[port]         <= staged_fault;
      answer_vpn[port]           <= staged_vpn;
      answer_request_write[port] <= staged_request_write;
    end
  end

  // ENTRY UPDATE
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    logic        allocated;
    logic [31:0] joined;
    logic [31:0] opening;
    logic [31:0] removed;
    logic [31:0] waiting_next;
    logic        filled_now;
    logic        low_candidate;
    logic        high_candidate;

    assign low_candidate  = !entry_valid[entry] && low_free == 3'(entry) && miss_valid[0];
    assign high_candidate = !entry_valid[entry] && high_free == 3'(entry) && miss_valid[1];

    // A free entry takes the waiting request of the miss that would open it, as its page
    // registers do, whether or not the entry opens. The page match settles too late for
    // the open decision to select 32 waiting bits.
    always_comb begin
      allocated = 1'b0;
      joined    = 32'd0;
      opening   = 32'd0;
      for (int bank = 0; bank < 2; bank++) begin
        if (allocate[bank] && (bank == 0 ? low_free : high_free) == 3'(entry)) begin
          allocated = 1'b1;
        end
        if (miss_valid[bank] && page_match[bank][entry]) begin
          joined[{miss_port[bank], miss_slot[bank][SLOT_W-1:0]}] = 1'b1;
        end
      end
      if (low_candidate) begin
        opening[{miss_port[0], miss_slot[0][SLOT_W-1:0]}] = 1'b1;
      end else if (high_candidate) begin
        opening[{miss_port[1], miss_slot[1][SLOT_W-1:0]}] = 1'b1;
      end
      removed = replay_bits[entry];
      if (answer_load != 4'b0000 && staged_select[entry]) begin
        removed[staged_index] = 1'b1;
      end
      waiting_next = entry_valid[entry] ? (entry_waiting[entry] | joined) & ~removed : opening;
    end

    // Filled on its bank write, or when its fill is discarded or carries a fault.
    assign filled_now = (fill_take && fill_known && walk_fill_id == 3'(entry)
                         && (entry_stale[entry] || fill_fault != FAULT_NONE))
                     || (fill_entry == 3'(entry) && fill_state == ENGINE_WAIT && fill_stale
                         && result_valid[fill_bank] && !result_sweep[fill_bank])
                     || (fill_entry == 3'(entry) && fill_state == ENGINE_WRITE && (fill_stale || write_go));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        entry_valid[entry]   <= 1'b0;
        entry_waiting[entry] <= 32'd0;
      end else begin
        entry_waiting[entry] <= waiting_next;
        if (allocated) begin
          entry_valid[entry] <= 1'b1;
        end else if (entry_filled[entry] && entry_waiting[entry] == 32'd0) begin
          entry_valid[entry] <= 1'b0;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (allocated) begin
        entry_stale[entry]  <= 1'b0;
        entry_walked[entry] <= 1'b0;
        entry_sent[entry]   <= 1'b0;
        entry_filled[entry]    <= 1'b0;
        entry_answering[entry] <= 1'b0;
      end else begin
        if (inv_state == INV_STALE && entry_valid[entry] && entry_sent[entry] && inv_match[entry]) begin
          entry_stale[entry] <= 1'b1;
        end
        if (walk_load && check_entry == 3'(entry)) begin
          entry_walked[entry] <= 1'b1;
        end
        if (walk_req_valid && walk_req_ready && walk_req_id == 3'(entry)) begin
          entry_sent[entry] <= 1'b1;
        end
        if (filled_now) begin
          entry_filled[entry] <= 1'b1;
        end
        if (releasing[entry]) begin
          entry_answering[entry] <= 1'b1;
        end
      end
    end

    // The page is written when the entry opens and the result when its fill arrives, each
    // behind a clock gate of its own. A free entry that a bank would open loads that bank's
    // page on every miss, whether or not it opens, because the page match comes too late in
    // the cycle for the gate's enable. Nothing reads the page of a free entry.
    logic page_clk;
    logic result_clk;
    logic loading;
    logic from_bank1;

    assign loading    = low_candidate || high_candidate;
    assign from_bank1 = !low_candidate;

    iotlb_clock_gate u_page_gate (
      .clk         (clk),
      .enable      (loading),
      .test_enable (test_enable),
      .gated_clk   (page_clk)
    );

    iotlb_clock_gate u_result_gate (
      .clk         (clk),
      .enable      (fill_take && fill_known && walk_fill_id == 3'(entry)),
      .test_enable (test_enable),
      .gated_clk   (result_clk)
    );

    always_ff @(posedge page_clk) begin
      entry_vpn[entry]   <= from_bank1 ? miss_vpn[1] : miss_vpn[0];
      entry_pasid[entry] <= from_bank1 ? miss_pasid[1] : miss_pasid[0];
      entry_vmid[entry]  <= from_bank1 ? miss_vmid[1] : miss_vmid[0];
    end

    always_ff @(posedge result_clk) begin
      entry_ppn[entry]   <= walk_fill_data[FILL_PPN_LSB +: PPN_W];
      entry_read[entry]  <= walk_fill_data[FILL_READ];
      entry_write[entry] <= walk_fill_data[FILL_WRITE];
      entry_dirty[entry] <= walk_fill_data[FILL_S1_DIRTY] && walk_fill_data[FILL_S2_DIRTY];
      entry_fault[entry] <= fill_fault;
    end
  end

endmodule
