# ============================================================================
# move_cell.tcl
# Moves one NAND2 cell by a site for the digest
# ============================================================================

foreach name {CHECK_DB MOVED_DB} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "MOVE CELL FAIL: no $name given"
    exit 1
  }
}
if {![file exists $::env(CHECK_DB)]} {
  puts "MOVE CELL FAIL: no database $::env(CHECK_DB)"
  exit 1
}
read_db $::env(CHECK_DB)
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Cell to move
# ----------------------------------------------------------------------------

# The first placed NAND2 of the logic by name, so that every run moves the
# same cell. Spares are left alone.
set candidates {}
foreach inst [$block getInsts] {
  if {[string match NAND2* [[$inst getMaster] getName]] &&
      ![string match spare_* [$inst getName]] &&
      [$inst getPlacementStatus] eq "PLACED"} {
    lappend candidates [$inst getName]
  }
}
if {![llength $candidates]} {
  puts "MOVE CELL FAIL: no placed NAND2 cell outside the spares"
  exit 1
}
set inst [$block findInst [lindex [lsort $candidates] 0]]

# ----------------------------------------------------------------------------
# One site to the right, or to the left
# ----------------------------------------------------------------------------

# The cell is moved to the left when any other cell overlaps the site to
# its right. Neither side is checked for legality.
proc occupied {block inst x_min y_min x_max y_max} {
  foreach other [$block getInsts] {
    if {$other eq $inst} {
      continue
    }
    set box [$other getBBox]
    if {[$box xMin] < $x_max && [$box xMax] > $x_min && [$box yMin] < $y_max && [$box yMax] > $y_min} {
      return [$other getName]
    }
  }
  return ""
}

set site  [[[$inst getMaster] getSite] getWidth]
set box   [$inst getBBox]
lassign [$inst getLocation] x y

set blocker [occupied $block $inst [$box xMax] [$box yMin] [expr {[$box xMax] + $site}] [$box yMax]]
if {$blocker eq ""} {
  set step $site
  set side right
} else {
  set step [expr {-$site}]
  set side "left, right is taken by $blocker"
}
$inst setLocation [expr {$x + $step}] $y

lassign [$inst getLocation] new_x new_y
if {$new_x != $x + $step || $new_y != $y} {
  puts "MOVE CELL FAIL: [$inst getName] stayed at $new_x $new_y"
  exit 1
}
puts "moved [$inst getName] ([[$inst getMaster] getName]) from $x $y to $new_x $new_y ($side)"

write_db $::env(MOVED_DB)
