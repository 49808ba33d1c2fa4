# ============================================================================
# gds.tcl
# GDS stream of the database after the ECO
# ============================================================================

set platform_dir $::env(PLATFORM_DIR)
set flow_home    $::env(FLOW_HOME)
set results      $::env(RESULTS_DIR)
set objects      $::env(OBJECTS_DIR)

# GDS_STAGE names another database of the folder, such as the ECO's.
set stage [expr {[info exists ::env(GDS_STAGE)] ? $::env(GDS_STAGE) : "6_2_eco"}]

file mkdir $objects

read_db $results/$stage.odb

# ----------------------------------------------------------------------------
# DEF beside the layer file
# ----------------------------------------------------------------------------

# The layer file names its LEFs relative to the DEF's folder. A DEF read
# from anywhere else loses its vias with only a warning, so both are
# written to one run-time folder.
set def $objects/$stage.def
write_def $def

set lefs [list \
  $platform_dir/lef/asap7_tech_1x_201209.lef \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform_dir/lef/fakeram_256x64.lef \
  $platform_dir/lef/fakeram7_128x64.lef]

exec python3 $flow_home/util/generate_klayout_tech.py \
  --template      $platform_dir/KLayout/asap7.lyt \
  --output        $objects/klayout.lyt \
  --lef-files     {*}$lefs \
  --reference-dir $objects \
  >@ stdout 2>@ stderr

file copy -force $flow_home/util/def2stream.py $objects/def2stream.py

# ----------------------------------------------------------------------------
# Stream and merge
# ----------------------------------------------------------------------------

# The cell layouts of all three Vt flavours are merged. The kit ships no
# layout for the SRAM macros, so they stay empty cells (black boxes) and
# GDS_ALLOW_EMPTY names them. Any other empty cell is an error.
set cell_gds [list \
  $platform_dir/gds/asap7sc7p5t_28_L_220121a.gds \
  $platform_dir/gds/asap7sc7p5t_28_SL_220121a.gds \
  $platform_dir/gds/asap7sc7p5t_28_R_220121a.gds]

set ::env(GDS_ALLOW_EMPTY) {fakeram.*}
exec klayout -zz \
  -rd design_name=kyanite_me \
  -rd in_def=$def \
  -rd in_files=[join $cell_gds " "] \
  -rd seal_file= \
  -rd out_file=$results/$stage.gds \
  -rd tech_file=$objects/klayout.lyt \
  -rd layer_map= \
  -r $objects/def2stream.py \
  >@ stdout 2>@ stderr
