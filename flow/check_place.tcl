# ============================================================================
# check_place.tcl
# Constraints, macros and supplies of a placed database
# ============================================================================

source flow/load.tcl

read_db $::env(CHECK_DB)
source $platform_dir/setRC.tcl

set block    [ord::get_db_block]
set failures {}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# Both modes are read here for names that match nothing, which OpenSTA
# only warns about. Only the functional mode is held to check_setup: in
# shift mode scan_en holds every clock gate open, OpenSTA then passes no
# clock through the ICG cells, and their registers look unclocked. The
# early sign-off run judges shift mode itself.
foreach mode {shift func} {
  utl::teeStringBegin
  read_sdc constraints/kyanite_me_$mode.sdc
  set messages [utl::teeStringEnd]
  foreach line [split $messages \n] {
    if {[regexp {^\[(WARNING|ERROR) STA-\d+\].*not found} $line]} {
      lappend failures "$mode SDC: $line"
    }
  }
}

# An endpoint that only a set_max_delay reaches (the first stage of a
# reset synchronizer) is listed by check_setup but is bounded.
estimate_parasitics -placement
utl::redirectStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
set setup [utl::redirectStringEnd]
# An unused spare flop has its clock pin on its cluster's tie net, and is
# the only register allowed without a clock.
set spare_flops 0
foreach inst [$block getInsts] {
  if {[string match spare_*_flop [$inst getName]]} {
    incr spare_flops
  }
}
set spare_clocks 0
set kept {}
foreach line [split $setup \n] {
  set name [string trim $line]
  if {$name eq ""} {
    continue
  }
  if {[regexp {^(spare_[0-9]+)_flop/CLK$} $name -> cluster] &&
      [[[$block findInst ${cluster}_flop] findITerm CLK] getNet] ne "NULL" &&
      [[[[$block findInst ${cluster}_flop] findITerm CLK] getNet] getName] eq "${cluster}_lo"} {
    incr spare_clocks
    continue
  }
  if {[regexp {^Warning: There are \d+ unclocked register/latch pins\.$} $name]} {
    continue
  }
  if {[string match "  *" $line] && [llength [get_pins -quiet $name]] &&
      [llength [find_timing_paths -to [get_pins $name] -path_delay max]]} {
    continue
  }
  lappend kept $line
}
if {[llength [lsearch -all -inline -glob $kept "  *"]]} {
  lappend failures "check_setup in func:\n[join $kept \n]"
}
if {$spare_clocks != $spare_flops} {
  lappend failures "$spare_clocks of $spare_flops spare flops have their clock tied"
}
puts "check_setup: $spare_clocks spare flop clocks tied, [llength [lsearch -all -inline -glob $kept "  *"]] other pins listed"


# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set grid  [[ord::get_db_tech] getManufacturingGrid]
set core  [$block getCoreArea]
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box  [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "$name is not fixed ([$inst getPlacementStatus])"
  }
  if {[$inst getOrient] ni {R0 MY MX R180}} {
    lappend failures "$name is turned ([$inst getOrient])"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "$name lies outside the core"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    lappend failures "$name is off the manufacturing grid"
  }
  foreach {other other_box} $boxes {
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "$name overlaps $other"
    }
  }
  lappend boxes $name $box
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr loose
    }
  }
}
if {$loose} {
  lappend failures "$loose supply pins are on no supply net"
}

foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    lappend failures "$net grid: $message"
  }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {[llength $failures]} {
  puts "CHECK FAILED:"
  foreach failure $failures {
    puts "  $failure"
  }
  exit 1
}
puts "check_place: constraints, macros and supplies pass"
