# ============================================================================
# slack_count.tcl
# Endpoints near setup at SS, by unit and register group
# ============================================================================

# A routed database is read with its parasitics; a placed one, with
# CHECK_SPEF set to none, with the placement's estimate.
set spef $::env(CHECK_SPEF)
foreach file [list $::env(CHECK_DB) {*}[expr {$spef eq "none" ? "" : $spef}]] {
  if {![file exists $file]} {
    puts "SLACK COUNT FAIL: no file $file"
    exit 1
  }
}
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set window  $::env(SLACK_WINDOW_PS)

# ----------------------------------------------------------------------------
# Slow corner, as sign-off loads it
# ----------------------------------------------------------------------------

source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
source flow/seq_liberty.tcl

foreach vt {LVT SLVT RVT} {
  read_liberty [seq_liberty $lib_dir $vt SS $::env(CHECK_DIR)/lib_ss]
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeram7_128x64.lib

read_db $::env(CHECK_DB)
if {$spef eq "none"} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
} else {
  read_spef $spef
}
set ::clock_tree_built 1
read_sdc constraints/kyanite_me_func.sdc
set_propagated_clock [all_clocks]
if {$spef eq "none"} {
  estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------

# An endpoint's group is its unit (the top instance above it) and its
# register with bit and lane indices taken out, so that e4_difference of
# every lane is one group. A path's start is named the same way, and a port
# by its interface.
proc group_name {pin} {
  if {[get_property $pin is_port]} {
    regsub {\[[0-9]+\]$} [get_full_name $pin] {} name
    return "port $name"
  }
  set cell [get_full_name [get_cells -of_objects $pin]]
  set parts [split $cell /]
  set unit [expr {[llength $parts] > 1 ? [lindex $parts 0] : "top"}]
  set register [lindex $parts end]
  regsub -all {\[[0-9]+\]} $register {} register
  regsub {\$_.*$} $register {} register
  regsub {^\\} $register {} register
  if {[llength $parts] > 2} {
    set inner [lrange $parts 1 end-1]
    regsub -all {\[[0-9]+\]} $inner {} inner
    set register "[join $inner /]/$register"
  }
  return "$unit $register"
}

# ----------------------------------------------------------------------------
# Endpoints within the window
# ----------------------------------------------------------------------------

set paths [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
  -slack_max $window -sort_by_slack]
set groups [dict create]
set units  [dict create]
foreach path $paths {
  set slack [get_property $path slack]
  set end   [group_name [get_property $path endpoint]]
  set start [group_name [get_property $path startpoint]]
  set key   [list $end $start]
  dict incr units [lindex $end 0]
  if {[dict exists $groups $key]} {
    lassign [dict get $groups $key] count worst
    dict set groups $key [list [expr {$count + 1}] [expr {min($worst, $slack)}]]
  } else {
    dict set groups $key [list 1 $slack]
  }
}

set rows {}
dict for {key value} $groups {
  lappend rows [concat $key $value]
}
set rows [lsort -real -index 3 $rows]

set report [open $::env(SLACK_REPORT) w]
puts $report [format "Endpoints within %s ps of setup at SS, clk at %s ps: %d" $window \
  [get_property [get_clocks clk] period] [llength $paths]]
puts $report ""
puts $report [format "%-58s %-46s %7s %9s" Endpoint Start Count "Worst ps"]
foreach row $rows {
  lassign $row end start count worst
  puts $report [format "%-58s %-46s %7d %9.1f" $end $start $count $worst]
}
puts $report ""
puts $report [format "%-24s %7s" Unit Count]
dict for {unit count} $units {
  puts $report [format "%-24s %7d" $unit $count]
}
close $report
puts [read [open $::env(SLACK_REPORT)]]
