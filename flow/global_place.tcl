# ============================================================================
# global_place.tcl
# Port buffers, global placement and legalization
# ============================================================================

source flow/load.tcl

set results $::env(RESULTS_DIR)

read_db $results/2_5_pdn.odb
source $platform_dir/setRC.tcl
read_sdc constraints/kyanite_me_func.sdc

# scan_en switches in shift mode, so the flow leaves it free. Repair then
# buffers its fanout, which case analysis would hide.
unset_case_analysis [get_ports scan_en]

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_R DFF* SDF* ICG* DHL* DLL*}

# ----------------------------------------------------------------------------
# Ties and port buffers
# ----------------------------------------------------------------------------

# Synthesis left one tie cell of each kind, so every tied pin gets its own.
repair_tie_fanout -separation 5 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 5 TIEHIx1_ASAP7_75t_L/H

buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_L

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Placement is by wirelength. The timing-driven mode took six times as long
# and ended 29 ps worse after repair, and global routing finds no overflow
# for the routability mode to cure. The cells fill 0.55 of the free area,
# and a target of 0.65 keeps them compact with room for repair buffers.
global_placement -density 0.65

# ----------------------------------------------------------------------------
# AXI response logic under its pins (750 ps grade)
# ----------------------------------------------------------------------------

# At 750 ps an AXI input has 310 ps inside the block, and the fetch unit's
# response counters stood 120 um from axi_rvalid, below the reference
# banks, with 40 ps in the wire alone (R44). The grade moves the registers
# that axi_rvalid reaches, but for the read data registers, with the logic
# between them, under the north pins above the banks once the rest is
# placed. Their other inputs come from registers and have the whole
# period. A placement region for them made the global placer diverge
# (GPL-0307).
if {[info exists ::env(KME_GRADE)]} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]

  proc forward_cone {nets} {
    set cells {}
    set registers {}
    set pending $nets
    while {[llength $pending]} {
      set pending [lassign $pending net]
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || [dict exists $cells $inst] || [dict exists $registers $inst]} {
          continue
        }
        if {[[$inst getMaster] isBlock] || [string match *DF* [[$inst getMaster] getName]]} {
          dict set registers $inst 1
          continue
        }
        dict set cells $inst 1
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
    return [list $cells $registers]
  }

  proc port_nets {pattern} {
    set nets {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend nets [$bterm getNet]
      }
    }
    return $nets
  }

  # Registers of axi_rvalid's cone that the read data does not reach.
  lassign [forward_cone [port_nets axi_rvalid]] valid_cells valid_registers
  lassign [forward_cone [port_nets axi_rdata*]] data_cells data_registers
  set targets {}
  foreach inst [dict keys $valid_registers] {
    if {![dict exists $data_registers $inst] && ![[$inst getMaster] isBlock]} {
      dict set targets $inst 1
    }
  }

  # The logic between axi_rvalid and those registers.
  set members $targets
  set pending [dict keys $targets]
  while {[llength $pending]} {
    set pending [lassign $pending inst]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach driver [[$iterm getNet] getITerms] {
        set source [$driver getInst]
        if {[$driver isOutputSignal] && [dict exists $valid_cells $source] && ![dict exists $members $source]} {
          dict set members $source 1
          lappend pending $source
        }
      }
    }
  }

  # The region spans the reference banks' width from the top of their halo
  # to the core's edge, centred on axi_rvalid.
  set pin   [lindex [[$block findBTerm axi_rvalid] getBPins] 0]
  set pin_x [expr {([[$pin getBBox] xMin] + [[$pin getBBox] xMax]) / 2}]
  set core  [$block getCoreArea]
  set top_of_banks 0
  foreach inst [$block getInsts] {
    if {[string match *ref_bank* [$inst getName]] && [[$inst getMaster] isBlock]} {
      set top_of_banks [expr {max($top_of_banks, [[$inst getBBox] yMax])}]
    }
  }
  # The cells are set out on a grid of 2 um over 40 um of the strip,
  # in their placed order from west to east, and then legalized.
  set step  [expr {int(2 * $dbu)}]
  set x0    [expr {$pin_x - int(20 * $dbu)}]
  set y0    [expr {$top_of_banks + int(3 * $dbu)}]
  set rows  [expr {([$core yMax] - $y0) / $step}]
  set order {}
  dict for {inst flag} $members {
    lassign [$inst getLocation] x y
    lappend order [list $inst $x]
  }
  set index 0
  foreach entry [lsort -integer -index 1 $order] {
    set inst [lindex $entry 0]
    $inst setLocation [expr {$x0 + ($index / $rows) * $step}] [expr {$y0 + ($index % $rows) * $step}]
    incr index
  }
  puts "axi response logic moved under its pins: [dict size $targets] registers, [expr {[dict size $members] - [dict size $targets]}] logic cells"
}


# New buffers and tie cells join the supply nets. The cells are legalized
# here, so scan stitching and the checks see where they will stand.
global_connect
detailed_placement

write_db $results/3_1_global_place.odb
