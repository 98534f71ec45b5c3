// Pending dirty updates: compare-and-swap on both leaf descriptors before a first write is answered.
module iotlb_scoreboard
  import iotlb_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          test_enable,

  // WRITE HITS NEEDING THE DIRTY UPDATE (CYCLE 4)
  input  logic [1:0]                    update_valid,
  output logic [1:0]                    update_taken,
  input  logic [1:0][VPN_W-1:0]         update_vpn,
  input  logic [1:0][PASID_W-1:0]       update_pasid,
  input  logic [1:0][VMID_W-1:0]        update_vmid,
  input  logic [1:0][3:0]               update_way,
  input  logic [1:0]                    update_write,         // write lookups, hit or not
  input  logic [1:0][40:0]              update_s1_leaf,
  input  logic [1:0][40:0]              update_s2_leaf,
  input  logic [1:0]                    update_s1_dirty,
  input  logic [1:0]                    update_s2_dirty,
  input  logic [1:0][1:0]               update_port,
  input  logic [1:0][SLOT_ID_W-1:0]     update_slot,
  input  logic [31:0]                   request_generation,

  // COMPARE-AND-SWAP
  output logic                          cas_req_valid,
  input  logic                          cas_req_ready,
  output logic [CAS_ADDR_W-1:0]         cas_req_addr,
  output logic [63:0]                   cas_req_compare,
  output logic [63:0]                   cas_req_swap,
  output logic [CAS_ID_W-1:0]           cas_req_id,
  input  logic                          cas_rsp_valid,
  output logic                          cas_rsp_ready,
  input  logic [63:0]                   cas_rsp_data,
  input  logic [CAS_ID_W-1:0]           cas_rsp_id,
  input  logic [7:0]                    retry_limit,

  // WAY CLEARS
  output logic [1:0]                    clear_valid,
  input  logic [1:0]                    clear_ready,
  output logic [1:0][7:0]               clear_set,
  output logic [1:0][3:0]               clear_ways,

  // CHECKS FOR THE FILL UNIT
  input  logic [VPN_W-1:0]              walk_check_vpn,
  input  logic [PASID_W-1:0]            walk_check_pasid,
  input  logic [VMID_W-1:0]             walk_check_vmid,
  output logic                          walk_check_match,
  input  logic [VPN_W-1:0]              fill_check_vpn,
  input  logic [PASID_W-1:0]            fill_check_pasid,
  input  logic [VMID_W-1:0]             fill_check_vmid,
  output logic                          fill_check_match,
  output logic [3:0]                    fill_check_held,      // held ways of the fill's set
  input  logic                          fill_hold,

  // INVALIDATION
  input  logic                          cancel_window,
  input  logic [INV_KIND_W-1:0]         inv_kind,
  input  logic [VMID_W-1:0]             inv_vmid,
  input  logic [PASID_W-1:0]            inv_pasid,
  input  logic [VPN_W-1:0]              inv_vpn,
  output logic                          cancel_pending,

  // REPLAYS OF WAITING WRITES, BY PORT AND SLOT
  output logic [31:0]                   replay,

  // FAULT 4 ANSWERS
  output logic                          answer_valid,
  input  logic                          answer_taken,
  output logic [1:0]                    answer_port,
  output logic [SLOT_ID_W-1:0]          answer_slot,
  output logic [VPN_W-1:0]              answer_vpn,

  // STATUS AND EVENTS
  output logic [7:0]                    busy,
  output logic                          evt_cas,
  output logic                          evt_cas_retry
);

  localparam int ENTRIES = 8;

  // ENTRY STATES
  localparam logic [1:0] FREE   = 2'd0;
  localparam logic [1:0] ACTIVE = 2'd1;   // compare-and-swap sequence running
  localparam logic [1:0] CLEAR  = 2'd2;   // way invalidation waits for its bank slot
  localparam logic [1:0] FAULT  = 2'd3;   // waiting writes get fault 4

  localparam logic [63:0] DIRTY_BITS = (64'd1 << DESC_ACCESSED) | (64'd1 << DESC_DIRTY);

  // ENTRIES
  logic [ENTRIES-1:0][1:0]          state;
  logic [ENTRIES-1:0]               cancel;
  logic [ENTRIES-1:0][VPN_W-1:0]    entry_vpn;
  logic [ENTRIES-1:0][PASID_W-1:0]  entry_pasid;
  logic [ENTRIES-1:0][VMID_W-1:0]   entry_vmid;
  logic [ENTRIES-1:0][3:0]          entry_way;
  logic [ENTRIES-1:0][40:0]         entry_s1_leaf;
  logic [ENTRIES-1:0][40:0]         entry_s2_leaf;
  logic [ENTRIES-1:0]               stage1_needed;
  logic [ENTRIES-1:0]               on_stage1;     // stage 2 done or not needed
  logic [ENTRIES-1:0]               swapping;      // value read, real swap next
  logic [ENTRIES-1:0]               sent;
  logic [ENTRIES-1:0][63:0]         entry_compare;
  logic [ENTRIES-1:0][7:0]          retries;
  logic [ENTRIES-1:0][31:0]         waiting;

  logic [ENTRIES-1:0] pending;

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      pending[entry] = state[entry] == ACTIVE || state[entry] == CLEAR;
      busy[entry]    = state[entry] != FREE;
    end
  end

  // CANCELLATION
  logic [ENTRIES-1:0] inv_match;
  logic [ENTRIES-1:0] cancelled;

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

  assign cancelled      = cancel | ({ENTRIES{cancel_window}} & inv_match);
  assign cancel_pending = |(cancel & busy);

  // JOIN OR ALLOCATE
  // A write hit matches an entry by bank, set and way. A pending entry's way is never
  // replaced, so this is the page match.
  logic [1:0][ENTRIES-1:0] way_match;
  logic [1:0]              join_entry;
  logic [1:0]              join_refused;
  logic [ENTRIES-1:0]      free;
  logic [2:0]              free_entry;
  logic                    any_free;
  logic [1:0]              allocate;
  logic                    allocating;
  logic                    new_bank;

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      for (int entry = 0; entry < ENTRIES; entry++) begin
        way_match[bank][entry] = pending[entry]
                              && entry_vpn[entry][8:0] == update_vpn[bank][8:0]
                              && entry_way[entry] == update_way[bank];
      end
      join_entry[bank]   = |(way_match[bank] & ~cancelled);
      join_refused[bank] = |(way_match[bank] & cancelled);
    end
  end

  always_comb begin
    free       = '0;
    free_entry = 3'd0;
    any_free   = 1'b0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      free[entry] = state[entry] == FREE;
    end
    for (int entry = ENTRIES - 1; entry >= 0; entry--) begin
      if (free[entry]) begin
        free_entry = 3'(entry);
        any_free   = 1'b1;
      end
    end
  end

  // One new entry per cycle. A write hit in bank 1 that needs a new entry is replayed in
  // any cycle in which bank 0 has a write lookup, so that the free entry's page registers
  // select their bank from registers, ahead of the hit and match results. The select drives
  // every page register of the scoreboard.
  // No new entry is opened in the set that the fill unit is about to write.
  logic [1:0] held_off;

  assign held_off[0] = fill_hold && update_vpn[0][8:0] == fill_check_vpn[8:0];
  assign held_off[1] = fill_hold && update_vpn[1][8:0] == fill_check_vpn[8:0];

  assign allocate[0] = update_valid[0] && !join_entry[0] && !join_refused[0] && !held_off[0] && any_free;
  assign allocate[1] = update_valid[1] && !join_entry[1] && !join_refused[1] && !held_off[1] && any_free && !update_write[0];
  assign allocating  = |allocate;
  assign new_bank    = !update_write[0];

  assign update_taken[0] = update_valid[0] && (join_entry[0] || allocate[0]);
  assign update_taken[1] = update_valid[1] && (join_entry[1] || allocate[1]);

  // COMPARE-AND-SWAP ISSUE
  // An entry is picked a cycle ahead and sent in the next cycle if it still may send. Its
  // addresses and compare value cannot change in between, since it has nothing out.
  logic [2:0]         cas_pointer;
  logic               cas_pick;
  logic [2:0]         cas_pick_entry;
  logic               cas_candidate_valid;
  logic [2:0]         cas_candidate;
  logic               cas_candidate_ok;
  logic               cas_load;
  logic [ENTRIES-1:0] can_send;
  logic               cas_clk;

  always_comb begin
    cas_pick       = 1'b0;
    cas_pick_entry = 3'd0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      can_send[entry] = state[entry] == ACTIVE && !sent[entry] && !cancelled[entry];
    end
    for (int step = 0; step < ENTRIES; step++) begin
      logic [2:0] entry;
      entry = cas_pointer + 3'(step);
      if (!cas_pick && can_send[entry] && !(cas_candidate_valid && cas_candidate == entry)) begin
        cas_pick       = 1'b1;
        cas_pick_entry = entry;
      end
    end
  end

  assign cas_candidate_ok = cas_candidate_valid && can_send[cas_candidate];
  assign cas_load         = cas_candidate_ok && (!cas_req_valid || cas_req_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cas_req_valid       <= 1'b0;
      cas_pointer         <= 3'd0;
      cas_candidate_valid <= 1'b0;
    end else begin
      if (cas_load) begin
        cas_req_valid <= 1'b1;
      end else if (cas_req_ready) begin
        cas_req_valid <= 1'b0;
      end
      if (!cas_candidate_ok || cas_load) begin
        cas_candidate_valid <= cas_pick;
        if (cas_pick) begin
          cas_pointer <= cas_pick_entry + 3'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!cas_candidate_ok || cas_load) begin
      cas_candidate <= cas_pick_entry;
    end
  end

  iotlb_clock_gate u_cas_gate (
    .clk         (clk),
    .enable      (cas_load),
    .test_enable (test_enable),
    .gated_clk   (cas_clk)
  );

  always_ff @(posedge cas_clk) begin
    cas_req_id      <= cas_candidate;
    cas_req_addr    <= {on_stage1[cas_candidate] ? entry_s1_leaf[cas_candidate] : entry_s2_leaf[cas_candidate], 3'b000};
    cas_req_compare <= swapping[cas_candidate] ? entry_compare[cas_candidate] : 64'd0;
    cas_req_swap    <= swapping[cas_candidate] ? entry_compare[cas_candidate] | DIRTY_BITS : 64'd0;
  end

  // COMPARE-AND-SWAP RESPONSE
  // The response is registered at the east edge before it is compared, since the
  // fabric's input delay leaves too little of the cycle for the 64-bit compare.
  logic        returned_valid;
  logic [2:0]  returned_id;
  logic [63:0] returned_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      returned_valid <= 1'b0;
    end else begin
      returned_valid <= cas_rsp_valid && cas_rsp_ready;
    end
  end

  logic returned_clk;

  iotlb_clock_gate u_returned_gate (
    .clk         (clk),
    .enable      (cas_rsp_valid && cas_rsp_ready),
    .test_enable (test_enable),
    .gated_clk   (returned_clk)
  );

  always_ff @(posedge returned_clk) begin
    returned_id   <= cas_rsp_id;
    returned_data <= cas_rsp_data;
  end

  logic       response;
  logic [2:0] response_entry;
  logic       descriptor_writable;
  logic       already_dirty;
  logic       swap_matched;
  logic       limit_reached;
  logic       stage_done;

  assign response_entry      = returned_id;
  assign response            = returned_valid && state[response_entry] == ACTIVE && sent[response_entry];
  assign descriptor_writable = returned_data[DESC_VALID] && returned_data[DESC_WRITE];
  assign already_dirty       = (returned_data & DIRTY_BITS) == DIRTY_BITS;
  assign swap_matched        = returned_data == entry_compare[response_entry];
  assign limit_reached       = retries[response_entry] >= retry_limit;

  // A stage is done when its swap matched, or when a returned value is already accessed
  // and dirty, whether from the read or from a failed swap. Only a failed swap that
  // leaves the stage to do counts as a retry.
  assign stage_done = already_dirty || (swapping[response_entry] && swap_matched);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cas_rsp_ready <= 1'b0;
      evt_cas       <= 1'b0;
      evt_cas_retry <= 1'b0;
    end else begin
      cas_rsp_ready <= 1'b1;
      evt_cas       <= cas_req_valid && cas_req_ready;
      evt_cas_retry <= response && descriptor_writable && swapping[response_entry] && !stage_done;
    end
  end

  // WAY CLEAR PICK
  // The clear for each bank is picked a cycle ahead with its set and ways, so the bank
  // sees a registered request.
  logic [1:0]      clear_pick;
  logic [1:0][2:0] clear_entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_pick <= 2'b00;
    end else begin
      for (int bank = 0; bank < 2; bank++) begin
        clear_pick[bank] <= 1'b0;
        for (int entry = ENTRIES - 1; entry >= 0; entry--) begin
          if (state[entry] == CLEAR
              && !cancelled[entry]
              && entry_vpn[entry][0] == 1'(bank)
              && !(clear_valid[bank] && clear_ready[bank] && clear_entry[bank] == 3'(entry))) begin
            clear_pick[bank]  <= 1'b1;
            clear_entry[bank] <= 3'(entry);
            clear_set[bank]   <= entry_vpn[entry][8:1];
            clear_ways[bank]  <= entry_way[entry];
          end
        end
      end
    end
  end

  // An entry is picked only while it is not cancelled, and its cancel flag follows one cycle
  // later, so the pick stands for the cycle after it.
  assign clear_valid = clear_pick;

  // FAULT ANSWER PICK
  // One failed entry at a time is answered, chosen a cycle before its first answer. Each
  // waiting write is picked a cycle ahead as well. Answers are at least two cycles apart,
  // so a pick always sees the removal of the answer before it.
  logic        fault_active;
  logic [2:0]  fault_entry;
  logic        answer_pick;
  logic [4:0]  answer_index;
  logic        answer_load;
  logic [2:0]  next_fault;
  logic        any_fault;
  logic [31:0] answer_waiting;
  logic [31:0] answer_first;
  logic [4:0]  first_index;

  always_comb begin
    next_fault = 3'd0;
    any_fault  = 1'b0;
    for (int entry = ENTRIES - 1; entry >= 0; entry--) begin
      if (state[entry] == FAULT) begin
        next_fault = 3'(entry);
        any_fault  = 1'b1;
      end
    end
    answer_waiting = waiting[fault_entry];
    answer_first   = answer_waiting & (~answer_waiting + 32'd1);
    first_index    = 5'd0;
    for (int index = 0; index < 32; index++) begin
      if (answer_first[index]) begin
        first_index = first_index | 5'(index);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fault_active <= 1'b0;
      answer_pick  <= 1'b0;
    end else begin
      answer_pick <= fault_active && answer_waiting != 32'd0;
      if (!fault_active) begin
        fault_active <= any_fault;
      end else if (state[fault_entry] != FAULT) begin
        fault_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    answer_index <= first_index;
    if (!fault_active) begin
      fault_entry <= next_fault;
    end
  end

  // A new answer is loaded only once the last one has been taken, so the crossbar's
  // decision never reaches the pick.
  assign answer_load = answer_pick && !answer_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      answer_valid <= 1'b0;
    end else if (answer_load) begin
      answer_valid <= 1'b1;
    end else if (answer_taken) begin
      answer_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (answer_load) begin
      answer_port <= answer_index[4:3];
      answer_slot <= {request_generation[answer_index], answer_index[2:0]};
      answer_vpn  <= entry_vpn[fault_entry];
    end
  end

  // ENTRY UPDATE
  logic [ENTRIES-1:0][31:0] replay_parts;

  always_comb begin
    replay = 32'd0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      replay = replay | replay_parts[entry];
    end
  end

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    logic [1:0]  join_bank;
    logic [31:0] joined;
    logic [31:0] removed;
    logic [31:0] waiting_next;
    logic        responded;
    logic        cleared;
    logic        retired;

    always_comb begin
      joined = 32'd0;
      for (int bank = 0; bank < 2; bank++) begin
        join_bank[bank] = update_valid[bank] && way_match[bank][entry] && !cancelled[entry];
        if (join_bank[bank] || (allocate[bank] && free_entry == 3'(entry))) begin
          joined[{update_port[bank], update_slot[bank][SLOT_W-1:0]}] = 1'b1;
        end
      end
      removed = 32'd0;
      if (answer_load && fault_entry == 3'(entry)) begin
        removed[answer_index] = 1'b1;
      end
      waiting_next = (waiting[entry] | joined) & ~removed;
    end

    // A cancelled entry retires once no compare-and-swap of its own is out, and writes
    // nothing into the bank. Its writes replay, as do those of an entry whose way clear
    // has just taken its bank slot.
    assign responded = response && response_entry == 3'(entry);
    assign retired   = (state[entry] == ACTIVE && cancelled[entry] && (responded || !sent[entry]))
                    || (state[entry] == CLEAR && (cleared || cancelled[entry]));
    assign replay_parts[entry] = retired ? waiting[entry] | joined : 32'd0;
    assign cleared   = clear_valid[entry_vpn[entry][0]] && clear_entry[entry_vpn[entry][0]] == 3'(entry)
                    && clear_ready[entry_vpn[entry][0]];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        state[entry]  <= FREE;
        cancel[entry] <= 1'b0;
        sent[entry]   <= 1'b0;
      end else begin
        case (state[entry])
          FREE: begin
            cancel[entry] <= 1'b0;
            sent[entry]   <= 1'b0;
            if (allocating && free_entry == 3'(entry)) begin
              state[entry] <= ACTIVE;
            end
          end
          ACTIVE: begin
            cancel[entry] <= cancelled[entry];
            if (cas_load && cas_candidate == 3'(entry)) begin
              sent[entry] <= 1'b1;
            end
            if (responded) begin
              sent[entry] <= 1'b0;
            end
            if (retired) begin
              state[entry] <= FREE;
            end else if (responded) begin
              if (!descriptor_writable) begin
                state[entry] <= CLEAR;
              end else if (stage_done && (on_stage1[entry] || !stage1_needed[entry])) begin
                state[entry] <= CLEAR;
              end else if (swapping[entry] && !stage_done && limit_reached) begin
                state[entry] <= FAULT;
              end
            end
          end
          CLEAR: begin
            cancel[entry] <= cancelled[entry];
            if (retired) begin
              state[entry] <= FREE;
            end
          end
          default: begin
            cancel[entry] <= cancelled[entry];
            if (waiting[entry] == 32'd0) begin
              state[entry] <= FREE;
            end
          end
        endcase
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        waiting[entry] <= 32'd0;
      end else begin
        waiting[entry] <= retired ? 32'd0 : waiting_next;
      end
    end

    // SEQUENCE STATE
    // The free entry next in line loads the page fields of every write hit, whether or not
    // it opens, because the join and fill checks come too late in the cycle for a clock
    // gate's enable. Nothing reads the page of a free entry. The compare value is loaded on
    // every response, since it matters only while swapping.
    logic loading;
    logic page_clk;
    logic compare_clk;

    assign loading = state[entry] == FREE && free_entry == 3'(entry) && |update_valid;

    iotlb_clock_gate u_page_gate (
      .clk         (clk),
      .enable      (loading),
      .test_enable (test_enable),
      .gated_clk   (page_clk)
    );

    iotlb_clock_gate u_compare_gate (
      .clk         (clk),
      .enable      (responded),
      .test_enable (test_enable),
      .gated_clk   (compare_clk)
    );

    always_ff @(posedge page_clk) begin
      entry_vpn[entry]     <= update_vpn[new_bank];
      entry_pasid[entry]   <= update_pasid[new_bank];
      entry_vmid[entry]    <= update_vmid[new_bank];
      entry_way[entry]     <= update_way[new_bank];
      entry_s1_leaf[entry] <= update_s1_leaf[new_bank];
      entry_s2_leaf[entry] <= update_s2_leaf[new_bank];
      stage1_needed[entry] <= !update_s1_dirty[new_bank];
    end

    always_ff @(posedge compare_clk) begin
      entry_compare[entry] <= returned_data;
    end

    always_ff @(posedge clk) begin
      if (loading) begin
        on_stage1[entry] <= update_s2_dirty[new_bank];
        swapping[entry]  <= 1'b0;
        retries[entry]   <= 8'd0;
      end else if (responded && descriptor_writable) begin
        if (stage_done) begin
          swapping[entry]  <= 1'b0;
          on_stage1[entry] <= 1'b1;
        end else begin
          swapping[entry] <= 1'b1;
        end
        if (swapping[entry] && !stage_done) begin
          retries[entry] <= retries[entry] + 8'd1;
        end
      end
    end
  end

  // CHECKS
  always_comb begin
    walk_check_match = 1'b0;
    fill_check_match = 1'b0;
    fill_check_held  = 4'b0000;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (pending[entry]
          && entry_vpn[entry] == walk_check_vpn
          && entry_pasid[entry] == walk_check_pasid
          && entry_vmid[entry] == walk_check_vmid) begin
        walk_check_match = 1'b1;
      end
      if (pending[entry]
          && entry_vpn[entry] == fill_check_vpn
          && entry_pasid[entry] == fill_check_pasid
          && entry_vmid[entry] == fill_check_vmid) begin
        fill_check_match = 1'b1;
      end
      if (pending[entry] && entry_vpn[entry][8:0] == fill_check_vpn[8:0]) begin
        fill_check_held = fill_check_held | entry_way[entry];
      end
    end
  end

endmodule
