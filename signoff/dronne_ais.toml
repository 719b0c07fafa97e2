include = "signoff/dronne_ais.limits.toml"
design = "design.json"

# About 80,000 cells and eight SRAMs: every tool gets three times its usual time.
patience = 3

[vars]
build = "build"

[files]
synth = "$build/synth/netlist.v"
def = "$build/final/final.def"
gds = "$build/final/dronne_ais.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# MACROS
# The layout reads run-time copies of the SRAM LEFs with a gate area on every input pin, for antenna repair, and
# with met4 opened between each ring end and the outline, where the kit's GDS is empty, for the supply straps.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "$build/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "$build/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

[[timing.macro_pin]]
name = ["*u_macro/addr0*", "*u_macro/addr1*", "*u_macro/wmask0*"]
reason = "the kit's 0.04 ns slew limit on the SRAM address and mask pins is met by no cell, so the SDC's design limit holds them"

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["pready"]
reason = "the APB port never waits, so pready is tied high"

[[allow]]
what = "unread_input"
names = ["paddr[0]", "paddr[1]"]
reason = "APB byte address bits 1:0 are ignored, since every register is a whole word"

[[allow]]
what = "unread_input"
names = ["pwdata[18]", "pwdata[19]", "pwdata[20]", "pwdata[21]", "pwdata[22]", "pwdata[23]", "pwdata[24]",
    "pwdata[25]", "pwdata[26]", "pwdata[27]", "pwdata[28]", "pwdata[29]", "pwdata[30]", "pwdata[31]"]
reason = "no writable register field lies above bit 17, the top of the correlation threshold"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and the chains are stitched by location after global placement"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["dsp_rst_n", "smp_rst_n", "bus_rst_n"]
modes = ["func"]
reason = "each reset pin is asserted at once and released through a two-stage synchronizer on its own domain's ungated clock, the core's with a third stage per region; the pointers, entries and counters kept across the reset load only from record registers that it does not clear, and the FIFO clear handshakes read a clocked copy of the domain reset (reset_sync_clocked, no clear on any stage)"

[[crossing]]
scheme = "reset"
from = ["presetn"]
modes = ["func"]
reason = "presetn is asserted at once and released through a two-stage synchronizer on pclk, whose registers feed nothing that a reset keeps; on dsp_clk, smp_clk and bus_clk it passes reset_sync_clocked, asserted and released on the second edge, because the scheduler, the FIFO clear handshakes and the framing, which presetn does not reset, load from the registers that it clears there"

[[crossing]]
scheme = "other"
from = ["dsp_rst_n", "smp_rst_n", "presetn", "bus_rst_n"]
modes = ["shift"]
reason = "in shift mode test_mode bypasses every reset synchronizer, so the pins drive the registers directly"

# Data words, taken only behind a synchronized pointer or toggle
[[crossing]]
scheme = "qualified"
from = ["u_sample_fifo.entry*"]
reason = "a FIFO entry is written before the Gray write pointer that covers it, and read only once that pointer has passed its synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.core_hold*", "u_apb_regs.capture_hold*", "u_apb_regs.stream_hold*"]
reason = "counter snapshots are held still from the request toggle until the answer toggle has passed its synchronizer into the APB domain"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.corr_threshold_p*", "u_apb_regs.corr_shift_p*", "u_apb_regs.pass_interval_p*",
    "u_apb_regs.sweep_span_p*", "u_apb_regs.run_p"]
reason = "configuration words are held still on pclk while the configuration toggle passes its synchronizer into the core"

# Single-bit synchronizers
[[crossing]]
scheme = "synchroniser"
from = ["u_sample_fifo.wr_gray*", "u_sample_fifo.rd_gray*", "u_msg_buffer.wr_gray*", "u_msg_buffer.rd_gray*"]
reason = "Gray write and read pointers of the sample FIFO and the message buffer, one bit changing at a time"

[[crossing]]
scheme = "synchroniser"
from = ["u_sample_fifo.clear_state*", "u_sample_fifo.answer_state*", "u_sample_fifo.clear_result",
    "u_msg_buffer.clear_state*", "u_msg_buffer.answer_state*", "u_msg_buffer.clear_result"]
reason = "four-phase handshake that clears both pointers of a FIFO together after overlapping resets"

[[crossing]]
scheme = "synchroniser"
from = ["u_clock_control.*"]
reason = "stop requests and acknowledges, one bit each, registered on pclk and synchronized into each domain and back; the released core and stream resets seen by the FIFOs' far sides"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.config_toggle", "u_apb_regs.pass_start_toggle", "u_apb_regs.breach_clear_toggle",
    "u_apb_regs.core_request", "u_apb_regs.capture_request", "u_apb_regs.stream_request",
    "u_apb_regs.core_answer", "u_apb_regs.capture_answer", "u_apb_regs.stream_answer"]
reason = "toggles for configuration, pass start, breach clear and the snapshot handshakes"

[[crossing]]
scheme = "synchroniser"
from = ["u_pass_scheduler.pass_active", "u_smp_capture.stop_breach"]
reason = "status bits read on APB: pass running, and the sticky record of a sample offered while capture was stopped"

# POWER
# Clock gating brings the block to 80% of release 1.0's power on the sign-off workload, 170.694 mW in run
# signoff-1.1.
[[goal]]
figure = "power_mw"
max = 136.5
