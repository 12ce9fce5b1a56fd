# =============================================================================
# layout_image.tcl - layout picture of a stage
# =============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
set stage [expr {[info exists ::env(MSPA_IMAGE_STAGE)] ? $::env(MSPA_IMAGE_STAGE) : "3_place"}]
load_design $stage.odb $stage.sdc

# Display controls are ignored without the GUI, so the picture shows every
# layer, and it is shrunk and reduced to few colours afterwards.
set width [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dx]]
save_image -resolution [expr {$width / 1000.0}] $::env(REPORTS_DIR)/${stage}_full.png
