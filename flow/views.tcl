# ============================================================================
# views.tcl
# Hand-off views of the routed block, one corner a session
# ============================================================================

set platform_dir $::env(PLATFORM_DIR)
set lib_dir      $platform_dir/lib/NLDM
set results      $::env(RESULTS_DIR)
set views        $::env(VIEWS_DIR)
set corner       $::env(VIEW_CORNER)

set_thread_count $::env(THREADS)
file mkdir $views

# ----------------------------------------------------------------------------
# Libraries of this corner alone
# ----------------------------------------------------------------------------

# With both corners loaded, the fast view took the slow clock-to-output and
# hid hold misses at the top, so each corner is written in its own session.
set tag [dict get {ss SS ff FF} $corner]

source $platform_dir/liberty_suppressions.tcl
foreach vt {LVT SLVT RVT} {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
}
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeram7_128x64.lib

read_db $results/6_2_eco.odb
read_spef $results/6_final.spef

# ----------------------------------------------------------------------------
# Constraints without the input driver
# ----------------------------------------------------------------------------

# The model would count the driving cell into every arc from an input (25 ps
# on the clock), which the top times again on its own side. The views read
# the functional SDC with its set_driving_cell line left out.
set source [open constraints/kyanite_me_func.sdc]
set text   [read $source]
close $source
set removed [regsub -all -line {^\s*set_driving_cell .*$} $text "" text]
if {$removed != 1} {
  error "expected one set_driving_cell line in the functional SDC, found $removed"
}
set view_sdc $views/kyanite_me_view_constraints.sdc
set copy [open $view_sdc w]
puts $copy $text
close $copy

set ::clock_tree_built 1
read_sdc $view_sdc
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------------

write_timing_model -library_name kyanite_me_$corner $views/kyanite_me_$corner.lib

# ----------------------------------------------------------------------------
# Corner-free views
# ----------------------------------------------------------------------------

# Written once, with the slow corner's session.
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $views/kyanite_me.lef
  write_verilog $views/kyanite_me.v
  write_sdc -no_timestamp $views/kyanite_me.sdc
  file copy -force $results/6_final.spef $views/kyanite_me.spef
  file copy -force $results/6_2_eco.gds  $views/kyanite_me.gds
}
