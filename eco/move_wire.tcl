# ============================================================================
# move_wire.tcl
# Moves the wiring of one signal net by one track for the layout digest
# ============================================================================

foreach name {CHECK_DB MOVED_DB} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "MOVE WIRE FAIL: no $name given"
    exit 1
  }
}
if {![file exists $::env(CHECK_DB)]} {
  puts "MOVE WIRE FAIL: no database $::env(CHECK_DB)"
  exit 1
}
read_db $::env(CHECK_DB)
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Wire to move
# ----------------------------------------------------------------------------

# A wire's opcodes, or an empty list where it holds one that this script
# does not write back: junctions, shorts, virtual wires and patches. A
# path's rule follows it, and is written with it.
proc wire_ops {wire} {
  set ops {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $odb::dbWireDecoder_PATH} {
      lappend ops [list path [$decoder getLayer] [$decoder getWireType]]
    } elseif {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
      lappend ops [list point {*}[$decoder getPoint]]
    } elseif {$opcode == $odb::dbWireDecoder_VIA} {
      lappend ops [list via [$decoder getVia]]
    } elseif {$opcode == $odb::dbWireDecoder_TECH_VIA} {
      lappend ops [list tech_via [$decoder getTechVia]]
    } elseif {$opcode == $odb::dbWireDecoder_ITERM} {
      lappend ops [list iterm [$decoder getITerm]]
    } elseif {$opcode == $odb::dbWireDecoder_BTERM} {
      lappend ops [list bterm [$decoder getBTerm]]
    } elseif {$opcode == $odb::dbWireDecoder_RULE && [lindex $ops end 0] eq "path"} {
      lset ops end [concat [lindex $ops end] [list [$decoder getRule]]]
    } else {
      return {}
    }
  }
  return $ops
}

# The first net by name, among the nets that the ECO created, whose wire
# has a via and only opcodes that are written back, so that every run
# moves the same wire.
set chosen ""
foreach name [lsort [lmap net [$block getNets] {$net getName}]] {
  if {![string match eco_* $name]} {
    continue
  }
  set net  [$block findNet $name]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set ops [wire_ops $wire]
  set vias [llength [lsearch -all -regexp -index 0 $ops {^(tech_)?via$}]]
  if {$vias > 0} {
    set chosen $net
    break
  }
}
if {$chosen eq ""} {
  puts "MOVE WIRE FAIL: no ECO net with a via and only opcodes that are written back"
  exit 1
}

# ----------------------------------------------------------------------------
# One track up
# ----------------------------------------------------------------------------

# Every point of the wire, and so each of its segments and vias, moves up
# by the pitch of its first layer. The wire is written again in place;
# neither its connections nor its legality are checked.
set layer [lindex [lsearch -inline -index 0 $ops path] 1]
set step  [$layer getPitchY]
if {$step <= 0} {
  set step [$layer getPitch]
}
set encoder [odb::dbWireEncoder]
$encoder begin [$chosen getWire]
foreach op $ops {
  set args [lassign $op kind]
  switch $kind {
    path     { $encoder newPath {*}$args }
    point    {
      lassign $args x y ext
      if {$ext eq ""} {
        $encoder addPoint $x [expr {$y + $step}]
      } else {
        $encoder addPoint $x [expr {$y + $step}] $ext
      }
    }
    via      { $encoder addVia {*}$args }
    tech_via { $encoder addTechVia {*}$args }
    iterm    { $encoder addITerm {*}$args }
    bterm    { $encoder addBTerm {*}$args }
  }
}
$encoder end

set moved [wire_ops [$chosen getWire]]
if {[llength $moved] != [llength $ops] || $moved eq $ops} {
  puts "MOVE WIRE FAIL: the wire of [$chosen getName] was not written back moved"
  exit 1
}
puts "moved the wire of [$chosen getName] ([llength $ops] opcodes) up by $step on [$layer getName] and above"

write_db $::env(MOVED_DB)
