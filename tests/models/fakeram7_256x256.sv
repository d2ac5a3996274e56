// ============================================================================
// fakeram7_256x256.sv   four-state simulation model of the 256x256 SRAM
// ============================================================================

module fakeram7_256x256 (
  output logic [255:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [255:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [255:0] memory [256];

  // Read data is X in a cycle without access, as in the kit model. A write
  // with an unknown enable or address leaves X in every word it could reach.
  always @(posedge clk) begin
    if (ce_in === 1'b1 && (^addr_in) !== 1'bx) begin
      rd_out <= memory[addr_in];
      if (we_in === 1'b1) begin
        memory[addr_in] <= wd_in;
      end else if (we_in !== 1'b0) begin
        memory[addr_in] <= 'x;
      end
    end else begin
      rd_out <= 'x;
      if (ce_in !== 1'b0 && we_in !== 1'b0) begin
        if ((^addr_in) !== 1'bx) begin
          memory[addr_in] <= 'x;
        end else begin
          for (int word = 0; word < 256; word++) begin
            memory[word] <= 'x;
          end
        end
      end
    end
  end

endmodule
