# ============================================================================
# spare_map.tcl
# ECO delta mapped onto the spare cell kinds
# ============================================================================

yosys -import

set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set delta   $::env(ECO_DELTA)
set out_dir $::env(ECO_MAP_DIR)

file mkdir $out_dir

# ----------------------------------------------------------------------------
# Spare kinds
# ----------------------------------------------------------------------------

# Combinational kinds of a spare cluster. The delta instantiates its
# flops itself, and constants map to the tie cells.
set spare_kinds {
  NAND2x1 NOR2x1 AOI21x1 OAI21x1 AOI22x1 OAI22x1 XOR2x1 AO22x1
  INVx2 BUFx6f TIEHIx1 TIELOx1
}

# ABC is given run-time copies of the Liberty files, unpacked here, and
# every other cell of the LVT libraries is barred from mapping.
set libraries {}
set barred    {}
foreach group {SIMPLE AO OA INVBUF} {
  set source [lindex [glob $lib_dir/asap7sc7p5t_${group}_LVT_SS_nldm_2*.lib.gz] 0]
  set copy   $out_dir/[file rootname [file tail $source]]
  exec gzip -dc $source > $copy
  lappend libraries $copy
  set stream [open $copy]
  foreach {match cell} [regexp -all -inline {cell\s*\(\s*"?(\w+)"?\s*\)} [read $stream]] {
    if {[regsub {_ASAP7_75t_L$} $cell {}] ni $spare_kinds} {
      lappend barred $cell
    }
  }
  close $stream
}

# ----------------------------------------------------------------------------
# Delta
# ----------------------------------------------------------------------------

read_liberty -lib $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
foreach library $libraries {
  read_liberty -lib $library
}
read_verilog -sv $delta
hierarchy -auto-top
yosys proc
flatten
opt -full
techmap
opt -fast

# ----------------------------------------------------------------------------
# Mapping
# ----------------------------------------------------------------------------

set abc_args {}
foreach library $libraries {
  lappend abc_args -liberty $library
}
foreach cell $barred {
  lappend abc_args -dont_use $cell
}

# The spares, not delay, are scarce, so ABC maps for area.
abc {*}$abc_args -script {+strash;dch,-f;amap;topo}
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
opt_clean -purge

tee -o $out_dir/delta.stat stat
check -assert

write_verilog -noattr $out_dir/delta_mapped.v
write_json $out_dir/delta_mapped.json
