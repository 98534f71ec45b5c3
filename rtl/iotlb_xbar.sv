// Crossbar from the four partitions to the two banks, with replays and the return route.
module iotlb_xbar
  import iotlb_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          test_enable,

  // PARTITION REQUESTS
  input  logic [3:0]                    core_req_valid,
  output logic [3:0]                    core_req_ready,
  input  logic [3:0][VPN_W-1:0]         core_req_vpn,
  input  logic [3:0][PASID_W-1:0]       core_req_pasid,
  input  logic [3:0][VMID_W-1:0]        core_req_vmid,
  input  logic [3:0]                    core_req_write,
  input  logic [3:0][SLOT_ID_W-1:0]     core_req_slot,

  // PARTITION ANSWERS
  output logic [3:0]                    core_rsp_valid,
  output logic [3:0][SLOT_ID_W-1:0]     core_rsp_slot,
  output logic [3:0][PPN_W-1:0]         core_rsp_ppn,
  output logic [3:0]                    core_rsp_read,
  output logic [3:0]                    core_rsp_write,
  output logic [3:0]                    core_rsp_dirty,
  output logic [3:0][FAULT_W-1:0]       core_rsp_fault,
  output logic [3:0]                    core_rsp_noinstall,
  input  logic                          no_install,

  // REQUEST ATTRIBUTES BY PORT AND SLOT
  output logic [31:0]                   request_write,
  output logic [31:0]                   request_generation,

  // LOOKUP ISSUE PER BANK
  output logic [1:0]                    lookup_valid,
  input  logic [1:0]                    lookup_ready,
  output logic [1:0][VPN_W-1:0]         lookup_vpn,
  output logic [1:0][PASID_W-1:0]       lookup_pasid,
  output logic [1:0][VMID_W-1:0]        lookup_vmid,
  output logic [1:0]                    lookup_write,
  output logic [1:0][1:0]               lookup_port,
  output logic [1:0][SLOT_ID_W-1:0]     lookup_slot,

  // REPLAYS
  input  logic [1:0]                    bank_replay_valid,
  input  logic [1:0][1:0]               bank_replay_port,
  input  logic [1:0][SLOT_ID_W-1:0]     bank_replay_slot,
  input  logic [31:0]                   fill_replay,         // by port and slot
  input  logic [31:0]                   update_replay,

  // LOOKUP ANSWERS FROM THE BANKS
  input  logic [1:0]                    bank_answer_valid,
  input  logic [1:0][1:0]               bank_answer_port,
  input  logic [1:0][SLOT_ID_W-1:0]     bank_answer_slot,
  input  logic [1:0][PPN_W-1:0]         bank_answer_ppn,
  input  logic [1:0]                    bank_answer_read,
  input  logic [1:0]                    bank_answer_write,
  input  logic [1:0]                    bank_answer_dirty,
  input  logic [1:0][FAULT_W-1:0]       bank_answer_fault,
  input  logic [1:0][VPN_W-1:0]         bank_answer_vpn,
  input  logic [1:0]                    bank_answer_request_write,

  // ANSWERS FROM THE FILL UNIT
  input  logic [3:0]                    fill_answer_valid,
  output logic [3:0]                    fill_answer_taken,
  input  logic [3:0][SLOT_ID_W-1:0]     fill_answer_slot,
  input  logic [3:0][PPN_W-1:0]         fill_answer_ppn,
  input  logic [3:0]                    fill_answer_read,
  input  logic [3:0]                    fill_answer_write,
  input  logic [3:0]                    fill_answer_dirty,
  input  logic [3:0][FAULT_W-1:0]       fill_answer_fault,
  input  logic [3:0][VPN_W-1:0]         fill_answer_vpn,
  input  logic [3:0]                    fill_answer_request_write,

  // FAULT ANSWERS FROM THE SCOREBOARD
  input  logic                          update_answer_valid,
  output logic                          update_answer_taken,
  input  logic [1:0]                    update_answer_port,
  input  logic [SLOT_ID_W-1:0]          update_answer_slot,
  input  logic [VPN_W-1:0]              update_answer_vpn,

  // FAULT RECORD
  output logic [3:0]                    fault_sent,          // by port
  output logic [FAULT_W-1:0]            fault_code,
  output logic [1:0]                    fault_port,
  output logic                          fault_write,
  output logic [VPN_W-1:0]              fault_vpn
);

  // REQUEST CONTEXTS
  // Every request taken from a partition keeps its fields here by port and slot until it
  // is answered, so a replay never needs room anywhere else.
  logic [3:0][SLOTS-1:0][VPN_W-1:0]   context_vpn;
  logic [3:0][SLOTS-1:0][PASID_W-1:0] context_pasid;
  logic [3:0][SLOTS-1:0][VMID_W-1:0]  context_vmid;

  logic [3:0] incoming;

  always_comb begin
    for (int port = 0; port < 4; port++) begin
      incoming[port] = core_req_valid[port] && core_req_ready[port];
    end
  end

  // A context is written once per request, so each one has its own clock gate.
  for (genvar port = 0; port < 4; port++) begin : g_context
    for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
      logic context_clk;

      iotlb_clock_gate u_gate (
        .clk         (clk),
        .enable      (incoming[port] && core_req_slot[port][SLOT_W-1:0] == SLOT_W'(slot)),
        .test_enable (test_enable),
        .gated_clk   (context_clk)
      );

      always_ff @(posedge context_clk) begin
        context_vpn[port][slot]                 <= core_req_vpn[port];
        context_pasid[port][slot]               <= core_req_pasid[port];
        context_vmid[port][slot]                <= core_req_vmid[port];
        request_write[port * SLOTS + slot]      <= core_req_write[port];
        request_generation[port * SLOTS + slot] <= core_req_slot[port][SLOT_W];
      end
    end
  end

  // SKID BUFFERS
  // A new request is offered from here in the cycle after it is taken, to keep the
  // partition's outputs and their long wires off the bank pick. Two entries sustain one
  // request per cycle behind a registered ready.
  logic [3:0][1:0]             skid_count;
  logic [3:0][1:0][SLOT_W-1:0] skid_slot;
  logic [3:0][1:0]             skid_bank;         // vpn[0] of each entry
  logic [3:0]                  skid_read;
  logic [3:0]                  skid_write;
  logic [3:0]                  skid_ready;
  logic [3:0]                  issued_new;

  assign core_req_ready = skid_ready;

  for (genvar port = 0; port < 4; port++) begin : g_skid
    logic [1:0] count_next;

    assign count_next = skid_count[port] - 2'(issued_new[port]) + 2'(incoming[port]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        skid_count[port] <= 2'd0;
        skid_read[port]  <= 1'b0;
        skid_write[port] <= 1'b0;
        skid_ready[port] <= 1'b0;
      end else begin
        skid_count[port] <= count_next;
        skid_read[port]  <= skid_read[port] ^ issued_new[port];
        skid_write[port] <= skid_write[port] ^ incoming[port];
        skid_ready[port] <= count_next != 2'd2;
      end
    end

    always_ff @(posedge clk) begin
      if (incoming[port]) begin
        skid_slot[port][skid_write[port]] <= core_req_slot[port][SLOT_W-1:0];
        skid_bank[port][skid_write[port]] <= core_req_vpn[port][0];
      end
    end
  end

  // PORT CANDIDATES
  // A port offers a pending replay first, else its oldest new request.
  logic [31:0]                replay_pending;
  logic [3:0][SLOT_W-1:0]     replay_pointer;
  logic [3:0]                 blocked;           // an answer waits for this port's return cycle
  logic [3:0]                 candidate_valid;
  logic [3:0]                 candidate_replay;
  logic [3:0][SLOT_W-1:0]     candidate_index;
  logic [3:0][VPN_W-1:0]      candidate_vpn;
  logic [3:0][PASID_W-1:0]    candidate_pasid;
  logic [3:0][VMID_W-1:0]     candidate_vmid;
  logic [3:0]                 candidate_write;
  logic [3:0]                 candidate_bank;
  logic [3:0][SLOT_ID_W-1:0]  candidate_slot;

  // The replay each port offers next is chosen a cycle ahead from the pending bits, so a
  // replay reported in this cycle is offered three cycles later.
  logic [3:0]              replay_ready;
  logic [3:0][SLOT_W-1:0]  replay_choice;
  logic [3:0]              replay_bank;          // vpn[0] of the chosen replay

  always_comb begin
    for (int port = 0; port < 4; port++) begin
      candidate_replay[port] = replay_ready[port];
      candidate_index[port]  = replay_ready[port] ? replay_choice[port] : skid_slot[port][skid_read[port]];
      candidate_valid[port]  = !blocked[port] && (replay_ready[port] || skid_count[port] != 2'd0);
      candidate_bank[port]   = replay_ready[port] ? replay_bank[port] : skid_bank[port][skid_read[port]];
      candidate_vpn[port]    = context_vpn[port][candidate_index[port]];
      candidate_pasid[port]  = context_pasid[port][candidate_index[port]];
      candidate_vmid[port]   = context_vmid[port][candidate_index[port]];
      candidate_write[port]  = request_write[port * SLOTS + 32'(candidate_index[port])];
      candidate_slot[port]   = {request_generation[port * SLOTS + 32'(candidate_index[port])], candidate_index[port]};
    end
  end

  // BANK ARBITRATION
  logic [1:0][1:0] bank_pointer;
  logic [1:0]      bank_pick;
  logic [1:0][1:0] bank_pick_port;
  logic [3:0]      issued;

  always_comb begin
    bank_pick      = 2'b00;
    bank_pick_port = '0;
    for (int bank = 0; bank < 2; bank++) begin
      for (int step = 0; step < 4; step++) begin
        logic [1:0] port;
        port = bank_pointer[bank] + 2'(step);
        if (!bank_pick[bank] && candidate_valid[port] && candidate_bank[port] == 1'(bank)) begin
          bank_pick[bank]      = 1'b1;
          bank_pick_port[bank] = port;
        end
      end
    end
  end

  always_comb begin
    issued = 4'b0000;
    for (int bank = 0; bank < 2; bank++) begin
      if (bank_pick[bank] && lookup_ready[bank]) begin
        issued[bank_pick_port[bank]] = 1'b1;
      end
    end
    issued_new = issued & ~candidate_replay;
  end

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      lookup_valid[bank] = bank_pick[bank];
      lookup_vpn[bank]   = candidate_vpn[bank_pick_port[bank]];
      lookup_pasid[bank] = candidate_pasid[bank_pick_port[bank]];
      lookup_vmid[bank]  = candidate_vmid[bank_pick_port[bank]];
      lookup_write[bank] = candidate_write[bank_pick_port[bank]];
      lookup_port[bank]  = bank_pick_port[bank];
      lookup_slot[bank]  = candidate_slot[bank_pick_port[bank]];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_pointer <= '0;
    end else begin
      for (int bank = 0; bank < 2; bank++) begin
        if (bank_pick[bank] && lookup_ready[bank]) begin
          bank_pointer[bank] <= bank_pick_port[bank] + 2'd1;
        end
      end
    end
  end

  // PENDING REPLAYS
  // Replays from the banks, the fill unit and the scoreboard are registered before they
  // join the pending bits, so their decisions never reach the pick in one cycle.
  logic [1:0]                  bank_replay_arrived;
  logic [1:0][1:0]             bank_replay_port_arrived;
  logic [1:0][SLOT_W-1:0]      bank_replay_slot_arrived;
  logic [31:0]                 side_replay_arrived;
  logic [31:0]                 replay_arrived;
  logic [31:0]                 replay_clear;
  logic [31:0]                 pending_left;
  logic [3:0][SLOT_W-1:0]      pointer_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_replay_arrived <= 2'b00;
      side_replay_arrived <= 32'd0;
    end else begin
      bank_replay_arrived <= bank_replay_valid;
      side_replay_arrived <= fill_replay | update_replay;
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 2; bank++) begin
      bank_replay_port_arrived[bank] <= bank_replay_port[bank];
      bank_replay_slot_arrived[bank] <= bank_replay_slot[bank][SLOT_W-1:0];
    end
  end

  always_comb begin
    replay_arrived = side_replay_arrived;
    for (int bank = 0; bank < 2; bank++) begin
      if (bank_replay_arrived[bank]) begin
        replay_arrived[{bank_replay_port_arrived[bank], bank_replay_slot_arrived[bank]}] = 1'b1;
      end
    end
  end

  always_comb begin
    replay_clear = 32'd0;
    for (int port = 0; port < 4; port++) begin
      pointer_next[port] = replay_pointer[port];
      if (issued[port] && candidate_replay[port]) begin
        replay_clear[{2'(port), candidate_index[port]}] = 1'b1;
        pointer_next[port] = candidate_index[port] + 3'd1;
      end
    end
    pending_left = replay_pending & ~replay_clear;
  end

  // The next choice is formed both for the offered replay issuing and for it staying, so
  // the issue decision only selects between the two.
  logic [3:0]             replay_issued;
  logic [3:0][SLOT_W-1:0] choice_kept;
  logic [3:0][SLOT_W-1:0] choice_after;
  logic [3:0]             ready_kept;
  logic [3:0]             ready_after;

  always_comb begin
    for (int port = 0; port < 4; port++) begin
      logic [SLOTS-1:0] pending;
      logic [SLOTS-1:0] pending_after;

      pending                            = replay_pending[port * SLOTS +: SLOTS];
      pending_after                      = pending;
      pending_after[replay_choice[port]] = 1'b0;
      replay_issued[port]                = issued[port] && candidate_replay[port];
      choice_kept[port]                  = replay_choice[port];
      choice_after[port]                 = replay_choice[port];
      for (int step = SLOTS - 1; step >= 0; step--) begin
        logic [SLOT_W-1:0] kept_slot;
        logic [SLOT_W-1:0] after_slot;

        kept_slot  = replay_pointer[port] + SLOT_W'(step);
        after_slot = replay_choice[port] + SLOT_W'(step + 1);
        if (pending[kept_slot]) begin
          choice_kept[port] = kept_slot;
        end
        if (pending_after[after_slot]) begin
          choice_after[port] = after_slot;
        end
      end
      ready_kept[port]  = pending != '0;
      ready_after[port] = pending_after != '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      replay_pending <= 32'd0;
      replay_pointer <= '0;
      replay_ready   <= 4'b0000;
    end else begin
      replay_pending <= pending_left | replay_arrived;
      replay_pointer <= pointer_next;
      for (int port = 0; port < 4; port++) begin
        replay_ready[port] <= replay_issued[port] ? ready_after[port] : ready_kept[port];
      end
    end
  end

  // The chosen replay's bank bit is looked up here, a cycle ahead of the bank pick.
  always_ff @(posedge clk) begin
    for (int port = 0; port < 4; port++) begin
      logic [SLOT_W-1:0] choice_next;

      choice_next         = replay_issued[port] ? choice_after[port] : choice_kept[port];
      replay_choice[port] <= choice_next;
      replay_bank[port]   <= context_vpn[port][choice_next][0];
    end
  end

  // RETURN ROUTE
  // Lookup answers own their return cycle. A fill or scoreboard answer takes a port's
  // free cycle. The bank decides its answers from registers alone, so the route follows
  // within the cycle.
  logic [3:0] lookup_here;
  logic [3:0] lookup_bank;
  logic [3:0] fill_go;
  logic       update_go;

  always_comb begin
    lookup_here = 4'b0000;
    lookup_bank = 4'b0000;
    for (int bank = 0; bank < 2; bank++) begin
      if (bank_answer_valid[bank]) begin
        lookup_here[bank_answer_port[bank]] = 1'b1;
        lookup_bank[bank_answer_port[bank]] = 1'(bank);
      end
    end
  end

  assign fill_go   = fill_answer_valid & ~lookup_here;
  assign update_go = update_answer_valid && !lookup_here[update_answer_port] && !fill_go[update_answer_port];

  assign fill_answer_taken   = fill_go;
  assign update_answer_taken = update_go;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      blocked <= 4'b0000;
    end else begin
      for (int port = 0; port < 4; port++) begin
        blocked[port] <= (fill_answer_valid[port] && !fill_go[port])
                      || (update_answer_valid && !update_go && update_answer_port == 2'(port));
      end
    end
  end

  // RETURN REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_rsp_valid <= 4'b0000;
    end else begin
      for (int port = 0; port < 4; port++) begin
        core_rsp_valid[port] <= lookup_here[port] || fill_go[port] || (update_go && update_answer_port == 2'(port));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int port = 0; port < 4; port++) begin
      if (fill_go[port]) begin
        core_rsp_slot[port]  <= fill_answer_slot[port];
        core_rsp_ppn[port]   <= fill_answer_ppn[port];
        core_rsp_read[port]  <= fill_answer_read[port];
        core_rsp_write[port] <= fill_answer_write[port];
        core_rsp_dirty[port] <= fill_answer_dirty[port];
        core_rsp_fault[port] <= fill_answer_fault[port];
      end else if (update_go && update_answer_port == 2'(port)) begin
        core_rsp_slot[port]  <= update_answer_slot;
        core_rsp_ppn[port]   <= '0;
        core_rsp_read[port]  <= 1'b0;
        core_rsp_write[port] <= 1'b0;
        core_rsp_dirty[port] <= 1'b0;
        core_rsp_fault[port] <= FAULT_DIRTY;
      end else begin
        core_rsp_slot[port]  <= bank_answer_slot[lookup_bank[port]];
        core_rsp_ppn[port]   <= bank_answer_ppn[lookup_bank[port]];
        core_rsp_read[port]  <= bank_answer_read[lookup_bank[port]];
        core_rsp_write[port] <= bank_answer_write[lookup_bank[port]];
        core_rsp_dirty[port] <= bank_answer_dirty[lookup_bank[port]];
        core_rsp_fault[port] <= bank_answer_fault[lookup_bank[port]];
      end
      core_rsp_noinstall[port] <= no_install;
    end
  end

  // FAULT RECORD
  // Faulted answers are counted from the return registers, up to four in a cycle. The
  // record keeps the first of them in the order bank 0, bank 1, fills from port 0 up and
  // the scoreboard, so the loads below run in reverse. It is read only with a fault sent,
  // so it is loaded in every cycle.
  logic [1:0] bank_fault_go;
  logic [3:0] fill_fault_go;

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      bank_fault_go[bank] = bank_answer_valid[bank] && bank_answer_fault[bank] != FAULT_NONE;
    end
    for (int port = 0; port < 4; port++) begin
      fill_fault_go[port] = fill_go[port] && fill_answer_fault[port] != FAULT_NONE;
      fault_sent[port]    = core_rsp_valid[port] && core_rsp_fault[port] != FAULT_NONE;
    end
  end

  always_ff @(posedge clk) begin
    fault_code  <= FAULT_DIRTY;
    fault_port  <= update_answer_port;
    fault_write <= 1'b1;
    fault_vpn   <= update_answer_vpn;
    for (int port = 3; port >= 0; port--) begin
      if (fill_fault_go[port]) begin
        fault_code  <= fill_answer_fault[port];
        fault_port  <= 2'(port);
        fault_write <= fill_answer_request_write[port];
        fault_vpn   <= fill_answer_vpn[port];
      end
    end
    for (int bank = 1; bank >= 0; bank--) begin
      if (bank_fault_go[bank]) begin
        fault_code  <= bank_answer_fault[bank];
        fault_port  <= bank_answer_port[bank];
        fault_write <= bank_answer_request_write[bank];
        fault_vpn   <= bank_answer_vpn[bank];
      end
    end
  end

endmodule
