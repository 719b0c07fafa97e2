# Release 2.1 on the spare cells of release 2.0: pass-started interrupt, ID bit 5 and the scheduler's gap.
# Net names of the start layout are those of the routed 2.0 database; new nets start with eco_.

# PASS SCHEDULER
# Two core flip-flops delay pass_active, and the pass request waits until all three are low. The third input of
# the or3 that forms the inverted pass_begin carried in_pass alone; it now carries in_pass | pass_active |
# delayed[0] | delayed[1]. Group spare_4_3, since the groups nearer the scheduler are taken by the APB logic.
use_spare spare_4_3_flop_0 {D {net _3296_} RESET_B {net net12696} Q {new eco_pass_active_delayed_0}}
use_spare spare_4_3_flop_1 {D {new eco_pass_active_delayed_0} RESET_B {net net12696} Q {new eco_pass_active_delayed_1}}
use_spare spare_4_3_nor_0 {A {new eco_pass_active_delayed_0} B {new eco_pass_active_delayed_1} Y {new eco_pass_gap_recent_n}}
use_spare spare_4_3_nor_1 {A {net net13057} B {net _3296_} Y {new eco_pass_gap_now_n}}
use_spare spare_4_3_nand_0 {A {new eco_pass_gap_recent_n} B {new eco_pass_gap_now_n} Y {new eco_pass_hold}}
rewire u_pass_scheduler._3779_ C {new eco_pass_hold}

# INTERRUPT ENABLE BIT 4
# Loaded from pwdata[4] on a write of word 8. Flip-flops on the pclk leaf of group spare_5_4, reset from the
# APB domain's synchronized reset.
use_spare spare_5_4_flop_0 {D {new eco_irq_enable_next} RESET_B {net net17545} Q {new eco_irq_enable_4}}
use_spare spare_5_4_mux_1 {A0 {new eco_irq_enable_4} A1 {net net57} S {net u_apb_regs._0452_} X {new eco_irq_enable_next}}

# PASS STARTED
# The previous value of the pclk copy of pass_active, on the third pclk flip-flop: a core group's flip-flop whose
# clock pin moves to the nearest pclk leaf. The copy is repeated at spare_5_4 on its way south.
use_spare spare_5_4_buffer_0 {A {net u_apb_regs._0002_} X {new eco_pass_active_seen}}
use_spare spare_5_3_flop_0 {D {new eco_pass_active_seen} CLK {net clknet_leaf_5_pclk} RESET_B {net net17545} Q {new eco_pass_active_before}}
use_spare spare_5_3_inverter_0 {A {new eco_pass_active_seen} Y {new eco_pass_active_seen_n}}
use_spare spare_5_3_nor_0 {A {new eco_pass_active_seen_n} B {new eco_pass_active_before} Y {new eco_pass_started}}

# INTERRUPT STATUS BIT 4
# Kept unless a write of word 9 has pwdata[4] high, and set by a pass start, which wins over the clear.
use_spare spare_5_4_flop_1 {D {new eco_irq_status_next} RESET_B {net net17545} Q {new eco_irq_status_4}}
use_spare spare_5_4_nand_0 {A {net u_apb_regs._0442_} B {net net57} Y {new eco_irq_status_clear_n}}
use_spare spare_5_3_mux_0 {A0 {new eco_irq_status_4} A1 {new eco_irq_status_clear_n} S {new eco_irq_status_4} X {new eco_irq_status_kept}}
use_spare spare_5_3_nor_1 {A {new eco_irq_status_kept} B {new eco_pass_started} Y {new eco_irq_status_next_n}}
# A NAND2 with both inputs on one net is the inverter here, because the group's second inverter has no free pin.
use_spare spare_5_3_nand_0 {A {new eco_irq_status_next_n} B {new eco_irq_status_next_n} Y {new eco_irq_status_next}}

# The status bit is repeated at spare_5_4 for the loads in the west.
use_spare spare_5_4_buffer_1 {A {new eco_irq_status_4} X {new eco_irq_status_4_west}}

# IRQ
# The irq register now takes the OR of its previous term and enable & status of bit 4.
use_spare spare_4_4_nand_0 {A {new eco_irq_enable_4} B {new eco_irq_status_4_west} Y {new eco_irq_pass_started_n}}
use_spare spare_4_4_inverter_0 {A {net u_apb_regs._0051_} Y {new eco_irq_others_n}}
use_spare spare_4_4_nand_1 {A {new eco_irq_pass_started_n} B {new eco_irq_others_n} Y {new eco_irq_next}}
rewire {u_apb_regs.irq$_DFF_PP0_} D {new eco_irq_next}

# READ DATA BIT 4
# Bit 4 of word 8 is the enable and of word 9 the status; the word 9 decode is taken after its buffer (net3928). Input A2 of the o21ai before prdata[4] carries the
# inverted read value of the other words, which is ANDed with the inverted bit-4 term.
use_spare spare_4_4_mux_0 {A0 {net u_apb_regs._0378_} A1 {new eco_irq_enable_4} S {net u_apb_regs._0378_} X {new eco_read_enable_4}}
use_spare spare_4_4_mux_1 {A0 {new eco_read_enable_4} A1 {new eco_irq_status_4_west} S {net net3928} X {new eco_read_bit_4}}
use_spare spare_4_4_inverter_1 {A {net u_apb_regs._0913_} Y {new eco_read_others_4}}
use_spare spare_4_4_nor_0 {A {new eco_read_others_4} B {new eco_read_bit_4} Y {new eco_read_value_4_n}}
rewire u_apb_regs._1830_ A2 {new eco_read_value_4_n}

# READ DATA BIT 5
# ID bit 5 reads 1: the next value of prdata[5] gains load & (word == 0). net20001 is the hold term of the read
# data register and u_apb_regs._0126_ the inverted decode of word 0.
use_spare spare_5_4_nor_0 {A {net net20001} B {net u_apb_regs._0126_} Y {new eco_read_id_5}}
use_spare spare_5_4_nor_1 {A {net u_apb_regs._0921_} B {new eco_read_id_5} Y {new eco_read_next_5_n}}
use_spare spare_5_4_inverter_0 {A {new eco_read_next_5_n} Y {new eco_read_next_5}}
rewire {u_apb_regs.prdata[5]$_DFFE_PP0P_} D {new eco_read_next_5}
