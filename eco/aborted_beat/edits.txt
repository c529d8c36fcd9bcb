# Metal-only change on the closure database of release 1.2: the aborted
# beat after a clk_core reset sets IRQ_STATUS.frame_done and the aborted
# flag of STATUS (bit 16), and the two flops that this takes are on the
# clk_core scan chains.
# Nets given as INSTANCE/PIN are the nets on those pins, since the buffer
# trees of the closure database rename branches.

# ABORT TAKEN
# A spare flop beside quad_out, set in the cycle after the port takes a
# beat with tuser set while no frame's end-of-frame beat is on it.
take spare_g50_nand2
take spare_g50_nor2
take spare_g50_core_0
take spare_g50_buf4
net abort_beat_n
rewire spare_g50_nand2 A _48492_/X                             # beat taken
rewire spare_g50_nand2 B _68311_/A1                            # m_quad_tuser
drive spare_g50_nand2 Y abort_beat_n
net abort_next
rewire spare_g50_nor2 A abort_beat_n
rewire spare_g50_nor2 B _68436_/A                              # eof_on_port
drive spare_g50_nor2 Y abort_next
rewire spare_g50_core_0 D abort_next
rewire spare_g50_core_0 RESET_B u_quad_out.m_quad_tdata\[16\]$_DFFE_PN0P_/RESET_B   # a reset leaf of 7 loads
net abort_taken
drive spare_g50_core_0 Q abort_taken

# Repeaters along the south row to frame control, about 2.6 mm west. The
# runs between them stay under about 500 um, since one of 1,060 um broke
# the Metal3 antenna rule at the next repeater's input (ratio 542).
take spare_g07_buf4
take spare_g40_buf4
take spare_g21_buf4
take spare_g62_buf4
take spare_g23_buf4
net abort_taken_r1
rewire spare_g50_buf4 A abort_taken
drive spare_g50_buf4 X abort_taken_r1
net abort_taken_r2
rewire spare_g07_buf4 A abort_taken_r1
drive spare_g07_buf4 X abort_taken_r2
net abort_taken_r3
rewire spare_g40_buf4 A abort_taken_r2
drive spare_g40_buf4 X abort_taken_r3
net abort_taken_r4
rewire spare_g21_buf4 A abort_taken_r3
drive spare_g21_buf4 X abort_taken_r4
net abort_taken_r5
rewire spare_g62_buf4 A abort_taken_r4
drive spare_g62_buf4 X abort_taken_r5
net abort_taken_r6
rewire spare_g23_buf4 A abort_taken_r5
drive spare_g23_buf4 X abort_taken_r6

# LAST FLAGS BIT 0
# A spare flop beside frame control: set by abort_taken, cleared by
# eof_taken and by the synchronous reset of the frame counters.
take spare_g29_or2
take spare_g29_nand2
take spare_g29_a21oi
take spare_g29_core_0
net last_flags_0
net last_flags_0_set
rewire spare_g29_or2 A abort_taken_r6
rewire spare_g29_or2 B last_flags_0
drive spare_g29_or2 X last_flags_0_set
net last_flags_0_keep_n
rewire spare_g29_nand2 A last_flags_0_set
rewire spare_g29_nand2 B _69004_/A1                            # eof_taken inverted
drive spare_g29_nand2 Y last_flags_0_keep_n
net last_flags_0_next
rewire spare_g29_a21oi A1 last_flags_0_keep_n
rewire spare_g29_a21oi A2 last_flags_0_keep_n
rewire spare_g29_a21oi B1 _69004_/B1                           # counters' reset
drive spare_g29_a21oi Y last_flags_0_next
rewire spare_g29_core_0 D last_flags_0_next
drive spare_g29_core_0 Q last_flags_0

# FRAME DONE
# irq_status[0] is set by eof_taken or abort_taken.
take spare_g29_inv1
take spare_g29_and2
net abort_taken_n
rewire spare_g29_inv1 A abort_taken_r6
drive spare_g29_inv1 Y abort_taken_n
net frame_done_set_n
rewire spare_g29_and2 A _69004_/A1
rewire spare_g29_and2 B abort_taken_n
drive spare_g29_and2 X frame_done_set_n
rewire _69004_ A1 frame_done_set_n

# STATUS BIT 16
# The read mux of bit 16 gains last_flags[0] under the STATUS decode. The
# decode's nor2 drives it through a buffer in g29, which keeps the load
# of the run to g08 off the decode net (1.36 ns slew without it).
take spare_g29_buf1
take spare_g08_nand2
take spare_g08_and2
net status_select
rewire spare_g29_buf1 A _44584_/B1                             # STATUS decode
drive spare_g29_buf1 X status_select
net status_aborted_n
rewire spare_g08_nand2 A last_flags_0
rewire spare_g08_nand2 B status_select
drive spare_g08_nand2 Y status_aborted_n
net read_bit16_n
rewire spare_g08_and2 A _44589_/A1
rewire spare_g08_and2 B status_aborted_n
drive spare_g08_and2 X read_bit16_n
rewire _44589_ A1 read_bit16_n

# SCAN
# Both taken flops join a clk_core chain between two neighbours on their
# own clock leaf: abort_taken between m_quad_tdata[23] and [24] on chain 6,
# last_flags[0] between dropped_beats[22] and [21] on chain 1. Each scan
# enable comes from a branch of the scan_en tree with room under the
# fanout limit of 8.
rewire spare_g50_core_0 SCD u_quad_out.m_quad_tdata\[24\]$_DFFE_PN0P_/SCD    # m_quad_tdata[23]
rewire spare_g50_core_0 SCE u_quad_out.m_quad_tdata\[47\]$_DFFE_PN0P_/SCE    # a branch of 5 loads
rewire u_quad_out.m_quad_tdata\[24\]$_DFFE_PN0P_ SCD abort_taken
rewire spare_g29_core_0 SCD u_frame_ctrl.dropped_beats\[21\]$_SDFFE_PN0P_/SCD  # dropped_beats[22]
rewire spare_g29_core_0 SCE u_frame_ctrl.dropped_beats\[22\]$_SDFFE_PN0P_/SCE  # a branch of 6 loads
rewire u_frame_ctrl.dropped_beats\[21\]$_SDFFE_PN0P_ SCD last_flags_0

# ROUTING
# Held nets whose wires stand in the way of the new connections' pin
# access, routed again with the changed nets
reroute _66643_/A2                                             # last_flags[4], beside _17441_ at its inverter
reroute _66649_/A2                                             # last_flags[3], beside the STATUS decode
reroute _68310_/Y                                              # _33539_, beside m_quad_tuser at _68311_
reroute place15795/X                                           # over the output pin of spare_g08_nand2
reroute _46007_/Y                                              # _16945_, beside net15795 there
reroute _41354_/Y                                              # _13418_, beside the tie nets of g07
reroute _41500_/X                                              # _13554_, beside the tie nets of g07
reroute spare_g07_lo_1                                         # beside spare_g07_lo_2, which loses the buffer
