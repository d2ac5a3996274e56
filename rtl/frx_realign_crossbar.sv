// ============================================================================
// frx_realign_crossbar.sv   transport registers and 16-position block select
// ============================================================================

module frx_realign_crossbar
  import frx_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  reset,
  input  logic                                  scan_en,
  input  logic                                  advance,

  input  logic [LANES-1:0][1:0][BLOCK_BITS-1:0] source_block,
  input  logic [LANES-1:0][1:0][SLOT_BITS-1:0]  source_slot,
  input  logic [LANES-1:0][1:0]                 source_calendar,

  input  logic [GROUPS-1:0][1:0]                schedule_columns,
  input  logic [GROUPS-1:0][3:0]                schedule_size,
  input  logic [LANES-1:0][GROUP_BITS-1:0]      schedule_group,
  input  logic [LANES-1:0][LANE_BITS-1:0]       schedule_rank,
  input  logic [LANES-1:0]                      schedule_active,

  output logic [POSITIONS-1:0]                  out_valid,
  output logic [POSITIONS-1:0][BLOCK_BITS-1:0]  out_block,
  output logic [POSITIONS-1:0][LANE_BITS-1:0]   out_instance,
  output logic [POSITIONS-1:0][SLOT_BITS-1:0]   out_slot,
  output logic [POSITIONS-1:0]                  out_calendar
);

  // ==========================================================================
  // Static lane terms
  // ==========================================================================
  // These registers follow the schedule one cycle late, at every edge. Group,
  // rank and size change only at a start edge, and the aligner keeps a newly
  // started group at zero columns for at least three cycles, so the lag is
  // never seen. A stop clears the columns in the same edge as the lanes.
  logic [LANES-1:0][GROUPS-1:0] lane_in_group;
  logic [LANES-1:0][LANES-1:0]  ahead;
  logic [LANES-1:0][3:0]        first_offset;
  logic [LANES-1:0][3:0]        second_offset;

  // Loops that write one lane's terms are generate loops, and rows read
  // across an inner loop pass through plain variables, because Icarus rejects
  // a select below a loop index of a packed array.
  for (genvar l = 0; l < LANES; l++) begin : g_static
    always_ff @(posedge clk) begin
      for (int g = 0; g < GROUPS; g++) begin
        lane_in_group[l][g] <= schedule_active[l] && schedule_group[l] == GROUP_BITS'(g);
      end

      // lane m is active in a lower group index than lane l
      for (int m = 0; m < LANES; m++) begin
        ahead[l][m] <= schedule_active[m] && schedule_group[m] < schedule_group[l];
      end

      first_offset[l]  <= 4'(schedule_rank[l]);
      second_offset[l] <= schedule_size[schedule_group[l]] + 4'(schedule_rank[l]);
    end
  end

  // ==========================================================================
  // Columns per lane
  // ==========================================================================
  logic [LANES-1:0]  emits_one;
  logic [LANES-1:0]  emits_two;
  logic [GROUPS-1:0] lane_groups;
  logic [1:0]        group_columns;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      emits_one[l] = 1'b0;
      emits_two[l] = 1'b0;
      lane_groups  = lane_in_group[l];
      for (int g = 0; g < GROUPS; g++) begin
        group_columns = schedule_columns[g];
        emits_one[l]  = emits_one[l] | (lane_groups[g] & (schedule_columns[g] == 2'd1));
        emits_two[l]  = emits_two[l] | (lane_groups[g] & group_columns[1]);
      end
    end
  end

  // ==========================================================================
  // Blocks ahead of each lane
  // ==========================================================================
  // The count of blocks from lower group indices is kept one-hot through an
  // adder tree of AND-OR terms. A binary sum of eight lanes plus the offset
  // does not fit the cycle.
  logic [LANES-1:0][LANES-1:0][2:0] lane_term;
  logic [LANES-1:0][3:0][4:0]       pair_sum;
  logic [LANES-1:0][1:0][8:0]       quad_sum;
  logic [LANES-1:0][16:0]           blocks_ahead;

  for (genvar l = 0; l < LANES; l++) begin : g_ahead
    for (genvar m = 0; m < LANES; m++) begin : g_term
      always_comb begin
        lane_term[l][m][1] = ahead[l][m] & emits_one[m];
        lane_term[l][m][2] = ahead[l][m] & emits_two[m];
        lane_term[l][m][0] = ~lane_term[l][m][1] & ~lane_term[l][m][2];
      end
    end

    for (genvar k = 0; k < 4; k++) begin : g_pair
      always_comb begin
        pair_sum[l][k] = '0;
        for (int a = 0; a < 3; a++) begin
          for (int b = 0; b < 3; b++) begin
            pair_sum[l][k][a+b] = pair_sum[l][k][a+b]
                                | (lane_term[l][2*k][a] & lane_term[l][2*k+1][b]);
          end
        end
      end
    end

    for (genvar k = 0; k < 2; k++) begin : g_quad
      always_comb begin
        quad_sum[l][k] = '0;
        for (int a = 0; a < 5; a++) begin
          for (int b = 0; b < 5; b++) begin
            quad_sum[l][k][a+b] = quad_sum[l][k][a+b]
                                | (pair_sum[l][2*k][a] & pair_sum[l][2*k+1][b]);
          end
        end
      end
    end

    always_comb begin
      blocks_ahead[l] = '0;
      for (int a = 0; a < 9; a++) begin
        for (int b = 0; b < 9; b++) begin
          blocks_ahead[l][a+b] = blocks_ahead[l][a+b] | (quad_sum[l][0][a] & quad_sum[l][1][b]);
        end
      end
    end
  end

  // ==========================================================================
  // Source positions
  // ==========================================================================
  logic [SOURCES-1:0]                source_valid;
  logic [SOURCES-1:0][POSITIONS-1:0] source_position;
  logic [16:0]                       lane_blocks_ahead;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      lane_blocks_ahead      = blocks_ahead[l];
      source_valid[2*l]      = emits_one[l] | emits_two[l];
      source_valid[2*l+1]    = emits_two[l];
      source_position[2*l]   = POSITIONS'(lane_blocks_ahead[POSITIONS-1:0] << first_offset[l]);
      source_position[2*l+1] = POSITIONS'(lane_blocks_ahead[POSITIONS-1:0] << second_offset[l]);
    end
  end

  // ==========================================================================
  // R2 transport registers
  // ==========================================================================
  logic [SOURCES-1:0][BLOCK_BITS-1:0] transport_block;
  logic [SOURCES-1:0][SLOT_BITS-1:0]  transport_slot;
  logic [SOURCES-1:0]                 transport_calendar;

  for (genvar s = 0; s < SOURCES; s++) begin : g_transport
    logic                  transport_clk;
    logic [BLOCK_BITS-1:0] block;
    logic [SLOT_BITS-1:0]  slot;
    logic                  calendar;

    frx_clock_gate u_gate (
      .clk       (clk),
      .enable    (advance),
      .reset     (reset),
      .scan_en   (scan_en),
      .gated_clk (transport_clk)
    );

    always_ff @(posedge transport_clk) begin
      block    <= source_block[s/2][s%2];
      slot     <= source_slot[s/2][s%2];
      calendar <= source_calendar[s/2][s%2];
    end

    assign transport_block[s]    = block;
    assign transport_slot[s]     = slot;
    assign transport_calendar[s] = calendar;
  end

  // ==========================================================================
  // Output positions
  // ==========================================================================
  for (genvar p = 0; p < POSITIONS; p++) begin : g_position
    logic                 select_clk;
    logic [SOURCES-1:0]   select_next;
    logic [SOURCES-1:0]   select;
    logic [POSITIONS-1:0] candidate_positions;

    // R2 one-hot select
    always_comb begin
      for (int s = 0; s < SOURCES; s++) begin
        candidate_positions = source_position[s];
        select_next[s]      = source_valid[s] & candidate_positions[p];
      end
    end

    frx_clock_gate u_gate (
      .clk       (clk),
      .enable    (advance),
      .reset     (reset),
      .scan_en   (scan_en),
      .gated_clk (select_clk)
    );

    always_ff @(posedge select_clk) begin
      if (reset) begin
        select <= '0;
      end else begin
        select <= select_next;
      end
    end

    // R3 AND-OR select
    always_comb begin
      out_block[p]    = '0;
      out_slot[p]     = '0;
      out_calendar[p] = 1'b0;
      out_instance[p] = '0;
      for (int s = 0; s < SOURCES; s++) begin
        out_block[p]    = out_block[p]    | ({BLOCK_BITS{select[s]}} & transport_block[s]);
        out_slot[p]     = out_slot[p]     | ({SLOT_BITS{select[s]}} & transport_slot[s]);
        out_calendar[p] = out_calendar[p] | (select[s] & transport_calendar[s]);
        out_instance[p] = out_instance[p] | ({LANE_BITS{select[s]}} & LANE_BITS'(s / 2));
      end
    end

    assign out_valid[p] = |select;
  end

endmodule
