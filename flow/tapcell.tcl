read_db $::env(BUILD)/floorplan/2_macros.odb

# rows end a halo short of each macro, with the kit's tap and end cells
lassign $::env(FLOORPLAN_HALO) ::env(MACRO_ROWS_HALO_X) ::env(MACRO_ROWS_HALO_Y)
source $::env(PLATFORM_DIR)/openRoad/tapcell.tcl

write_db $::env(BUILD)/floorplan/3_tapcell.odb
