// ============================================================================
// kyanite_me.sv
// Kyanite-ME motion search engine top level
// ============================================================================

module kyanite_me #(
  parameter int LANES = 9
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         clk_reg,
  input  logic         rst_reg_n,

  // AXI4 read manager
  output logic         axi_arvalid,
  input  logic         axi_arready,
  output logic [31:0]  axi_araddr,
  output logic [7:0]   axi_arlen,
  output logic [2:0]   axi_arsize,
  output logic [1:0]   axi_arburst,
  input  logic         axi_rvalid,
  output logic         axi_rready,
  input  logic [255:0] axi_rdata,
  input  logic [1:0]   axi_rresp,
  input  logic         axi_rlast,

  // current blocks
  input  logic         cur_valid,
  output logic         cur_ready,
  input  logic [127:0] cur_data,

  // seeds
  input  logic         seed_valid,
  output logic         seed_ready,
  input  logic [63:0]  seed_data,
  input  logic         seed_kind,
  input  logic         seed_last,

  // results
  output logic         res_valid,
  input  logic         res_ready,
  output logic [63:0]  res_data,

  // register port
  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [7:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  // scan
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic rst_core_n;
  logic rst_port_n;
  logic rst_bridge_n;

  kme_reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .rst_out_n (rst_core_n)
  );

  kme_reset_sync u_port_reset_sync (
    .clk       (clk_reg),
    .rst_in_n  (rst_reg_n),
    .rst_out_n (rst_port_n)
  );

  kme_reset_sync u_bridge_reset_sync (
    .clk       (clk),
    .rst_in_n  (rst_reg_n),
    .rst_out_n (rst_bridge_n)
  );

  // Scan chains are stitched after synthesis.
  logic [7:0] unused_scan_in;

  assign unused_scan_in = scan_in;
  assign scan_out       = 8'd0;

  // ==========================================================================
  // Registers
  // ==========================================================================

  logic        access_valid;
  logic        access_we;
  logic [7:0]  access_addr;
  logic [31:0] access_wdata;
  logic [31:0] access_rdata;
  logic        halt;
  logic        fetch_idle;
  logic        read_error_set;
  logic        drop_error_set;
  logic        result_taken;
  logic        seed_set_load;
  logic [8:0]  seed_width;
  logic [12:0] seed_scale;
  logic [12:0] seed_land_scale;
  logic [7:0]  seed_band_row;
  logic        search_set_load;
  logic [8:0]  search_width;
  logic [8:0]  search_height;
  logic [7:0]  search_band_row;
  logic [26:0] search_ref_base;
  logic [10:0] search_ref_stride;
  logic [31:0] search_gmv0;
  logic [31:0] search_gmv1;

  kme_reg_bridge u_reg_bridge (
    .clk_reg      (clk_reg),
    .rst_port_n   (rst_port_n),
    .reg_req      (reg_req),
    .reg_we       (reg_we),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .clk          (clk),
    .rst_bridge_n (rst_bridge_n),
    .rst_core_n   (rst_core_n),
    .access_valid (access_valid),
    .access_we    (access_we),
    .access_addr  (access_addr),
    .access_wdata (access_wdata),
    .access_rdata (access_rdata)
  );

  assign result_taken = res_valid & res_ready;

  kme_regs u_regs (
    .clk               (clk),
    .rst_n             (rst_core_n),
    .scan_en           (scan_en),
    .access_valid      (access_valid),
    .access_we         (access_we),
    .access_addr       (access_addr),
    .access_wdata      (access_wdata),
    .access_rdata      (access_rdata),
    .halt              (halt),
    .fetch_idle        (fetch_idle),
    .read_error_set    (read_error_set),
    .drop_error_set    (drop_error_set),
    .result_taken      (result_taken),
    .seed_set_load     (seed_set_load),
    .seed_width        (seed_width),
    .seed_scale        (seed_scale),
    .seed_land_scale   (seed_land_scale),
    .seed_band_row     (seed_band_row),
    .search_set_load   (search_set_load),
    .search_width      (search_width),
    .search_height     (search_height),
    .search_band_row   (search_band_row),
    .search_ref_base   (search_ref_base),
    .search_ref_stride (search_ref_stride),
    .search_gmv0       (search_gmv0),
    .search_gmv1       (search_gmv1)
  );

  // ==========================================================================
  // Projection and field banks
  // ==========================================================================

  logic         project_seed_ready;
  logic         band_ready;
  logic         band_done;
  logic [8:0]   neighbour_count;
  logic [255:0] projected_valid;
  logic         colocated_rd_en;
  logic [7:0]   colocated_rd_addr;
  logic         projected_rd_en;
  logic [7:0]   projected_rd_addr;
  logic         colocated_ce;
  logic         colocated_we;
  logic [7:0]   colocated_addr;
  logic [63:0]  colocated_wdata;
  logic [63:0]  colocated_rdata;
  logic         projected_ce;
  logic         projected_we;
  logic [7:0]   projected_addr;
  logic [63:0]  projected_wdata;
  logic [63:0]  projected_rdata;

  kme_project u_project (
    .clk               (clk),
    .rst_n             (rst_core_n),
    .scan_en           (scan_en),
    .seed_valid        (seed_valid),
    .seed_ready        (project_seed_ready),
    .seed_data         (seed_data),
    .seed_kind         (seed_kind),
    .seed_last         (seed_last),
    .seed_set_load     (seed_set_load),
    .width             (seed_width),
    .scale             (seed_scale),
    .land_scale        (seed_land_scale),
    .band_row          (seed_band_row),
    .band_ready        (band_ready),
    .band_done         (band_done),
    .neighbour_count   (neighbour_count),
    .projected_valid   (projected_valid),
    .colocated_rd_en   (colocated_rd_en),
    .colocated_rd_addr (colocated_rd_addr),
    .projected_rd_en   (projected_rd_en),
    .projected_rd_addr (projected_rd_addr),
    .colocated_ce      (colocated_ce),
    .colocated_we      (colocated_we),
    .colocated_addr    (colocated_addr),
    .colocated_wdata   (colocated_wdata),
    .projected_ce      (projected_ce),
    .projected_we      (projected_we),
    .projected_addr    (projected_addr),
    .projected_wdata   (projected_wdata),
    .projected_rdata   (projected_rdata)
  );

  kme_sram_256x64 u_colocated_bank (
    .clk   (clk),
    .ce    (colocated_ce),
    .we    (colocated_we),
    .addr  (colocated_addr),
    .wdata (colocated_wdata),
    .rdata (colocated_rdata)
  );

  kme_sram_256x64 u_projected_bank (
    .clk   (clk),
    .ce    (projected_ce),
    .we    (projected_we),
    .addr  (projected_addr),
    .wdata (projected_wdata),
    .rdata (projected_rdata)
  );

  // ==========================================================================
  // Selection and fetch
  // ==========================================================================

  logic             left_valid;
  logic [15:0]      left_x;
  logic [15:0]      left_y;
  logic             blk_valid;
  logic             blk_ready;
  logic [7:0]       blk_column;
  logic             blk_band_last;
  logic [2:0]       blk_count;
  logic [3:0][2:0]  blk_slot;
  logic [3:0][2:0]  blk_offset;
  logic [3:0][15:0] blk_cx;
  logic [3:0][15:0] blk_cy;
  logic [3:0][2:0]  blk_kind;
  logic [7:0]       slot_release;
  logic [7:0]       slot_drop;
  logic [7:0]       slot_clear;
  logic [7:0]       slot_filled;
  logic [7:0]       slot_error;
  logic             window_valid;
  logic             window_ready;
  logic [2:0]       window_slot;
  logic [2:0]       window_kind;
  logic [26:0]      window_addr;
  logic [10:0]      window_stride;
  logic             window_two_words;
  logic [1:0]       window_shift;
  logic             window_hold;
  logic             decide_valid;
  logic [7:0]       decide_keep;
  logic [7:0][2:0]  decide_slot;
  logic             decide_lock;
  logic             held_dropped;
  logic             fetch_arvalid;
  logic             fetch_rready;
  logic             fill_next;
  logic             fill_en;
  logic             release_valid;
  logic [2:0]       release_kind;
  logic             run_valid;
  logic [3:0]       run_done;
  logic [5:0]       run_passes;
  logic [15:0]      run_x;
  logic [15:0]      run_y;
  logic [7:0]       fill_addr;
  logic [255:0]     fill_data;

  kme_select #(
    .LANES (LANES)
  ) u_select (
    .clk               (clk),
    .rst_n             (rst_core_n),
    .scan_en           (scan_en),
    .band_ready        (band_ready),
    .band_done         (band_done),
    .neighbour_count   (neighbour_count),
    .projected_valid   (projected_valid),
    .colocated_rd_en   (colocated_rd_en),
    .colocated_rd_addr (colocated_rd_addr),
    .colocated_rdata   (colocated_rdata),
    .projected_rd_en   (projected_rd_en),
    .projected_rd_addr (projected_rd_addr),
    .projected_rdata   (projected_rdata),
    .search_set_load   (search_set_load),
    .width             (search_width),
    .height            (search_height),
    .band_row          (search_band_row),
    .ref_base          (search_ref_base),
    .ref_stride        (search_ref_stride),
    .gmv0              (search_gmv0),
    .gmv1              (search_gmv1),
    .left_valid        (left_valid),
    .left_x            (left_x),
    .left_y            (left_y),
    .blk_valid         (blk_valid),
    .blk_ready         (blk_ready),
    .blk_column        (blk_column),
    .blk_band_last     (blk_band_last),
    .blk_count         (blk_count),
    .blk_slot          (blk_slot),
    .blk_offset        (blk_offset),
    .blk_cx            (blk_cx),
    .blk_cy            (blk_cy),
    .blk_kind          (blk_kind),
    .slot_release      (slot_release),
    .slot_filled       (slot_filled),
    .slot_drop         (slot_drop),
    .window_valid      (window_valid),
    .window_ready      (window_ready),
    .window_slot       (window_slot),
    .window_kind       (window_kind),
    .window_addr       (window_addr),
    .window_stride     (window_stride),
    .window_two_words  (window_two_words),
    .window_shift      (window_shift),
    .window_hold       (window_hold),
    .decide_valid      (decide_valid),
    .decide_keep       (decide_keep),
    .decide_slot       (decide_slot),
    .decide_lock       (decide_lock),
    .held_dropped      (held_dropped),
    .halt              (halt),
    .release_valid     (release_valid),
    .release_kind      (release_kind),
    .run_valid         (run_valid),
    .run_done          (run_done),
    .run_passes        (run_passes),
    .run_x             (run_x),
    .run_y             (run_y)
  );

  // Slots freed by the sequencer, or dropped from an open set
  assign slot_clear = slot_release | slot_drop;

  kme_fetch u_fetch (
    .clk              (clk),
    .rst_n            (rst_core_n),
    .scan_en          (scan_en),
    .halt             (halt),
    .idle             (fetch_idle),
    .read_error_set   (read_error_set),
    .drop_error_set   (drop_error_set),
    .window_valid     (window_valid),
    .window_ready     (window_ready),
    .window_slot      (window_slot),
    .window_kind      (window_kind),
    .window_addr      (window_addr),
    .window_stride    (window_stride),
    .window_two_words (window_two_words),
    .window_shift     (window_shift),
    .window_hold      (window_hold),
    .decide_valid     (decide_valid),
    .decide_keep      (decide_keep),
    .decide_slot      (decide_slot),
    .decide_lock      (decide_lock),
    .held_dropped     (held_dropped),
    .release_valid    (release_valid),
    .release_kind     (release_kind),
    .axi_arvalid      (fetch_arvalid),
    .axi_arready      (axi_arready),
    .axi_araddr       (axi_araddr),
    .axi_arlen        (axi_arlen),
    .axi_arsize       (axi_arsize),
    .axi_arburst      (axi_arburst),
    .axi_rvalid       (axi_rvalid),
    .axi_rready       (fetch_rready),
    .axi_rdata        (axi_rdata),
    .axi_rresp        (axi_rresp),
    .axi_rlast        (axi_rlast),
    .slot_filled      (slot_filled),
    .slot_error       (slot_error),
    .slot_release     (slot_clear),
    .fill_next        (fill_next),
    .fill_en          (fill_en),
    .fill_addr        (fill_addr),
    .fill_data        (fill_data)
  );

  // ==========================================================================
  // Reference banks
  // ==========================================================================

  logic         ref_rd_en;
  logic [7:0]   ref_rd_addr;
  logic         ref_ce;
  logic [7:0]   ref_addr;
  logic [255:0] ref_rdata;

  assign ref_ce   = fill_en | ref_rd_en;
  assign ref_addr = fill_en ? fill_addr : ref_rd_addr;

  kme_sram_256x64 u_ref_bank_0 (
    .clk   (clk),
    .ce    (ref_ce),
    .we    (fill_en),
    .addr  (ref_addr),
    .wdata (fill_data[63:0]),
    .rdata (ref_rdata[63:0])
  );

  kme_sram_256x64 u_ref_bank_1 (
    .clk   (clk),
    .ce    (ref_ce),
    .we    (fill_en),
    .addr  (ref_addr),
    .wdata (fill_data[127:64]),
    .rdata (ref_rdata[127:64])
  );

  kme_sram_256x64 u_ref_bank_2 (
    .clk   (clk),
    .ce    (ref_ce),
    .we    (fill_en),
    .addr  (ref_addr),
    .wdata (fill_data[191:128]),
    .rdata (ref_rdata[191:128])
  );

  kme_sram_256x64 u_ref_bank_3 (
    .clk   (clk),
    .ce    (ref_ce),
    .we    (fill_en),
    .addr  (ref_addr),
    .wdata (fill_data[255:192]),
    .rdata (ref_rdata[255:192])
  );

  // ==========================================================================
  // Current blocks
  // ==========================================================================

  logic         intake_cur_ready;
  logic         cur_rd_en;
  logic [3:0]   cur_rd_row;
  logic         cur_release;
  logic         cur_block_ready;
  logic         cur_stall_next;
  logic         cur_bank_ce;
  logic         cur_bank_we;
  logic [6:0]   cur_bank_addr;
  logic [127:0] cur_bank_wdata;
  logic [127:0] cur_bank_rdata;

  kme_cur_intake u_cur_intake (
    .clk             (clk),
    .rst_n           (rst_core_n),
    .scan_en         (scan_en),
    .cur_valid       (cur_valid),
    .cur_ready       (intake_cur_ready),
    .cur_data        (cur_data),
    .cur_rd_en       (cur_rd_en),
    .cur_rd_row      (cur_rd_row),
    .cur_release     (cur_release),
    .cur_block_ready (cur_block_ready),
    .cur_stall_next  (cur_stall_next),
    .cur_bank_ce     (cur_bank_ce),
    .cur_bank_we     (cur_bank_we),
    .cur_bank_addr   (cur_bank_addr),
    .cur_bank_wdata  (cur_bank_wdata)
  );

  kme_sram_128x64 u_cur_bank_0 (
    .clk   (clk),
    .ce    (cur_bank_ce),
    .we    (cur_bank_we),
    .addr  (cur_bank_addr),
    .wdata (cur_bank_wdata[63:0]),
    .rdata (cur_bank_rdata[63:0])
  );

  kme_sram_128x64 u_cur_bank_1 (
    .clk   (clk),
    .ce    (cur_bank_ce),
    .we    (cur_bank_we),
    .addr  (cur_bank_addr),
    .wdata (cur_bank_wdata[127:64]),
    .rdata (cur_bank_rdata[127:64])
  );

  // ==========================================================================
  // Search engine
  // ==========================================================================

  logic [LANES-1:0]       stall_lane;
  logic                   stall_array;
  logic                   stall_result;
  logic [2:0]             read_offset;
  logic                   read_first_row;
  logic                   read_last_row;
  logic [1:0]             read_candidate;
  logic [2:0]             read_pass;
  logic                   read_block_first;
  logic                   read_block_last;
  logic [7:0]             desc_column;
  logic [2:0]             desc_count;
  logic [3:0][15:0]       desc_cx;
  logic [3:0][15:0]       desc_cy;
  logic [3:0][2:0]        desc_kind;
  logic                   desc_error;
  logic                   queue_full_next;
  logic [LANES-1:0][15:0] lane_sad;
  logic                   pass_done;
  logic [1:0]             pass_candidate;
  logic [2:0]             unused_pass_index;
  logic                   pass_block_first;
  logic                   pass_block_last;
  logic                   ahead_done;
  logic [1:0]             ahead_candidate;
  logic [2:0]             ahead_index;
  logic                   result_valid;

  kme_seq #(
    .LANES (LANES)
  ) u_seq (
    .clk              (clk),
    .rst_n            (rst_core_n),
    .scan_en          (scan_en),
    .blk_valid        (blk_valid),
    .blk_ready        (blk_ready),
    .blk_column       (blk_column),
    .blk_band_last    (blk_band_last),
    .blk_count        (blk_count),
    .blk_slot         (blk_slot),
    .blk_offset       (blk_offset),
    .blk_cx           (blk_cx),
    .blk_cy           (blk_cy),
    .blk_kind         (blk_kind),
    .slot_filled      (slot_filled),
    .slot_error       (slot_error),
    .fill_next        (fill_next),
    .fill_en          (fill_en),
    .fill_addr        (fill_addr),
    .slot_release     (slot_release),
    .ref_rd_en        (ref_rd_en),
    .ref_rd_addr      (ref_rd_addr),
    .cur_block_ready  (cur_block_ready),
    .cur_stall_next   (cur_stall_next),
    .cur_rd_en        (cur_rd_en),
    .cur_rd_row       (cur_rd_row),
    .cur_release      (cur_release),
    .queue_full_next  (queue_full_next),
    .left_valid       (left_valid),
    .stall_lane       (stall_lane),
    .stall_array      (stall_array),
    .stall_result     (stall_result),
    .read_offset      (read_offset),
    .read_first_row   (read_first_row),
    .read_last_row    (read_last_row),
    .read_candidate   (read_candidate),
    .read_pass        (read_pass),
    .read_block_first (read_block_first),
    .read_block_last  (read_block_last),
    .desc_column      (desc_column),
    .desc_count       (desc_count),
    .desc_cx          (desc_cx),
    .desc_cy          (desc_cy),
    .desc_kind        (desc_kind),
    .desc_error       (desc_error)
  );

  kme_sad_array #(
    .LANES (LANES)
  ) u_sad_array (
    .clk              (clk),
    .rst_n            (rst_core_n),
    .scan_en          (scan_en),
    .stall_lane       (stall_lane),
    .stall_array      (stall_array),
    .ref_rd_en        (ref_rd_en),
    .read_offset      (read_offset),
    .read_first_row   (read_first_row),
    .read_last_row    (read_last_row),
    .read_candidate   (read_candidate),
    .read_pass        (read_pass),
    .read_block_first (read_block_first),
    .read_block_last  (read_block_last),
    .ref_rdata        (ref_rdata),
    .cur_bank_rdata   (cur_bank_rdata),
    .lane_sad         (lane_sad),
    .pass_done        (pass_done),
    .pass_candidate   (pass_candidate),
    .pass_index       (unused_pass_index),
    .pass_block_first (pass_block_first),
    .pass_block_last  (pass_block_last),
    .ahead_done       (ahead_done),
    .ahead_candidate  (ahead_candidate),
    .ahead_index      (ahead_index)
  );

  kme_result #(
    .LANES (LANES)
  ) u_result (
    .clk              (clk),
    .rst_n            (rst_core_n),
    .scan_en          (scan_en),
    .stall_result     (stall_result),
    .lane_sad         (lane_sad),
    .pass_done        (pass_done),
    .pass_candidate   (pass_candidate),
    .pass_block_first (pass_block_first),
    .pass_block_last  (pass_block_last),
    .ahead_done       (ahead_done),
    .ahead_candidate  (ahead_candidate),
    .ahead_index      (ahead_index),
    .desc_column      (desc_column),
    .desc_count       (desc_count),
    .desc_cx          (desc_cx),
    .desc_cy          (desc_cy),
    .desc_kind        (desc_kind),
    .desc_error       (desc_error),
    .queue_full_next  (queue_full_next),
    .res_valid        (result_valid),
    .res_ready        (res_ready),
    .res_data         (res_data),
    .left_valid       (left_valid),
    .left_x           (left_x),
    .left_y           (left_y),
    .run_valid        (run_valid),
    .run_done         (run_done),
    .run_passes       (run_passes),
    .run_x            (run_x),
    .run_y            (run_y)
  );

  // ==========================================================================
  // Port gating in reset
  // ==========================================================================

  // The unit flops clear one edge after the synchronized reset is asserted,
  // so the handshake outputs are also masked with it to accept nothing in
  // that first cycle.
  assign seed_ready  = project_seed_ready & rst_core_n;
  assign cur_ready   = intake_cur_ready & rst_core_n;
  assign res_valid   = result_valid & rst_core_n;
  assign axi_arvalid = fetch_arvalid & rst_core_n;
  assign axi_rready  = fetch_rready & rst_core_n;

endmodule
