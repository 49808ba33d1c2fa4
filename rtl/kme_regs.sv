// ============================================================================
// kme_regs.sv
// Register map, shadow sets, status and counters
// ============================================================================

module kme_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // access from the bridge
  input  logic        access_valid,
  input  logic        access_we,
  input  logic [7:0]  access_addr,
  input  logic [31:0] access_wdata,
  output logic [31:0] access_rdata,

  // control and status
  output logic        halt,
  input  logic        fetch_idle,
  input  logic        read_error_set,
  input  logic        drop_error_set,
  input  logic        result_taken,

  // seed set
  input  logic        seed_set_load,
  output logic [8:0]  seed_width,
  output logic [12:0] seed_scale,
  output logic [12:0] seed_land_scale,
  output logic [7:0]  seed_band_row,

  // search set
  input  logic        search_set_load,
  output logic [8:0]  search_width,
  output logic [8:0]  search_height,
  output logic [7:0]  search_band_row,
  output logic [26:0] search_ref_base,
  output logic [10:0] search_ref_stride,
  output logic [31:0] search_gmv0,
  output logic [31:0] search_gmv1
);

  localparam logic [7:0] ADDR_CTRL        = 8'h00;
  localparam logic [7:0] ADDR_STATUS      = 8'h04;
  localparam logic [7:0] ADDR_GEOMETRY    = 8'h08;
  localparam logic [7:0] ADDR_REF_BASE    = 8'h0C;
  localparam logic [7:0] ADDR_REF_STRIDE  = 8'h10;
  localparam logic [7:0] ADDR_SCALE       = 8'h14;
  localparam logic [7:0] ADDR_LAND_SCALE  = 8'h18;
  localparam logic [7:0] ADDR_GMV0        = 8'h1C;
  localparam logic [7:0] ADDR_GMV1        = 8'h20;
  localparam logic [7:0] ADDR_BLOCK_COUNT = 8'h24;
  localparam logic [7:0] ADDR_BAND        = 8'h28;

  // ==========================================================================
  // Software registers
  // ==========================================================================

  logic        write;
  logic [8:0]  width;
  logic [8:0]  height;
  logic [26:0] ref_base;
  logic [10:0] ref_stride;
  logic [12:0] scale;
  logic [12:0] land_scale;
  logic [31:0] gmv0;
  logic [31:0] gmv1;
  logic        read_error;
  logic        drop_error;
  logic        software_clk;

  assign write = access_valid & access_we;

  // register writes
  kme_clock_gate u_software_gate (
    .clk         (clk),
    .enable      (write | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (software_clk)
  );

  always_ff @(posedge software_clk) begin
    if (!rst_n) begin
      halt       <= 1'b0;
      width      <= 9'd240;
      height     <= 9'd135;
      ref_base   <= 27'd0;
      ref_stride <= 11'h078;
      scale      <= 13'h0100;
      land_scale <= 13'h0100;
      gmv0       <= 32'h0000_8000;
      gmv1       <= 32'h0000_8000;
    end else if (write) begin
      case (access_addr)
        ADDR_CTRL: begin
          halt <= access_wdata[0];
        end
        ADDR_GEOMETRY: begin
          width  <= access_wdata[8:0];
          height <= access_wdata[24:16];
        end
        ADDR_REF_BASE: begin
          ref_base <= access_wdata[31:5];
        end
        ADDR_REF_STRIDE: begin
          ref_stride <= access_wdata[15:5];
        end
        ADDR_SCALE: begin
          scale <= access_wdata[12:0];
        end
        ADDR_LAND_SCALE: begin
          land_scale <= access_wdata[12:0];
        end
        ADDR_GMV0: begin
          gmv0 <= access_wdata;
        end
        ADDR_GMV1: begin
          gmv1 <= access_wdata;
        end
        default: begin
        end
      endcase
    end
  end

  // A new error in the cycle of a clearing write is kept.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_error <= 1'b0;
    end else if (read_error_set) begin
      read_error <= 1'b1;
    end else if (write && access_addr == ADDR_STATUS && access_wdata[1]) begin
      read_error <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_error <= 1'b0;
    end else if (drop_error_set) begin
      drop_error <= 1'b1;
    end else if (write && access_addr == ADDR_STATUS && access_wdata[2]) begin
      drop_error <= 1'b0;
    end
  end

  // ==========================================================================
  // Block counter
  // ==========================================================================

  logic        result_taken_q;
  logic        count_clk;
  logic [31:0] block_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_taken_q <= 1'b0;
    end else begin
      result_taken_q <= result_taken;
    end
  end

  // count step
  kme_clock_gate u_count_gate (
    .clk         (clk),
    .enable      (result_taken_q | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (!rst_n) begin
      block_count <= 32'd0;
    end else if (result_taken_q) begin
      block_count <= block_count + 32'd1;
    end
  end

  // ==========================================================================
  // Seed set
  // ==========================================================================

  logic        band_started;
  logic [8:0]  seed_height;
  logic [26:0] seed_ref_base;
  logic [10:0] seed_ref_stride;
  logic [31:0] seed_gmv0;
  logic [31:0] seed_gmv1;
  logic [7:0]  next_band_row;
  logic        seed_clk;

  always_comb begin
    if (!band_started || {1'b0, seed_band_row} == seed_height - 9'd1) begin
      next_band_row = 8'd0;
    end else begin
      next_band_row = seed_band_row + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      band_started <= 1'b0;
    end else if (seed_set_load) begin
      band_started <= 1'b1;
    end
  end

  kme_clock_gate u_seed_gate (
    .clk         (clk),
    .enable      (seed_set_load | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (seed_clk)
  );

  always_ff @(posedge seed_clk) begin
    if (!rst_n) begin
      seed_width      <= 9'd240;
      seed_height     <= 9'd135;
      seed_ref_base   <= 27'd0;
      seed_ref_stride <= 11'h078;
      seed_scale      <= 13'h0100;
      seed_land_scale <= 13'h0100;
      seed_gmv0       <= 32'h0000_8000;
      seed_gmv1       <= 32'h0000_8000;
      seed_band_row   <= 8'd0;
    end else begin
      seed_width      <= width;
      seed_height     <= height;
      seed_ref_base   <= ref_base;
      seed_ref_stride <= ref_stride;
      seed_scale      <= scale;
      seed_land_scale <= land_scale;
      seed_gmv0       <= gmv0;
      seed_gmv1       <= gmv1;
      seed_band_row   <= next_band_row;
    end
  end

  // ==========================================================================
  // Search set
  // ==========================================================================

  logic search_clk;

  kme_clock_gate u_search_gate (
    .clk         (clk),
    .enable      (search_set_load | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (search_clk)
  );

  always_ff @(posedge search_clk) begin
    if (!rst_n) begin
      search_width      <= 9'd240;
      search_height     <= 9'd135;
      search_band_row   <= 8'd0;
      search_ref_base   <= 27'd0;
      search_ref_stride <= 11'h078;
      search_gmv0       <= 32'h0000_8000;
      search_gmv1       <= 32'h0000_8000;
    end else begin
      search_width      <= seed_width;
      search_height     <= seed_height;
      search_band_row   <= seed_band_row;
      search_ref_base   <= seed_ref_base;
      search_ref_stride <= seed_ref_stride;
      search_gmv0       <= seed_gmv0;
      search_gmv1       <= seed_gmv1;
    end
  end

  // ==========================================================================
  // Read mux
  // ==========================================================================

  always_comb begin
    access_rdata = 32'd0;
    case (access_addr)
      ADDR_CTRL: begin
        access_rdata[0] = halt;
      end
      ADDR_STATUS: begin
        access_rdata[0] = fetch_idle;
        access_rdata[1] = read_error;
        access_rdata[2] = drop_error;
      end
      ADDR_GEOMETRY: begin
        access_rdata[8:0]   = width;
        access_rdata[24:16] = height;
      end
      ADDR_REF_BASE: begin
        access_rdata[31:5] = ref_base;
      end
      ADDR_REF_STRIDE: begin
        access_rdata[15:5] = ref_stride;
      end
      ADDR_SCALE: begin
        access_rdata[12:0] = scale;
      end
      ADDR_LAND_SCALE: begin
        access_rdata[12:0] = land_scale;
      end
      ADDR_GMV0: begin
        access_rdata = gmv0;
      end
      ADDR_GMV1: begin
        access_rdata = gmv1;
      end
      ADDR_BLOCK_COUNT: begin
        access_rdata = block_count;
      end
      ADDR_BAND: begin
        access_rdata[7:0] = next_band_row;
      end
      default: begin
      end
    endcase
  end

endmodule
