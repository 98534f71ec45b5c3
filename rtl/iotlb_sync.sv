// Two-stage synchronizer for one bit into the clock of its flops.
module iotlb_sync (
  input  logic clk,
  input  logic clear,  // synchronous to clk, tied low on reset synchronizers
  input  logic d,
  output logic q
);

  logic stage1;

  always_ff @(posedge clk) begin
    if (clear) begin
      stage1 <= 1'b0;
      q      <= 1'b0;
    end else begin
      stage1 <= d;
      q      <= stage1;
    end
  end

endmodule
