# ============================================================================
# scan_flush.tcl
# Scan chain lengths and netlist for the flush
# ============================================================================

set work $::env(SCAN_WORK)

read_db $::env(SCAN_DB)

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Shift path loads
# ----------------------------------------------------------------------------

# The scan inputs of flops and the scan_out ports that a net reaches through
# buffers and inverters, each with the number of inversions on the way.
proc shift_loads {net} {
  set found   {}
  set pending [list [list $net 0]]
  while {[llength $pending]} {
    set pending [lassign $pending item]
    lassign $item net inversions
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName] $inversions]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst $inversions]
      } elseif {[regexp {^(BUF|HB)} $master]} {
        lappend pending [list [[$inst findITerm Y] getNet] $inversions]
      } elseif {[regexp {^INV} $master]} {
        lappend pending [list [[$inst findITerm Y] getNet] [expr {$inversions + 1}]]
      }
    }
  }
  return $found
}

# ----------------------------------------------------------------------------
# Chain trace
# ----------------------------------------------------------------------------

set chains   [open $work/chains.txt w]
set stitched 0
for {set chain 0} {$chain < 8} {incr chain} {
  set net        [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set place      "scan_in\[$chain\]"
  set flops      0
  set inversions 0
  set visited    [dict create]
  while 1 {
    if {$net eq "NULL"} {
      error "chain $chain: no net after $place"
    }
    set loads [shift_loads $net]
    if {[llength $loads] != 1} {
      error "chain $chain: [llength $loads] shift loads after $place"
    }
    lassign [lindex $loads 0] kind target path_inversions
    incr inversions $path_inversions
    if {$kind eq "port"} {
      if {$target ne "scan_out\[$chain\]"} {
        error "chain $chain: ends at $target"
      }
      break
    }
    set place [$target getName]
    if {[dict exists $visited $place]} {
      error "chain $chain: loops at $place"
    }
    dict set visited $place 1
    incr flops
    if {[set output [$target findITerm QN]] ne "NULL"} {
      incr inversions
    } else {
      set output [$target findITerm Q]
    }
    set net [$output getNet]
  }
  puts $chains "$chain $flops [expr {$inversions % 2}]"
  incr stitched $flops
  puts [format "chain %d: %5d flops, %s" $chain $flops [expr {$inversions % 2 ? "inverting" : "not inverting"}]]
}
close $chains

# Registers outside the chains
# An unused spare flop, every input still on its cluster's tie net, is the
# only register allowed outside them.
proc unused_spare {inst} {
  if {![regexp {^(spare_[0-9]+)_flop$} [$inst getName] -> cluster]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && ([$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne "${cluster}_lo")} {
      return 0
    }
  }
  return 1
}

set registers 0
set spare_flops 0
foreach inst [$block getInsts] {
  if {![regexp {^(DFF|SDF|DHL|DLL)} [[$inst getMaster] getName]]} {
    continue
  }
  if {[unused_spare $inst]} {
    incr spare_flops
    continue
  }
  incr registers
}
puts "unused spare flops off the chains: $spare_flops"
if {$stitched != $registers} {
  error "chains hold $stitched of $registers registers"
}

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

# Taps and other cells without signal pins have no simulation model.
set physical {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set signals 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {SIGNAL CLOCK}} {
      incr signals
    }
  }
  if {$signals == 0 && [lsearch -exact $physical [$master getName]] < 0} {
    lappend physical [$master getName]
  }
}

write_verilog -remove_cells $physical $work/kyanite_me.v
