# Timing model of palpa_rrg at one corner
set corner $::env(VIEWS_CORNER)
read_liberty $::env(VIEWS_CELL_LIB_DIR)/sky130_fd_sc_hd__$corner.lib
read_liberty $::env(SRAM_LIB)
read_db $::env(VIEWS_ODB)

# Parasitics
if {$::env(VIEWS_SPEF) ne ""} {
    read_spef $::env(VIEWS_SPEF)
} else {
    source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
    estimate_parasitics -placement
}

# Functional constraints on the built clock tree
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)

write_timing_model -library_name palpa_rrg_$corner -cell_name palpa_rrg \
    $::env(VIEWS_OUT)/palpa_rrg_$corner.lib
