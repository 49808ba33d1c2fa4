# ============================================================================
# layout_digest.tcl
# Digest of the base layers, or of every layer, of a database
# ============================================================================

# LAYERS=base (the default) digests what a metal-only change must keep:
# outline, rows, instances, pins, special wiring and blockages. LAYERS=all
# adds the nets, every pin's connection and the signal wiring, segment by
# segment and via by via.
foreach name {CHECK_DB DIGEST} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "LAYOUT DIGEST FAIL: no $name given"
    exit 1
  }
}
set layers [expr {[info exists ::env(LAYERS)] ? $::env(LAYERS) : "base"}]
if {$layers ni {base all}} {
  puts "LAYOUT DIGEST FAIL: LAYERS is $layers, not base or all"
  exit 1
}
if {![file exists $::env(CHECK_DB)]} {
  puts "LAYOUT DIGEST FAIL: no database $::env(CHECK_DB)"
  exit 1
}
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
if {$block eq "NULL" || [llength [$block getInsts]] == 0} {
  puts "LAYOUT DIGEST FAIL: no placed block in $::env(CHECK_DB)"
  exit 1
}

# Each section is one line: its name, its item count and the sha256 of its
# items, sorted and ended by newlines. Coordinates are in database units.
set digest {}
proc section {name items} {
  set text [join [lsort $items] "\n"]
  if {[llength $items]} {
    append text "\n"
  }
  set hash [lindex [exec sha256sum << $text] 0]
  if {![regexp {^[0-9a-f]{64}$} $hash]} {
    error "sha256sum gave no hash for $name"
  }
  lappend ::digest [format "%-13s %7d  %s" $name [llength $items] $hash]
}

proc rect {box} {
  return "[$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

# ----------------------------------------------------------------------------
# Outline and rows
# ----------------------------------------------------------------------------

section outline [list \
  "units [$block getDbUnitsPerMicron]" \
  "die [rect [$block getDieArea]]" \
  "core [rect [$block getCoreArea]]"]

set items {}
foreach row [$block getRows] {
  lappend items "[$row getName] [[$row getSite] getName] [join [$row getOrigin]] [$row getOrient]\
    [$row getDirection] [$row getSiteCount] [$row getSpacing]"
}
section rows $items

# ----------------------------------------------------------------------------
# Instances and their masters
# ----------------------------------------------------------------------------

# Fillers, taps, decap, spares and macros are counted like any other cell.
set items {}
set masters {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  dict set masters $master 1
  lappend items "[$inst getName] $master [join [$inst getLocation]] [$inst getOrient] [$inst getPlacementStatus]"
}
section instances $items
section masters [dict keys $masters]

# ----------------------------------------------------------------------------
# Block pins
# ----------------------------------------------------------------------------

set items {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend items "[$bterm getName] [$bterm getIoType] [[$box getTechLayer] getName] [rect $box]\
        [$bpin getPlacementStatus]"
    }
  }
}
section pins $items

# ----------------------------------------------------------------------------
# Special wiring
# ----------------------------------------------------------------------------

# Special wires are taken from every net, not only from nets marked special.
set wires {}
set vias {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set shape [$box getWireShapeType]
      if {![$box isVia]} {
        lappend wires "[$net getName] [[$box getTechLayer] getName] [rect $box] $shape"
        continue
      }
      set via [$box getTechVia]
      if {$via eq "NULL"} {
        set via [$box getBlockVia]
      }
      lappend vias "[$net getName] [$via getName] [rect $box] $shape"
    }
  }
}
section special_wires $wires
section special_vias $vias

# ----------------------------------------------------------------------------
# Blockages and obstructions
# ----------------------------------------------------------------------------

proc owner {object} {
  set inst [$object getInstance]
  if {$inst eq "NULL"} {
    return "-"
  }
  return [$inst getName]
}

set items {}
foreach blockage [$block getBlockages] {
  lappend items "[rect [$blockage getBBox]] [owner $blockage] soft [$blockage isSoft]\
    density [$blockage getMaxDensity]"
}
section blockages $items

set items {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  lappend items "[[$box getTechLayer] getName] [rect $box] [owner $obstruction]"
}
section obstructions $items

# ----------------------------------------------------------------------------
# Nets, connections and signal wiring
# ----------------------------------------------------------------------------

proc rule_name {net} {
  set rule [$net getNonDefaultRule]
  return [expr {$rule eq "NULL" ? "-" : [$rule getName]}]
}

# The signal wiring is read from a DEF of the database: each path element
# of a net's routing (a segment run with its vias, a via, or a patch
# rectangle) is one item, which DEF gives with absolute coordinates, so
# the items do not depend on the order in which the router stored them.
proc wire_items {def} {
  set items   {}
  set stream  [open $def]
  set in_nets 0
  set net     ""
  while {[gets $stream line] >= 0} {
    set line [string trim $line]
    if {!$in_nets} {
      if {[regexp {^NETS [0-9]+ ;$} $line]} {
        set in_nets 1
      }
      continue
    }
    if {$line eq "END NETS"} {
      break
    }
    if {[regexp {^- (\S+)} $line -> name]} {
      set net $name
      continue
    }
    if {[regexp {^(?:\+ (?:ROUTED|FIXED|COVER|NOSHIELD) |NEW )(.*?)\s*;?$} $line -> element]} {
      if {$net eq ""} {
        error "routing before any net in $def: $line"
      }
      lappend items "$net $element"
    }
  }
  close $stream
  if {!$in_nets} {
    error "no NETS section in $def"
  }
  return $items
}

if {$layers eq "all"} {
  set nets {}
  set connections {}
  foreach net [$block getNets] {
    lappend nets "[$net getName] [$net getSigType] [$net getWireType] [rule_name $net]"
    foreach iterm [$net getITerms] {
      lappend connections "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] [$net getName]"
    }
    foreach bterm [$net getBTerms] {
      lappend connections "[$bterm getName] [$net getName]"
    }
  }
  set def [file rootname $::env(DIGEST)].def
  write_def $def
  set routing [wire_items $def]
  file delete $def
  section nets $nets
  section connections $connections
  section routing $routing
}

# ----------------------------------------------------------------------------
# Digest file
# ----------------------------------------------------------------------------

set file [open $::env(DIGEST) w]
if {$layers eq "base"} {
  puts $file "# Base layers of [$block getName], generated by eco/layout_digest.tcl"
} else {
  puts $file "# All layers of [$block getName], generated by eco/layout_digest.tcl"
}
puts $file [join $digest "\n"]
close $file
puts [join $digest "\n"]
puts "$layers digest written to $::env(DIGEST)"
