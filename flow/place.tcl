# ============================================================================
# place.tcl
# Electrical and timing repair, then detailed placement
# ============================================================================

source flow/load.tcl

set results $::env(RESULTS_DIR)

read_db $results/3_2_spares.odb
source $platform_dir/setRC.tcl
read_sdc constraints/kyanite_me_func.sdc

# scan_en switches in shift mode, so the flow leaves it free. Repair then
# buffers its fanout, which case analysis would hide.
unset_case_analysis [get_ports scan_en]

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_R DFF* SDF* ICG* DHL* DLL*}

# ----------------------------------------------------------------------------
# Scan enable tree
# ----------------------------------------------------------------------------

# scan_en reaches every scan flop and clock gate. Left to repair, one buffer
# took 82 loads over a bank's write data and broke the slew limit at FF.
# The loads are grouped by tile instead, 32 at most to a buffer at their
# centre, and those buffers in turn by larger tiles, so that every branch
# stays short.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc tree_level {loads tile limit cell name} {
  global dbu
  set tiles {}
  foreach entry $loads {
    lassign $entry iterm x y
    set key [list [expr {int($x / ($tile * $dbu))}] [expr {int($y / ($tile * $dbu))}]]
    dict lappend tiles $key $entry
  }
  set drivers {}
  set index 0
  dict for {key members} $tiles {
    set members [lsort -real -index 1 $members]
    for {set first 0} {$first < [llength $members]} {incr first $limit} {
      set chunk [lrange $members $first [expr {$first + $limit - 1}]]
      set pins  {}
      set sum_x 0.0
      set sum_y 0.0
      foreach entry $chunk {
        lassign $entry iterm x y
        lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
      set x [expr {$sum_x / [llength $chunk]}]
      set y [expr {$sum_y / [llength $chunk]}]
      insert_buffer -buffer_cell $cell -load_pins $pins \
        -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] \
        -buffer_name ${name}_$index -net_name ${name}_net_$index
      set iterm [lindex $chunk 0 0]
      foreach driver [[$iterm getNet] getITerms] {
        if {[$driver isOutputSignal]} {
          lappend drivers [list [[$driver getInst] findITerm A] $x $y]
        }
      }
      incr index
    }
  }
  return $drivers
}

# The port's input buffer drives the whole fanout.
set scan_net [[$block findBTerm scan_en] getNet]
set port_loads {}
foreach iterm [$scan_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend port_loads $iterm
  }
}
if {[llength $port_loads] == 1} {
  set scan_net [[[[lindex $port_loads 0] getInst] findITerm Y] getNet]
}

set scan_loads {}
foreach iterm [$scan_net getITerms] {
  if {[$iterm isInputSignal]} {
    lassign [$iterm getAvgXY] found x y
    lappend scan_loads [list $iterm $x $y]
  }
}
set leaves   [tree_level $scan_loads 12.0 32 BUFx4f_ASAP7_75t_L scan_en_leaf]
set branches [tree_level $leaves     48.0 16 BUFx12f_ASAP7_75t_L scan_en_branch]
puts "scan enable tree: [llength $scan_loads] loads, [llength $leaves] leaf and [llength $branches] branch buffers"

# ----------------------------------------------------------------------------
# Electrical repair
# ----------------------------------------------------------------------------

estimate_parasitics -placement
repair_design

# ----------------------------------------------------------------------------
# Timing repair on a legal placement
# ----------------------------------------------------------------------------

# Legalizing after timing repair cost 30 ps of worst slack, so the cells are
# legalized first and only the repaired ones move afterwards.
global_connect
detailed_placement

estimate_parasitics -placement
repair_timing -setup -repair_tns 100

# ----------------------------------------------------------------------------
# Legal placement
# ----------------------------------------------------------------------------

global_connect
detailed_placement
optimize_mirroring
check_placement -verbose

write_db $results/3_3_place.odb
