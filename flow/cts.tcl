# ============================================================================
# cts.tcl
# Clock trees, timing repair at both corners
# ============================================================================

source flow/corners.tcl

set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

read_db $results/3_3_place.odb
source $platform_dir/setRC.tcl
read_sdc constraints/kyanite_me_func.sdc

# scan_en switches in shift mode, so the flow leaves it free. Hold repair
# then covers the shift paths, which case analysis would hide.
unset_case_analysis [get_ports scan_en]

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_R DFF* SDF* ICG* DHL* DLL*}

# The platform estimates clock wires at 51 ohm/um. The trees are routed on
# M5 to M7, and M5 has 19.
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M5-M7

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# SRAM clock pins off the tree
# ----------------------------------------------------------------------------

# The tree builder puts every macro on a macro tree of its own, which
# clocks the banks far from their flops. The pins are taken off clk here
# and joined to the register tree once it is built.
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    lappend sram_clock_pins $pin
    $pin disconnect
  }
}

# ----------------------------------------------------------------------------
# Large clock gates split by region
# ----------------------------------------------------------------------------

# A gate drives 12 to 376 flops, spread over up to 126 x 51 um. The large
# groups need four tree levels below their gate and the small ones one, so
# every small group had to be delayed by 150 ps to match. Each gate with
# more than max_gated flops is split by halving its flops along the longer
# side of their box until each part is small enough, and every part gets a
# copy of the gate on the same clock, enable and test enable, placed at the
# centre of its flops. A part is also split while its flops spread
# further than max_span: R11 left five flops of one 29-flop gate 64 um from
# their leaf buffer, and their clock slew reached 84.6 ps at TT. Parts of
# up to 24 flops need one tree level below the gate, where 48 needed two.
set max_gated 24
set max_span  [expr {20 * [$block getDbUnitsPerMicron]}]

proc split_sinks {sinks limit} {
  global max_span
  set xs {}
  set ys {}
  foreach entry $sinks {
    lappend xs [lindex $entry 1]
    lappend ys [lindex $entry 2]
  }
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $sinks] <= $limit && max($width, $height) <= $max_span} {
    return [list $sinks]
  }
  set axis   [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $sinks]
  set half   [expr {[llength $sorted] / 2}]
  return [concat \
    [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [split_sinks [lrange $sorted $half end] $limit]]
}

proc place_at_centre {inst sinks} {
  set sum_x 0.0
  set sum_y 0.0
  foreach entry $sinks {
    set sum_x [expr {$sum_x + [lindex $entry 1]}]
    set sum_y [expr {$sum_y + [lindex $entry 2]}]
  }
  set master [$inst getMaster]
  $inst setLocation \
    [expr {int($sum_x / [llength $sinks] - [$master getWidth] / 2)}] \
    [expr {int($sum_y / [llength $sinks] - [$master getHeight] / 2)}]
  $inst setPlacementStatus PLACED
}

set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}

set copies 0
foreach gate $gates {
  set gated [[$gate findITerm GCLK] getNet]
  if {$gated eq "NULL"} {
    continue
  }
  set sinks {}
  foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend sinks [list $iterm $x $y]
    }
  }
  set parts [split_sinks $sinks $max_gated]
  place_at_centre $gate [lindex $parts 0]

  set index 0
  foreach part [lrange $parts 1 end] {
    incr index
    set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_part$index"]
    foreach pin {CLK ENA SE} {
      [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block "[$gated getName]_part$index"]
    $net setSigType CLOCK
    [$copy findITerm GCLK] connect $net
    foreach entry $part {
      set iterm [lindex $entry 0]
      $iterm disconnect
      $iterm connect $net
    }
    place_at_centre $copy $part
    incr copies
  }
}
puts "clock gates split: [llength $gates] gates, $copies copies added"

# Every gate drives its flops itself once the tree is built (below), so
# the tree is built on the clock pin load of the largest gate, which most
# parts keep.
set gate_sizes {
  ICGx2_ASAP7_75t_SL ICGx3_ASAP7_75t_SL ICGx4_ASAP7_75t_SL
  ICGx5_ASAP7_75t_SL ICGx8DC_ASAP7_75t_SL
}
set largest_gate [lindex $gate_sizes end]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    replace_cell [get_cells [$inst getName]] $largest_gate
  }
}

global_connect
detailed_placement

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------

# SLVT buffers took the earliest flops from 308 to 271 ps against LVT ones.
clock_tree_synthesis \
  -root_buf  BUFx12_ASAP7_75t_SL \
  -buf_list  BUFx12_ASAP7_75t_SL \
  -sink_clustering_enable \
  -repair_clock_nets

# ----------------------------------------------------------------------------
# Groups and delay chains
# ----------------------------------------------------------------------------

source flow/clock_groups.tcl

# ----------------------------------------------------------------------------
# Builder's delay buffers
# ----------------------------------------------------------------------------

# The builder balances the gated subtrees from its own delay estimate. It
# strung up to four delay buffers ahead of gates whose subtrees were no
# deeper than the rest, and their flops came 90 ps late. This version does
# not read -delay_buffer_derate, and set_cts_config's left every buffer in
# place, so they are removed here and the groups balanced below from the
# timer's arrivals.
set delay_buffers {}
foreach inst [$block getInsts] {
  if {[string match *delaybuf_* [$inst getName]]} {
    lappend delay_buffers [get_cells [$inst getName]]
  }
}
if {[llength $delay_buffers]} {
  remove_buffers {*}$delay_buffers
}

# ----------------------------------------------------------------------------
# Gates drive their flops
# ----------------------------------------------------------------------------

# The builder hangs two levels of BUFx12 below every gate, even below a
# part of one flop. In R22 the gates' clock inputs led their flops by
# 57.9 ps on average at SS, and the latest gated groups set the balancing
# target, so every other group was delayed to 317 ps and the latest flops
# reached 310.5 ps after routing against 300. A part holds at most 24 flops
# within 20 um, which an ICGx8DC drives directly in 21.8 ps on average and
# 31.6 ps at worst, with 39.8 ps of slew at its slowest flop (R22's tree,
# estimated). The buffers below the gates are removed here, and each gate
# is sized below once it stands at its flops.
set below_gates {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set pending [list [[$inst findITerm GCLK] getNet]]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      if {[$iterm isInputSignal] && [string match BUF* [[$load getMaster] getName]]} {
        lappend below_gates [get_cells [$load getName]]
        lappend pending [[$load findITerm Y] getNet]
      }
    }
  }
}
if {[llength $below_gates]} {
  remove_buffers {*}$below_gates
}
puts "buffers below the clock gates removed: [llength $below_gates]"

# The builder gives the trunk of each gated tree a non-default rule. With
# the buffers gone, that trunk runs to the flops' clock pins, and R25's
# detailed router kept 23 spacing violations at such pins on M2 and M3
# through its stubborn-tile passes. A gate's output net keeps the default
# rule, as the builder's own leaf nets do.
set default_rule 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm GCLK] getNet]
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr default_rule
  }
}
puts "gate output nets given the default rule: $default_rule"

# ----------------------------------------------------------------------------
# Clock gates beside their subtrees
# ----------------------------------------------------------------------------

# The builder places each gated subtree's first buffer at the centre of its
# flops, wherever the gate stands. One ICGx1 was left 12 fF of wire from
# its buffer, and its 29 flops came 50 ps after every other group. Each
# gate now moves to the centre of the pins that it drives.
set moved 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set sum_x 0.0
  set sum_y 0.0
  set loads 0
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr loads
    }
  }
  if {!$loads} {
    continue
  }
  set master [$inst getMaster]
  $inst setLocation \
    [expr {int($sum_x / $loads - [$master getWidth] / 2)}] \
    [expr {int($sum_y / $loads - [$master getHeight] / 2)}]
  $inst setPlacementStatus PLACED
  incr moved
}
puts "clock gates moved to their subtrees: $moved"
detailed_placement

# Each gate takes the smallest size whose slowest flop sees no more than
# gate_slew of clock slew at SS. The tree's own leaves reach about 22 ps.
set gate_slew 40.0
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set sized {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set sinks [clock_sinks [[$inst findITerm GCLK] getNet]]
  if {![llength $sinks]} {
    continue
  }
  set cell [get_cells [$inst getName]]
  foreach size $gate_sizes {
    replace_cell $cell $size
    set slew 0.0
    foreach iterm $sinks {
      set pin  [sta_pin $iterm]
      set slew [expr {max($slew, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    }
    if {$slew <= $gate_slew} {
      break
    }
  }
  dict incr sized $size
}
puts "clock gates sized: $sized"
detailed_placement

# ----------------------------------------------------------------------------
# Scan enable of the clock gates
# ----------------------------------------------------------------------------

# The scan enable tree is built at placement, before the gates are split
# and moved, so a copy kept the leaf of the gate that it copies, up to
# 100 um away, and R20's sign-off read 325.5 ps of slew at SS on five such
# pins. Each gate's test enable now joins the nearest leaf.
# insert_buffer names a leaf inside the module of its loads when they all
# belong to one, so the name is matched anywhere in the hierarchy.
set scan_leaves {}
foreach inst [$block getInsts] {
  if {[string match *scan_en_leaf_* [$inst getName]]} {
    lappend scan_leaves [$inst findITerm Y]
  }
}
set rejoined 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set pin    [$inst findITerm SE]
  set driver [net_driver [$pin getNet]]
  if {$driver eq "NULL" || ![string match *scan_en_leaf_* [$driver getName]]} {
    error "[$inst getName]/SE is not on a scan enable leaf"
  }
  lassign [$pin getAvgXY] found x y
  set nearest  ""
  set shortest 0
  foreach leaf $scan_leaves {
    lassign [$leaf getAvgXY] found leaf_x leaf_y
    set dist [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$nearest eq "" || $dist < $shortest} {
      set nearest  $leaf
      set shortest $dist
    }
  }
  if {[$nearest getNet] ne [$pin getNet]} {
    $pin disconnect
    $pin connect [$nearest getNet]
    incr rejoined
  }
}
puts "clock gates joined to a nearer scan enable leaf: $rejoined"

# ----------------------------------------------------------------------------
# Balancing by group
# ----------------------------------------------------------------------------

# A group is the flops of one clock gate, the ungated flops, or one bank.
# It is entered at one pin: the gate's clock input, the input of the
# buffer that splits the registers from the gates, or the bank's own
# buffer. Each early group is delayed by a chain of small buffers at that
# pin, placed and legalized before its arrival is read again.
set groups {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set sinks [clock_sinks [[$inst findITerm GCLK] getNet]]
    if {[llength $sinks]} {
      dict set groups [$inst getName] [list [$inst findITerm CLK] $sinks]
    }
  }
}
set split [$block findInst clkbuf_regs_0_clk]
if {$split eq "NULL"} {
  error "no buffer clkbuf_regs_0_clk splits the registers from the clock gates"
}
set ungated {}
foreach iterm [clock_sinks [[$split findITerm Y] getNet]] {
  if {![[[$iterm getInst] getMaster] isBlock]} {
    lappend ungated $iterm
  }
}
dict set groups registers [list [$split findITerm A] $ungated]

# The latest register group sets the target. The ungated flops are not
# balanced as one group: their leaves spread by 50 ps, so only the leaves
# are balanced below. Delaying the whole group first to its mean had put
# its latest leaf 22 ps after the latest gated group, and every other
# group was then delayed to match.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set target 0.0
dict for {name group} $groups {
  set target [expr {max($target, [mean_arrival [lindex $group 1]])}]
}

# The ungated flops spread over the whole die, and their leaves still
# arrived from 285 to 334 ps once their group's mean was balanced. Each
# leaf of the ungated tree is then balanced on its own, together with the
# gated groups, to the latest leaf.
set leaf_groups {}
set mixed       {}
set pending     [list [[$split findITerm Y] getNet]]
while {[llength $pending]} {
  set pending [lassign $pending net]
  if {$net eq "NULL"} {
    continue
  }
  set flops {}
  set buffers 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      lappend flops $iterm
    } elseif {[string match BUF* $master]} {
      lappend pending [[$inst findITerm Y] getNet]
      incr buffers
    }
  }

  # A delay ahead of a net that also drives buffers would delay the
  # leaves below it twice, so the flops of such a net get a buffer of
  # their own first.
  set driver [net_driver $net]
  if {[llength $flops] && $driver ne "NULL"} {
    if {$buffers} {
      lappend mixed $flops
    } else {
      dict set leaf_groups [$driver getName] [list [$driver findITerm A] $flops]
    }
  }
}
set dbu [$block getDbUnitsPerMicron]
foreach flops $mixed {
  set pins {}
  foreach iterm $flops {
    lappend pins {*}[sta_pin $iterm]
  }
  lassign [[lindex $flops 0] getAvgXY] found x y
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_SL -load_pins $pins \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name clkbuf_flops -net_name clknet_flops
  set driver [net_driver [[lindex $flops 0] getNet]]
  dict set leaf_groups [$driver getName] [list [$driver findITerm A] $flops]
}
puts "ungated nets with flops and buffers: [llength $mixed]"
detailed_placement
estimate_parasitics -placement
set leaf_target $target
dict for {name group} $leaf_groups {
  set leaf_target [expr {max($leaf_target, [mean_arrival [lindex $group 1]])}]
}
puts [format "ungated leaves: %d, latest %.1f ps" [dict size $leaf_groups] $leaf_target]
set target $leaf_target
balance [dict merge [dict remove $groups registers] $leaf_groups] $target placement

# ----------------------------------------------------------------------------
# SRAM clock pins onto the register tree
# ----------------------------------------------------------------------------

# Leaf nets of the ungated tree: driven by a tree buffer and loaded by
# register clock pins.
set leaf_drivers {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  set loads_registers 0
  foreach iterm [$net getITerms] {
    if {[string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      set loads_registers 1
      break
    }
  }
  if {$loads_registers && [ungated_clock_net $net]} {
    lappend leaf_drivers $inst
  }
}
if {![llength $leaf_drivers]} {
  error "no ungated leaf net found on the clk tree"
}

# Each bank gets a buffer of its own at its clock pin. Once the register
# groups are balanced, it is driven from the lowest tree net above the
# nearest leaf buffer that is early enough for the bank's offset, and a
# chain of small buffers then delays it to its target.
# The bank's own buffer drives 25 fF of clock pin and wire. It took 59 ps
# at FF, and 90 ps is allowed for it at SS, with 35 ps for the shared
# buffer ahead of it.
set buffer_delay 125.0

set dbu     [$block getDbUnitsPerMicron]
set hookups {}
foreach pin $sram_clock_pins {
  set bank [[$pin getInst] getName]
  lassign [$pin getAvgXY] found pin_x pin_y
  set nearest   ""
  set best_dist 0
  foreach driver $leaf_drivers {
    lassign [[$driver findITerm Y] getAvgXY] found x y
    set dist [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $dist < $best_dist} {
      set nearest   $driver
      set best_dist $dist
    }
  }
  set wanted [expr {$target - [sram_offset $bank] - $buffer_delay}]
  set source [[$nearest findITerm A] getNet]
  while 1 {
    set parent [net_driver $source]
    if {$parent eq "NULL" || ![regexp {^(clkbuf_|clkdly)} [$parent getName]]} {
      break
    }
    if {[get_property [sta_pin [$parent findITerm Y]] arrival_max_rise] <= $wanted} {
      break
    }
    set source [[$parent findITerm A] getNet]
  }
  lappend hookups [list $pin $source $nearest]
}

# The timer's parasitics go stale once the pins move, so they are
# estimated again before the buffers go in.
foreach hookup $hookups {
  lassign $hookup pin source nearest
  $pin connect $source
}
estimate_parasitics -placement

set sram_groups {}
foreach hookup $hookups {
  lassign $hookup pin source nearest
  set bank [[$pin getInst] getName]
  lassign [$pin getAvgXY] found pin_x pin_y
  set name [string map {/u_macro "" u_ ""} $bank]
  insert_buffer \
    -buffer_cell [[$nearest getMaster] getName] \
    -load_pins   [get_pins $bank/clk] \
    -location    [list [expr {$pin_x / double($dbu)}] [expr {$pin_y / double($dbu)}]] \
    -buffer_name clkbuf_sram_$name \
    -net_name    clknet_sram_$name
  set buffer [net_driver [$pin getNet]]
  dict set sram_groups $bank [list [$buffer findITerm A] [list $pin] [sram_offset $bank]]
  puts [format "%-28s from %-28s offset %4.1f ps" $bank [$source getName] [sram_offset $bank]]
}

# Hung straight on the tree, the long wires to the banks loaded its upper
# nets, and the ungated flops came 15 ps later than balanced. The bank
# buffers on one tree net therefore share a buffer beside its driver.
set taps {}
foreach hookup $hookups {
  lassign $hookup pin source nearest
  dict lappend taps [$source getName] [[$pin getInst] getName]
}
set index 0
dict for {net_name banks} $taps {
  set driver [net_driver [$block findNet $net_name]]
  lassign [[$driver findITerm Y] getAvgXY] found x y
  set loads {}
  foreach bank $banks {
    lappend loads {*}[sta_pin [lindex [dict get $sram_groups $bank] 0]]
  }
  insert_buffer \
    -buffer_cell BUFx12_ASAP7_75t_SL \
    -load_pins   $loads \
    -location    [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name clkbuf_sram_tap$index \
    -net_name    clknet_sram_tap$index
  puts [format "banks on %-28s share clkbuf_sram_tap%d: %s" $net_name $index $banks]
  incr index
}
global_connect
detailed_placement

balance $sram_groups $target placement

# ----------------------------------------------------------------------------
# Scan order by clock leaf
# ----------------------------------------------------------------------------

source flow/scan_order.tcl

# ----------------------------------------------------------------------------
# Legal placement of the tree
# ----------------------------------------------------------------------------

global_connect
detailed_placement
write_db $results/4_1_tree.odb
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Constraints on the built tree
# ----------------------------------------------------------------------------

# Port budgets count from the mean clock arrival at the registers, which
# the SDC reads from the tree once it is marked as built.
set ::clock_tree_built 1
read_sdc constraints/kyanite_me_func.sdc
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]

report_corners $reports/4_cts.before_repair.txt

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

# The placement's estimate reads the grade about 30 ps better than the
# global routes do (R45: -15.8 ps here, -47.9 ps there, on the projection
# multiplier), and setup repair on global routes stops the router there
# (grt.tcl). The grade therefore repairs setup here with a margin of 30 ps.
set setup_margin [expr {[info exists ::env(KME_GRADE)] ? 30 : 0}]

repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
source flow/scan_in_hold.tcl
tighten_scan_in_hold 20.0
repair_timing -hold  -hold_margin  10 -verbose

# Hold buffers at the banks' pins stand within the spare plan's reach
# (flow/hold_reach.tcl).
source flow/hold_reach.tcl
pull_macro_hold_buffers 15.0

global_connect
detailed_placement
check_placement -verbose

write_db $results/4_cts.odb

estimate_parasitics -placement
report_corners $reports/4_cts.timing.txt
