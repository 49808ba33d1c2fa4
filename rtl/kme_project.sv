// ============================================================================
// kme_project.sv
// Seed intake and temporal vector projection
// ============================================================================

module kme_project (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // seed stream
  input  logic         seed_valid,
  output logic         seed_ready,
  input  logic [63:0]  seed_data,
  input  logic         seed_kind,
  input  logic         seed_last,

  // seed set
  output logic         seed_set_load,
  input  logic [8:0]   width,
  input  logic [12:0]  scale,
  input  logic [12:0]  land_scale,
  input  logic [7:0]   band_row,

  // band handover
  output logic         band_ready,
  input  logic         band_done,
  output logic [8:0]   neighbour_count,
  output logic [255:0] projected_valid,

  // selection reads
  input  logic         colocated_rd_en,
  input  logic [7:0]   colocated_rd_addr,
  input  logic         projected_rd_en,
  input  logic [7:0]   projected_rd_addr,

  // field banks
  output logic         colocated_ce,
  output logic         colocated_we,
  output logic [7:0]   colocated_addr,
  output logic [63:0]  colocated_wdata,
  output logic         projected_ce,
  output logic         projected_we,
  output logic [7:0]   projected_addr,
  output logic [63:0]  projected_wdata,
  input  logic [63:0]  projected_rdata
);

  // ==========================================================================
  // Intake
  // ==========================================================================

  logic        accept;
  logic        loading;
  logic        band_open;
  logic        in_valid;
  logic        in_kind;
  logic        in_first;
  logic [63:0] in_data;

  assign accept = seed_valid & seed_ready;

  // A temporal record takes the multipliers for two cycles, so the stream
  // is held for one cycle after each. After the last record of a band the
  // stream waits until selection has finished with the field banks.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loading    <= 1'b1;
      band_open  <= 1'b0;
      seed_ready <= 1'b0;
      in_valid   <= 1'b0;
    end else begin
      if (band_done) begin
        loading   <= 1'b1;
        band_open <= 1'b0;
      end else if (accept) begin
        loading   <= !seed_last;
        band_open <= 1'b1;
      end
      seed_ready <= band_done | (loading & !(accept & (seed_last | seed_kind)));
      in_valid   <= accept;
    end
  end

  // The intake register follows the stream while seed_ready is high, which
  // keeps the late seed_valid input off the clock gate enable.
  logic intake_clk;

  kme_clock_gate u_intake_gate (
    .clk         (clk),
    .enable      (seed_ready),
    .test_enable (scan_en),
    .gated_clk   (intake_clk)
  );

  always_ff @(posedge intake_clk) begin
    in_kind  <= seed_kind;
    in_first <= !band_open;
    in_data  <= seed_data;
  end

  // The seed set is copied at the end of this cycle, so the record is used
  // one stage later.
  assign seed_set_load = in_valid & in_first;

  logic        record_valid;
  logic        record_kind;
  logic        record_first;
  logic [63:0] record_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_valid <= 1'b0;
    end else begin
      record_valid <= in_valid;
    end
  end

  logic record_clk;

  kme_clock_gate u_record_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (record_clk)
  );

  always_ff @(posedge record_clk) begin
    record_kind  <= in_kind;
    record_first <= in_first;
    record_data  <= in_data;
  end

  // ==========================================================================
  // Neighbour records
  // ==========================================================================

  logic [8:0] count_base;
  logic       neighbour_write;

  assign count_base      = record_first ? 9'd0 : neighbour_count;
  assign neighbour_write = record_valid & !record_kind & (count_base < width);

  // Neighbour count
  logic count_clk;

  kme_clock_gate u_count_gate (
    .clk         (clk),
    .enable      (record_valid | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (!rst_n) begin
      neighbour_count <= 9'd0;
    end else if (record_valid) begin
      neighbour_count <= count_base + 9'(neighbour_write);
    end
  end

  assign colocated_ce    = neighbour_write | colocated_rd_en;
  assign colocated_we    = neighbour_write;
  assign colocated_addr  = neighbour_write ? count_base[7:0] : colocated_rd_addr;
  assign colocated_wdata = record_data;

  // ==========================================================================
  // Operands
  // ==========================================================================

  // The first pass of a record uses SCALE and the second LAND_SCALE. The
  // selected factor and vector are registered, so the select and its
  // fanout stay out of the multiply cycle.
  logic        temporal_first;
  logic        temporal_second;
  logic [31:0] second_vector;
  logic        temporal_clk;

  assign temporal_first = record_valid & record_kind;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      temporal_second <= 1'b0;
    end else begin
      temporal_second <= temporal_first;
    end
  end

  kme_clock_gate u_temporal_gate (
    .clk         (clk),
    .enable      (temporal_first),
    .test_enable (scan_en),
    .gated_clk   (temporal_clk)
  );

  always_ff @(posedge temporal_clk) begin
    second_vector <= record_data[31:0];
  end

  logic        operand_valid;
  logic        operand_second;
  logic [12:0] factor;
  logic [31:0] vector;
  logic [31:0] operand_rank;
  logic        operand_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      operand_valid  <= 1'b0;
      operand_second <= 1'b0;
    end else begin
      operand_valid  <= temporal_first | temporal_second;
      operand_second <= temporal_second;
    end
  end

  kme_clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (temporal_first | temporal_second),
    .test_enable (scan_en),
    .gated_clk   (operand_clk)
  );

  // Cost and source index of the record, as {sy, sx, cost}. They travel
  // with the first pass, because a record that follows at full rate
  // replaces the intake registers before the second pass is done.
  always_ff @(posedge operand_clk) begin
    factor <= temporal_second ? land_scale : scale;
    vector <= temporal_second ? second_vector : record_data[31:0];
    if (temporal_first) begin
      operand_rank <= record_data[63:32];
    end
  end

  // ==========================================================================
  // Multipliers
  // ==========================================================================

  // Each component has one 13x16 multiplier over two stages. The first
  // forms four products of the factor with a nibble of the component, the
  // second joins them into the products of the low and the high byte, and
  // the sum below adds those.
  logic               part_valid;
  logic               part_second;
  logic [31:0]        part_rank;
  logic signed [17:0] part [2][4];
  logic               part_negative [2];
  logic               part_clk;

  kme_clock_gate u_part_gate (
    .clk         (clk),
    .enable      (operand_valid),
    .test_enable (scan_en),
    .gated_clk   (part_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      part_valid  <= 1'b0;
      part_second <= 1'b0;
    end else begin
      part_valid  <= operand_valid;
      part_second <= operand_second;
    end
  end

  always_ff @(posedge part_clk) begin
    if (!operand_second) begin
      part_rank <= operand_rank;
    end
  end

  logic               product_valid;
  logic               product_second;
  logic [31:0]        product_rank;
  logic signed [20:0] product_low  [2];
  logic signed [20:0] product_high [2];
  logic               product_negative [2];
  logic signed [15:0] scaled [2];
  logic               product_clk;

  kme_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (part_valid),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_valid  <= 1'b0;
      product_second <= 1'b0;
    end else begin
      product_valid  <= part_valid;
      product_second <= part_second;
    end
  end

  always_ff @(posedge product_clk) begin
    if (!part_second) begin
      product_rank <= part_rank;
    end
  end

  for (genvar axis = 0; axis < 2; axis++) begin : g_axis
    logic signed [15:0] component;
    logic signed [28:0] biased;
    logic signed [20:0] shifted;
    logic               fits;

    assign component = vector[16*axis +: 16];

    always_ff @(posedge part_clk) begin
      part[axis][0]       <= 18'(signed'(factor) * signed'({1'b0, component[3:0]}));
      part[axis][1]       <= 18'(signed'(factor) * signed'({1'b0, component[7:4]}));
      part[axis][2]       <= 18'(signed'(factor) * signed'({1'b0, component[11:8]}));
      part[axis][3]       <= 18'(signed'(factor) * signed'(component[15:12]));
      part_negative[axis] <= factor[12] ^ component[15];
    end

    always_ff @(posedge product_clk) begin
      product_low[axis]      <= (21'(part[axis][1]) <<< 4) + 21'(part[axis][0]);
      product_high[axis]     <= (21'(part[axis][3]) <<< 4) + 21'(part[axis][2]);
      product_negative[axis] <= part_negative[axis];
    end

    // Sign(p) * ((|p| + 127) >> 8) equals (p + 127 + (p < 0)) >>> 8, which
    // avoids taking the magnitude.
    assign biased  = (29'(product_high[axis]) <<< 8) + 29'(product_low[axis]) + 29'sd127 +
                     29'(product_negative[axis]);
    assign shifted = 21'(biased >>> 8);

    // The value fits in 16 bits when its top six bits agree.
    assign fits = (&shifted[20:15]) | !(|shifted[20:15]);

    always_comb begin
      if (fits) begin
        scaled[axis] = shifted[15:0];
      end else if (shifted[20]) begin
        scaled[axis] = -16'sd32768;
      end else begin
        scaled[axis] = 16'sd32767;
      end
    end
  end

  // ==========================================================================
  // Candidate and landing vectors
  // ==========================================================================

  logic               moved_valid;
  logic [31:0]        moved_rank;
  logic signed [15:0] candidate [2];
  logic signed [15:0] motion [2];
  logic               candidate_clk;
  logic               motion_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      moved_valid <= 1'b0;
    end else begin
      moved_valid <= product_valid & product_second;
    end
  end

  kme_clock_gate u_candidate_gate (
    .clk         (clk),
    .enable      (product_valid & !product_second),
    .test_enable (scan_en),
    .gated_clk   (candidate_clk)
  );

  kme_clock_gate u_motion_gate (
    .clk         (clk),
    .enable      (product_valid & product_second),
    .test_enable (scan_en),
    .gated_clk   (motion_clk)
  );

  always_ff @(posedge candidate_clk) begin
    candidate[0] <= scaled[0];
    candidate[1] <= scaled[1];
    moved_rank   <= product_rank;
  end

  always_ff @(posedge motion_clk) begin
    motion[0] <= scaled[0];
    motion[1] <= scaled[1];
  end

  // ==========================================================================
  // Landing
  // ==========================================================================

  // The stored vector points back to the reference, so the block moves by
  // minus the landing motion. Column and row keep their full signed width,
  // so a landing just outside the band never wraps into it.
  logic signed [17:0] land_sum_x;
  logic signed [17:0] land_sum_y;
  logic signed [11:0] land_column;
  logic signed [11:0] land_row;
  logic               land_keep;

  assign land_sum_x  = signed'({4'd0, moved_rank[23:16], 6'd32}) - 18'(motion[0]);
  assign land_sum_y  = signed'({4'd0, moved_rank[31:24], 6'd32}) - 18'(motion[1]);
  assign land_column = 12'(land_sum_x >>> 6);
  assign land_row    = 12'(land_sum_y >>> 6);
  assign land_keep   = (land_row == signed'({4'd0, band_row})) & (land_column >= 12'sd0) &
                       (land_column < signed'({3'd0, width}));

  logic        read_valid;
  logic        capture_valid;
  logic        compare_valid;
  logic [7:0]  entry_column;
  logic [63:0] entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid    <= 1'b0;
      capture_valid <= 1'b0;
      compare_valid <= 1'b0;
    end else begin
      read_valid    <= moved_valid & land_keep;
      capture_valid <= read_valid;
      compare_valid <= capture_valid;
    end
  end

  logic entry_clk;

  kme_clock_gate u_entry_gate (
    .clk         (clk),
    .enable      (moved_valid),
    .test_enable (scan_en),
    .gated_clk   (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    entry_column <= land_column[7:0];
    entry        <= {moved_rank, candidate[1], candidate[0]};
  end

  // ==========================================================================
  // Projected field update
  // ==========================================================================

  // A winning entry waits in a one-entry write buffer for a cycle without
  // a read. Reads come at most every other cycle, so the buffer is always
  // free again before the next compare. A compare of the same column as
  // the buffer takes the buffer instead of the stale bank word.
  //
  // The bank word is registered before the compare, because the macro's
  // read time leaves too little of the period for a 32-bit compare and the
  // win's fanout. The bypass is taken in that capture cycle, when the
  // previous entry's win has just reached the buffer. A win marks its
  // column valid one cycle later, and the bypass covers that cycle.
  logic        buffer_valid;
  logic [7:0]  buffer_column;
  logic [63:0] buffer_entry;
  logic        buffer_write;
  logic        bypass;
  logic        winner_pending;
  logic [7:0]  compare_column;
  logic [63:0] compare_entry;
  logic [31:0] stored_rank;
  logic [31:0] unused_stored_vector;
  logic        stored_valid;
  logic [31:0] entry_key;
  logic [31:0] stored_key;
  logic        wins;

  assign buffer_write = buffer_valid & !read_valid;
  assign bypass       = buffer_valid & (buffer_column == entry_column);

  // Compare stage
  logic compare_clk;

  kme_clock_gate u_compare_gate (
    .clk         (clk),
    .enable      (capture_valid),
    .test_enable (scan_en),
    .gated_clk   (compare_clk)
  );

  always_ff @(posedge compare_clk) begin
    if (capture_valid) begin
      compare_column <= entry_column;
      compare_entry  <= entry;
      stored_rank    <= bypass ? buffer_entry[63:32] : projected_rdata[63:32];
      stored_valid   <= bypass | projected_valid[entry_column];
    end
  end

  // Lower cost first, then lower source index {sy, sx}.
  assign entry_key  = {compare_entry[47:32], compare_entry[63:48]};
  assign stored_key = {stored_rank[15:0], stored_rank[31:16]};

  assign unused_stored_vector = projected_rdata[31:0];
  assign wins       = compare_valid & (!stored_valid | (entry_key < stored_key));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_valid <= 1'b0;
    end else if (wins) begin
      buffer_valid <= 1'b1;
    end else if (buffer_write) begin
      buffer_valid <= 1'b0;
    end
  end

  // Write buffer
  // The gate opens on every compare, so the 32-bit key compare stays off
  // its enable.
  logic buffer_clk;

  kme_clock_gate u_buffer_gate (
    .clk         (clk),
    .enable      (compare_valid),
    .test_enable (scan_en),
    .gated_clk   (buffer_clk)
  );

  always_ff @(posedge buffer_clk) begin
    if (wins) begin
      buffer_column <= compare_column;
      buffer_entry  <= compare_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      winner_pending <= 1'b0;
    end else begin
      winner_pending <= wins;
    end
  end

  // Projected field valid bits
  logic field_clk;

  kme_clock_gate u_field_gate (
    .clk         (clk),
    .enable      (seed_set_load | winner_pending | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (field_clk)
  );

  always_ff @(posedge field_clk) begin
    if (!rst_n) begin
      projected_valid <= '0;
    end else if (seed_set_load) begin
      projected_valid <= '0;
    end else if (winner_pending) begin
      projected_valid[buffer_column] <= 1'b1;
    end
  end

  assign projected_ce    = read_valid | buffer_write | projected_rd_en;
  assign projected_we    = buffer_write;
  assign projected_wdata = buffer_entry;

  always_comb begin
    if (read_valid) begin
      projected_addr = entry_column;
    end else if (buffer_write) begin
      projected_addr = buffer_column;
    end else begin
      projected_addr = projected_rd_addr;
    end
  end

  // ==========================================================================
  // Band handover
  // ==========================================================================

  logic pipeline_empty;

  // The operand stage needs no term of its own, because temporal_second and
  // part_valid cover both of its cycles.
  assign pipeline_empty = !in_valid & !record_valid & !temporal_second & !part_valid & !product_valid &
                          !moved_valid &
                          !read_valid & !capture_valid & !compare_valid & !buffer_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      band_ready <= 1'b0;
    end else if (band_done) begin
      band_ready <= 1'b0;
    end else if (band_open && !loading && pipeline_empty) begin
      band_ready <= 1'b1;
    end
  end

endmodule
