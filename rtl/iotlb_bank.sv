// One bank of the shared cache: four ways of 256 sets and its lookup pipeline.
module iotlb_bank
  import iotlb_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // LOOKUP ISSUE (CYCLE 0)
  input  logic                   lookup_valid,
  output logic                   lookup_ready,
  input  logic [VPN_W-1:0]       lookup_vpn,
  input  logic [PASID_W-1:0]     lookup_pasid,
  input  logic [VMID_W-1:0]      lookup_vmid,
  input  logic                   lookup_write,
  input  logic [1:0]             lookup_port,
  input  logic [SLOT_ID_W-1:0]   lookup_slot,

  // WAY CLEAR FROM THE SCOREBOARD
  input  logic                   clear_valid,
  output logic                   clear_ready,
  input  logic [7:0]             clear_set,
  input  logic [3:0]             clear_ways,

  // OPERATION FROM THE FILL UNIT
  input  logic                   op_valid,
  output logic                   op_ready,
  input  logic                   op_urgent,           // ahead of scoreboard clears
  input  logic                   op_write,            // tag write, else tag read and compare
  input  logic                   op_data_write,
  input  logic                   op_sweep,            // read result goes to the sweep
  input  logic [7:0]             op_set,
  input  logic [3:0]             op_ways,
  input  logic                   op_tag_valid,
  input  logic [VMID_W-1:0]      op_vmid,
  input  logic [PASID_W-1:0]     op_pasid,
  input  logic [26:0]            op_tag,
  input  logic                   op_match_vmid,
  input  logic                   op_match_pasid,
  input  logic                   op_match_tag,
  input  logic [127:0]           op_data,             // sampled in the cycle after the grant
  output logic                   result_valid,
  output logic                   result_sweep,
  output logic [7:0]             result_set,
  output logic [3:0]             result_match,
  output logic [3:0]             result_used,

  // LOOKUP OUTCOME (CYCLE 4)
  output logic                   miss_valid,
  input  logic                   miss_taken,
  output logic                   update_valid,
  input  logic                   update_taken,
  output logic                   replay_valid,
  output logic [VPN_W-1:0]       look_vpn,
  output logic [PASID_W-1:0]     look_pasid,
  output logic [VMID_W-1:0]      look_vmid,
  output logic [1:0]             look_port,
  output logic [SLOT_ID_W-1:0]   look_slot,
  output logic [3:0]             look_way,
  output logic                   look_write,      // write lookup in cycle 4, hit or not
  output logic [40:0]            look_s1_leaf,
  output logic [40:0]            look_s2_leaf,
  output logic                   look_s1_dirty,
  output logic                   look_s2_dirty,

  // LOOKUP ANSWER (CYCLE 4)
  output logic                   answer_valid,
  output logic [1:0]             answer_port,
  output logic [SLOT_ID_W-1:0]   answer_slot,
  output logic [PPN_W-1:0]       answer_ppn,
  output logic                   answer_read,
  output logic                   answer_write,
  output logic                   answer_dirty,
  output logic [FAULT_W-1:0]     answer_fault,
  output logic [VPN_W-1:0]       answer_vpn,
  output logic                   answer_request_write,

  // EVENTS
  output logic                   evt_lookup,
  output logic                   evt_hit
);

  // WORD LAYOUTS
  localparam int TAG_VALID     = 0;
  localparam int TAG_VMID_LSB  = 1;
  localparam int TAG_PASID_LSB = 17;
  localparam int TAG_ADDR_LSB  = 37;
  localparam int DATA_READ     = 32;
  localparam int DATA_WRITE    = 33;
  localparam int DATA_S1_DIRTY = 35;
  localparam int DATA_S2_DIRTY = 37;
  localparam int DATA_S1_LEAF  = 38;
  localparam int DATA_S2_LEAF  = 79;

  // SLOT ARBITRATION
  logic clear_go;
  logic op_go;
  logic lookup_go;
  logic write_go;
  logic [7:0] write_set;

  assign clear_ready  = !(op_valid && op_urgent);
  assign op_ready     = op_urgent || !clear_valid;
  assign lookup_ready = !clear_valid && !op_valid;

  assign clear_go  = clear_valid && clear_ready;
  assign op_go     = op_valid && op_ready;
  assign lookup_go = lookup_valid && lookup_ready;
  assign write_go  = clear_go || (op_go && op_write);
  assign write_set = clear_go ? clear_set : op_set;

  // TAG SRAM INPUT REGISTERS
  logic [3:0]  tag_enable;
  logic        tag_write;
  logic [7:0]  tag_address;
  logic [63:0] tag_write_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_enable <= 4'b0000;
      tag_write  <= 1'b0;
    end else if (clear_go) begin
      tag_enable <= clear_ways;
      tag_write  <= 1'b1;
    end else if (op_go) begin
      tag_enable <= op_write ? op_ways : 4'b1111;
      tag_write  <= op_write;
    end else begin
      tag_enable <= {4{lookup_go}};
      tag_write  <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (clear_go) begin
      tag_address <= clear_set;
    end else if (op_go) begin
      tag_address <= op_set;
    end else if (lookup_go) begin
      tag_address <= lookup_vpn[8:1];
    end
  end

  always_ff @(posedge clk) begin
    if (clear_go) begin
      tag_write_data <= '0;
    end else if (op_go && op_write) begin
      tag_write_data <= op_tag_valid ? {op_tag, op_pasid, op_vmid, 1'b1} : '0;
    end
  end

  // STAGE 1
  logic                 stage1_valid;
  logic                 stage1_lookup;
  logic                 stage1_sweep;
  logic                 stage1_data_write;
  logic                 stage1_replay;
  logic [3:0]           stage1_ways;
  logic [VPN_W-1:0]     stage1_vpn;
  logic [PASID_W-1:0]   stage1_pasid;
  logic [VMID_W-1:0]    stage1_vmid;
  logic [2:0]           stage1_match;
  logic                 stage1_write;
  logic [1:0]           stage1_port;
  logic [SLOT_ID_W-1:0] stage1_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
    end else begin
      stage1_valid <= lookup_go || (op_go && (!op_write || op_data_write));
    end
  end

  always_ff @(posedge clk) begin
    if (op_go) begin
      stage1_lookup     <= 1'b0;
      stage1_sweep      <= op_sweep;
      stage1_data_write <= op_write && op_data_write;
      stage1_ways       <= op_ways;
      stage1_vpn        <= {op_tag, op_set, 1'b0};
      stage1_pasid      <= op_pasid;
      stage1_vmid       <= op_vmid;
      stage1_match      <= {op_match_tag, op_match_pasid, op_match_vmid};
    end else begin
      stage1_lookup     <= 1'b1;
      stage1_sweep      <= 1'b0;
      stage1_data_write <= 1'b0;
      stage1_vpn        <= lookup_vpn;
      stage1_pasid      <= lookup_pasid;
      stage1_vmid       <= lookup_vmid;
      stage1_match      <= 3'b111;
    end
    stage1_replay <= 1'b0;
    stage1_write  <= lookup_write;
    stage1_port   <= lookup_port;
    stage1_slot   <= lookup_slot;
  end

  // DATA SRAM INPUT REGISTERS
  // The data SRAMs are read one cycle after the tag SRAMs, so the way select in cycle 3
  // works on the macro outputs and only the selected word is registered.
  logic [3:0]   data_enable;
  logic         data_write;
  logic [7:0]   data_address;
  logic [127:0] data_write_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_enable <= 4'b0000;
      data_write  <= 1'b0;
    end else if (stage1_valid && stage1_lookup) begin
      data_enable <= 4'b1111;
      data_write  <= 1'b0;
    end else if (stage1_valid && stage1_data_write) begin
      data_enable <= stage1_ways;
      data_write  <= 1'b1;
    end else begin
      data_enable <= 4'b0000;
      data_write  <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (stage1_valid) begin
      data_address <= stage1_vpn[8:1];
    end
  end

  always_ff @(posedge clk) begin
    if (stage1_valid && stage1_data_write) begin
      data_write_data <= op_data;
    end
  end

  // WAYS
  logic [3:0][63:0]  tag_read_data;
  logic [3:0][127:0] data_read_data;

  for (genvar way = 0; way < 4; way++) begin : g_way
    iotlb_sram_tag u_tag (
      .clk        (clk),
      .enable     (tag_enable[way]),
      .write      (tag_write),
      .address    (tag_address),
      .write_data (tag_write_data),
      .read_data  (tag_read_data[way])
    );

    iotlb_sram_data u_data (
      .clk        (clk),
      .enable     (data_enable[way]),
      .write      (data_write),
      .address    (data_address),
      .write_data (data_write_data),
      .read_data  (data_read_data[way])
    );
  end

  // STAGE 2
  logic                 stage2_valid;
  logic                 stage2_lookup;
  logic                 stage2_sweep;
  logic                 stage2_replay;
  logic [VPN_W-1:0]     stage2_vpn;
  logic [PASID_W-1:0]   stage2_pasid;
  logic [VMID_W-1:0]    stage2_vmid;
  logic [2:0]           stage2_match;
  logic                 stage2_write;
  logic [1:0]           stage2_port;
  logic [SLOT_ID_W-1:0] stage2_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage2_valid <= 1'b0;
    end else begin
      stage2_valid <= stage1_valid && !stage1_data_write;
    end
  end

  always_ff @(posedge clk) begin
    stage2_lookup <= stage1_lookup;
    stage2_sweep  <= stage1_sweep;
    stage2_replay <= stage1_replay || (write_go && stage1_vpn[8:1] == write_set);
    stage2_vpn    <= stage1_vpn;
    stage2_pasid  <= stage1_pasid;
    stage2_vmid   <= stage1_vmid;
    stage2_match  <= stage1_match;
    stage2_write  <= stage1_write;
    stage2_port   <= stage1_port;
    stage2_slot   <= stage1_slot;
  end

  // TAG COMPARE
  logic [3:0] way_used;
  logic [3:0] way_match;

  always_comb begin
    for (int way = 0; way < 4; way++) begin
      way_used[way]  = tag_read_data[way][TAG_VALID];
      way_match[way] = way_used[way]
                    && (!stage2_match[0] || tag_read_data[way][TAG_VMID_LSB +: VMID_W] == stage2_vmid)
                    && (!stage2_match[1] || tag_read_data[way][TAG_PASID_LSB +: PASID_W] == stage2_pasid)
                    && (!stage2_match[2] || tag_read_data[way][TAG_ADDR_LSB +: 27] == stage2_vpn[35:9]);
    end
  end

  // STAGE 3
  logic                 stage3_valid;
  logic                 stage3_lookup;
  logic                 stage3_sweep;
  logic                 stage3_replay;
  logic [3:0]           stage3_hit;
  logic [3:0]           stage3_used;
  logic [VPN_W-1:0]     stage3_vpn;
  logic [PASID_W-1:0]   stage3_pasid;
  logic [VMID_W-1:0]    stage3_vmid;
  logic                 stage3_write;
  logic [1:0]           stage3_port;
  logic [SLOT_ID_W-1:0] stage3_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage3_valid <= 1'b0;
    end else begin
      stage3_valid <= stage2_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage3_lookup <= stage2_lookup;
    stage3_sweep  <= stage2_sweep;
    stage3_replay <= stage2_replay || (write_go && stage2_vpn[8:1] == write_set);
    stage3_hit    <= way_match;
    stage3_used   <= way_used;
    stage3_vpn    <= stage2_vpn;
    stage3_pasid  <= stage2_pasid;
    stage3_vmid   <= stage2_vmid;
    stage3_write  <= stage2_write;
    stage3_port   <= stage2_port;
    stage3_slot   <= stage2_slot;
  end

  // WAY SELECT
  logic [127:0] hit_data;

  always_comb begin
    hit_data = '0;
    for (int way = 0; way < 4; way++) begin
      hit_data = hit_data | (data_read_data[way] & {128{stage3_hit[way]}});
    end
  end

  // OUTCOME
  // The outcome is decided in cycle 3 from the selected word, so that the answer, the miss
  // and the update leave the bank as register outputs. Their consumers sit across the centre
  // band, and a decision taken in cycle 4 left no time for those wires (run
  // bagot_iotlb_route_08).
  logic stage3_any_hit;
  logic stage3_killed;
  logic stage3_live;
  logic stage3_dirty;
  logic stage3_needs_update;
  logic stage3_permission_fault;

  assign stage3_any_hit          = |stage3_hit;
  assign stage3_killed           = stage3_replay || (write_go && stage3_vpn[8:1] == write_set);
  assign stage3_live             = stage3_valid && stage3_lookup && !stage3_killed;
  assign stage3_dirty            = hit_data[DATA_S1_DIRTY] && hit_data[DATA_S2_DIRTY];
  assign stage3_needs_update     = stage3_write && hit_data[DATA_WRITE] && !stage3_dirty;
  assign stage3_permission_fault = stage3_write ? !hit_data[DATA_WRITE] : !hit_data[DATA_READ];

  // STAGE 4
  logic                 stage4_valid;
  logic                 stage4_killed;
  logic                 stage4_miss;
  logic                 stage4_update;
  logic                 stage4_answer;
  logic [3:0]           stage4_hit;
  logic [VPN_W-1:0]     stage4_vpn;
  logic [PASID_W-1:0]   stage4_pasid;
  logic [VMID_W-1:0]    stage4_vmid;
  logic                 stage4_write;
  logic [1:0]           stage4_port;
  logic [SLOT_ID_W-1:0] stage4_slot;
  logic [PPN_W-1:0]     stage4_ppn;
  logic                 stage4_read_allowed;
  logic                 stage4_write_allowed;
  logic                 stage4_dirty;
  logic                 stage4_permission_fault;
  logic                 stage4_s1_dirty;
  logic                 stage4_s2_dirty;
  logic [40:0]          stage4_s1_leaf;
  logic [40:0]          stage4_s2_leaf;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage4_valid  <= 1'b0;
      stage4_killed <= 1'b0;
      stage4_miss   <= 1'b0;
      stage4_update <= 1'b0;
      stage4_answer <= 1'b0;
    end else begin
      stage4_valid  <= stage3_valid && stage3_lookup;
      stage4_killed <= stage3_valid && stage3_lookup && stage3_killed;
      stage4_miss   <= stage3_live && !stage3_any_hit;
      stage4_update <= stage3_live && stage3_any_hit && stage3_needs_update;
      stage4_answer <= stage3_live && stage3_any_hit && !stage3_needs_update;
    end
  end

  always_ff @(posedge clk) begin
    stage4_hit              <= stage3_hit;
    stage4_vpn              <= stage3_vpn;
    stage4_pasid            <= stage3_pasid;
    stage4_vmid             <= stage3_vmid;
    stage4_write            <= stage3_write;
    stage4_port             <= stage3_port;
    stage4_slot             <= stage3_slot;
    stage4_ppn              <= hit_data[PPN_W-1:0];
    stage4_read_allowed     <= hit_data[DATA_READ];
    stage4_write_allowed    <= hit_data[DATA_WRITE];
    stage4_dirty            <= stage3_dirty;
    stage4_permission_fault <= stage3_permission_fault;
    stage4_s1_dirty         <= hit_data[DATA_S1_DIRTY];
    stage4_s2_dirty         <= hit_data[DATA_S2_DIRTY];
    stage4_s1_leaf          <= hit_data[DATA_S1_LEAF +: 41];
    stage4_s2_leaf          <= hit_data[DATA_S2_LEAF +: 41];
  end

  assign miss_valid   = stage4_miss;
  assign update_valid = stage4_update;
  assign replay_valid = stage4_killed
                     || (stage4_miss && !miss_taken)
                     || (stage4_update && !update_taken);

  assign look_vpn      = stage4_vpn;
  assign look_pasid    = stage4_pasid;
  assign look_vmid     = stage4_vmid;
  assign look_port     = stage4_port;
  assign look_slot     = stage4_slot;
  assign look_way      = stage4_hit;
  assign look_write    = stage4_valid && stage4_write;
  assign look_s1_leaf  = stage4_s1_leaf;
  assign look_s2_leaf  = stage4_s2_leaf;
  assign look_s1_dirty = stage4_s1_dirty;
  assign look_s2_dirty = stage4_s2_dirty;

  // ANSWER
  // The answer goes straight to the crossbar, whose return register is the only one
  // between the decision and the partition.
  assign answer_valid         = stage4_answer;
  assign answer_port          = stage4_port;
  assign answer_slot          = stage4_slot;
  assign answer_ppn           = stage4_ppn;
  assign answer_read          = stage4_read_allowed;
  assign answer_write         = stage4_write_allowed;
  assign answer_dirty         = stage4_dirty;
  assign answer_fault         = stage4_permission_fault ? FAULT_PERMISSION : FAULT_NONE;
  assign answer_vpn           = stage4_vpn;
  assign answer_request_write = stage4_write;

  // READ RESULTS
  assign result_valid = stage3_valid && !stage3_lookup;
  assign result_sweep = stage3_sweep;
  assign result_set   = stage3_vpn[8:1];
  assign result_match = stage3_hit;
  assign result_used  = stage3_used;

  // EVENTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      evt_lookup <= 1'b0;
      evt_hit    <= 1'b0;
    end else begin
      evt_lookup <= lookup_go;
      evt_hit    <= stage4_answer || stage4_update;
    end
  end

endmodule
