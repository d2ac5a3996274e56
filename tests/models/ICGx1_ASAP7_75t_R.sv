// ============================================================================
// ICGx1_ASAP7_75t_R.sv   four-state simulation model of the kit clock gate
// ============================================================================

// The kit's own cell models do not compile in Icarus (specify blocks), so the
// X-propagation testbench uses this model and the two SRAM models beside it.
module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  logic enable_latch;

  // Transparent while the clock is low
  always @(CLK or ENA or SE) begin
    if (CLK === 1'b0) begin
      enable_latch = ENA | SE;
    end else if (CLK !== 1'b1 && enable_latch !== (ENA | SE)) begin
      enable_latch = 1'bx;
    end
  end

  // An unknown enable holds GCLK at X instead of giving CLK & X. Verilog takes
  // a step from 0 to X as a rising edge, so CLK & X would clock the registers
  // behind the gate as if it were enabled and hide a gate that misses reset.
  assign GCLK = (enable_latch === 1'bx) ? 1'bx : CLK & enable_latch;

endmodule
