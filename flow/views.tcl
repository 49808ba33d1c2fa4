# ============================================================================
# views.tcl
# Hand-off views of the routed block, one a session
# ============================================================================

set platform_dir $::env(PLATFORM_DIR)
set lib_dir      $platform_dir/lib/NLDM
set results      $::env(RESULTS_DIR)
set views        $::env(VIEWS_DIR)
set view         $::env(VIEW)

# VIEW_ODB, VIEW_SPEF and VIEW_GDS name another database, such as the
# ECO's, and its parasitics and stream.
proc view_input {name default} {
  return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}
set view_odb  [view_input VIEW_ODB  $results/6_2_eco.odb]
set view_spef [view_input VIEW_SPEF $results/6_final.spef]
set view_gds  [view_input VIEW_GDS  $results/6_2_eco.gds]

set_thread_count $::env(THREADS)
file mkdir $views $views/work

# A Liberty model is written for one corner alone. The constraints of a
# mode are written with all three corners loaded, so that their reference
# register is the one nearest the mean arrival at every corner.
switch $view {
  ss - tt - ff { set corners [list $view] }
  func - shift { set corners {ss tt ff} }
  default      { error "unknown view $view: ss, tt, ff, func or shift" }
}

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

source $platform_dir/liberty_suppressions.tcl
source flow/seq_liberty.tcl

# LVT is read first, so its units (ps, fF) are the session's and the SDC's.
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
foreach corner $corners {
  set tag [string toupper $corner]
  set scope [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
  foreach vt {LVT SLVT RVT} {
    read_liberty {*}$scope [seq_liberty $lib_dir $vt $tag $views/work/lib_$view]
    read_liberty {*}$scope $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
    read_liberty {*}$scope $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty {*}$scope $lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty {*}$scope $lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
  }
  read_liberty {*}$scope $lib_dir/fakeram_256x64.lib
  read_liberty {*}$scope $lib_dir/fakeram7_128x64.lib
}

read_db $view_odb
foreach corner $corners {
  set scope [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
  read_spef {*}$scope $view_spef
}
set ::clock_tree_built 1

# ----------------------------------------------------------------------------
# Constraints of each mode, as sign-off reads them
# ----------------------------------------------------------------------------

if {$view in {func shift}} {
  read_sdc constraints/kyanite_me_$view.sdc
  set_propagated_clock [all_clocks]
  write_sdc -no_timestamp $views/kyanite_me_$view.sdc
  exit
}

# ----------------------------------------------------------------------------
# Timing model from constraints without the input driver
# ----------------------------------------------------------------------------

# The model would count the driving cell into every arc from an input (25 ps
# on the clock), which the top times again on its own side. The models
# read the functional SDC with its set_driving_cell line left out.
set source [open constraints/kyanite_me_func.sdc]
set text   [read $source]
close $source
set removed [regsub -all -line {^\s*set_driving_cell .*$} $text "" text]
if {$removed != 1} {
  error "expected one set_driving_cell line in the functional SDC, found $removed"
}
set model_sdc $views/work/kyanite_me_model_$view.sdc
set copy [open $model_sdc w]
puts $copy $text
close $copy

read_sdc $model_sdc
set_propagated_clock [all_clocks]

write_timing_model -library_name kyanite_me_$view $views/kyanite_me_$view.lib

if {$view ne "ss"} {
  exit
}

# ----------------------------------------------------------------------------
# Corner-free views
# ----------------------------------------------------------------------------

write_verilog $views/kyanite_me.v
file copy -force $view_spef $views/kyanite_me.spef
file copy -force $view_gds  $views/kyanite_me.gds

# The abstract obstructs every layer that the block uses. On M9 the block
# holds only its supply straps, which are pins, so the M9 obstruction is
# taken out and the chip may route between the straps.
write_abstract_lef -bloat_occupied_layers $views/work/kyanite_me_abstract.lef
set source [open $views/work/kyanite_me_abstract.lef]
set lines  [split [read $source] "\n"]
close $source

set kept      {}
set in_obs    0
set skipping  0
set removed   0
foreach line $lines {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_obs 1
  } elseif {$in_obs && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
    set skipping [expr {$layer eq "M9"}]
    incr removed $skipping
  } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
    set in_obs   0
    set skipping 0
  }
  if {!$skipping} {
    lappend kept $line
  }
}
if {$removed != 1} {
  error "expected one M9 obstruction in the abstract, found $removed"
}
set copy [open $views/kyanite_me.lef w]
puts -nonewline $copy [join $kept "\n"]
close $copy
