// ============================================================================
// kme_select.sv
// Candidate list, rounding, clamping and overlap test
// ============================================================================

module kme_select #(
  parameter int LANES = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // band from projection
  input  logic             band_ready,
  output logic             band_done,
  input  logic [8:0]       neighbour_count,
  input  logic [255:0]     projected_valid,

  // field bank reads
  output logic             colocated_rd_en,
  output logic [7:0]       colocated_rd_addr,
  input  logic [63:0]      colocated_rdata,
  output logic             projected_rd_en,
  output logic [7:0]       projected_rd_addr,
  input  logic [63:0]      projected_rdata,

  // search set
  output logic             search_set_load,
  input  logic [8:0]       width,
  input  logic [8:0]       height,
  input  logic [7:0]       band_row,
  input  logic [26:0]      ref_base,
  input  logic [10:0]      ref_stride,
  input  logic [31:0]      gmv0,
  input  logic [31:0]      gmv1,

  // left neighbour
  input  logic             left_valid,
  input  logic [15:0]      left_x,
  input  logic [15:0]      left_y,

  // final set to the sequencer
  output logic             blk_valid,
  input  logic             blk_ready,
  output logic [7:0]       blk_column,
  output logic             blk_band_last,
  output logic [2:0]       blk_count,
  output logic [3:0][2:0]  blk_slot,
  output logic [3:0][2:0]  blk_offset,
  output logic [3:0][15:0] blk_cx,
  output logic [3:0][15:0] blk_cy,
  output logic [3:0][2:0]  blk_kind,
  input  logic [7:0]       slot_release,
  input  logic [7:0]       slot_filled,
  output logic [7:0]       slot_drop,

  // windows to the fetcher
  output logic             window_valid,
  input  logic             window_ready,
  output logic [2:0]       window_slot,
  output logic [2:0]       window_kind,
  output logic [26:0]      window_addr,
  output logic [10:0]      window_stride,
  output logic             window_two_words,
  output logic [1:0]       window_shift,
  output logic             window_hold,
  output logic             decide_valid,
  output logic [7:0]       decide_keep,
  output logic [7:0][2:0]  decide_slot,
  output logic             decide_lock,
  input  logic             held_dropped,
  input  logic             halt,
  output logic             release_valid,
  output logic [2:0]       release_kind,

  // search so far of the previous block
  input  logic             run_valid,
  input  logic [3:0]       run_done,
  input  logic [5:0]       run_passes,
  input  logic [15:0]      run_x,
  input  logic [15:0]      run_y
);

  localparam int          HALF   = LANES / 2;
  localparam logic [15:0] ABSENT = 16'h8000;

  localparam logic [2:0] KIND_COLOCATED = 3'd0;
  localparam logic [2:0] KIND_PROJECTED = 3'd1;
  localparam logic [2:0] KIND_LEFT      = 3'd2;
  localparam logic [2:0] KIND_TOP       = 3'd3;
  localparam logic [2:0] KIND_TOP_RIGHT = 3'd4;
  localparam logic [2:0] KIND_ZERO      = 3'd5;
  localparam logic [2:0] KIND_GMV0      = 3'd6;
  localparam logic [2:0] KIND_GMV1      = 3'd7;

  typedef enum logic [3:0] {
    S_IDLE,
    S_GROUP,
    S_READ_FIRST,
    S_READ_SECOND,
    S_CANDIDATES,
    S_GREEDY_LOW,
    S_GREEDY_HIGH,
    S_EARLY_WINDOWS,
    S_LEFT,
    S_ASSIGN,
    S_OUTPUT,
    S_ADDED_WINDOWS,
    S_REACH
  } state_t;

  state_t state;
  logic   final_phase;
  logic   pipe_empty;
  logic   windows_done;
  logic   left_fed;
  logic   feed_left;
  logic   finalize;

  logic [15:0] left_x_value;
  logic [15:0] left_y_value;

  // ==========================================================================
  // Band and block position
  // ==========================================================================

  logic [7:0] column;
  logic       group;
  logic       last_column;
  logic       band_closed;
  logic [7:0] slot_busy;
  logic [3:0] group_busy;

  assign last_column = {1'b0, column} == width - 9'd1;
  assign group_busy  = group ? slot_busy[7:4] : slot_busy[3:0];

  assign search_set_load = (state == S_IDLE) & band_ready & !band_closed;

  // A band is taken once. The flag waits for the projection side to drop
  // band_ready after band_done, which takes it a cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      band_closed <= 1'b0;
    end else if (band_done) begin
      band_closed <= 1'b1;
    end else if (!band_ready) begin
      band_closed <= 1'b0;
    end
  end

  // ==========================================================================
  // Field reads
  // ==========================================================================

  logic [31:0] vector_colocated;
  logic [31:0] vector_projected;
  logic [31:0] vector_top;
  logic [31:0] vector_top_right;
  logic [7:0]  found;
  logic [7:0]  present;
  logic        column_has_record;
  logic        right_has_record;

  assign colocated_rd_en   = (state == S_GROUP) & (group_busy == 4'd0) | (state == S_READ_FIRST);
  assign colocated_rd_addr = (state == S_READ_FIRST) ? column + 8'd1 : column;
  assign projected_rd_en   = (state == S_GROUP) & (group_busy == 4'd0);
  assign projected_rd_addr = column;

  assign column_has_record = {1'b0, column} < neighbour_count;
  assign right_has_record  = ({1'b0, column} + 9'd1 < neighbour_count) & !last_column;

  // Cost and source index of the projected record only matter to the
  // collision rule.
  logic [31:0] unused_projected_rank;

  assign unused_projected_rank = projected_rdata[63:32];

  logic column_clk;
  logic right_clk;

  kme_clock_gate u_column_gate (
    .clk         (clk),
    .enable      (state == S_READ_FIRST),
    .test_enable (scan_en),
    .gated_clk   (column_clk)
  );

  kme_clock_gate u_right_gate (
    .clk         (clk),
    .enable      (state == S_READ_SECOND),
    .test_enable (scan_en),
    .gated_clk   (right_clk)
  );

  always_ff @(posedge column_clk) begin
    vector_colocated <= colocated_rdata[31:0];
    vector_top       <= colocated_rdata[63:32];
    vector_projected <= projected_rdata[31:0];
  end

  always_ff @(posedge right_clk) begin
    vector_top_right <= colocated_rdata[63:32];
  end

  // The zero vector is always a candidate.
  assign present = found | (8'd1 << KIND_ZERO);

  // found flags
  logic found_clk;

  kme_clock_gate u_found_gate (
    .clk         (clk),
    .enable      ((state == S_READ_FIRST) | (state == S_READ_SECOND) | feed_left),
    .test_enable (scan_en),
    .gated_clk   (found_clk)
  );

  always_ff @(posedge found_clk) begin
    if (state == S_READ_FIRST) begin
      found[KIND_COLOCATED] <= column_has_record & (colocated_rdata[15:0] != ABSENT);
      found[KIND_PROJECTED] <= projected_valid[column];
      found[KIND_LEFT]      <= 1'b0;
      found[KIND_TOP]       <= column_has_record & (colocated_rdata[47:32] != ABSENT);
      found[KIND_ZERO]      <= 1'b0;
      found[KIND_GMV0]      <= gmv0[15:0] != ABSENT;
      found[KIND_GMV1]      <= gmv1[15:0] != ABSENT;
    end
    if (state == S_READ_SECOND) begin
      found[KIND_TOP_RIGHT] <= right_has_record & (colocated_rdata[47:32] != ABSENT);
    end
    if (feed_left) begin
      found[KIND_LEFT] <= 1'b1;
    end
  end

  // ==========================================================================
  // Clamp bounds
  // ==========================================================================

  logic signed [15:0] bound_low_x;
  logic signed [15:0] bound_high_x;
  logic signed [15:0] bound_low_y;
  logic signed [15:0] bound_high_y;

  logic bound_clk;

  kme_clock_gate u_bound_gate (
    .clk         (clk),
    .enable      (state == S_GROUP),
    .test_enable (scan_en),
    .gated_clk   (bound_clk)
  );

  // Bounds are stored in whole blocks. Their low four bits are constant and
  // are appended to the register, because synthesis drops a flop that
  // holds a constant one and the RTL check then reads it as zero.
  logic [11:0] block_low_x;
  logic [11:0] block_high_x;
  logic [11:0] block_low_y;
  logic [11:0] block_high_y;

  // The counts of blocks to the right of the block and below it are
  // signed: a band at a row at or past HEIGHT (GEOMETRY written before the
  // band) has a negative count below it, and its bound then lies above the
  // block, inside the picture.
  always_ff @(posedge bound_clk) begin
    block_low_x  <= -{4'd0, column};
    block_high_x <= 12'(signed'(width - 9'd1 - {1'b0, column})) - 12'd1;
    block_low_y  <= -{4'd0, band_row};
    block_high_y <= 12'(signed'(height - 9'd1 - {1'b0, band_row})) - 12'd1;
  end

  assign bound_low_x  = {block_low_x, 4'(HALF)};
  assign bound_high_x = {block_high_x, 4'(16 - (LANES - 1 - HALF))};
  assign bound_low_y  = {block_low_y, 4'd4};
  assign bound_high_y = {block_high_y, 4'd13};

  // ==========================================================================
  // Round, clamp and overlap pipeline
  // ==========================================================================

  logic [2:0]         feed_index;
  logic               feed_valid;
  logic [31:0]        feed_vector;
  logic               round_valid;
  logic [2:0]         round_index;
  logic signed [15:0] round_x;
  logic signed [15:0] round_y;
  logic               clamp_valid;
  logic [2:0]         clamp_index;
  logic signed [15:0] clamp_x;
  logic signed [15:0] clamp_y;
  logic signed [15:0] candidate_x [8];
  logic signed [15:0] candidate_y [8];
  logic [7:0]         overlap [8];
  logic               left_owed_zero;

  function automatic logic signed [15:0] round_pel(input logic signed [15:0] value);
    logic signed [16:0] biased;
    biased = 17'(value) + 17'sd2 - 17'(value[15]);
    return 16'(biased >>> 2);
  endfunction

  function automatic logic signed [15:0] clamp(input logic signed [15:0] value,
                                               input logic signed [15:0] low,
                                               input logic signed [15:0] high);
    if (value < low) begin
      return low;
    end else if (value > high) begin
      return high;
    end else begin
      return value;
    end
  endfunction

  function automatic logic close(input logic signed [15:0] a_x, input logic signed [15:0] a_y,
                                 input logic signed [15:0] b_x, input logic signed [15:0] b_y);
    logic signed [16:0] delta_x;
    logic signed [16:0] delta_y;
    delta_x = 17'(a_x) - 17'(b_x);
    delta_y = 17'(a_y) - 17'(b_y);
    return (delta_x < 17'sd0 + 17'(LANES)) && (delta_x > 17'sd0 - 17'(LANES)) &&
           (delta_y < 17'sd8) && (delta_y > -17'sd8);
  endfunction

  always_comb begin
    case (feed_index)
      KIND_COLOCATED: feed_vector = vector_colocated;
      KIND_PROJECTED: feed_vector = vector_projected;
      KIND_LEFT:      feed_vector = {left_y_value, left_x_value};
      KIND_TOP:       feed_vector = vector_top;
      KIND_TOP_RIGHT: feed_vector = vector_top_right;
      KIND_ZERO:      feed_vector = 32'd0;
      KIND_GMV0:      feed_vector = gmv0;
      default:        feed_vector = gmv1;
    endcase
  end

  // Candidates enter one a cycle in kind order, skipping left, which
  // enters alone once the previous block's result is known.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      feed_valid <= 1'b0;
      feed_index <= 3'd0;
    end else if (state == S_READ_SECOND) begin
      feed_valid <= 1'b1;
      feed_index <= KIND_COLOCATED;
    end else if (feed_left) begin
      feed_valid <= 1'b1;
      feed_index <= KIND_LEFT;
    end else if (feed_valid) begin
      if (feed_index == KIND_PROJECTED) begin
        feed_index <= KIND_TOP;
      end else if (feed_index == KIND_GMV1 || feed_index == KIND_LEFT) begin
        feed_valid <= 1'b0;
      end else begin
        feed_index <= feed_index + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      round_valid <= 1'b0;
      clamp_valid <= 1'b0;
    end else begin
      round_valid <= feed_valid;
      clamp_valid <= round_valid;
    end
  end

  logic               round_clk;
  logic               clamp_clk;
  logic signed [15:0] clamped_x;
  logic signed [15:0] clamped_y;

  kme_clock_gate u_round_gate (
    .clk         (clk),
    .enable      (feed_valid),
    .test_enable (scan_en),
    .gated_clk   (round_clk)
  );

  kme_clock_gate u_clamp_gate (
    .clk         (clk),
    .enable      (round_valid),
    .test_enable (scan_en),
    .gated_clk   (clamp_clk)
  );

  assign clamped_x = clamp(round_x, bound_low_x, bound_high_x);
  assign clamped_y = clamp(round_y, bound_low_y, bound_high_y);

  always_ff @(posedge round_clk) begin
    round_index <= feed_index;
    round_x     <= round_pel(feed_vector[15:0]);
    round_y     <= round_pel(feed_vector[31:16]);
  end

  always_ff @(posedge clamp_clk) begin
    clamp_index <= round_index;
    clamp_x     <= clamped_x;
    clamp_y     <= clamped_y;
  end

  for (genvar kind = 0; kind < 8; kind++) begin : g_candidate
    logic               candidate_clk;
    logic signed [15:0] stored_x;
    logic signed [15:0] stored_y;

    kme_clock_gate u_candidate_gate (
      .clk         (clk),
      .enable      (round_valid & (round_index == 3'(kind))),
      .test_enable (scan_en),
      .gated_clk   (candidate_clk)
    );

    always_ff @(posedge candidate_clk) begin
      stored_x <= clamped_x;
      stored_y <= clamped_y;
    end

    assign candidate_x[kind] = stored_x;
    assign candidate_y[kind] = stored_y;
  end

  // overlap rows
  logic overlap_clk;

  kme_clock_gate u_overlap_gate (
    .clk         (clk),
    .enable      (clamp_valid),
    .test_enable (scan_en),
    .gated_clk   (overlap_clk)
  );

  // Each candidate is compared with all eight stored ones. Only the pairs
  // with an earlier kind are used, except that the row of left also
  // serves every later kind.
  always_ff @(posedge overlap_clk) begin
    if (clamp_valid) begin
      for (int other = 0; other < 8; other++) begin
        overlap[clamp_index][other] <= close(clamp_x, clamp_y, candidate_x[other], candidate_y[other]);
      end
    end
  end

  assign pipe_empty = !feed_valid & !round_valid & !clamp_valid;
  assign feed_left  = (state == S_LEFT) & (column != 8'd0) & !left_fed & left_owed_zero & pipe_empty;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      left_fed <= 1'b0;
    end else if (feed_left) begin
      left_fed <= 1'b1;
    end else if (state != S_LEFT) begin
      left_fed <= 1'b0;
    end
  end

  // ==========================================================================
  // Greedy keep
  // ==========================================================================

  logic [7:0] keep_low;
  logic [7:0] keep_low_next;
  logic [7:0] keep_next;
  logic [7:0] reserve_next;
  logic [7:0] written_keep;
  logic [7:0] held_keep;
  logic [7:0] final_keep;

  function automatic logic pair(input logic [2:0] later, input logic [2:0] earlier);
    if (earlier == KIND_LEFT) begin
      return overlap[KIND_LEFT][later];
    end else begin
      return overlap[later][earlier];
    end
  endfunction

  always_comb begin
    keep_low_next = 8'd0;
    for (int kind = 0; kind < 4; kind++) begin
      logic blocked;
      blocked = 1'b0;
      for (int earlier = 0; earlier < kind; earlier++) begin
        blocked = blocked | (keep_low_next[earlier] & pair(3'(kind), 3'(earlier)));
      end
      keep_low_next[kind] = present[kind] & !blocked;
    end
  end

  always_comb begin
    logic [2:0] count;
    keep_next = keep_low;
    count     = 3'(keep_low[0]) + 3'(keep_low[1]) + 3'(keep_low[2]) + 3'(keep_low[3]);
    for (int kind = 4; kind < 8; kind++) begin
      logic blocked;
      blocked = 1'b0;
      for (int earlier = 0; earlier < kind; earlier++) begin
        blocked = blocked | (keep_next[earlier] & pair(3'(kind), 3'(earlier)));
      end
      keep_next[kind] = present[kind] & !blocked & (count != 3'd4);
      count           = count + 3'(keep_next[kind]);
    end
  end

  // Left can drop early windows and so bring back any candidate that they
  // had dropped. The reserve is every other candidate whose range is clear
  // of a kept co-located or projected one, which is all that the final set
  // can add besides left.
  always_comb begin
    reserve_next = 8'd0;
    for (int kind = KIND_TOP; kind < 8; kind++) begin
      reserve_next[kind] = present[kind] & !keep_next[kind] &
                           !(keep_low[KIND_COLOCATED] & pair(3'(kind), KIND_COLOCATED)) &
                           !(keep_low[KIND_PROJECTED] & pair(3'(kind), KIND_PROJECTED));
    end
    if (column == 8'd0) begin
      reserve_next = 8'd0;
    end
  end

  // Co-located and projected windows are written as they arrive, and so is
  // every early window of column 0, which has no left. The other early
  // windows and the reserve are held until the final set.
  //
  // A block with neither co-located nor projected window, an open set,
  // requests its early windows held, each once the previous block's search
  // lets it go or once that search is near its end (request_due below),
  // and releases each to be written as it arrives once left cannot drop
  // it. Left is the best vector of the previous block, whose search runs
  // meanwhile, so it is either that block's best so far or a vector of a
  // candidate that it has not yet searched to the end. An early window is released when neither
  // overlaps it, no reserve window before it in kind order overlaps it or
  // can push it out of the final set, and, for the last window of a full
  // early set, when each of them overlaps another early window, since the
  // final set drops that window otherwise. The port returns beats in
  // order of request, so windows are released in that order, each after
  // the ones requested before it.
  logic       open_set;
  logic       open_next;

  assign open_next = (column != 8'd0) & (keep_low[1:0] == 2'b00);

  // Once every candidate is stored, the early ones are compared with the
  // previous block's final set, which is still on the block outputs, one
  // pair a cycle (S_REACH, twenty cycles). For a range w and a final
  // candidate c, reach says that a vector in the range of c can overlap w,
  // as in close(), and span that every vector in it does. Ranges span x
  // from -HALF to LANES - 1 - HALF and y from -4 to 3 around their
  // candidate.
  logic [3:0]         valid_entry;
  logic [3:0]         left_entry;
  logic [31:0]        reach;
  logic [31:0]        span;
  logic [2:0]         reach_kind;
  logic [1:0]         reach_entry;
  logic               reach_done;
  logic signed [16:0] reach_dx;
  logic signed [16:0] reach_dy;
  logic               reach_clk;

  always_comb begin
    for (int entry = 0; entry < 4; entry++) begin
      valid_entry[entry] = 3'(entry) < blk_count;
      left_entry[entry]  = valid_entry[entry] & (blk_kind[entry] == KIND_LEFT);
    end
  end

  assign reach_done = (reach_kind == KIND_GMV1) & (reach_entry == 2'd3);

  // The comparisons run in a pipeline of three cycles: the pair's vectors
  // are selected and registered, then subtracted, then compared and
  // written. The last pair is written at the edge that enters
  // S_EARLY_WINDOWS, the first state that reads reach and span.
  logic signed [15:0] reach_ax;
  logic signed [15:0] reach_ay;
  logic signed [15:0] reach_bx;
  logic signed [15:0] reach_by;
  logic [4:0]         reach_pair [2];
  logic [1:0]         reach_fire;

  assign reach_dx = 17'(reach_ax) - 17'(reach_bx);
  assign reach_dy = 17'(reach_ay) - 17'(reach_by);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reach_fire <= 2'b00;
    end else begin
      reach_fire <= {reach_fire[0], state == S_REACH};
    end
  end

  kme_clock_gate u_reach_gate (
    .clk         (clk),
    .enable      ((state == S_CANDIDATES) | (state == S_REACH) | (reach_fire != 2'b00)),
    .test_enable (scan_en),
    .gated_clk   (reach_clk)
  );

  logic signed [16:0] reach_dx_q;
  logic signed [16:0] reach_dy_q;

  always_ff @(posedge reach_clk) begin
    if (state == S_CANDIDATES) begin
      reach_kind  <= KIND_TOP;
      reach_entry <= 2'd0;
    end else if (state == S_REACH) begin
      reach_entry <= reach_entry + 2'd1;
      if (reach_entry == 2'd3) begin
        reach_kind <= reach_kind + 3'd1;
      end
    end
    if (state == S_REACH) begin
      reach_ax      <= candidate_x[reach_kind];
      reach_ay      <= candidate_y[reach_kind];
      reach_bx      <= signed'(blk_cx[reach_entry]);
      reach_by      <= signed'(blk_cy[reach_entry]);
      reach_pair[0] <= {reach_kind, reach_entry};
    end
    if (reach_fire[0]) begin
      reach_dx_q    <= reach_dx;
      reach_dy_q    <= reach_dy;
      reach_pair[1] <= reach_pair[0];
    end
    if (reach_fire[1]) begin
      reach[reach_pair[1]] <= valid_entry[reach_pair[1][1:0]] &
                              (reach_dx_q > 17'sd0 - 17'(HALF + LANES)) & (reach_dx_q < 17'sd0 + 17'(2 * LANES - 1 - HALF)) &
                              (reach_dy_q > -17'sd12) & (reach_dy_q < 17'sd11);
      span[reach_pair[1]]  <= (reach_dx_q > 17'sd0 - 17'(HALF + 1)) & (reach_dx_q < 17'sd0 + 17'(LANES - HALF)) &
                              (reach_dy_q > -17'sd5) & (reach_dy_q < 17'sd4);
    end
  end

  // Order of an open set's early windows, from registers
  logic [7:0] early_keep;
  logic [7:0] early_last;
  logic [7:0] early_reserve;
  logic [7:0] reached;
  logic [7:0] reached_left;
  logic [7:0] order_first;
  logic [7:0] order_second;

  always_comb begin
    logic [2:0] count;
    count      = 3'd0;
    early_last = 8'd0;
    for (int kind = 0; kind < 8; kind++) begin
      count = count + 3'(early_keep[kind]);
      if (early_keep[kind]) begin
        early_last = 8'd1 << kind;
      end
    end
    if (count != 3'd4) begin
      early_last = 8'd0;
    end
  end

  always_comb begin
    reached      = 8'd0;
    reached_left = 8'd0;
    for (int kind = KIND_TOP; kind < 8; kind++) begin
      reached[kind]      = reach[4 * kind +: 4] != 4'd0;
      reached_left[kind] = (reach[4 * kind +: 4] & left_entry) != 4'd0;
    end
  end

  assign order_first  = open_set ? early_keep & ~reached : 8'd0;
  assign order_second = open_set ? early_keep & reached & ~reached_left : 8'd0;

  // Release of an open set's early windows. Left is the previous block's
  // best so far (run_x, run_y, once run_valid) or a vector of a final
  // candidate that it has not searched to the end (run_done clear).
  logic [3:0] undone;
  logic [7:0] best_close;
  logic [7:0] range_close;
  logic [7:0] release_safe;
  logic [7:0] last_best;
  logic [7:0] last_range;
  logic [7:0] returnable;
  logic [7:0] requested;
  logic [2:0] release_head;
  logic       release_any;
  logic       release_go;

  assign undone = valid_entry & ~run_done;

  // The conditions are judged in a pipeline of three cycles: the best so
  // far is clamped as every candidate of this block is (the left that it
  // would give) and registered, then compared with each candidate and
  // registered, then each kind's condition is registered. A window is
  // released only on conditions judged from values that have not changed
  // since: the previous block's search so far (run_valid, run_done,
  // run_x, run_y) has stayed the same for the last three cycles and in
  // this one, and the state has allowed a release in each of them.
  logic signed [15:0] run_cx;
  logic signed [15:0] run_cy;
  logic [7:0]         best_near;
  logic [7:0]         safe_judged;
  logic [36:0]        run_seen;
  logic               run_moved;
  logic               release_phase;
  logic [1:0]         release_settle;

  assign release_phase = open_set & ((state == S_EARLY_WINDOWS) | ((state == S_LEFT) & !left_fed));
  assign run_moved     = {run_valid, run_done, run_y, run_x} != run_seen;

  always_ff @(posedge clk) begin
    run_seen <= {run_valid, run_done, run_y, run_x};
    run_cx   <= clamp(signed'(run_x), bound_low_x, bound_high_x);
    run_cy   <= clamp(signed'(run_y), bound_low_y, bound_high_y);
    for (int kind = 0; kind < 8; kind++) begin
      best_near[kind] <= run_valid & close(run_cx, run_cy, candidate_x[kind], candidate_y[kind]);
    end
    safe_judged <= release_safe;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_settle <= 2'd0;
    end else if (run_moved || !release_phase) begin
      release_settle <= 2'd0;
    end else if (release_settle != 2'd3) begin
      release_settle <= release_settle + 2'd1;
    end
  end

  always_comb begin
    for (int kind = 0; kind < 8; kind++) begin
      best_close[kind]  = best_near[kind];
      range_close[kind] = (kind >= KIND_TOP) && ((reach[4 * (kind % 8) +: 4] & undone) != 4'd0);
    end
  end

  // A reserve window comes back into the final set only if left drops
  // each early window before it that overlaps it and does not overlap the
  // reserve window itself: the best so far, or a vector of a range that
  // reaches the early window and does not lie wholly within the overlap
  // of the reserve window.
  always_comb begin
    for (int kind = 0; kind < 8; kind++) begin
      logic blocked;
      blocked = 1'b0;
      for (int earlier = 0; earlier < kind; earlier++) begin
        logic freed;
        freed = best_close[earlier] & !best_close[kind];
        if (earlier >= KIND_TOP && kind >= KIND_TOP) begin
          freed = freed | ((reach[4 * earlier +: 4] & undone & ~span[4 * kind +: 4]) != 4'd0);
        end
        blocked = blocked | (early_keep[earlier] & pair(3'(kind), 3'(earlier)) & !freed);
      end
      returnable[kind] = early_reserve[kind] & !blocked;
    end
  end

  always_comb begin
    for (int kind = 0; kind < 8; kind++) begin
      logic [2:0] rank;
      logic [2:0] reserves;
      logic       clear;
      logic       other_best;
      logic       covered_all;
      rank        = 3'd0;
      reserves    = 3'd0;
      clear       = 1'b1;
      other_best  = 1'b0;
      covered_all = 1'b1;
      for (int earlier = 0; earlier < kind; earlier++) begin
        rank     = rank + 3'(early_keep[earlier]);
        reserves = reserves + 3'(returnable[earlier]);
        clear    = clear & !(returnable[earlier] & pair(3'(kind), 3'(earlier)));
      end
      for (int other = 0; other < 8; other++) begin
        other_best = other_best | (other != kind && early_keep[other] && best_close[other]);
      end
      for (int entry = 0; entry < 4; entry++) begin
        logic covered;
        covered = 1'b0;
        for (int other = KIND_TOP; other < 8; other++) begin
          covered = covered | (other != kind && early_keep[other] && span[4 * other + entry]);
        end
        covered_all = covered_all & (!undone[entry] | covered);
      end
      last_best[kind]    = !early_last[kind] | !run_valid | other_best;
      last_range[kind]   = !early_last[kind] | covered_all;
      release_safe[kind] = !best_close[kind] & !range_close[kind] & clear &
                           ((reserves == 3'd0) | (4'(rank) + 4'(reserves) < 4'd4)) &
                           last_best[kind] & last_range[kind];
    end
  end

  // Place of each kind in the order of request inside each class of
  // request_key (below). The last window of a full early set is dropped
  // when left overlaps no other early window. The previous block searches its left last, so unless
  // the range of that left lies within the overlap of an early window,
  // this stays open until the end, and the last window goes behind the
  // others of its group.
  logic [7:0][4:0] order_key;
  logic            left_covered;

  always_comb begin
    left_covered = 1'b1;
    for (int entry = 0; entry < 4; entry++) begin
      logic covered;
      covered = 1'b0;
      for (int kind = KIND_TOP; kind < 8; kind++) begin
        covered = covered | (early_keep[kind] & span[4 * kind + entry]);
      end
      left_covered = left_covered & (!left_entry[entry] | covered);
    end
  end

  always_comb begin
    for (int kind = 0; kind < 8; kind++) begin
      logic [1:0] group_of;
      logic [2:0] place;
      group_of = order_first[kind] ? 2'd0 : (order_second[kind] ? 2'd1 : 2'd2);
      if (group_of == 2'd2) begin
        place = 3'(kind);
      end else if (early_last[kind] && !left_covered) begin
        place = 3'd7;
      end else begin
        place = 3'(7 - kind);
      end
      order_key[kind] = {group_of, place};
    end
  end

  function automatic logic [2:0] first_of(input logic [7:0] mask, input logic [7:0][4:0] key);
    logic [2:0] best;
    logic [4:0] best_key;
    best     = 3'd0;
    best_key = 5'h1f;
    for (int kind = 0; kind < 8; kind++) begin
      if (mask[kind] && key[kind] < best_key) begin
        best     = 3'(kind);
        best_key = key[kind];
      end
    end
    return best;
  endfunction


  // A release stops once the previous block has compared every candidate,
  // since left is then known, and it waits while HALT may drop held beats.
  assign release_go = release_phase & (release_settle == 2'd3) & !run_moved & release_any &
                      safe_judged[release_head] & (undone != 4'd0) &
                      !halt & !held_dropped;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_valid <= 1'b0;
    end else begin
      release_valid <= release_go;
    end
  end

  always_ff @(posedge clk) begin
    if (release_go) begin
      release_kind <= release_head;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      requested <= 8'd0;
    end else if (state == S_GREEDY_HIGH && !final_phase) begin
      requested <= 8'd0;
    end else if (window_valid && window_ready && state == S_EARLY_WINDOWS) begin
      requested[window_kind] <= 1'b1;
    end
  end

  // keep sets
  logic keep_clk;
  logic keep_load;

  assign keep_load = (state == S_GREEDY_LOW) | (state == S_GREEDY_HIGH) | release_go;

  kme_clock_gate u_keep_gate (
    .clk         (clk),
    .enable      (keep_load),
    .test_enable (scan_en),
    .gated_clk   (keep_clk)
  );

  always_ff @(posedge keep_clk) begin
    if (state == S_GREEDY_LOW) begin
      keep_low <= keep_low_next;
    end
    if (state == S_GREEDY_HIGH && !final_phase) begin
      open_set      <= open_next;
      early_keep    <= keep_next;
      early_reserve <= reserve_next;
      if (column == 8'd0) begin
        written_keep <= keep_next;
        held_keep    <= 8'd0;
      end else if (open_next) begin
        written_keep <= 8'd0;
        held_keep    <= keep_next | reserve_next;
      end else begin
        written_keep <= keep_next & 8'b0000_0011;
        held_keep    <= (keep_next | reserve_next) & 8'b1111_1100;
      end
    end
    if (state == S_GREEDY_HIGH && final_phase) begin
      final_keep <= keep_next;
    end
    if (release_go) begin
      written_keep[release_head] <= 1'b1;
      held_keep[release_head]    <= 1'b0;
    end
  end

  // ==========================================================================
  // Slot assignment
  // ==========================================================================

  // Block parity picks the four slots of a block, so the next block can be
  // fetched while this one is searched. A window's slot is its place in the
  // final set. Windows written before the final set is known are co-located
  // and projected, or all of column 0, and have the same place in the early
  // set.
  //
  // An open set writes its early windows at their places in the early set.
  // The final set keeps those slots, and left and the reserve windows that
  // it adds take the slots left free, in kind order.
  logic [1:0] slot_of [8];
  logic [7:0] late;
  logic [3:0] kept_slots;
  logic [7:0] added;

  assign late  = final_keep & ~written_keep & ~(held_keep & {8{!held_dropped}});
  assign added = final_keep & ~written_keep;

  always_comb begin
    kept_slots = 4'd0;
    for (int kind = 0; kind < 8; kind++) begin
      if (written_keep[kind] && final_keep[kind]) begin
        kept_slots[slot_of[kind]] = 1'b1;
      end
    end
  end

  // slot map
  logic slot_of_clk;
  logic slot_of_load;

  assign slot_of_load = ((state == S_GREEDY_HIGH) & !(final_phase & open_set)) | ((state == S_ASSIGN) & open_set);

  kme_clock_gate u_slot_of_gate (
    .clk         (clk),
    .enable      (slot_of_load),
    .test_enable (scan_en),
    .gated_clk   (slot_of_clk)
  );

  always_ff @(posedge slot_of_clk) begin
    if (state == S_GREEDY_HIGH && !(final_phase && open_set)) begin
      for (int kind = 0; kind < 8; kind++) begin
        logic [2:0] rank;
        rank = 3'd0;
        for (int earlier = 0; earlier < kind; earlier++) begin
          rank = rank + 3'(keep_next[earlier]);
        end
        slot_of[kind] <= rank[1:0];
      end
    end
    if (state == S_ASSIGN && open_set) begin
      for (int kind = 0; kind < 8; kind++) begin
        logic [2:0] order;
        logic [2:0] free;
        order = 3'd0;
        for (int earlier = 0; earlier < kind; earlier++) begin
          order = order + 3'(added[earlier]);
        end
        for (int slot = 3; slot >= 0; slot--) begin
          free = 3'd0;
          for (int lower = 0; lower < slot; lower++) begin
            free = free + 3'(!kept_slots[lower]);
          end
          if (added[kind] && !kept_slots[slot] && free == order) begin
            slot_of[kind] <= 2'(slot);
          end
        end
      end
    end
  end

  // ==========================================================================
  // Window requests
  // ==========================================================================

  // The row address needs Y0 * REF_STRIDE. A shift-and-add over the stride
  // bits takes at most eleven cycles, which the block has to spare.
  typedef enum logic [2:0] {
    W_SCAN,
    W_SETUP,
    W_BASE,
    W_MULTIPLY,
    W_OFFER
  } window_state_t;

  window_state_t      window_state;
  logic [7:0]         window_pending;
  logic [7:0]         window_reserve;
  logic               windows_active;
  logic [15:0]        first_column;
  logic [15:0]        first_row;
  logic [11:0]        window_column;
  logic [11:0]        window_row;
  logic [26:0]        multiplicand;
  logic [10:0]        multiplier;
  logic [2:0]         lowest_pending;
  logic [5:0]         last_in_word;

  // Requests of an open set's early windows. Before the previous block
  // has DUE_PASSES passes or fewer left to compare, only a window that its
  // search so far lets go (release_safe) is requested, so that no window
  // that left may still drop stands in front of it at the port. From then
  // on, and once that block's result is out, the windows left are
  // requested without waiting, in the order of request_key: those that
  // may be let go first, then those that neither the best so far nor a
  // range not yet searched can drop, then those that only a range not yet
  // searched can drop, then those that the best so far overlaps and the
  // last window of a full early set that left may push out (last_best or
  // last_range clear: the best so far, or a range not yet searched, may
  // overlap no other early window), each class in the order of order_key. DUE_PASSES passes take at least 16
  // cycles each, so the windows requested then arrive, at 200 cycles of
  // latency, before the block's first search reads them.
  localparam logic [5:0] DUE_PASSES = 6'd13;

  logic [5:0]      passes_left;
  logic            request_due;
  logic [7:0][6:0] request_key;
  logic [3:0][2:0] placed_kind;
  logic [2:0]      request_count;
  logic [2:0]      release_count;
  logic [7:0]      early_pending;
  logic [7:0]      pick_mask;
  logic            pick_ok;

  assign passes_left = {blk_count, 3'd0} - run_passes;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_due <= 1'b0;
    end else if (state != S_EARLY_WINDOWS) begin
      request_due <= 1'b0;
    end else if (left_owed_zero || passes_left <= DUE_PASSES) begin
      request_due <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    for (int kind = 0; kind < 8; kind++) begin
      logic [1:0] class_of;
      if (release_safe[kind]) begin
        class_of = 2'd0;
      end else if (best_close[kind] || !last_best[kind] || !last_range[kind]) begin
        class_of = 2'd3;
      end else if (range_close[kind]) begin
        class_of = 2'd2;
      end else begin
        class_of = 2'd1;
      end
      request_key[kind] <= {class_of, order_key[kind]};
    end
  end

  assign early_pending = window_pending & early_keep;

  always_comb begin
    pick_mask = 8'd0;
    for (int kind = 0; kind < 8; kind++) begin
      pick_mask[kind] = early_pending[kind] & (request_due | (request_key[kind][6:5] == 2'd0));
    end
  end

  // The pick is registered: a three-level tree of comparisons over the
  // eight kinds, masked ones losing, equal keys going to the lower kind.
  // It serves a request only while window_pending is what it was in the
  // cycle that made it, so no window is requested twice.
  function automatic logic [2:0] least_key(input logic [7:0] mask, input logic [7:0][6:0] key);
    logic [3:0][7:0] value1;
    logic [3:0][2:0] kind1;
    logic [1:0][7:0] value2;
    logic [1:0][2:0] kind2;
    for (int index = 0; index < 4; index++) begin
      logic [7:0] a;
      logic [7:0] b;
      a = {!mask[2 * index], key[2 * index]};
      b = {!mask[2 * index + 1], key[2 * index + 1]};
      value1[index] = (a <= b) ? a : b;
      kind1[index]  = (a <= b) ? 3'(2 * index) : 3'(2 * index + 1);
    end
    for (int index = 0; index < 2; index++) begin
      value2[index] = (value1[2 * index] <= value1[2 * index + 1]) ? value1[2 * index] : value1[2 * index + 1];
      kind2[index]  = (value1[2 * index] <= value1[2 * index + 1]) ? kind1[2 * index] : kind1[2 * index + 1];
    end
    return (value2[0] <= value2[1]) ? kind2[0] : kind2[1];
  endfunction

  logic [2:0] pick_kind;
  logic       pick_any;
  logic [7:0] pick_seen;

  always_ff @(posedge clk) begin
    pick_kind <= least_key(pick_mask, request_key);
    pick_any  <= pick_mask != 8'd0;
    pick_seen <= window_pending;
  end

  assign pick_ok = !open_set || (state != S_EARLY_WINDOWS) || (early_pending == 8'd0) ||
                   (pick_any && pick_seen == window_pending);

  // Kind at each place in the order of request; windows are released in
  // that order, since the port returns beats in it, so the head is the
  // window at the place of the count of releases.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_count <= 3'd0;
      release_count <= 3'd0;
      placed_kind   <= '0;
    end else if (state == S_GREEDY_HIGH && !final_phase) begin
      request_count <= 3'd0;
      release_count <= 3'd0;
    end else begin
      if (state == S_EARLY_WINDOWS && window_state == W_SCAN && windows_active &&
          early_pending != 8'd0 && pick_ok) begin
        request_count                    <= request_count + 3'd1;
        placed_kind[request_count[1:0]] <= lowest_pending;
      end
      if (release_go) begin
        release_count <= release_count + 3'd1;
      end
    end
  end

  assign release_head = placed_kind[release_count[1:0]];
  assign release_any  = (release_count != request_count) & requested[release_head];

  assign windows_active = (state == S_EARLY_WINDOWS) | (state == S_ADDED_WINDOWS);
  assign windows_done   = windows_active & (window_state == W_SCAN) & (window_pending == 8'd0) &
                          (window_reserve == 8'd0);

  // Windows written as they arrive are requested ahead of held ones, and
  // an open set's early windows in the order of their release.
  logic [7:0] pick_pending;

  assign pick_pending = ((window_pending & ~held_keep) != 8'd0) ? (window_pending & ~held_keep) : window_pending;

  always_comb begin
    lowest_pending = 3'd0;
    if (state == S_EARLY_WINDOWS && open_set && early_pending != 8'd0) begin
      lowest_pending = pick_kind;
    end else begin
      for (int kind = 7; kind >= 0; kind--) begin
        if (pick_pending[kind]) begin
          lowest_pending = 3'(kind);
        end
      end
    end
  end

  assign first_column = {4'd0, column, 4'd0} + candidate_x[window_kind] - 16'(HALF);
  assign first_row    = {4'd0, band_row, 4'd0} + candidate_y[window_kind] - 16'sd4;
  assign last_in_word = {1'b0, window_column[4:0]} + 6'(14 + LANES);

  // Clamping keeps both within the frame, so the upper bits are zero.
  logic [12:0] unused_window_bits;

  assign unused_window_bits = {first_column[15:12], first_row[15:12], last_in_word[4:0]};

  // request sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_state <= W_SCAN;
      window_valid <= 1'b0;
    end else begin
      case (window_state)
        W_SCAN: begin
          if (windows_active && window_pending != 8'd0 && pick_ok) begin
            window_kind  <= lowest_pending;
            window_state <= W_SETUP;
          end
        end
        W_SETUP: begin
          window_state <= W_BASE;
        end
        W_BASE: begin
          window_state <= W_MULTIPLY;
        end
        W_MULTIPLY: begin
          if (multiplier == 11'd0) begin
            window_valid <= 1'b1;
            window_state <= W_OFFER;
          end
        end
        default: begin
          if (window_ready) begin
            window_valid <= 1'b0;
            window_state <= W_SCAN;
          end
        end
      endcase
    end
  end

  // pending and reserve lists
  logic pending_clk;
  logic pending_load;

  assign pending_load = !rst_n | ((window_state == W_SCAN) &
                        (((state == S_GREEDY_HIGH) & !final_phase) | (state == S_ASSIGN) | windows_active));

  kme_clock_gate u_pending_gate (
    .clk         (clk),
    .enable      (pending_load),
    .test_enable (scan_en),
    .gated_clk   (pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    if (!rst_n) begin
      window_pending <= 8'd0;
      window_reserve <= 8'd0;
    end else if (window_state == W_SCAN) begin
      if (state == S_GREEDY_HIGH && !final_phase) begin
        window_pending <= keep_next;
        window_reserve <= reserve_next;
      end else if (state == S_ASSIGN) begin
        window_pending <= late;
      end else if (windows_active && window_pending != 8'd0) begin
        if (pick_ok) begin
          window_pending <= window_pending & ~(8'd1 << lowest_pending);
        end
      end else if (windows_active && window_reserve != 8'd0) begin
        window_pending <= window_reserve;
        window_reserve <= 8'd0;
      end
    end
  end

  // window position and stride
  logic setup_clk;

  kme_clock_gate u_setup_gate (
    .clk         (clk),
    .enable      (window_state == W_SETUP),
    .test_enable (scan_en),
    .gated_clk   (setup_clk)
  );

  always_ff @(posedge setup_clk) begin
    if (rst_n && window_state == W_SETUP) begin
      window_column <= first_column[11:0];
      window_row    <= first_row[11:0];
      window_slot   <= {group, slot_of[window_kind]};
      window_stride <= ref_stride;
      window_hold   <= (state == S_EARLY_WINDOWS) & held_keep[window_kind];
    end
  end

  // row address multiply
  logic multiply_clk;

  kme_clock_gate u_multiply_gate (
    .clk         (clk),
    .enable      ((window_state == W_BASE) | ((window_state == W_MULTIPLY) & (multiplier != 11'd0))),
    .test_enable (scan_en),
    .gated_clk   (multiply_clk)
  );

  always_ff @(posedge multiply_clk) begin
    if (rst_n && window_state == W_BASE) begin
      window_two_words <= last_in_word[5];
      window_shift     <= window_column[4:3];
      window_addr      <= ref_base + 27'(window_column[11:5]);
      multiplicand     <= 27'(window_row);
      multiplier       <= window_stride;
    end else if (rst_n && window_state == W_MULTIPLY && multiplier != 11'd0) begin
      if (multiplier[0]) begin
        window_addr <= window_addr + multiplicand;
      end
      multiplicand <= multiplicand << 1;
      multiplier   <= multiplier >> 1;
    end
  end

  // ==========================================================================
  // Left neighbour
  // ==========================================================================

  // Each final set produces exactly one later left pulse, in block order.
  // A block after column 0 waits until every pulse owed has arrived, so
  // the last one held is its left neighbour.
  logic [1:0]  left_owed;

  assign left_owed_zero = left_owed == 2'd0;
  assign finalize       = (state == S_OUTPUT) & !blk_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      left_owed <= 2'd0;
    end else if (finalize && !left_valid) begin
      left_owed <= left_owed + 2'd1;
    end else if (left_valid && !finalize) begin
      left_owed <= left_owed - 2'd1;
    end
  end

  // left vector
  logic left_clk;

  kme_clock_gate u_left_gate (
    .clk         (clk),
    .enable      (left_valid),
    .test_enable (scan_en),
    .gated_clk   (left_clk)
  );

  always_ff @(posedge left_clk) begin
    if (left_valid) begin
      left_x_value <= left_x;
      left_y_value <= left_y;
    end
  end

  // ==========================================================================
  // Final set
  // ==========================================================================

  logic [2:0] final_count;

  assign final_count = 3'(final_keep[0]) + 3'(final_keep[1]) + 3'(final_keep[2]) + 3'(final_keep[3]) +
                       3'(final_keep[4]) + 3'(final_keep[5]) + 3'(final_keep[6]) + 3'(final_keep[7]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      blk_valid <= 1'b0;
    end else if (finalize) begin
      blk_valid <= 1'b1;
    end else if (blk_ready) begin
      blk_valid <= 1'b0;
    end
  end

  logic final_clk;

  kme_clock_gate u_final_gate (
    .clk         (clk),
    .enable      (finalize),
    .test_enable (scan_en),
    .gated_clk   (final_clk)
  );

  always_ff @(posedge final_clk) begin
    blk_column    <= column;
    blk_band_last <= last_column;
    blk_count     <= final_count;
    for (int entry = 0; entry < 4; entry++) begin
      blk_slot[entry]   <= 3'd0;
      blk_offset[entry] <= 3'd0;
      blk_cx[entry]     <= 16'd0;
      blk_cy[entry]     <= 16'd0;
      blk_kind[entry]   <= 3'd0;
    end
    for (int kind = 0; kind < 8; kind++) begin
      logic [2:0] rank;
      rank = 3'd0;
      for (int earlier = 0; earlier < kind; earlier++) begin
        rank = rank + 3'(final_keep[earlier]);
      end
      if (final_keep[kind] && rank < 3'd4) begin
        blk_slot[rank[1:0]]   <= {group, slot_of[kind]};
        blk_offset[rank[1:0]] <= 3'(candidate_x[kind] - 16'(HALF));
        blk_cx[rank[1:0]]     <= candidate_x[kind];
        blk_cy[rank[1:0]]     <= candidate_y[kind];
        blk_kind[rank[1:0]]   <= 3'(kind);
      end
    end
  end

  // Held windows that the final set keeps are written into the slots just
  // assigned, and the fetcher drops the other held windows of the block.
  // When HALT has already dropped them, the kept ones are requested again
  // with the late windows. The fetcher looks the slots up as the beats
  // arrive, so they change only with the next decision. Column 0 makes
  // none, because its final set does not wait for the previous block.
  logic decide;

  assign decide = finalize & (column != 8'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decide_valid <= 1'b0;
    end else begin
      decide_valid <= decide;
    end
  end

  // held window decision
  logic decide_clk;

  kme_clock_gate u_decide_gate (
    .clk         (clk),
    .enable      (decide),
    .test_enable (scan_en),
    .gated_clk   (decide_clk)
  );

  always_ff @(posedge decide_clk) begin
    if (decide) begin
      decide_keep <= final_keep & held_keep & {8{!held_dropped}};
      for (int kind = 0; kind < 8; kind++) begin
        decide_slot[kind] <= {group, slot_of[kind]};
      end
    end
  end

  // The fetcher drops no held window from the choice of the late windows
  // until the decision has reached it.
  assign decide_lock = (state == S_ASSIGN) | (state == S_OUTPUT) | decide_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      band_done <= 1'b0;
    end else begin
      band_done <= finalize & last_column;
    end
  end

  // ==========================================================================
  // Slot occupancy
  // ==========================================================================

  logic [3:0] early_slots;
  logic [3:0] final_slots;

  always_comb begin
    early_slots = 4'd0;
    final_slots = 4'd0;
    for (int kind = 0; kind < 8; kind++) begin
      if (written_keep[kind]) begin
        early_slots[slot_of[kind]] = 1'b1;
      end
      if (final_keep[kind]) begin
        final_slots[slot_of[kind]] = 1'b1;
      end
    end
  end

  // An open set's written early windows that its final set drops are
  // all written before the final set is passed on, so no beat of a dropped
  // one is still in flight when its slot is cleared for a window that the
  // final set adds. The windows that it keeps may still be arriving.
  logic [3:0] filled_group;
  logic       drops_filled;

  assign filled_group = group ? slot_filled[7:4] : slot_filled[3:0];
  assign drops_filled = !open_set | ((early_slots & ~kept_slots & ~filled_group) == 4'd0);

  // drop and busy flags
  logic occupancy_clk;
  logic occupancy_load;

  assign occupancy_load = !rst_n | finalize | (slot_drop != 8'd0) | (slot_release != 8'd0) |
                          ((state == S_EARLY_WINDOWS) & (window_state == W_SCAN));

  kme_clock_gate u_occupancy_gate (
    .clk         (clk),
    .enable      (occupancy_load),
    .test_enable (scan_en),
    .gated_clk   (occupancy_clk)
  );

  always_ff @(posedge occupancy_clk) begin
    if (!rst_n) begin
      slot_drop <= 8'd0;
    end else if (finalize && open_set) begin
      slot_drop <= group ? {early_slots & ~kept_slots, 4'd0} : {4'd0, early_slots & ~kept_slots};
    end else begin
      slot_drop <= 8'd0;
    end
  end

  always_ff @(posedge occupancy_clk) begin
    if (!rst_n) begin
      slot_busy <= 8'd0;
    end else begin
      for (int slot = 0; slot < 8; slot++) begin
        if (state == S_EARLY_WINDOWS && window_state == W_SCAN && group == slot[2] && early_slots[slot % 4]) begin
          slot_busy[slot] <= 1'b1;
        end else if (finalize && group == slot[2]) begin
          slot_busy[slot] <= final_slots[slot % 4];
        end else if (slot_release[slot]) begin
          slot_busy[slot] <= 1'b0;
        end
      end
    end
  end

  // ==========================================================================
  // Block sequence
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state       <= S_IDLE;
      final_phase <= 1'b0;
    end else begin
      case (state)
        S_IDLE: begin
          if (band_ready && !band_closed) begin
            state <= S_GROUP;
          end
        end
        S_GROUP: begin
          final_phase <= 1'b0;
          if (group_busy == 4'd0) begin
            state <= S_READ_FIRST;
          end
        end
        S_READ_FIRST: begin
          state <= S_READ_SECOND;
        end
        S_READ_SECOND: begin
          state <= S_CANDIDATES;
        end
        S_CANDIDATES: begin
          if (pipe_empty) begin
            state <= S_REACH;
          end
        end
        S_REACH: begin
          if (reach_done) begin
            state <= S_GREEDY_LOW;
          end
        end
        S_GREEDY_LOW: begin
          state <= S_GREEDY_HIGH;
        end
        S_GREEDY_HIGH: begin
          if (final_phase) begin
            state <= S_ASSIGN;
          end else begin
            state <= S_EARLY_WINDOWS;
          end
        end
        S_EARLY_WINDOWS: begin
          if (windows_done) begin
            state <= S_LEFT;
          end
        end
        S_LEFT: begin
          if (column == 8'd0 || (left_fed && pipe_empty)) begin
            final_phase <= 1'b1;
            state       <= S_GREEDY_LOW;
          end
        end
        S_ASSIGN: begin
          if (drops_filled) begin
            state <= S_OUTPUT;
          end
        end
        S_OUTPUT: begin
          if (!blk_valid) begin
            state <= S_ADDED_WINDOWS;
          end
        end
        default: begin
          if (windows_done) begin
            if (last_column) begin
              state <= S_IDLE;
            end else begin
              state <= S_GROUP;
            end
          end
        end
      endcase
    end
  end

  // block position
  logic position_clk;
  logic position_load;

  assign position_load = !rst_n | search_set_load | ((state == S_ADDED_WINDOWS) & windows_done);

  kme_clock_gate u_position_gate (
    .clk         (clk),
    .enable      (position_load),
    .test_enable (scan_en),
    .gated_clk   (position_clk)
  );

  always_ff @(posedge position_clk) begin
    if (!rst_n) begin
      column <= 8'd0;
      group  <= 1'b0;
    end else if (search_set_load) begin
      column <= 8'd0;
    end else if (state == S_ADDED_WINDOWS && windows_done) begin
      if (!last_column) begin
        column <= column + 8'd1;
      end
      group <= !group;
    end
  end

endmodule
