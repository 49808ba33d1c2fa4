// ============================================================================
// neighbour_count_miter.sv
// Projection against a mutated copy, every output compared
// ============================================================================

module neighbour_count_copy #(
  parameter bit MUTANT = 1'b0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         seed_valid,
  input  logic [63:0]  seed_data,
  input  logic         seed_kind,
  input  logic         seed_last,
  input  logic [8:0]   width,
  input  logic [12:0]  scale,
  input  logic [12:0]  land_scale,
  input  logic [7:0]   band_row,
  input  logic         band_done,
  input  logic         colocated_rd_en,
  input  logic [7:0]   colocated_rd_addr,
  input  logic         projected_rd_en,
  input  logic [7:0]   projected_rd_addr,
  input  logic [63:0]  projected_rdata,
  output logic [415:0] observed
);

  logic         seed_ready;
  logic         seed_set_load;
  logic         band_ready;
  logic [8:0]   neighbour_count;
  logic [255:0] projected_valid;
  logic         colocated_ce;
  logic         colocated_we;
  logic [7:0]   colocated_addr;
  logic [63:0]  colocated_wdata;
  logic         projected_ce;
  logic         projected_we;
  logic [7:0]   projected_addr;
  logic [63:0]  projected_wdata;

  // Functional mode only, because the gates are open with scan_en high.
  if (MUTANT) begin : g_project
    kme_project_mutant u_project (.scan_en(1'b0), .*);
  end else begin : g_project
    kme_project u_project (.scan_en(1'b0), .*);
  end

  assign observed = {
    seed_ready, seed_set_load, band_ready, neighbour_count, projected_valid,
    colocated_ce, colocated_we, colocated_addr, colocated_wdata,
    projected_ce, projected_we, projected_addr, projected_wdata
  };

endmodule

module neighbour_count_miter (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         seed_valid,
  input  logic [63:0]  seed_data,
  input  logic         seed_kind,
  input  logic         seed_last,
  input  logic [8:0]   width,
  input  logic [12:0]  scale,
  input  logic [12:0]  land_scale,
  input  logic [7:0]   band_row,
  input  logic         band_done,
  input  logic         colocated_rd_en,
  input  logic [7:0]   colocated_rd_addr,
  input  logic         projected_rd_en,
  input  logic [7:0]   projected_rd_addr,
  input  logic [63:0]  projected_rdata,
  output logic         differ
);

  logic [415:0] design_observed;
  logic [415:0] mutant_observed;

  neighbour_count_copy #(.MUTANT(1'b0)) u_design (.observed(design_observed), .*);
  neighbour_count_copy #(.MUTANT(1'b1)) u_mutant (.observed(mutant_observed), .*);

  assign differ = design_observed != mutant_observed;

endmodule
