# LIBRARIES OF ONE CORNER
# Only this corner's cell library is read, because with several corners loaded the model of a fast corner can
# take the slow corner's clock-to-output delays. The SRAMs have a typical view only, so their arcs are the same
# estimate at every corner.
set kit $::env(PDK_ROOT)/sky130A/libs.ref
set platform $::env(FLOW_HOME)/platforms/sky130hd
set views $::env(FLOW_VIEWS)
set corner $::env(FLOW_CORNER)

read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
read_lef $views/sky130_sram_2kbyte_1rw1r_32x512_8.lef
read_lef $views/sky130_sram_1kbyte_1rw1r_32x256_8.lef
read_liberty $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
read_liberty $views/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
read_liberty $views/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
read_db $::env(FLOW_IN)

# PARASITICS
read_spef $::env(FLOW_SPEF)

# CONSTRAINTS
# Functional mode, with the routed clock trees. The SDC is a copy without set_driving_cell, because the model
# would count the driving cell of every input into each arc, and the chip's own drivers stand there instead.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# TIMING MODEL
set top $::env(FLOW_TOP)
write_timing_model -library_name ${top}_$corner -cell_name $top $::env(FLOW_OUT)/${top}_$corner.lib
