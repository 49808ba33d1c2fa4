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

# New buffers and tie cells join the supply nets. The cells are legalized
# here, so scan stitching and the checks see where they will stand.
global_connect
detailed_placement

write_db $results/3_1_global_place.odb
