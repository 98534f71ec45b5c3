module fakeram_256x128 (
  output reg  [127:0] rd_out,
  input       [7:0]   addr_in,
  input               we_in,
  input       [127:0] wd_in,
  input               clk,
  input               ce_in
);

  reg [127:0] mem [0:255];
  integer     index;

  // WRITE
  // An unknown enable or address spoils every word that it might have written.
  always @(posedge clk) begin
    if (ce_in !== 1'b0 && we_in !== 1'b0) begin
      if (^addr_in === 1'bx)
        for (index = 0; index < 256; index = index + 1)
          mem[index] <= {128{1'bx}};
      else if (ce_in === 1'b1 && we_in === 1'b1)
        mem[addr_in] <= wd_in;
      else
        mem[addr_in] <= {128{1'bx}};
    end
  end

  // READ
  // Read data is unknown after an edge at which the macro was not enabled.
  always @(posedge clk) begin
    if (ce_in === 1'b1 && ^addr_in !== 1'bx)
      rd_out <= mem[addr_in];
    else
      rd_out <= {128{1'bx}};
  end

endmodule
