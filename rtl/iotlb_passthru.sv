// Read-data network pass-through with a register stage at each edge of the block.
module iotlb_passthru
  import iotlb_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,         // core reset, synchronized
  input  logic                  test_enable,

  input  logic                  in_valid,
  input  logic [RDN_DATA_W-1:0] in_data,
  input  logic [RDN_TAG_W-1:0]  in_tag,

  output logic                  out_valid,
  output logic [RDN_DATA_W-1:0] out_data,
  output logic [RDN_TAG_W-1:0]  out_tag
);

  logic                  west_valid;
  logic [RDN_DATA_W-1:0] west_data;
  logic [RDN_TAG_W-1:0]  west_tag;
  logic                  west_clk;
  logic                  east_clk;

  // CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      west_valid <= 1'b0;
      west_tag   <= '0;
      out_valid  <= 1'b0;
      out_tag    <= '0;
    end else begin
      west_valid <= in_valid;
      west_tag   <= in_tag;
      out_valid  <= west_valid;
      out_tag    <= west_tag;
    end
  end

  // WEST DATA
  iotlb_clock_gate u_gate_west (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (test_enable),
    .gated_clk   (west_clk)
  );

  always_ff @(posedge west_clk) begin
    west_data <= in_data;
  end

  // EAST DATA
  iotlb_clock_gate u_gate_east (
    .clk         (clk),
    .enable      (west_valid),
    .test_enable (test_enable),
    .gated_clk   (east_clk)
  );

  always_ff @(posedge east_clk) begin
    out_data <= west_data;
  end

endmodule
