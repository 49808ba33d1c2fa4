// ============================================================================
// kme_seq.sv
// Block and candidate sequencer with stall flags
// ============================================================================

module kme_seq #(
  parameter int LANES = 8
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // final candidate set
  input  logic                   blk_valid,
  output logic                   blk_ready,
  input  logic [7:0]             blk_column,
  input  logic                   blk_band_last,
  input  logic [2:0]             blk_count,
  input  logic [3:0][2:0]        blk_slot,
  input  logic [3:0][2:0]        blk_offset,
  input  logic [3:0][15:0]       blk_cx,
  input  logic [3:0][15:0]       blk_cy,
  input  logic [3:0][2:0]        blk_kind,

  // window slots
  input  logic [7:0]             slot_filled,
  input  logic [7:0]             slot_error,
  input  logic                   fill_next,
  input  logic                   fill_en,
  input  logic [7:0]             fill_addr,
  output logic [7:0]             slot_release,

  // reference bank read
  output logic                   ref_rd_en,
  output logic [7:0]             ref_rd_addr,

  // current block intake
  input  logic                   cur_block_ready,
  input  logic                   cur_stall_next,
  output logic                   cur_rd_en,
  output logic [3:0]             cur_rd_row,
  output logic                   cur_release,

  // result unit
  input  logic                   queue_full_next,
  input  logic                   left_valid,

  // stall copies
  output logic [LANES-1:0]       stall_lane,
  output logic                   stall_array,
  output logic                   stall_result,

  // token of the read in E0
  output logic [2:0]             read_offset,
  output logic                   read_first_row,
  output logic                   read_last_row,
  output logic [1:0]             read_candidate,
  output logic [2:0]             read_pass,
  output logic                   read_block_first,
  output logic                   read_block_last,

  // block held until its result is final
  output logic [7:0]             desc_column,
  output logic [2:0]             desc_count,
  output logic [3:0][15:0]       desc_cx,
  output logic [3:0][15:0]       desc_cy,
  output logic [3:0][2:0]        desc_kind,
  output logic                   desc_error
);

  // ==========================================================================
  // Stall flags
  // ==========================================================================

  // Each copy is a separate register with a local fanout, which lets the
  // flag reach the far clock gates within the cycle. The keep on each
  // process stops synthesis from merging the identical flops.
  logic stall_next;
  logic stall_sequencer;

  logic row_wait_next;

  assign stall_next = fill_next | cur_stall_next | queue_full_next | row_wait_next;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_stall
    (* keep *) logic stall_copy;

    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        stall_copy <= 1'b0;
      end else begin
        stall_copy <= stall_next;
      end
    end

    assign stall_lane[lane] = stall_copy;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stall_array <= 1'b0;
    end else begin
      stall_array <= stall_next;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stall_result <= 1'b0;
    end else begin
      stall_result <= stall_next;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stall_sequencer <= 1'b0;
    end else begin
      stall_sequencer <= stall_next;
    end
  end

  // ==========================================================================
  // Block descriptor
  // ==========================================================================

  logic       busy;
  logic       accept;
  logic       descriptor_clk;
  logic [3:0] pending;
  logic [3:0][2:0] desc_slot;
  logic [3:0][2:0] desc_offset;

  assign accept = blk_valid & blk_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy      <= 1'b0;
      blk_ready <= 1'b0;
    end else if (accept) begin
      busy      <= 1'b1;
      blk_ready <= 1'b0;
    end else if (left_valid) begin
      busy      <= 1'b0;
      blk_ready <= 1'b1;
    end else begin
      blk_ready <= !busy;
    end
  end

  kme_clock_gate u_descriptor_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (descriptor_clk)
  );

  always_ff @(posedge descriptor_clk) begin
    desc_column <= blk_column;
    desc_count  <= blk_count;
    desc_slot   <= blk_slot;
    desc_offset <= blk_offset;
    desc_cx     <= blk_cx;
    desc_cy     <= blk_cy;
    desc_kind   <= blk_kind;
  end

  // Band ends need no action in the search, because the front end already
  // chose the windows of each block.
  logic unused_band_last;
  assign unused_band_last = blk_band_last;

  // ==========================================================================
  // Candidate pick
  // ==========================================================================

  // Ready windows are searched first to hide the fill of late ones, in
  // the order in which they became ready: those ready when the block is
  // taken in candidate order, then each as its first row is written.
  // later[i][j] says that entry i became ready after entry j.
  logic [3:0]      available;
  logic [3:0]      filled;
  logic [3:0]      ready;
  logic [3:0]      seen;
  logic [3:0][3:0] later;
  logic            pick_valid;
  logic [1:0]      pick_index;
  logic [3:0]      pick_mask;

  // A window is ready once filled, or while it is being written once its
  // first row is in: its reads then wait for each row (row_wait_next).
  logic [2:0] stream_slot;
  logic [4:0] stream_rows;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stream_slot <= 3'd0;
      stream_rows <= 5'd0;
    end else if (fill_en) begin
      stream_slot <= fill_addr[7:5];
      stream_rows <= (fill_addr[4:0] == 5'd22) ? 5'd0 : fill_addr[4:0] + 5'd1;
    end
  end

  always_comb begin
    for (int entry = 0; entry < 4; entry++) begin
      filled[entry]    = slot_filled[desc_slot[entry]];
      ready[entry]     = filled[entry] | ((stream_slot == desc_slot[entry]) & (stream_rows != 5'd0));
      available[entry] = pending[entry] & ready[entry];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seen  <= 4'd0;
      later <= '0;
    end else if (accept) begin
      seen  <= 4'd0;
      later <= '0;
    end else begin
      seen <= ready;
      for (int entry = 0; entry < 4; entry++) begin
        if (ready[entry] && !seen[entry]) begin
          later[entry] <= seen;
        end
      end
    end
  end

  assign pick_valid = busy & cur_block_ready & (|available);

  always_comb begin
    pick_index = 2'd0;
    for (int entry = 3; entry >= 0; entry--) begin
      if (available[entry] && (later[entry] & available) == 4'd0) begin
        pick_index = 2'(entry);
      end
    end
  end

  assign pick_mask = 4'b0001 << pick_index;

  // ==========================================================================
  // E0 read counters
  // ==========================================================================

  logic       e0_valid;
  logic [1:0] e0_candidate;
  logic [2:0] e0_slot;
  logic [2:0] e0_offset;
  logic [2:0] e0_pass;
  logic [3:0] e0_row;
  logic [4:0] e0_window_row;
  logic       e0_first_candidate;
  logic       e0_last_candidate;
  logic       last_read;
  logic       read_issued;
  logic       start_candidate;
  logic       block_started;

  assign last_read       = (e0_pass == 3'd7) && (e0_row == 4'd15);
  assign read_issued     = e0_valid & !stall_sequencer;
  assign start_candidate = !stall_sequencer & pick_valid & (!e0_valid | last_read);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      e0_valid <= 1'b0;
    end else if (!stall_sequencer) begin
      if (e0_valid && !last_read) begin
        e0_valid <= 1'b1;
      end else begin
        e0_valid <= pick_valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start_candidate) begin
      e0_candidate       <= pick_index;
      e0_slot            <= desc_slot[pick_index];
      e0_offset          <= desc_offset[pick_index];
      e0_pass            <= 3'd0;
      e0_row             <= 4'd0;
      e0_window_row      <= 5'd0;
      e0_first_candidate <= !block_started;
      e0_last_candidate  <= (pending & ~pick_mask) == 4'b0000;
    end else if (read_issued) begin
      e0_row <= e0_row + 4'd1;
      if (e0_row == 4'd15) begin
        e0_pass       <= e0_pass + 3'd1;
        e0_window_row <= {2'b00, e0_pass} + 5'd1;
      end else begin
        e0_window_row <= e0_window_row + 5'd1;
      end
    end
  end

  // A read of a window that is still being written waits for its row. The
  // stall is registered, so the row read in the next cycle is compared
  // with the rows written by then. A candidate starts only with its first
  // row in, and its last read ends it.
  logic [4:0] next_row;
  logic [4:0] rows_by_next;

  always_comb begin
    if (read_issued) begin
      next_row = (e0_row == 4'd15) ? {2'b00, e0_pass} + 5'd1 : e0_window_row + 5'd1;
    end else begin
      next_row = e0_window_row;
    end
    if (fill_en && fill_addr[7:5] == e0_slot) begin
      rows_by_next = fill_addr[4:0] + 5'd1;
    end else if (stream_slot == e0_slot) begin
      rows_by_next = stream_rows;
    end else begin
      rows_by_next = 5'd0;
    end
  end

  assign row_wait_next = e0_valid & !(read_issued & last_read) & !slot_filled[e0_slot] & (next_row >= rows_by_next);

  // ==========================================================================
  // Block progress
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending       <= 4'b0000;
      block_started <= 1'b0;
      desc_error    <= 1'b0;
    end else if (accept) begin
      pending       <= 4'((5'd1 << blk_count) - 5'd1);
      block_started <= 1'b0;
      desc_error    <= 1'b0;
    end else begin
      if (start_candidate) begin
        pending       <= pending & ~pick_mask;
        block_started <= 1'b1;
      end
      // every row of the window is written by its last read
      if (read_issued && last_read) begin
        desc_error <= desc_error | slot_error[e0_slot];
      end
    end
  end

  // ==========================================================================
  // Slot release
  // ==========================================================================

  logic release_clk;

  // release pulse
  kme_clock_gate u_release_gate (
    .clk         (clk),
    .enable      ((read_issued & last_read) | (slot_release != 8'h00) | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (release_clk)
  );

  always_ff @(posedge release_clk) begin
    if (!rst_n) begin
      slot_release <= 8'h00;
      cur_release  <= 1'b0;
    end else if (read_issued && last_read) begin
      slot_release <= 8'h01 << e0_slot;
      cur_release  <= e0_last_candidate;
    end else begin
      slot_release <= 8'h00;
      cur_release  <= 1'b0;
    end
  end

  // ==========================================================================
  // Bank reads and token
  // ==========================================================================

  assign ref_rd_en        = read_issued;
  assign ref_rd_addr      = {e0_slot, e0_window_row};
  assign cur_rd_en        = read_issued;
  assign cur_rd_row       = e0_row;

  assign read_offset      = e0_offset;
  assign read_first_row   = e0_row == 4'd0;
  assign read_last_row    = e0_row == 4'd15;
  assign read_candidate   = e0_candidate;
  assign read_pass        = e0_pass;
  assign read_block_first = e0_first_candidate & (e0_pass == 3'd0);
  assign read_block_last  = e0_last_candidate & (e0_pass == 3'd7);

endmodule
