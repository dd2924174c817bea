# Constraints of one mode as integration reads them, with every budget written out as a number
set mode $::env(VIEWS_MODE)
read_liberty $::env(VIEWS_CELL_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $::env(SRAM_LIB)
read_db $::env(VIEWS_ODB)

# The port budgets count from the mean clock arrival of the built tree, which the source SDC
# computes with a helper of the sign-off installation. write_sdc keeps the resulting delays.
set ::clock_tree_built 1
read_sdc $::env(ROOT)/constraints/$mode.sdc
write_sdc -no_timestamp $::env(VIEWS_OUT)/palpa_rrg_$mode.sdc
