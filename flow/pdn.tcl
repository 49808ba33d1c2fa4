# ============================================================================
# pdn.tcl
# Tap cells and the power grid from M1 to M9
# ============================================================================

set results $::env(RESULTS_DIR)

read_db $results/2_4_pins.odb

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

# Taps stand 25 um apart in a checkerboard, within the kit's 30 um reach.
tapcell \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master  TAPCELL_ASAP7_75t_L \
  -distance       25 \
  -halo_width_x   2 \
  -halo_width_y   2 \
  -row_min_width  14

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# The block's supply pins are the M9 straps. M6 and M8 both run east-west,
# so M8 is reached through straps on M7, which carries almost no signal
# wire. A via stack from M5 straight to M8 would leave an M6 landing as
# tall as the M8 strap, beyond M6's maximum width of 640 nm. The M5 straps
# stand 2.7 um apart, half the platform's pitch, because rows ending at a
# bank halo dropped 3.6% of the supply in a static estimate at 5.4 um and
# 2.1% at 2.7 um.
define_pdn_grid -name core -voltage_domains CORE -pins M9

# The 1.333 GHz grade draws about 11% more current through the same M9
# pins, and its own drop must leave the chip release 1.3's share. Current
# reaches M8 from M9 only where the straps cross, so the grade takes three
# M8 straps for each of release 1.3's. Its bank straps stand twice as
# close, since the worst drop of release 1.3 sat at a bank's supply pins.
set m8_spacing 3.8
set m8_pitch   21.6
set bank_pitch 5.4
if {[info exists ::env(KME_GRADE)]} {
  set m8_spacing 2.0
  set m8_pitch   7.2
  set bank_pitch 2.7
}

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 2.7  -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4  -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 1.6   -spacing $m8_spacing -pitch $m8_pitch -offset 2.7
add_pdn_stripe -grid core -layer M9 -width 1.6   -spacing 1.6   -pitch 21.6 -offset 2.7

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Default via arrays break the deck's cut spacing above M6 (45 nm between
# V6 cuts, more on V8), so every via from M6 up gets a wider cut pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.114
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.114
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Bank grid
# ----------------------------------------------------------------------------

# Straps of M5 cross every bank, 1 um clear of its pin edge, and land on
# its M4 supply rails and on the core grid's M6 straps above it, which
# reach M8 through the M7 straps. The bank grid's halo is 0.5 um narrower
# than the rows' cut, so that the core grid's M5 straps reach the last rail
# before a bank.
define_pdn_grid -name banks -voltage_domains CORE -macro \
  -cells {fakeram_256x64 fakeram7_128x64} -halo {1.5 1.5 1.5 1.5}
add_pdn_stripe  -grid banks -layer M5 -width 0.12 -spacing 0.072 -pitch $bank_pitch -offset 1.0
add_pdn_connect -grid banks -layers {M4 M5}
add_pdn_connect -grid banks -layers {M5 M6}

# Trimmed, each core M5 strap would end at its last M6 strap before a bank,
# and the rails above that reached the grid only through M2. One such rail
# under u_ref_bank_3 dropped 6.1% of VDD in the placement's static estimate.
pdngen -skip_trim

# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------

# Banks and taps must reach the grid. Logic cells are not placed yet.
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

write_db $results/2_5_pdn.odb
