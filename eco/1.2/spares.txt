# ==========================================================================
# spares.txt: release 1.2 mapped onto the control cluster's spare cells
# ==========================================================================

# One line per pin. A spare's used inputs leave their tie net, and a net
# named spare_control_* is a new net. An existing cell's pin (kind moved)
# leaves its net for the one given. The scan stage adds each used flop's
# SCD, SCE and RESET_B and moves the next chain flop's SCD.

# kind    instance                    pin      net                             function
# ----    --------                    ---      ---                             --------

# Address decode of the read: haddr[4:2] is 0 (ID, with haddr[6:5] low in
# the hrdata[0] gate) or haddr[6:2] is 2 (STATUS)
spare     spare_control_nor2_0        A        net9242                         haddr[4] and haddr[2] low
spare     spare_control_nor2_0        B        eco_net_472
spare     spare_control_nor2_0        Y        spare_control_low_bits_zero
spare     spare_control_inv_1         A        eco_fanout_net_3                haddr[3] inverted
spare     spare_control_inv_1         Y        spare_control_address_3_n
spare     spare_control_nand2_5       A        spare_control_low_bits_zero     not a control word with bits 4 and 2 low
spare     spare_control_nand2_5       B        eco_net_402
spare     spare_control_nand2_5       Y        spare_control_word_0_2_n
spare     spare_control_nor2x2_0      A        spare_control_word_0_2_n        read of STATUS
spare     spare_control_nor2x2_0      B        spare_control_address_3_n
spare     spare_control_nor2x2_0      Y        spare_control_read_status

# ID bit 0 reads 1: the control-group term of hrdata[0] is forced high in
# word 0, and the gate that takes it also takes the control-group decode
spare     spare_control_a21o_3        A1       spare_control_low_bits_zero     control-group term of hrdata[0], high in word 0
spare     spare_control_a21o_3        A2       spare_control_address_3_n
spare     spare_control_a21o_3        B1       eco_net_487
spare     spare_control_a21o_3        X        spare_control_id_term
moved     eco_control_140             A1       spare_control_id_term

# STATUS bit 6 reads BLOCK_DONE: one input of the hrdata[6] NAND is forced low
spare     spare_control_nand2_1       A        spare_control_read_status       BLOCK_DONE read, active low
spare     spare_control_nand2_1       B        spare_control_done_next
spare     spare_control_nand2_1       Y        spare_control_done_read_n
spare     spare_control_nand2_2       A        eco_net_986                     hrdata[6] term with the read
spare     spare_control_nand2_2       B        spare_control_done_read_n
spare     spare_control_nand2_2       Y        spare_control_done_term_n
spare     spare_control_inv_2         A        spare_control_done_term_n       hrdata[6] term, low on a set BLOCK_DONE read
spare     spare_control_inv_2         Y        spare_control_done_term
moved     eco_control_688             C        spare_control_done_term

# BLOCK_DONE: set on a change of BLOCK_COUNT bit 0, cleared by a write of 1 to bit 6
spare     spare_control_flop_hclk_0   D        u_control.fabric_block_count[0] block_count_seen
spare     spare_control_flop_hclk_0   Q        spare_control_count_seen
spare     spare_control_invx2_1       A        spare_control_count_seen        block_count_seen inverted
spare     spare_control_invx2_1       Y        spare_control_count_seen_n
spare     spare_control_mux2_2        S        u_control.fabric_block_count[0] block_step
spare     spare_control_mux2_2        A0       spare_control_count_seen
spare     spare_control_mux2_2        A1       spare_control_count_seen_n
spare     spare_control_mux2_2        X        spare_control_block_step
spare     spare_control_nand2_0       A        u_control._0618_                block_done_clear inverted (write_status and hwdata[6])
spare     spare_control_nand2_0       B        net9283
spare     spare_control_nand2_0       Y        spare_control_done_clear_n
spare     spare_control_a21o_1        A1       spare_control_done              block_done_next
spare     spare_control_a21o_1        A2       spare_control_done_clear_n
spare     spare_control_a21o_1        B1       spare_control_block_step
spare     spare_control_a21o_1        X        spare_control_done_next
spare     spare_control_flop_hclk_1   D        spare_control_done_next         block_done_flag
spare     spare_control_flop_hclk_1   Q        spare_control_done
