// ----------------------------------------------------------------------
// fakeram_256x64.sv
// Behavioural model of the 256x64 single-port SRAM
// ----------------------------------------------------------------------

module fakeram_256x64 (
  output logic [63:0]  rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [63:0]  wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [63:0] mem [0:255];

  // A write replaces the word and returns the old one. An unknown
  // enable or address destroys the whole array, as in the kit's view.
  always @(posedge clk) begin
    if (ce_in === 1'b1) begin
      if ($isunknown(we_in) || $isunknown(addr_in)) begin
        for (int word = 0; word < 256; word++) begin
          mem[word] <= 'x;
        end
        rd_out <= 'x;
      end
      else begin
        rd_out <= mem[addr_in];
        if (we_in) begin
          mem[addr_in] <= wd_in;
        end
      end
    end
    else if (ce_in === 1'b0) begin
      rd_out <= 'x;
    end
    else begin
      for (int word = 0; word < 256; word++) begin
        mem[word] <= 'x;
      end
      rd_out <= 'x;
    end
  end

endmodule
