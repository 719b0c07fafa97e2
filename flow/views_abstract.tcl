# LIBRARIES AND LAYOUT
set kit $::env(PDK_ROOT)/sky130A/libs.ref
set platform $::env(FLOW_HOME)/platforms/sky130hd
set views $::env(FLOW_VIEWS)

read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
read_lef $views/sky130_sram_2kbyte_1rw1r_32x512_8.lef
read_lef $views/sky130_sram_1kbyte_1rw1r_32x256_8.lef
read_db $::env(FLOW_IN)

source [file join [file dirname [info script]] settings.tcl]

set out $::env(FLOW_OUT)
set top $::env(FLOW_TOP)

# ABSTRACT
# Every layer that the block uses, met1 to met4 and the layers below, is blocked over the whole outline, so the
# chip routes over the block on met5 alone. The supply pins keep their met4 straps, which the chip's met5 grid
# joins from above.
write_abstract_lef -bloat_occupied_layers $out/$top.lef

# NETLIST WITH SUPPLIES
# Taps and fill hold no devices and no signal, so they are left out as in the netlist without supplies.
write_verilog -include_pwr_gnd -remove_cells [concat [list $tap_cell] $fill_cells] $out/${top}_supplies.v
