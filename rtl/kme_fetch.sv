// ============================================================================
// kme_fetch.sv
// Window reads over AXI and reference bank fills
// ============================================================================

module kme_fetch (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // control and status
  input  logic             halt,
  output logic             idle,
  output logic             read_error_set,
  output logic             drop_error_set,

  // windows from selection
  input  logic             window_valid,
  output logic             window_ready,
  input  logic [2:0]       window_slot,
  input  logic [2:0]       window_kind,
  input  logic [26:0]      window_addr,
  input  logic [10:0]      window_stride,
  input  logic             window_two_words,
  input  logic [1:0]       window_shift,
  input  logic             window_hold,
  input  logic             decide_valid,
  input  logic [7:0]       decide_keep,
  input  logic [7:0][2:0]  decide_slot,
  input  logic             decide_lock,
  output logic             held_dropped,
  input  logic             release_valid = 1'b0,
  input  logic [2:0]       release_kind = 3'd0,

  // AXI4 read manager
  output logic             axi_arvalid,
  input  logic             axi_arready,
  output logic [31:0]      axi_araddr,
  output logic [7:0]       axi_arlen,
  output logic [2:0]       axi_arsize,
  output logic [1:0]       axi_arburst,
  input  logic             axi_rvalid,
  output logic             axi_rready,
  input  logic [255:0]     axi_rdata,
  input  logic [1:0]       axi_rresp,
  input  logic             axi_rlast,

  // slots and bank fill
  output logic [7:0]       slot_filled,
  output logic [7:0]       slot_error,
  input  logic [7:0]       slot_release,
  output logic             fill_next,
  output logic             fill_en,
  output logic [7:0]       fill_addr,
  output logic [255:0]     fill_data
);

  localparam int          DEPTH     = 16;
  localparam logic [4:0]  LAST_ROW  = 5'd22;
  localparam logic [7:0]  MAX_READS = 8'd255;

  // ==========================================================================
  // Window queue
  // ==========================================================================

  // An entry is a window in order of request. A held entry waits for the
  // final set of its block, which either keeps it (written into the slot
  // that comes with the decision) or drops it (beats accepted and
  // discarded). Held entries carry their candidate kind, because a block
  // can hold more windows than it has slots.
  logic [DEPTH-1:0][2:0]  job_slot;
  logic [DEPTH-1:0][2:0]  job_kind;
  logic [DEPTH-1:0]       job_held;
  logic [DEPTH-1:0][26:0] job_addr;
  logic [DEPTH-1:0][10:0] job_stride;
  logic [DEPTH-1:0]       job_two_words;
  logic [DEPTH-1:0][1:0]  job_shift;
  logic [DEPTH-1:0]       job_hold;
  logic [DEPTH-1:0]       job_keep;
  logic [DEPTH-1:0]       job_early;

  logic [4:0] tail;
  logic [4:0] request_ptr;
  logic [4:0] response_ptr;
  logic       enqueue;

  assign window_ready = !((tail[4] != response_ptr[4]) && (tail[3:0] == response_ptr[3:0]));
  assign enqueue      = window_valid & window_ready;

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_job
    logic        job_clk;
    logic [2:0]  slot;
    logic [2:0]  kind;
    logic        held;
    logic [26:0] addr;
    logic [10:0] stride;
    logic        two_words;
    logic [1:0]  shift;

    kme_clock_gate u_job_gate (
      .clk         (clk),
      .enable      (enqueue & (tail[3:0] == 4'(entry))),
      .test_enable (scan_en),
      .gated_clk   (job_clk)
    );

    always_ff @(posedge job_clk) begin
      slot      <= window_slot;
      kind      <= window_kind;
      held      <= window_hold;
      addr      <= window_addr;
      stride    <= window_stride;
      two_words <= window_two_words;
      shift     <= window_shift;
    end

    assign job_slot[entry]      = slot;
    assign job_kind[entry]      = kind;
    assign job_held[entry]      = held;
    assign job_addr[entry]      = addr;
    assign job_stride[entry]    = stride;
    assign job_two_words[entry] = two_words;
    assign job_shift[entry]     = shift;
  end

  // HALT drops every held entry, so that no beat waits for a result that
  // stopped streams may never give. The decision is not raced, because the
  // drop waits while selection has read held_dropped and not yet decided.
  logic drop_held;

  assign drop_held = halt & !decide_lock;

  // An open set's held early window can be released before its final
  // set, once selection knows that left cannot drop it. It is then
  // written as it arrives into the slot that came with its request.
  // Only one block holds early windows at a time, so its kind names it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_hold  <= '0;
      job_keep  <= '0;
      job_early <= '0;
    end else begin
      for (int entry = 0; entry < DEPTH; entry++) begin
        if (enqueue && tail[3:0] == 4'(entry)) begin
          job_hold[entry]  <= window_hold;
          job_keep[entry]  <= !window_hold;
          job_early[entry] <= 1'b0;
        end else if (decide_valid && job_hold[entry]) begin
          job_hold[entry] <= 1'b0;
          job_keep[entry] <= decide_keep[job_kind[entry]];
        end else if (release_valid && job_hold[entry] && job_kind[entry] == release_kind) begin
          job_hold[entry]  <= 1'b0;
          job_keep[entry]  <= 1'b1;
          job_early[entry] <= 1'b1;
        end else if (drop_held && job_hold[entry]) begin
          job_hold[entry] <= 1'b0;
          job_keep[entry] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_dropped <= 1'b0;
    end else if (decide_valid) begin
      held_dropped <= 1'b0;
    end else if (drop_held && job_hold != '0) begin
      held_dropped <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail <= 5'd0;
    end else if (enqueue) begin
      tail <= tail + 5'd1;
    end
  end

  // ==========================================================================
  // Request generator
  // ==========================================================================

  logic [3:0]  request_entry;
  logic        request_loaded;
  logic [4:0]  request_row;
  logic        request_word;
  logic [26:0] request_row_addr;
  logic [26:0] request_word_addr;
  logic [10:0] request_stride;
  logic        request_two_words;
  logic        request_row_done;
  logic        push;
  logic        skid_valid;
  logic [7:0]  outstanding;
  logic        accept;

  assign request_entry     = request_ptr[3:0];
  assign request_row_done  = !request_two_words | request_word;
  assign request_word_addr = request_row_addr + 27'(request_word);

  // The generator moves only on registered state, because axi_arready
  // arrives 440 ps into the cycle. That input reaches only the slice below.
  assign push = request_loaded & !skid_valid & !halt & (outstanding != MAX_READS);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_ptr    <= 5'd0;
      request_loaded <= 1'b0;
    end else if (!request_loaded) begin
      request_loaded <= request_ptr != tail;
    end else if (push && request_row_done && request_row == LAST_ROW) begin
      request_ptr    <= request_ptr + 5'd1;
      request_loaded <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!request_loaded) begin
      request_row       <= 5'd0;
      request_word      <= 1'b0;
      request_row_addr  <= job_addr[request_entry];
      request_stride    <= job_stride[request_entry];
      request_two_words <= job_two_words[request_entry];
    end else if (push) begin
      if (request_row_done) begin
        request_row      <= request_row + 5'd1;
        request_word     <= 1'b0;
        request_row_addr <= request_row_addr + 27'(request_stride);
      end else begin
        request_word <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // Read address slice
  // ==========================================================================

  // A request goes to the port register when it is free and to the skid
  // register otherwise, so one request a cycle passes while axi_arready is
  // high. HALT keeps a skid entry off the port, because no new request may
  // start.
  logic        port_free;
  logic        port_from_skid;
  logic        port_load;
  logic [26:0] port_word;
  logic [26:0] skid_word;

  assign port_free      = !axi_arvalid | axi_arready;
  assign port_from_skid = skid_valid & !halt;
  assign port_load      = port_free & (port_from_skid | push);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      axi_arvalid <= 1'b0;
      skid_valid  <= 1'b0;
    end else if (port_free) begin
      axi_arvalid <= port_from_skid | push;
      skid_valid  <= skid_valid & halt;
    end else begin
      skid_valid  <= skid_valid | push;
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      skid_word <= request_word_addr;
    end
  end

  always_ff @(posedge clk) begin
    if (port_load) begin
      port_word <= port_from_skid ? skid_word : request_word_addr;
    end
  end

  assign axi_araddr  = {port_word, 5'd0};
  assign axi_arlen   = 8'd0;
  assign axi_arsize  = 3'd5;
  assign axi_arburst = 2'b01;

  // A read counts from the cycle it enters the slice until its beat is
  // accepted. A skid entry held back by HALT is not on the port, so it
  // alone does not keep IDLE low.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= 8'd0;
    end else if (push && !accept) begin
      outstanding <= outstanding + 8'd1;
    end else if (accept && !push) begin
      outstanding <= outstanding - 8'd1;
    end
  end

  assign idle = (outstanding == 8'd0) | ((outstanding == 8'd1) & skid_valid & halt);

  // ==========================================================================
  // Read data acceptance
  // ==========================================================================

  logic [3:0] response_entry;
  logic [3:0] response_next_entry;
  logic [4:0] response_row;
  logic       response_word;
  logic       response_row_done;
  logic       response_job_done;
  logic       head_open;
  logic       next_open;
  logic       rready_next;

  assign response_entry      = response_ptr[3:0];
  assign response_next_entry = response_entry + 4'd1;
  assign response_row_done   = !job_two_words[response_entry] | response_word;
  assign response_job_done   = response_row_done & (response_row == LAST_ROW);
  assign accept              = axi_rvalid & axi_rready;

  // A held entry closes the data channel in front of its first beat. An
  // entry that is not yet queued cannot have beats in flight, so an empty
  // queue leaves the channel open.
  assign head_open = (response_ptr == tail) | !job_hold[response_entry];
  assign next_open = (response_ptr + 5'd1 == tail) | !job_hold[response_next_entry];

  always_comb begin
    if (accept && response_job_done) begin
      rready_next = next_open;
    end else begin
      rready_next = head_open;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      axi_rready    <= 1'b0;
      response_ptr  <= 5'd0;
      response_row  <= 5'd0;
      response_word <= 1'b0;
    end else begin
      axi_rready <= rready_next;
      if (accept) begin
        if (!response_row_done) begin
          response_word <= 1'b1;
        end else if (response_row != LAST_ROW) begin
          response_word <= 1'b0;
          response_row  <= response_row + 5'd1;
        end else begin
          response_word <= 1'b0;
          response_row  <= 5'd0;
          response_ptr  <= response_ptr + 5'd1;
        end
      end
    end
  end

  // ==========================================================================
  // Beat register
  // ==========================================================================

  logic         beat_valid;
  logic         beat_write;
  logic         beat_error;
  logic [2:0]   beat_slot;
  logic [4:0]   beat_row;
  logic         beat_word;
  logic         beat_row_done;
  logic         beat_job_done;
  logic [1:0]   beat_shift;
  logic         beat_clk;
  logic [255:0] beat_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= accept;
    end
  end

  // The slots of a decision stay put until the next block's final set,
  // which needs every kept window of this block written first.
  always_ff @(posedge clk) begin
    if (accept) begin
      beat_write    <= job_keep[response_entry];
      beat_error    <= axi_rresp[1];
      beat_slot     <= (job_held[response_entry] & !job_early[response_entry]) ? decide_slot[job_kind[response_entry]] :
                       job_slot[response_entry];
      beat_row      <= response_row;
      beat_word     <= response_word;
      beat_row_done <= response_row_done;
      beat_job_done <= response_job_done;
      beat_shift    <= job_shift[response_entry];
    end
  end

  // The data register follows the channel while rready is high, which
  // keeps the late rvalid input off its clock gate enable.
  kme_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (axi_rready),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_data <= axi_rdata;
  end

  // ==========================================================================
  // Row merge
  // ==========================================================================

  // Bank lane j takes 64-bit chunk shift + j of the two words of a row.
  // Chunks 0 to 3 come from the first word and 4 to 7 from the second.
  // Lanes past a single word are loaded with zeros.
  logic         beat_store;
  logic         row_error;
  logic [255:0] staging;

  assign beat_store = beat_valid & beat_write;

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic [2:0]  chunk;
    logic        from_first;
    logic        load;
    logic        lane_clk;
    logic [63:0] value;
    logic [63:0] lane_data;

    assign chunk      = {1'b0, beat_shift} + 3'(lane);
    assign from_first = !chunk[2];
    assign load       = beat_store & (!beat_word | !from_first);

    always_comb begin
      if (beat_error || (!beat_word && !from_first)) begin
        value = 64'd0;
      end else begin
        value = beat_data[64*chunk[1:0] +: 64];
      end
    end

    kme_clock_gate u_lane_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      lane_data <= value;
    end

    assign staging[64*lane +: 64] = lane_data;
  end

  always_ff @(posedge clk) begin
    if (beat_store) begin
      row_error <= beat_error | (beat_word & row_error);
    end
  end

  assign fill_data = staging;

  // ==========================================================================
  // Bank write
  // ==========================================================================

  logic       fill_job_done;
  logic       fill_error;
  logic [2:0] fill_slot;

  assign fill_next = beat_store & beat_row_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_en <= 1'b0;
    end else begin
      fill_en <= fill_next;
    end
  end

  always_ff @(posedge clk) begin
    if (fill_next) begin
      fill_addr     <= {beat_slot, beat_row};
      fill_slot     <= beat_slot;
      fill_job_done <= beat_job_done;
      fill_error    <= beat_error | (beat_word & row_error);
    end
  end

  // ==========================================================================
  // Slot flags
  // ==========================================================================

  logic flag_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_error_set <= 1'b0;
    end else begin
      read_error_set <= fill_en & fill_error;
    end
  end

  // An error beat of a dropped window reaches no bank and no result, so it
  // is flagged on its own in the cycle after it is accepted.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_error_set <= 1'b0;
    end else begin
      drop_error_set <= beat_valid & beat_error & !beat_write;
    end
  end

  // filled and error flags
  kme_clock_gate u_flag_gate (
    .clk         (clk),
    .enable      ((slot_release != 8'd0) | (fill_en & (fill_job_done | fill_error)) | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (flag_clk)
  );

  always_ff @(posedge flag_clk) begin
    if (!rst_n) begin
      slot_filled <= 8'd0;
      slot_error  <= 8'd0;
    end else begin
      for (int slot = 0; slot < 8; slot++) begin
        if (slot_release[slot]) begin
          slot_filled[slot] <= 1'b0;
          slot_error[slot]  <= 1'b0;
        end else if (fill_en && fill_slot == 3'(slot)) begin
          if (fill_job_done) begin
            slot_filled[slot] <= 1'b1;
          end
          if (fill_error) begin
            slot_error[slot] <= 1'b1;
          end
        end
      end
    end
  end

  logic unused_response;

  assign unused_response = axi_rresp[0] ^ axi_rlast;

endmodule
