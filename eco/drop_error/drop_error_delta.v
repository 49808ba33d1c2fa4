// ============================================================================
// drop_error_delta.v
// STATUS.DROP_ERROR as a delta on release 1.3
// ============================================================================

// Each port is a net of the released database. eco_pin names an instance
// pin, eco_net a net, eco_tree a net or any copy of it behind buffers,
// eco_replaces a net whose loads move to the port, and eco_clock the clock
// leaf of a spare flop. Registers of the released netlist are SDFHx1 with
// QN only, so their values enter inverted. Each unit reads the core reset
// on a port of its own, which keeps ABC from sharing one gate between them.
module kme_drop_error_delta (
  (* eco_pin = "u_fetch/beat_valid$_SDFF_PN0_/QN" *)
  input  wire       beat_valid_n,
  (* eco_pin = "u_fetch/beat_error$_DFFE_PP_/QN" *)
  input  wire       beat_error_n,
  (* eco_pin = "u_fetch/beat_write$_DFFE_PP_/QN" *)
  input  wire       beat_write_n,
  (* eco_tree = "rst_core_n" *)
  input  wire       rst_fetch_n,

  (* eco_tree = "rst_core_n" *)
  input  wire       rst_regs_n,
  (* eco_net = "access_valid" *)
  input  wire       access_valid,
  (* eco_net = "access_we" *)
  input  wire       access_we,
  (* eco_net = "access_addr" *)
  input  wire [7:0] access_addr,
  (* eco_net = "access_wdata[2]" *)
  input  wire       access_wdata_2,
  (* eco_net = "access_rdata[2]" *)
  input  wire       read_data_old,
  (* eco_replaces = "access_rdata[2]" *)
  output wire       read_data_new,

  (* eco_clock = "ungated" *)
  input  wire       clk_fetch,
  (* eco_clock = "ungated" *)
  input  wire       clk_regs
);

  wire drop_error_set_n;
  wire drop_error_n;
  wire status_selected;
  wire status_clear;
  wire set_next;
  wire flag_next;

  assign status_selected = access_addr == 8'h04;
  assign status_clear    = access_valid & access_we & status_selected & access_wdata_2;

  // fetch: error beat of a dropped window
  assign set_next = rst_fetch_n & !beat_valid_n & !beat_error_n & beat_write_n;

  // regs: sticky flag, cleared by a write of 1 to bit 2
  assign flag_next = rst_regs_n & (!drop_error_set_n | (!drop_error_n & !status_clear));

  // regs: STATUS bit 2 on the read data
  assign read_data_new = read_data_old | (status_selected & !drop_error_n);

  SDFHx1_ASAP7_75t_L u_drop_error_set (
    .CLK (clk_fetch),
    .D   (set_next),
    .QN  (drop_error_set_n)
  );

  SDFHx1_ASAP7_75t_L u_drop_error (
    .CLK (clk_regs),
    .D   (flag_next),
    .QN  (drop_error_n)
  );

endmodule
