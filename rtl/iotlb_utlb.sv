// Fully associative micro-TLB in flops with one lookup port and one update port.
module iotlb_utlb
  import iotlb_pkg::*;
#(
  parameter int UTLB_ENTRIES = 12
) (
  input  logic                    clk,
  input  logic                    reset,              // synchronous
  input  logic                    flush,              // drop every entry

  // LOOKUP
  input  logic [VMID_W-1:0]       lookup_vmid,
  input  logic [PASID_W-1:0]      lookup_pasid,
  input  logic [VPN_W-1:0]        lookup_vpn,
  input  logic                    lookup_write,
  output logic                    lookup_hit,
  output logic [UTLB_ENTRIES-1:0] lookup_grant,

  // READ OF A GRANTED ENTRY
  input  logic [UTLB_ENTRIES-1:0] read_select,
  output logic [PPN_W-1:0]        read_ppn,

  // INSTALL, WRITTEN TWO CYCLES LATER
  input  logic                    install_valid,
  input  logic [VMID_W-1:0]       install_vmid,
  input  logic [PASID_W-1:0]      install_pasid,
  input  logic [VPN_W-1:0]        install_vpn,
  input  logic [PPN_W-1:0]        install_ppn,
  input  logic                    install_read,
  input  logic                    install_write,
  input  logic                    install_dirty,
  output logic                    install_pending,    // install taken, not yet in the write stage

  // INVALIDATION, APPLIED IN THE NEXT CYCLE
  input  logic                    invalidate_valid,
  input  logic [INV_KIND_W-1:0]   invalidate_kind,
  input  logic [VMID_W-1:0]       invalidate_vmid,
  input  logic [PASID_W-1:0]      invalidate_pasid,
  input  logic [VPN_W-1:0]        invalidate_vpn,
  output logic                    invalidate_done,    // matching entries dropped at this edge

  // ENTRIES CHANGING IN THIS CYCLE
  output logic [UTLB_ENTRIES-1:0] written,
  output logic                    dropping            // invalidation or flush
);

  localparam int POINTER_W = $clog2(UTLB_ENTRIES);

  logic [UTLB_ENTRIES-1:0] entry_valid;
  logic [VMID_W-1:0]       entry_vmid  [UTLB_ENTRIES];
  logic [PASID_W-1:0]      entry_pasid [UTLB_ENTRIES];
  logic [VPN_W-1:0]        entry_vpn   [UTLB_ENTRIES];
  logic [PPN_W-1:0]        entry_ppn   [UTLB_ENTRIES];
  logic [UTLB_ENTRIES-1:0] entry_read;
  logic [UTLB_ENTRIES-1:0] entry_write;
  logic [UTLB_ENTRIES-1:0] entry_dirty;

  logic                    pending_valid;
  logic [VMID_W-1:0]       pending_vmid;
  logic [PASID_W-1:0]      pending_pasid;
  logic [VPN_W-1:0]        pending_vpn;
  logic [PPN_W-1:0]        pending_ppn;
  logic                    pending_read;
  logic                    pending_write;
  logic                    pending_dirty;

  logic                    op_install;
  logic                    op_invalidate;
  logic [INV_KIND_W-1:0]   op_kind;
  logic [VMID_W-1:0]       op_vmid;
  logic [PASID_W-1:0]      op_pasid;
  logic [VPN_W-1:0]        op_vpn;
  logic [PPN_W-1:0]        op_ppn;
  logic                    op_read;
  logic                    op_write;
  logic                    op_dirty;
  logic [UTLB_ENTRIES-1:0] op_target;

  logic [UTLB_ENTRIES-1:0] grant;
  logic [UTLB_ENTRIES-1:0] install_match;
  logic [UTLB_ENTRIES-1:0] free;
  logic [UTLB_ENTRIES-1:0] lowest_free;
  logic [UTLB_ENTRIES-1:0] round_robin;
  logic [UTLB_ENTRIES-1:0] install_target;
  logic [UTLB_ENTRIES-1:0] invalidate_match;
  logic [POINTER_W-1:0]    replace_pointer;
  logic                    same_page_as_op;
  logic                    replace;
  logic                    check_pasid;
  logic                    check_vpn;

  // LOOKUP
  // An entry written in this cycle grants nothing, so a registered grant
  // always points at the page that was compared.
  for (genvar i = 0; i < UTLB_ENTRIES; i++) begin : g_lookup
    logic page_match;

    assign page_match = entry_valid[i] && entry_vmid[i] == lookup_vmid && entry_pasid[i] == lookup_pasid && entry_vpn[i] == lookup_vpn;
    assign grant[i]   = page_match && (lookup_write ? entry_write[i] && entry_dirty[i] : entry_read[i]);
  end

  assign lookup_grant = grant & ~written;
  assign lookup_hit   = |lookup_grant;

  // READ
  // Entries never hold one page twice, so at most one select bit is set.
  always_comb begin
    read_ppn = '0;
    for (int i = 0; i < UTLB_ENTRIES; i++) begin
      read_ppn = read_ppn | (entry_ppn[i] & {PPN_W{read_select[i]}});
    end
  end

  // INSTALL STAGE
  always_ff @(posedge clk) begin
    if (reset) begin
      pending_valid <= 1'b0;
    end else begin
      pending_valid <= install_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (install_valid) begin
      pending_vmid  <= install_vmid;
      pending_pasid <= install_pasid;
      pending_vpn   <= install_vpn;
      pending_ppn   <= install_ppn;
      pending_read  <= install_read;
      pending_write <= install_write;
      pending_dirty <= install_dirty;
    end
  end

  assign install_pending = pending_valid;

  // INSTALL TARGET
  // The target is chosen a cycle ahead of the write, so the install already
  // in the write stage is allowed for: the same page goes to the same entry,
  // and the entry being written is not free.
  for (genvar i = 0; i < UTLB_ENTRIES; i++) begin : g_install
    assign install_match[i] = entry_valid[i] && entry_vmid[i] == pending_vmid && entry_pasid[i] == pending_pasid && entry_vpn[i] == pending_vpn;
  end

  assign same_page_as_op = op_install && op_vmid == pending_vmid && op_pasid == pending_pasid && op_vpn == pending_vpn;
  assign free            = ~entry_valid & ~written;
  assign lowest_free     = free & (~free + UTLB_ENTRIES'(1));
  assign round_robin     = UTLB_ENTRIES'(1) << replace_pointer;
  assign replace         = pending_valid && !same_page_as_op && !(|install_match) && !(|free);

  always_comb begin
    if (same_page_as_op) begin
      install_target = op_target;
    end else if (|install_match) begin
      install_target = install_match;
    end else if (|free) begin
      install_target = lowest_free;
    end else begin
      install_target = round_robin;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      replace_pointer <= '0;
    end else if (replace) begin
      replace_pointer <= replace_pointer == POINTER_W'(UTLB_ENTRIES - 1) ? '0 : replace_pointer + POINTER_W'(1);
    end
  end

  // WRITE STAGE
  // An invalidation is never taken while an install is pending.
  always_ff @(posedge clk) begin
    if (reset) begin
      op_install    <= 1'b0;
      op_invalidate <= 1'b0;
    end else begin
      op_install    <= pending_valid;
      op_invalidate <= invalidate_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (pending_valid || invalidate_valid) begin
      op_vmid  <= invalidate_valid ? invalidate_vmid : pending_vmid;
      op_pasid <= invalidate_valid ? invalidate_pasid : pending_pasid;
      op_vpn   <= invalidate_valid ? invalidate_vpn : pending_vpn;
    end
    if (pending_valid) begin
      op_ppn    <= pending_ppn;
      op_read   <= pending_read;
      op_write  <= pending_write;
      op_dirty  <= pending_dirty;
      op_target <= install_target;
    end
    if (invalidate_valid) begin
      op_kind   <= invalidate_kind;
    end
  end

  assign written         = op_target & {UTLB_ENTRIES{op_install && !flush}};
  assign invalidate_done = op_invalidate;
  assign dropping        = op_invalidate || flush;

  // INVALIDATION MATCH
  assign check_pasid = op_kind == INV_PASID || op_kind == INV_PAGE;
  assign check_vpn   = op_kind == INV_PAGE;

  for (genvar i = 0; i < UTLB_ENTRIES; i++) begin : g_invalidate
    logic vmid_match;
    logic pasid_match;
    logic vpn_match;

    assign vmid_match          = op_kind == INV_ALL || entry_vmid[i] == op_vmid;
    assign pasid_match         = !check_pasid || entry_pasid[i] == op_pasid;
    assign vpn_match           = !check_vpn || entry_vpn[i] == op_vpn;
    assign invalidate_match[i] = op_invalidate && vmid_match && pasid_match && vpn_match;
  end

  // ENTRIES
  always_ff @(posedge clk) begin
    if (reset || flush) begin
      entry_valid <= '0;
    end else begin
      entry_valid <= (entry_valid & ~invalidate_match) | written;
    end
  end

  for (genvar i = 0; i < UTLB_ENTRIES; i++) begin : g_entry
    always_ff @(posedge clk) begin
      if (written[i]) begin
        entry_vmid[i]  <= op_vmid;
        entry_pasid[i] <= op_pasid;
        entry_vpn[i]   <= op_vpn;
        entry_ppn[i]   <= op_ppn;
        entry_read[i]  <= op_read;
        entry_write[i] <= op_write;
        entry_dirty[i] <= op_dirty;
      end
    end
  end

endmodule
