# =============================================================================
# layout_image.tcl - placed layout picture
# =============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc

# Display controls are ignored without the GUI, so the picture shows every
# layer, and it is shrunk and reduced to few colours afterwards.
set width [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dx]]
save_image -resolution [expr {$width / 1000.0}] $::env(REPORTS_DIR)/3_place_full.png
