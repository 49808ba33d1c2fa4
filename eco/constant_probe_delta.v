// ============================================================================
// constant_probe_delta.v
// Probe of the metal-only stage's constants, outside any release
// ============================================================================

// Release 1.3's database ties two inner nets with cells of its own: net32
// high (a TIEHI in u_fetch) and net8 low (a TIELO in u_fetch), each into
// one buffer. The probe moves both buffers onto constants of the spare
// pool, a constant one on a spare TIEHI and a constant zero on a cluster's
// tie net, so the function stays release 1.3's and the layout can be
// proved equivalent to release 1.3's synthesized netlist.
module kme_constant_probe_delta (
  (* eco_replaces = "net32" *)
  output wire one_new,
  (* eco_replaces = "net8" *)
  output wire zero_new
);

  assign one_new  = 1'b1;
  assign zero_new = 1'b0;

endmodule
