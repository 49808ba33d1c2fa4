// ============================================================================
// kme_sad_array.sv
// SAD lanes with skid, alignment and adder trees
// ============================================================================

module kme_sad_array #(
  parameter int LANES = 8
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // stall copies
  input  logic [LANES-1:0]       stall_lane,
  input  logic                   stall_array,

  // token of the read in E0
  input  logic                   ref_rd_en,
  input  logic [2:0]             read_offset,
  input  logic                   read_first_row,
  input  logic                   read_last_row,
  input  logic [1:0]             read_candidate,
  input  logic [2:0]             read_pass,
  input  logic                   read_block_first,
  input  logic                   read_block_last,

  // bank outputs
  input  logic [255:0]           ref_rdata,
  input  logic [127:0]           cur_bank_rdata,

  // finished passes
  output logic [LANES-1:0][15:0] lane_sad,
  output logic                   pass_done,
  output logic [1:0]             pass_candidate,
  output logic [2:0]             pass_index,
  output logic                   pass_block_first,
  output logic                   pass_block_last,

  // the same pass end, four stages early
  output logic                   ahead_done,
  output logic [1:0]             ahead_candidate,
  output logic [2:0]             ahead_index
);

  localparam int WINDOW_BYTES = 15 + LANES;
  localparam int WINDOW_BITS  = 8 * WINDOW_BYTES;

  // ==========================================================================
  // Read in flight and skid
  // ==========================================================================

  logic         read_done;
  logic         flight_valid;
  logic [2:0]   flight_offset;
  logic         flight_first;
  logic         flight_last;
  logic [1:0]   flight_candidate;
  logic [2:0]   flight_pass;
  logic         flight_block_first;
  logic         flight_block_last;
  logic         token_clk;
  logic         skid_valid;
  logic         skid_clk;
  logic [255:0] skid_ref;
  logic [127:0] skid_cur;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_done    <= 1'b0;
      flight_valid <= 1'b0;
      skid_valid   <= 1'b0;
    end else begin
      read_done <= ref_rd_en;
      if (!stall_array) begin
        flight_valid <= ref_rd_en;
        skid_valid   <= 1'b0;
      end else if (read_done) begin
        skid_valid <= 1'b1;
      end
    end
  end

  // token fields
  kme_clock_gate u_token_gate (
    .clk         (clk),
    .enable      (!stall_array),
    .test_enable (scan_en),
    .gated_clk   (token_clk)
  );

  always_ff @(posedge token_clk) begin
    flight_offset      <= read_offset;
    flight_first       <= read_first_row;
    flight_last        <= read_last_row;
    flight_candidate   <= read_candidate;
    flight_pass        <= read_pass;
    flight_block_first <= read_block_first;
    flight_block_last  <= read_block_last;
  end

  // The bank output holds only for the cycle after a read. A read caught by
  // the first stall cycle is parked here and replayed into E1 after the stall.
  kme_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (stall_array & read_done),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_ref <= ref_rdata;
    skid_cur <= cur_bank_rdata;
  end

  // ==========================================================================
  // E1 bank output
  // ==========================================================================

  logic         e1_clk;
  logic [255:0] e1_ref;
  logic [127:0] e1_cur;
  logic         t1_valid;
  logic [2:0]   t1_offset;
  logic         t1_first;
  logic         t1_last;
  logic [1:0]   t1_candidate;
  logic [2:0]   t1_pass;
  logic         t1_block_first;
  logic         t1_block_last;

  kme_clock_gate u_e1_gate (
    .clk         (clk),
    .enable      (!stall_array & flight_valid),
    .test_enable (scan_en),
    .gated_clk   (e1_clk)
  );

  always_ff @(posedge e1_clk) begin
    if (skid_valid) begin
      e1_ref <= skid_ref;
      e1_cur <= skid_cur;
    end else begin
      e1_ref <= ref_rdata;
      e1_cur <= cur_bank_rdata;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      t1_valid <= 1'b0;
    end else if (!stall_array) begin
      t1_valid <= flight_valid;
    end
  end

  always_ff @(posedge token_clk) begin
    t1_offset      <= flight_offset;
    t1_first       <= flight_first;
    t1_last        <= flight_last;
    t1_candidate   <= flight_candidate;
    t1_pass        <= flight_pass;
    t1_block_first <= flight_block_first;
    t1_block_last  <= flight_block_last;
  end

  // ==========================================================================
  // E2 alignment
  // ==========================================================================

  logic                        e2_clk;
  logic [WINDOW_BITS-1:0]      shifted_ref;
  logic [WINDOW_BITS-1:0]      e2_ref;
  logic [127:0]                e2_cur;
  logic                        t2_valid;
  logic                        t2_first;
  logic                        t2_end;
  logic [1:0]                  t2_candidate;
  logic [2:0]                  t2_pass;
  logic                        t2_block_first;
  logic                        t2_block_last;

  assign shifted_ref = WINDOW_BITS'(e1_ref >> {t1_offset, 3'b000});

  kme_clock_gate u_e2_gate (
    .clk         (clk),
    .enable      (!stall_array & t1_valid),
    .test_enable (scan_en),
    .gated_clk   (e2_clk)
  );

  always_ff @(posedge e2_clk) begin
    e2_ref <= shifted_ref;
    e2_cur <= e1_cur;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      t2_valid <= 1'b0;
      t2_end   <= 1'b0;
    end else if (!stall_array) begin
      t2_valid <= t1_valid;
      t2_end   <= t1_valid & t1_last;
    end
  end

  always_ff @(posedge token_clk) begin
    t2_first       <= t1_first;
    t2_candidate   <= t1_candidate;
    t2_pass        <= t1_pass;
    t2_block_first <= t1_block_first;
    t2_block_last  <= t1_block_last;
  end

  // ==========================================================================
  // Pass end token, E3 to E7
  // ==========================================================================

  logic [7:3]      stage_end;
  logic [7:3][1:0] stage_candidate;
  logic [7:3][2:0] stage_pass;
  logic [7:3]      stage_block_first;
  logic [7:3]      stage_block_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_end <= '0;
    end else if (!stall_array) begin
      stage_end <= {stage_end[6:3], t2_end};
    end
  end

  always_ff @(posedge token_clk) begin
    stage_candidate   <= {stage_candidate[6:3], t2_candidate};
    stage_pass        <= {stage_pass[6:3], t2_pass};
    stage_block_first <= {stage_block_first[6:3], t2_block_first};
    stage_block_last  <= {stage_block_last[6:3], t2_block_last};
  end

  assign pass_done        = stage_end[7];
  assign pass_candidate   = stage_candidate[7];
  assign pass_index       = stage_pass[7];
  assign pass_block_first = stage_block_first[7];
  assign pass_block_last  = stage_block_last[7];

  assign ahead_done       = stage_end[3];
  assign ahead_candidate  = stage_candidate[3];
  assign ahead_index      = stage_pass[3];

  // ==========================================================================
  // E3 lane inputs, one copy for each group of lanes
  // ==========================================================================

  // Lanes side by side share their reference bytes, so a group of three
  // holds 18 reference bytes and the current row in place of three copies
  // of 32 bytes. Every E3 register is clocked in nearly every cycle of a
  // search, so this removes two thirds of the stage's clock and register
  // power. The last group holds the lanes left over, and its gate takes
  // the stall copy of the group's middle lane.
  localparam int GROUP_LANES = 3;
  localparam int GROUPS      = (LANES + GROUP_LANES - 1) / GROUP_LANES;
  localparam int GROUP_BITS  = 8 * (15 + GROUP_LANES);

  logic [GROUP_BITS-1:0] group_ref [GROUPS];
  logic [127:0]          group_cur [GROUPS];

  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    localparam int FIRST  = group * GROUP_LANES;
    localparam int COUNT  = (LANES - FIRST < GROUP_LANES) ? LANES - FIRST : GROUP_LANES;
    localparam int MIDDLE = FIRST + COUNT / 2;

    logic                      e3_clk;
    logic [8*(15+COUNT)-1:0]   e3_ref;
    logic [127:0]              e3_cur;

    kme_clock_gate u_e3_gate (
      .clk         (clk),
      .enable      (!stall_lane[MIDDLE] & t2_valid),
      .test_enable (scan_en),
      .gated_clk   (e3_clk)
    );

    always_ff @(posedge e3_clk) begin
      e3_ref <= e2_ref[FIRST*8 +: 8*(15+COUNT)];
      e3_cur <= e2_cur;
    end

    assign group_ref[group] = GROUP_BITS'(e3_ref);
    assign group_cur[group] = e3_cur;
  end

  // ==========================================================================
  // Lanes
  // ==========================================================================

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic             stall;
    logic [6:3]       valid;
    logic [6:3]       first;
    logic             e4_clk;
    logic             e5_clk;
    logic             e6_clk;
    logic             e7_clk;
    logic [15:0][7:0] e3_ref;
    logic [15:0][7:0] e3_cur;
    logic [15:0][7:0] e4_difference;
    logic [15:0]      e4_negative;
    logic [3:0][9:0]  e5_quad;
    logic [11:0]      e6_row;
    logic [15:0]      e7_sum;

    assign stall = stall_lane[lane];

    // lane control
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid <= '0;
      end else if (!stall) begin
        valid <= {valid[5:3], t2_valid};
      end
    end

    always_ff @(posedge clk) begin
      if (!stall) begin
        first <= {first[5:3], t2_first};
      end
    end

    // stage clock gates
    kme_clock_gate u_e4_gate (
      .clk         (clk),
      .enable      (!stall & valid[3]),
      .test_enable (scan_en),
      .gated_clk   (e4_clk)
    );

    kme_clock_gate u_e5_gate (
      .clk         (clk),
      .enable      (!stall & valid[4]),
      .test_enable (scan_en),
      .gated_clk   (e5_clk)
    );

    kme_clock_gate u_e6_gate (
      .clk         (clk),
      .enable      (!stall & valid[5]),
      .test_enable (scan_en),
      .gated_clk   (e6_clk)
    );

    kme_clock_gate u_e7_gate (
      .clk         (clk),
      .enable      (!stall & valid[6]),
      .test_enable (scan_en),
      .gated_clk   (e7_clk)
    );

    // E3 bytes of the lane
    assign e3_ref = group_ref[lane/GROUP_LANES][(lane%GROUP_LANES)*8 +: 128];
    assign e3_cur = group_cur[lane/GROUP_LANES];

    // E4 differences, negative ones kept inverted
    always_ff @(posedge e4_clk) begin
      for (int pixel = 0; pixel < 16; pixel++) begin
        logic [8:0] difference;
        difference = {1'b0, e3_ref[pixel]} - {1'b0, e3_cur[pixel]};
        e4_negative[pixel]   <= difference[8];
        e4_difference[pixel] <= difference[7:0] ^ {8{difference[8]}};
      end
    end

    // E5 sums of four
    // An inverted difference is one short of its magnitude. Its sign bit is
    // added here to make up for it.
    always_ff @(posedge e5_clk) begin
      for (int quad = 0; quad < 4; quad++) begin
        e5_quad[quad] <= (10'(e4_difference[4*quad])   + 10'(e4_difference[4*quad+1])
                        + 10'(e4_negative[4*quad])     + 10'(e4_negative[4*quad+1]))
                       + (10'(e4_difference[4*quad+2]) + 10'(e4_difference[4*quad+3])
                        + 10'(e4_negative[4*quad+2])   + 10'(e4_negative[4*quad+3]));
      end
    end

    // E6 row sum
    always_ff @(posedge e6_clk) begin
      e6_row <= (12'(e5_quad[0]) + 12'(e5_quad[1])) + (12'(e5_quad[2]) + 12'(e5_quad[3]));
    end

    // E7 accumulator
    always_ff @(posedge e7_clk) begin
      if (first[6]) begin
        e7_sum <= 16'(e6_row);
      end else begin
        e7_sum <= e7_sum + 16'(e6_row);
      end
    end

    assign lane_sad[lane] = e7_sum;
  end

endmodule
