// ============================================================================
// kme_result.sv
// Lane minimum, running best and output queue
// ============================================================================

module kme_result #(
  parameter int LANES = 8
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   stall_result,

  // finished passes
  input  logic [LANES-1:0][15:0] lane_sad,
  input  logic                   pass_done,
  input  logic [1:0]             pass_candidate,
  input  logic                   pass_block_first,
  input  logic                   pass_block_last,
  input  logic                   ahead_done,
  input  logic [1:0]             ahead_candidate,
  input  logic [2:0]             ahead_index,

  // block descriptor
  input  logic [7:0]             desc_column,
  input  logic [2:0]             desc_count,
  input  logic [3:0][15:0]       desc_cx,
  input  logic [3:0][15:0]       desc_cy,
  input  logic [3:0][2:0]        desc_kind,
  input  logic                   desc_error,

  // stall source
  output logic                   queue_full_next,

  // result stream
  output logic                   res_valid,
  input  logic                   res_ready,
  output logic [63:0]            res_data,

  // left neighbour for selection
  output logic                   left_valid,
  output logic [15:0]            left_x,
  output logic [15:0]            left_y,

  // search so far of the block in the compare, for the next block's
  // early windows: best vector in pixels, valid once a pass is compared,
  // and the candidates whose eight passes are all compared, and the
  // number of its passes compared
  output logic                   run_valid,
  output logic [3:0]             run_done,
  output logic [5:0]             run_passes,
  output logic [15:0]            run_x,
  output logic [15:0]            run_y
);

  localparam int HALF   = LANES / 2;
  localparam int GROUPS = (LANES + 3) / 4;

  logic stall;

  assign stall = stall_result;

  // ==========================================================================
  // Pass constants
  // ==========================================================================

  // These are worked out from the pass end seen at E3 and are ready when the
  // accumulators finish. The next pass end comes at least 16 advances later.
  logic                  step_one;
  logic                  step_two;
  logic                  step_three;
  logic signed [15:0]    selected_cx;
  logic signed [15:0]    selected_cy;
  logic        [2:0]     selected_pass;
  logic signed [15:0]    pass_y;
  logic                  pass_last;
  logic signed [15:0]    pass_x_base;
  logic        [15:0]    pass_abs_y;
  logic signed [5:0]     zero_lane;
  logic        [16:0]    pass_plus;
  logic        [16:0]    pass_minus;
  logic [LANES-1:0][4:0] lane_rank;
  logic                  pass_clk;
  logic                  step_one_clk;
  logic                  step_two_clk;
  logic                  step_three_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_one   <= 1'b0;
      step_two   <= 1'b0;
      step_three <= 1'b0;
    end else if (!stall) begin
      step_one   <= ahead_done;
      step_two   <= step_one;
      step_three <= step_two;
    end
  end

  kme_clock_gate u_pass_gate (
    .clk         (clk),
    .enable      (!stall & ahead_done),
    .test_enable (scan_en),
    .gated_clk   (pass_clk)
  );

  kme_clock_gate u_step_one_gate (
    .clk         (clk),
    .enable      (!stall & step_one),
    .test_enable (scan_en),
    .gated_clk   (step_one_clk)
  );

  kme_clock_gate u_step_two_gate (
    .clk         (clk),
    .enable      (!stall & step_two),
    .test_enable (scan_en),
    .gated_clk   (step_two_clk)
  );

  kme_clock_gate u_step_three_gate (
    .clk         (clk),
    .enable      (!stall & step_three),
    .test_enable (scan_en),
    .gated_clk   (step_three_clk)
  );

  always_ff @(posedge pass_clk) begin
    selected_cx   <= desc_cx[ahead_candidate];
    selected_cy   <= desc_cy[ahead_candidate];
    selected_pass <= ahead_index;
  end

  always_ff @(posedge step_one_clk) begin
    pass_y      <= selected_cy + 16'(selected_pass) - 16'sd4;
    pass_last   <= selected_pass == 3'd7;
    pass_x_base <= selected_cx - 16'(HALF);
  end

  always_ff @(posedge step_two_clk) begin
    pass_abs_y <= pass_y[15] ? -pass_y : pass_y;
    if (pass_x_base >= 16'sd1) begin
      zero_lane <= -6'sd1;
    end else if (pass_x_base <= -16'(LANES)) begin
      zero_lane <= 6'(LANES);
    end else begin
      zero_lane <= 6'(-pass_x_base);
    end
  end

  // Lane ranks order equal sums by |x|, then by x, within one pass.
  logic [LANES-1:0][4:0] rank_next;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic signed [5:0] distance;
      distance = 6'(lane) - zero_lane;
      if (distance > 6'sd0) begin
        rank_next[lane] = 5'(distance + distance);
      end else if (distance < 6'sd0) begin
        rank_next[lane] = 5'(-(distance + distance) - 6'sd1);
      end else begin
        rank_next[lane] = 5'd0;
      end
    end
  end

  always_ff @(posedge step_three_clk) begin
    pass_plus  <= {1'b0, pass_abs_y} + {pass_x_base[15], pass_x_base};
    pass_minus <= {1'b0, pass_abs_y} - {pass_x_base[15], pass_x_base};
    lane_rank  <= rank_next;
  end

  // ==========================================================================
  // R1 minimum within groups of four lanes
  // ==========================================================================

  logic [GROUPS*4-1:0][15:0] padded_sad;
  logic [GROUPS*4-1:0][4:0]  padded_rank;
  logic [GROUPS-1:0][15:0]   group_sad;
  logic [GROUPS-1:0][4:0]    group_rank;
  logic [GROUPS-1:0][1:0]    group_member;
  logic                      r1_clk;
  logic                      r1_valid;
  logic [GROUPS-1:0][15:0]   r1_sad;
  logic [GROUPS-1:0][4:0]    r1_rank;
  logic [GROUPS-1:0][1:0]    r1_member;
  logic [1:0]                r1_candidate;
  logic                      r1_block_first;
  logic                      r1_block_last;

  always_comb begin
    padded_sad  = '1;
    padded_rank = '1;
    for (int lane = 0; lane < LANES; lane++) begin
      padded_sad[lane]  = lane_sad[lane];
      padded_rank[lane] = lane_rank[lane];
    end
  end

  // Ranks differ between lanes, which leaves exactly one winner in each group.
  // A group keeps its winner's place within the group, not the lane number,
  // because the upper lane bits are constant for each group. Synthesis drops
  // such flops, and the RTL check reads one that holds a one as zero.
  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    always_comb begin
      logic        wins;
      logic [15:0] sad;
      logic [4:0]  rank;
      logic [1:0]  member_index;
      sad  = '0;
      rank = '0;
      member_index = '0;
      for (int member = 0; member < 4; member++) begin
        wins = (4 * group + member) < LANES;
        for (int other = 0; other < 4; other++) begin
          if (other != member && (4 * group + other) < LANES) begin
            if ({padded_sad[4*group+other], padded_rank[4*group+other]}
                < {padded_sad[4*group+member], padded_rank[4*group+member]}) begin
              wins = 1'b0;
            end
          end
        end
        if (wins) begin
          sad  = sad | padded_sad[4*group+member];
          rank = rank | padded_rank[4*group+member];
          member_index = member_index | 2'(member);
        end
      end
      group_sad[group]  = sad;
      group_rank[group] = rank;
      group_member[group] = member_index;
    end
  end

  kme_clock_gate u_r1_gate (
    .clk         (clk),
    .enable      (!stall & pass_done),
    .test_enable (scan_en),
    .gated_clk   (r1_clk)
  );

  always_ff @(posedge r1_clk) begin
    r1_sad         <= group_sad;
    r1_rank        <= group_rank;
    r1_member      <= group_member;
    r1_candidate   <= pass_candidate;
    r1_block_first <= pass_block_first;
    r1_block_last  <= pass_block_last;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r1_valid <= 1'b0;
    end else if (!stall) begin
      r1_valid <= pass_done;
    end
  end

  // ==========================================================================
  // R2 pass winner and its vector
  // ==========================================================================

  logic [GROUPS-1:0]              group_wins;
  logic [GROUPS-1:0][15:0]        group_x;
  logic [GROUPS-1:0][16:0]        group_sum;
  logic [15:0]                    winner_sad;
  logic [15:0]                    winner_x;
  logic [16:0]                    winner_sum;
  logic                           r2_clk;
  logic                           r2_valid;
  logic [15:0]                    r2_sad;
  logic [16:0]                    r2_sum;
  logic [15:0]                    r2_x;
  logic [15:0]                    r2_y;
  logic [1:0]                     r2_candidate;
  logic                           r2_block_first;
  logic                           r2_block_last;
  logic                           r2_pass_last;

  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      logic               wins;
      logic        [3:0]  lane;
      logic signed [15:0] x_value;
      wins = 1'b1;
      for (int other = 0; other < GROUPS; other++) begin
        if (other != group && {r1_sad[other], r1_rank[other]} < {r1_sad[group], r1_rank[group]}) begin
          wins = 1'b0;
        end
      end
      lane    = 4'(4 * group) | 4'(r1_member[group]);
      x_value = pass_x_base + 16'(lane);
      group_wins[group] = wins;
      group_x[group]    = x_value;
      if (x_value < 16'sd0) begin
        group_sum[group] = pass_minus - 17'(lane);
      end else begin
        group_sum[group] = pass_plus + 17'(lane);
      end
    end
  end

  always_comb begin
    winner_sad = '0;
    winner_x   = '0;
    winner_sum = '0;
    for (int group = 0; group < GROUPS; group++) begin
      if (group_wins[group]) begin
        winner_sad = winner_sad | r1_sad[group];
        winner_x   = winner_x | group_x[group];
        winner_sum = winner_sum | group_sum[group];
      end
    end
  end

  kme_clock_gate u_r2_gate (
    .clk         (clk),
    .enable      (!stall & r1_valid),
    .test_enable (scan_en),
    .gated_clk   (r2_clk)
  );

  always_ff @(posedge r2_clk) begin
    r2_sad         <= winner_sad;
    r2_sum         <= winner_sum;
    r2_x           <= winner_x;
    r2_y           <= pass_y;
    r2_pass_last   <= pass_last;
    r2_candidate   <= r1_candidate;
    r2_block_first <= r1_block_first;
    r2_block_last  <= r1_block_last;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r2_valid <= 1'b0;
    end else if (!stall) begin
      r2_valid <= r1_valid;
    end
  end

  // ==========================================================================
  // R3 running best of the block
  // ==========================================================================

  logic [64:0] new_key;
  logic [64:0] best_key;
  logic        new_wins;
  logic        best_clk;
  logic [15:0] best_sad;
  logic [16:0] best_sum;
  logic [15:0] best_x;
  logic [15:0] best_y;
  logic [1:0]  best_candidate;
  logic        block_final;
  logic        push;

  // Sign bits are flipped so that one unsigned compare covers the order.
  assign new_key  = {r2_sad, r2_sum, ~r2_y[15], r2_y[14:0], ~r2_x[15], r2_x[14:0]};
  assign best_key = {best_sad, best_sum, ~best_y[15], best_y[14:0], ~best_x[15], best_x[14:0]};
  assign new_wins = r2_block_first | (new_key < best_key);

  kme_clock_gate u_best_gate (
    .clk         (clk),
    .enable      (!stall & r2_valid & new_wins),
    .test_enable (scan_en),
    .gated_clk   (best_clk)
  );

  always_ff @(posedge best_clk) begin
    best_sad       <= r2_sad;
    best_sum       <= r2_sum;
    best_x         <= r2_x;
    best_y         <= r2_y;
    best_candidate <= r2_candidate;
  end

  // ==========================================================================
  // R4 block result
  // ==========================================================================

  // The block result is queued one cycle after its last compare to keep the
  // compare off the queue inputs.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      block_final <= 1'b0;
    end else if (!stall) begin
      block_final <= r2_valid & r2_block_last;
    end
  end

  assign push = !stall & block_final;

  // The search so far restarts when a block result is queued. The block
  // compared next is the one that the selection unit's next final set
  // follows, so until then its early windows see no pass compared.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_valid  <= 1'b0;
      run_done   <= 4'd0;
      run_passes <= 6'd0;
    end else if (push) begin
      run_valid  <= 1'b0;
      run_done   <= 4'd0;
      run_passes <= 6'd0;
    end else if (!stall && r2_valid) begin
      run_valid  <= 1'b1;
      run_passes <= run_passes + 6'd1;
      if (r2_pass_last) begin
        run_done[r2_candidate] <= 1'b1;
      end
    end
  end

  assign run_x = best_x;
  assign run_y = best_y;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      left_valid <= 1'b0;
    end else begin
      left_valid <= push;
    end
  end

  // left vector
  logic left_clk;

  kme_clock_gate u_left_gate (
    .clk         (clk),
    .enable      (push),
    .test_enable (scan_en),
    .gated_clk   (left_clk)
  );

  always_ff @(posedge left_clk) begin
    if (push) begin
      left_x <= {best_x[13:0], 2'b00};
      left_y <= {best_y[13:0], 2'b00};
    end
  end

  // ==========================================================================
  // Output queue
  // ==========================================================================

  logic [63:0] record;
  logic [1:0]  queue_count;
  logic [1:0]  queue_count_next;
  logic        pop;
  logic        head_load;
  logic        tail_load;
  logic        head_clk;
  logic        tail_clk;
  logic [63:0] tail_data;

  assign record = {1'b0, desc_error, desc_count, desc_kind[best_candidate], desc_column,
                   best_sad, best_y[13:0], 2'b00, best_x[13:0], 2'b00};

  assign pop              = res_valid & res_ready;
  assign queue_count_next = queue_count + {1'b0, push} - {1'b0, pop};
  assign head_load        = (push & ((queue_count == 2'd0) | (queue_count == 2'd1 & pop)))
                          | (pop & (queue_count == 2'd2));
  assign tail_load        = push & (queue_count == 2'd1) & !pop;

  // Taken without the pop, because res_ready arrives late in the cycle. A
  // full queue that drains therefore costs one more stall cycle.
  assign queue_full_next  = (queue_count == 2'd2) | ((queue_count == 2'd1) & push);

  kme_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  kme_clock_gate u_tail_gate (
    .clk         (clk),
    .enable      (tail_load),
    .test_enable (scan_en),
    .gated_clk   (tail_clk)
  );

  always_ff @(posedge head_clk) begin
    if (queue_count == 2'd2) begin
      res_data <= tail_data;
    end else begin
      res_data <= record;
    end
  end

  always_ff @(posedge tail_clk) begin
    tail_data <= record;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count <= 2'd0;
      res_valid   <= 1'b0;
    end else begin
      queue_count <= queue_count_next;
      res_valid   <= queue_count_next != 2'd0;
    end
  end

endmodule
