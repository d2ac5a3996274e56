// ============================================================================
// xprop_tb.sv   four-state reset check of the control outputs
// ============================================================================

`timescale 1ps/1fs

module xprop_tb;

  // ==========================================================================
  // Clocks and schedule
  // ==========================================================================
  localparam real CORE_HALF_PERIOD = 470.588;
  localparam real RING_HALF_PERIOD = 2500.0;
  localparam real RING_OFFSET      = 1237.0;
  localparam real RESET_LENGTH     = 40000.0;
  localparam int  IDLE_CYCLES      = 64;
  localparam int  READY_CYCLES     = 64;
  localparam int  REPLY_TIMEOUT    = 24;
  localparam int  REPORT_LIMIT     = 10;

  localparam logic [1:0]  KIND_READ    = 2'd0;
  localparam logic [1:0]  KIND_REPLY   = 2'd2;
  localparam logic [1:0]  KIND_REFUSED = 2'd3;
  localparam logic [11:0] ADDRESS_ID      = 12'h000;
  localparam logic [11:0] ADDRESS_CONTROL = 12'h100;
  localparam logic [31:0] ID_VALUE        = 32'h4652_5801;
  localparam logic [31:0] CONTROL_RESET   = 32'd1023;

  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;

  always #(CORE_HALF_PERIOD) core_clk = ~core_clk;

  initial begin
    #(RING_OFFSET);
    forever #(RING_HALF_PERIOD) ring_clk = ~ring_clk;
  end

  // ==========================================================================
  // Device under test
  // ==========================================================================
  logic          core_rst_n      = 1'b0;
  logic          ring_rst_n      = 1'b0;
  logic          pcs0_valid      = 1'b0;
  logic [513:0]  pcs0_data       = '0;
  logic          pcs1_valid      = 1'b0;
  logic [513:0]  pcs1_data       = '0;
  logic          client_ready    = 1'b0;
  logic          ring_in_valid   = 1'b0;
  logic [1:0]    ring_in_kind    = '0;
  logic [3:0]    ring_in_hop     = '0;
  logic [11:0]   ring_in_address = '0;
  logic [31:0]   ring_in_data    = '0;
  logic          scan_en         = 1'b0;
  logic [31:0]   scan_in         = '0;

  logic [15:0]   client_valid;
  logic [1055:0] client_block;
  logic [47:0]   client_instance;
  logic [79:0]   client_slot;
  logic [15:0]   client_calendar;
  logic          ring_out_valid;
  logic [1:0]    ring_out_kind;
  logic [3:0]    ring_out_hop;
  logic [11:0]   ring_out_address;
  logic [31:0]   ring_out_data;
  logic [31:0]   scan_out;

  frx_deinterleaver dut (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .pcs0_valid       (pcs0_valid),
    .pcs0_data        (pcs0_data),
    .pcs1_valid       (pcs1_valid),
    .pcs1_data        (pcs1_data),
    .client_ready     (client_ready),
    .client_valid     (client_valid),
    .client_block     (client_block),
    .client_instance  (client_instance),
    .client_slot      (client_slot),
    .client_calendar  (client_calendar),
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_rst_n),
    .ring_in_valid    (ring_in_valid),
    .ring_in_kind     (ring_in_kind),
    .ring_in_hop      (ring_in_hop),
    .ring_in_address  (ring_in_address),
    .ring_in_data     (ring_in_data),
    .ring_out_valid   (ring_out_valid),
    .ring_out_kind    (ring_out_kind),
    .ring_out_hop     (ring_out_hop),
    .ring_out_address (ring_out_address),
    .ring_out_data    (ring_out_data),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // ==========================================================================
  // Reset windows
  // ==========================================================================
  // Outputs are defined from the third edge of their clock after the reset
  // falls. The edges are counted from the scheduled fall even with
  // +skip_reset, so that the bad run checks exactly the same cycles.
  bit skip_reset;
  int core_edges_after_fall = -1;
  int ring_edges_after_fall = -1;

  always @(posedge core_clk) begin
    if (core_edges_after_fall >= 0) begin
      core_edges_after_fall <= core_edges_after_fall + 1;
    end
  end

  always @(posedge ring_clk) begin
    if (ring_edges_after_fall >= 0) begin
      ring_edges_after_fall <= ring_edges_after_fall + 1;
    end
  end

  task automatic core_reset_fall();
    if (!skip_reset) begin
      core_rst_n = 1'b0;
    end
    core_edges_after_fall = 0;
  endtask

  task automatic ring_reset_fall();
    if (!skip_reset) begin
      ring_rst_n = 1'b0;
    end
    ring_edges_after_fall = 0;
  endtask

  // ==========================================================================
  // Checks
  // ==========================================================================
  int  core_checked;
  int  ring_checked;
  int  ring_words_checked;
  int  misses;
  bit  core_defined;
  bit  ring_defined;

  task automatic miss(string message);
    misses++;
    if (misses <= REPORT_LIMIT) begin
      $display("xprop_tb: MISS at %0.3f ns: %s", $realtime / 1000.0, message);
    end
  endtask

  // Core outputs, sampled halfway through each cycle
  always @(negedge core_clk) begin
    if (core_edges_after_fall >= 3) begin
      core_defined = 1'b1;
    end
    if (core_defined) begin
      core_checked++;
      if ((^client_valid) === 1'bx) begin
        miss($sformatf("client_valid is %b", client_valid));
      end else if (client_valid != '0) begin
        miss($sformatf("client_valid is %b with no PCS transfer sent (client_ready %b)",
                       client_valid, client_ready));
      end
    end
  end

  // Ring outputs, sampled halfway through each ring cycle
  always @(negedge ring_clk) begin
    if (ring_edges_after_fall >= 3) begin
      ring_defined = 1'b1;
    end
    if (ring_defined) begin
      ring_checked++;
      if ((^ring_out_valid) === 1'bx) begin
        miss($sformatf("ring_out_valid is %b", ring_out_valid));
      end else if (ring_out_valid) begin
        ring_words_checked++;
        if ((^{ring_out_kind, ring_out_hop}) === 1'bx) begin
          miss($sformatf("ring_out_kind %b, ring_out_hop %b with ring_out_valid high",
                         ring_out_kind, ring_out_hop));
        end
      end
    end
  end

  // ==========================================================================
  // Ring requests
  // ==========================================================================
  // One request is open at a time. The word is driven from a falling edge and
  // its reply is awaited on ring_out.
  task automatic ring_request(string name, logic [1:0] kind, logic [3:0] hop, logic [11:0] address,
                              logic [1:0] expected_kind, logic [3:0] expected_hop,
                              bit check_data, logic [31:0] expected_data);
    int waited;

    @(negedge ring_clk);
    ring_in_valid   = 1'b1;
    ring_in_kind    = kind;
    ring_in_hop     = hop;
    ring_in_address = address;
    ring_in_data    = '0;
    @(negedge ring_clk);
    ring_in_valid   = 1'b0;

    waited = 0;
    while (ring_out_valid !== 1'b1 && waited < REPLY_TIMEOUT) begin
      @(negedge ring_clk);
      waited++;
    end

    if (ring_out_valid !== 1'b1) begin
      miss($sformatf("%s: no word on ring_out within %0d ring cycles", name, REPLY_TIMEOUT));
    end else if (ring_out_kind !== expected_kind || ring_out_hop !== expected_hop
                 || ring_out_address !== address
                 || (check_data && ring_out_data !== expected_data)) begin
      miss($sformatf("%s: ring_out kind %b hop %b address %h data %h", name,
                     ring_out_kind, ring_out_hop, ring_out_address, ring_out_data));
    end
    @(negedge ring_clk);
  endtask

  // ==========================================================================
  // Stimulus
  // ==========================================================================
  initial begin
    skip_reset = $test$plusargs("skip_reset");
    if (skip_reset) begin
      core_rst_n = 1'b1;
      ring_rst_n = 1'b1;
      $display("xprop_tb: +skip_reset, the resets are never asserted");
    end

    // Power-up reset, minimum length
    core_reset_fall();
    ring_reset_fall();
    #(RESET_LENGTH);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;

    // Idle with client_ready low
    fork
      repeat (IDLE_CYCLES) @(posedge core_clk);
      begin
        repeat (6) @(posedge ring_clk);
        ring_request("ID read", KIND_READ, 4'd0, ADDRESS_ID, KIND_REPLY, 4'd0, 1'b1, ID_VALUE);
        ring_request("pass-on read", KIND_READ, 4'd3, ADDRESS_ID, KIND_READ, 4'd2, 1'b0, '0);
        ring_request("CONTROL read", KIND_READ, 4'd0, ADDRESS_CONTROL, KIND_REPLY, 4'd0, 1'b1,
                     CONTROL_RESET);
      end
    join

    // Idle with client_ready high
    @(negedge core_clk);
    client_ready = 1'b1;
    repeat (READY_CYCLES) @(posedge core_clk);

    // Core reset alone, with a core-register read refused during it
    @(negedge core_clk);
    core_reset_fall();
    fork
      begin
        #(RESET_LENGTH);
        core_rst_n = 1'b1;
      end
      begin
        repeat (4) @(posedge ring_clk);
        ring_request("CONTROL read in core reset", KIND_READ, 4'd0, ADDRESS_CONTROL,
                     KIND_REFUSED, 4'd0, 1'b1, '0);
      end
    join

    // After the core reset, client_ready high and then low
    fork
      repeat (READY_CYCLES) @(posedge core_clk);
      begin
        repeat (6) @(posedge ring_clk);
        ring_request("CONTROL read after core reset", KIND_READ, 4'd0, ADDRESS_CONTROL,
                     KIND_REPLY, 4'd0, 1'b1, CONTROL_RESET);
      end
    join
    @(negedge core_clk);
    client_ready = 1'b0;
    repeat (IDLE_CYCLES) @(posedge core_clk);
    @(negedge core_clk);

    // Result
    if (core_checked == 0 || ring_checked == 0 || ring_words_checked == 0) begin
      miss($sformatf("too little was checked: %0d core cycles, %0d ring cycles, %0d ring words",
                     core_checked, ring_checked, ring_words_checked));
    end
    if (misses == 0) begin
      $display("XPROP PASS: %0d core cycles and %0d ring cycles checked (%0d with ring_out_valid high), no X or Z",
               core_checked, ring_checked, ring_words_checked);
      $finish;
    end else begin
      $display("XPROP FAIL: %0d misses in %0d core cycles and %0d ring cycles checked",
               misses, core_checked, ring_checked);
      $fatal(1, "xprop_tb: control outputs unknown or wrong after reset");
    end
  end

  // Watchdog
  initial begin
    #(2_000_000.0);
    $display("XPROP FAIL: time-out at %0.3f ns", $realtime / 1000.0);
    $fatal(1, "xprop_tb: time-out");
  end

endmodule
