# CLOCKS
create_clock -name dsp_clk -period 12.195 [get_ports dsp_clk]
create_clock -name smp_clk -period 52.083 [get_ports smp_clk]
create_clock -name pclk -period 40.000 [get_ports pclk]
create_clock -name bus_clk -period 20.000 [get_ports bus_clk]

set_clock_uncertainty -setup 0.366 [get_clocks dsp_clk]
set_clock_uncertainty -setup 1.563 [get_clocks smp_clk]
set_clock_uncertainty -setup 1.200 [get_clocks pclk]
set_clock_uncertainty -setup 0.600 [get_clocks bus_clk]
set_clock_uncertainty -hold 0.050 [all_clocks]

# TEST PINS
# Functional mode: the root gates follow their stop handshakes and resets pass their synchronizers.
set_case_analysis 0 [get_ports test_mode]
# Functional mode: every scan flip-flop takes its functional input.
set_case_analysis 0 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have a typical view only, so their own delays take 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/sky130_sram_2kbyte_1rw1r_32x512_8 */sky130_sram_1kbyte_1rw1r_32x256_8}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/sky130_sram_2kbyte_1rw1r_32x512_8 */sky130_sram_1kbyte_1rw1r_32x256_8}]

# SLEW
# The kit's 0.04 ns limit on the SRAMs' address and mask pins is met by no cell. Layout reads the SRAM views
# without it, and every net, those pins included, is held to 0.75 ns instead.
set_max_transition 0.750 [current_design]

source /opt/signoff/sdc.tcl

# CORE CLOCK DOMAIN
set dsp_mean [at_mean_arrival dsp_clk]
set_input_delay {*}$dsp_mean -max 4.878 [get_ports dsp_rst_n]
set_input_delay {*}$dsp_mean -min 0.000 [get_ports dsp_rst_n]

# SAMPLE PORT
# The down-converter sends its own clock with the samples, so the budget counts from smp_clk at the pin.
set sample_port [get_ports {smp_data[*] smp_chan smp_valid}]
set_input_delay -clock smp_clk -max 24.000 $sample_port
set_input_delay -clock smp_clk -min 2.000 $sample_port

set smp_mean [at_mean_arrival smp_clk]
set_input_delay {*}$smp_mean -max 20.834 [get_ports smp_rst_n]
set_input_delay {*}$smp_mean -min 0.000 [get_ports smp_rst_n]

# APB
set pclk_mean [at_mean_arrival pclk]
set apb_inputs [get_ports {paddr[*] psel penable pwrite pwdata[*]}]
set apb_outputs [get_ports {prdata[*] pready pslverr irq}]
set_input_delay {*}$pclk_mean -max 18.000 $apb_inputs
set_input_delay {*}$pclk_mean -min 0.000 $apb_inputs
set_output_delay {*}$pclk_mean -max 18.000 $apb_outputs
set_output_delay {*}$pclk_mean -min 0.000 $apb_outputs
set_input_delay {*}$pclk_mean -max 16.000 [get_ports presetn]
set_input_delay {*}$pclk_mean -min 0.000 [get_ports presetn]

# STOP HANDSHAKES
set stop_requests [get_ports {dsp_stop_req smp_stop_req bus_stop_req}]
set stop_acknowledges [get_ports {dsp_stop_ack smp_stop_ack bus_stop_ack}]
set_input_delay {*}$pclk_mean -max 16.000 $stop_requests
set_input_delay {*}$pclk_mean -min 0.000 $stop_requests
set_output_delay {*}$pclk_mean -max 16.000 $stop_acknowledges
set_output_delay {*}$pclk_mean -min 0.000 $stop_acknowledges

# STREAM
set bus_mean [at_mean_arrival bus_clk]
set stream_outputs [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast}]
set_output_delay {*}$bus_mean -max 10.000 $stream_outputs
set_output_delay {*}$bus_mean -min 0.000 $stream_outputs
set_input_delay {*}$bus_mean -max 9.000 [get_ports m_axis_tready]
set_input_delay {*}$bus_mean -min 0.000 [get_ports m_axis_tready]
set_input_delay {*}$bus_mean -max 8.000 [get_ports bus_rst_n]
set_input_delay {*}$bus_mean -min 0.000 [get_ports bus_rst_n]

# TEST PORTS
# Chains 0 to 8 shift on dsp_clk, 9 and 10 on smp_clk, 11 on pclk and 12 on bus_clk.
set dsp_test_inputs [get_ports {test_mode scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8]}]
set_input_delay {*}$dsp_mean -max 4.878 $dsp_test_inputs
set_input_delay {*}$dsp_mean -min 0.000 $dsp_test_inputs
set_input_delay {*}$smp_mean -max 20.834 [get_ports {scan_in[9] scan_in[10]}]
set_input_delay {*}$smp_mean -min 0.000 [get_ports {scan_in[9] scan_in[10]}]
set_input_delay {*}$pclk_mean -max 16.000 [get_ports {scan_in[11]}]
set_input_delay {*}$pclk_mean -min 0.000 [get_ports {scan_in[11]}]
set_input_delay {*}$bus_mean -max 8.000 [get_ports {scan_in[12]}]
set_input_delay {*}$bus_mean -min 0.000 [get_ports {scan_in[12]}]

set dsp_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8]}]
set_output_delay {*}$dsp_mean -max 4.878 $dsp_scan_outputs
set_output_delay {*}$dsp_mean -min 0.000 $dsp_scan_outputs
set_output_delay {*}$smp_mean -max 20.834 [get_ports {scan_out[9] scan_out[10]}]
set_output_delay {*}$smp_mean -min 0.000 [get_ports {scan_out[9] scan_out[10]}]
set_output_delay {*}$pclk_mean -max 16.000 [get_ports {scan_out[11]}]
set_output_delay {*}$pclk_mean -min 0.000 [get_ports {scan_out[11]}]
set_output_delay {*}$bus_mean -max 8.000 [get_ports {scan_out[12]}]
set_output_delay {*}$bus_mean -min 0.000 [get_ports {scan_out[12]}]

# CROSSINGS
# The four clocks are asynchronous and meet only at synchronizers, at Gray pointers, and at words held still
# while a synchronized flag qualifies them. Each such path is bounded by the shorter period of its two clocks,
# so a Gray pointer changes one bit at a time at the receiver, and hold has no meaning between unrelated clocks.
# Hold from pclk is taken off only for paths that pclk's registers launch, as in the shift mode, so that presetn's
# removal at the other domains' reset synchronizers is repaired by the flow. Left off here, it came out 0.36 ns
# short in the shift mode at ss (run gated-first), where the bypass makes it a timed path.
set_max_delay -ignore_clock_latency -from [get_clocks smp_clk] -to [get_clocks dsp_clk] 12.195
set_false_path -hold -from [get_clocks smp_clk] -to [get_clocks dsp_clk]
set_max_delay -ignore_clock_latency -from [get_clocks dsp_clk] -to [get_clocks smp_clk] 12.195
set_false_path -hold -from [get_clocks dsp_clk] -to [get_clocks smp_clk]
set_max_delay -ignore_clock_latency -from [get_clocks dsp_clk] -to [get_clocks bus_clk] 12.195
set_false_path -hold -from [get_clocks dsp_clk] -to [get_clocks bus_clk]
set_max_delay -ignore_clock_latency -from [get_clocks bus_clk] -to [get_clocks dsp_clk] 12.195
set_false_path -hold -from [get_clocks bus_clk] -to [get_clocks dsp_clk]
set_max_delay -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks dsp_clk] 12.195
set_false_path -hold -from [all_registers -clock pclk -clock_pins] -to [get_clocks dsp_clk]
set_max_delay -ignore_clock_latency -from [get_clocks dsp_clk] -to [get_clocks pclk] 12.195
set_false_path -hold -from [get_clocks dsp_clk] -to [get_clocks pclk]
set_max_delay -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks smp_clk] 40.000
set_false_path -hold -from [all_registers -clock pclk -clock_pins] -to [get_clocks smp_clk]
set_max_delay -ignore_clock_latency -from [get_clocks smp_clk] -to [get_clocks pclk] 40.000
set_false_path -hold -from [get_clocks smp_clk] -to [get_clocks pclk]
set_max_delay -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks bus_clk] 20.000
set_false_path -hold -from [all_registers -clock pclk -clock_pins] -to [get_clocks bus_clk]
set_max_delay -ignore_clock_latency -from [get_clocks bus_clk] -to [get_clocks pclk] 20.000
set_false_path -hold -from [get_clocks bus_clk] -to [get_clocks pclk]

# presetn also clears the counters of the other domains through a reset synchronizer in each. Its path carries
# the 16 ns input budget of pclk, so it is bounded by one pclk period instead of the faster clock's.
set_max_delay -ignore_clock_latency -from [get_ports presetn] -to [get_clocks {dsp_clk smp_clk bus_clk}] 40.000
