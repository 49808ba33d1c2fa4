# ============================================================================
# scan_in_hold.tcl
# Hold target of the flow on the scan inputs of clk's chains
# ============================================================================

# A scan input of chains 0 to 6 reaches only the SI pin of its chain's
# head, through its input buffer. R57's sign-off read its worst hold at FF
# there on both parts (+6.2 ps on scan_in[6], +6.9 ps on the grade's
# scan_in[1]), where the flow had repaired to 10 ps: the ECO stage's clock
# swaps move the head's clock group later than the mean arrival that the
# port delays count from, and its threshold swaps can slow no cell of a
# path that has only the port's buffer. Before hold repair, the flow
# lowers those ports' minimum input delay by $extra ps, so that repair
# leaves them that much above its margin. The SDC that sign-off and the
# views read keeps 0 ps; setup on the ports keeps half a period of room.
proc tighten_scan_in_hold {extra} {
  set ports [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
  if {[llength $ports] != 7} {
    error "scan_in_hold: found [llength $ports] of the 7 scan inputs of clk's chains"
  }
  set_input_delay {*}[at_mean_arrival clk] -min [expr {-$extra}] $ports
  puts [format "scan_in hold: minimum input delay of %d scan inputs at -%.1f ps for the flow's repair" [llength $ports] $extra]
}
