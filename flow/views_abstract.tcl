# abstract LEF and netlist
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
foreach library [concat $::env(WC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty $library
}
read_db $::env(VIEWS_ODB)

write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/refiner.lef

# fill, taps and decaps carry no logic
write_verilog -remove_cells [find_physical_only_masters] $::env(VIEWS_DIR)/refiner.v
