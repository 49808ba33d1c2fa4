// ============================================================================
// kme_reg_bridge.sv
// Four-phase register port crossing into the core clock
// ============================================================================

module kme_reg_bridge (
  // port half
  input  logic        clk_reg,
  input  logic        rst_port_n,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // core half
  input  logic        clk,
  input  logic        rst_bridge_n,
  input  logic        rst_core_n,
  output logic        access_valid,
  output logic        access_we,
  output logic [7:0]  access_addr,
  output logic [31:0] access_wdata,
  input  logic [31:0] access_rdata
);

  // ==========================================================================
  // Core half
  // ==========================================================================

  logic        request_seen;
  logic        captured;
  logic        ack_core;
  logic [31:0] read_data_core;

  kme_sync u_request_sync (
    .clk   (clk),
    .rst_n (rst_bridge_n),
    .d     (reg_req),
    .q     (request_seen)
  );

  // Address and data are held by the protocol while the request is high,
  // so they are sampled once the synchronized request has been seen.
  always_ff @(posedge clk) begin
    if (request_seen && !captured && !ack_core) begin
      access_we    <= reg_we;
      access_addr  <= reg_addr;
      access_wdata <= reg_wdata;
    end
  end

  // A pending access waits out a core reset and is performed once after it.
  assign access_valid = captured & rst_core_n;

  always_ff @(posedge clk) begin
    if (!rst_bridge_n) begin
      captured <= 1'b0;
      ack_core <= 1'b0;
    end else if (access_valid) begin
      captured <= 1'b0;
      ack_core <= 1'b1;
    end else if (request_seen && !captured && !ack_core) begin
      captured <= 1'b1;
    end else if (!request_seen) begin
      ack_core <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (access_valid) begin
      read_data_core <= access_rdata;
    end
  end

  // The port samples this word some clk_reg cycles after the acknowledge
  // rises, so it must not move, even across a core reset, until the
  // request has fallen and the acknowledge with it. The copy below serves
  // only the assertion and has no load in synthesis.
  logic        ack_before;
  logic [31:0] read_data_before;

  always_ff @(posedge clk) begin
    ack_before       <= ack_core;
    read_data_before <= read_data_core;
    if (rst_bridge_n && ack_core && ack_before) begin
      a_read_data_held: assert (read_data_core == read_data_before);
    end
  end

  // ==========================================================================
  // Port half
  // ==========================================================================

  logic        ack_seen;
  logic        ack_port;
  logic [31:0] read_data_port;

  kme_sync u_ack_sync (
    .clk   (clk_reg),
    .rst_n (rst_port_n),
    .d     (ack_core),
    .q     (ack_seen)
  );

  always_ff @(posedge clk_reg) begin
    if (!rst_port_n) begin
      ack_port <= 1'b0;
    end else begin
      ack_port <= ack_seen;
    end
  end

  // The core word has been stable for two port cycles when the
  // synchronized acknowledge arrives.
  always_ff @(posedge clk_reg) begin
    if (!rst_port_n) begin
      read_data_port <= 32'd0;
    end else if (ack_seen && !ack_port) begin
      read_data_port <= read_data_core;
    end
  end

  // Both outputs drop with the synchronized reset itself, one edge before
  // the registers clear, so the port reads idle from the first reset cycle.
  assign reg_ack   = ack_port & rst_port_n;
  assign reg_rdata = read_data_port & {32{rst_port_n}};

endmodule
