module core_hit_latency_probe
  import iotlb_pkg::*;
#(
  parameter int                LIMIT = 6,           // core cycles
  parameter logic [VMID_W-1:0] VMID = 16'h7A10,     // pages of the bench's core_hit_latency test
  parameter int                QUIET = 16,          // core cycles with nothing else going on before a transfer
  parameter int                SWEEP = 300          // core cycles after a core reset, tag sweep included
) (
  input logic                        clk_core,
  input logic                        rst_core_n,
  input logic [3:0]                  req_valid,
  input logic [3:0]                  req_ready,
  input logic [3:0][VMID_W-1:0]      req_vmid,
  input logic [3:0][SLOT_ID_W-1:0]   req_slot,
  input logic [3:0]                  rsp_valid,
  input logic [3:0][SLOT_ID_W-1:0]   rsp_slot,
  input logic [3:0]                  link_up,
  input logic                        top_busy       // walker, fabric or invalidation at the top's pins
);

  longint unsigned      cycle = 0;
  longint unsigned      last_event = 0;
  longint unsigned      reset_seen = 0;
  bit                   open = 1'b0;
  bit                   alone = 1'b0;
  int                   open_port = 0;
  logic [SLOT_ID_W-1:0] open_slot = '0;
  longint unsigned      open_start = 0;
  longint               open_time = 0;
  int                   judged = 0;
  int                   over = 0;
  int                   crowded = 0;
  int                   fastest = -1;
  int                   slowest = -1;

  function automatic void judge(int latency);
    judged++;
    if (fastest < 0 || latency < fastest) fastest = latency;
    if (latency > slowest) slowest = latency;
    if (latency > LIMIT) begin
      over++;
      $display("core hit latency: FAIL port %0d slot %h answered %0d core cycles after its transfer at %0t ps, limit %0d",
               open_port, open_slot, latency, open_time, LIMIT);
    end
  endfunction

  // A request of the test is judged only when nothing else moves at the partitions' core pins or at the walker,
  // fabric and invalidation pins from QUIET cycles before its transfer to its answer, so that no bank write and no
  // other answer can hold it up.
  always @(posedge clk_core) begin
    logic [3:0] taken;
    bit busy;
    bit others;
    cycle++;
    taken = req_valid & req_ready;
    if (rst_core_n !== 1'b1) reset_seen = cycle;
    busy = top_busy !== 1'b0 || link_up !== 4'hF || cycle - reset_seen < SWEEP;

    // ANSWER TO THE OPEN REQUEST
    if (open && rsp_valid[open_port] === 1'b1 && rsp_slot[open_port] === open_slot) begin
      others = busy || taken != 4'h0 || (rsp_valid & ~(4'b1 << open_port)) != 4'h0;
      if (alone && !others) judge(int'(cycle - open_start));
      else crowded++;
      open = 1'b0;
    end else if (open && (busy || taken != 4'h0 || rsp_valid != 4'h0)) begin
      alone = 1'b0;
    end

    // NEW REQUESTS OF THE TEST
    for (int p = 0; p < 4; p++) begin
      if (taken[p] === 1'b1 && req_vmid[p] === VMID) begin
        if (!open && $countones(taken) == 1 && rsp_valid == 4'h0 && !busy && cycle - last_event > QUIET) begin
          open = 1'b1;
          alone = 1'b1;
          open_port = p;
          open_slot = req_slot[p];
          open_start = cycle;
          open_time = $time;
        end else begin
          crowded++;
        end
      end
    end
    if (busy || taken != 4'h0 || rsp_valid != 4'h0) last_event = cycle;
  end

  final
    $display("core hit latency: %0d hits alone at the partition pins, %0d to %0d core cycles, %0d over the limit of %0d, %0d requests of the test not alone, %0d unanswered",
             judged, fastest, slowest, over, LIMIT, crowded, open);

endmodule
