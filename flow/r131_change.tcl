# KEEP_ZERO ON SPARE CELLS
# Release 1.1's patched RTL with eco/r131/rtl.patch, mapped by connection onto release 1.3's spares. The nets of the
# base are named by the register pins they reach, or by the cell that drives them where no register pin does; each
# such cell is checked against its master and inputs first, so that a different base stops the change.

# REGISTER
# KEEP_ZERO takes CURRENT_VERSION's gated clock, scan enable and reset term, and its D is CULL_BACK[8]'s, which is
# wdata[8] with the reset applied. It joins the chain between the two CURRENT_VERSION flops.
set keep_zero [spare ff u_regs.cur_version\[0\]\$_SDFF_PP0_ u_regs.cur_version\[1\]\$_SDFF_PP0_]
link $keep_zero CLK [pin_net u_regs.cur_version\[0\]\$_SDFF_PP0_ CLK]
link $keep_zero D [pin_net u_regs.cull_back\[8\]\$_SDFF_PP0_ D]
link $keep_zero SE [pin_net u_regs.cur_version\[0\]\$_SDFF_PP0_ SE]
link $keep_zero SI [pin_net u_regs.cur_version\[1\]\$_SDFF_PP0_ QN]
link $keep_zero QN [new_net r131_keep_zero_n]
link u_regs.cur_version\[0\]\$_SDFF_PP0_ SI r131_keep_zero_n

# READ DATA BIT 8
# bridge_rdata[8] = AOI21(A1, A2, B) with B the inverted register select. A1 is ANDed with not (word 0 and
# KEEP_ZERO), which adds the KEEP_ZERO term to the read multiplexer.
set rdata_gate [pin_driver u_regs.bridge_rdata\[8\]\$_DFF_P_ D AOI21x1_ASAP7_75t_L]
set word0_n [cell_net _067224_ Y INVx1_ASAP7_75t_L]
expect_inputs _067223_ AND3x1_ASAP7_75t_L {A u_regs.addr\[1\]\$_DFF_P_/QN B u_regs.addr\[0\]\$_DFF_P_/QN
                                           C u_regs.addr\[2\]\$_DFF_P_/QN}
set read_nand [spare oai $rdata_gate]
link $read_nand A1 [pin_net $rdata_gate A1]
link $read_nand B1 r131_keep_zero_n
link $read_nand B2 $word0_n
link $read_nand Y [new_net r131_rdata8_a1_n]
set read_inv [spare inv $read_nand]
link $read_inv A r131_rdata8_a1_n
link $read_inv Y [new_net r131_rdata8_a1]
link $rdata_gate A1 r131_rdata8_a1

# CULL
# The record gate's enable and both valid flops read not cull = AND3(not zero_r, not empty_h, u), with
# u = not (back and CULL_BACK bit v). The first and last inputs both take zero_r ? KEEP_ZERO : u.
set cull_gate [pin_driver [pin_driver u_setup.u_record_gate.u_cell ENA AND2x2_ASAP7_75t_L] B AND3x1_ASAP7_75t_L]
expect_inputs $cull_gate AND3x1_ASAP7_75t_L {A u_setup.zero_r\$_DFF_P_/QN B u_setup.empty_h\$_DFF_P_/QN}
set back_term [pin_net $cull_gate C]
set zero_kept [spare nor $cull_gate]
link $zero_kept A [pin_net u_setup.zero_r\$_DFF_P_ QN]
link $zero_kept B r131_keep_zero_n
link $zero_kept Y [new_net r131_zero_kept]
set cull_select [spare aoi $cull_gate]
link $cull_select A1 [pin_net u_setup.zero_r\$_DFF_P_ QN]
link $cull_select A2 $back_term
link $cull_select B1 r131_zero_kept
link $cull_select Y [new_net r131_cull_select_n]
set cull_inv [spare inv $cull_select]
link $cull_inv A r131_cull_select_n
link $cull_inv Y [new_net r131_cull_select]
link $cull_gate A r131_cull_select
link $cull_gate C r131_cull_select

# AREA SIGN
# area_r[31] shares its D with d_neg_r, so it takes a gate of its own: not d_neg_n nor zero_n.
set zero_n [pin_net u_setup.zero_r\$_DFF_P_ D]
set nonzero_n [pin_net u_setup.zero_n\$_DFF_P_ QN]
set sign_gate [spare nor u_setup.area_r\[31\]\$_DFF_P_]
link $sign_gate A [pin_net u_setup.d_neg_n\$_DFF_P_ QN]
link $sign_gate B $zero_n
link $sign_gate Y [new_net r131_area_31]
link u_setup.area_r\[31\]\$_DFF_P_ D r131_area_31

# AREA EXPONENT
# Each bit is ANDed with not zero_n: a NAND (or a two-input OAI22 or AOI22) and an inverter (or an XOR2 with one
# input high), both from the nearest cluster that has the pair free.
for {set bit 23} {$bit <= 30} {incr bit} {
    set flop u_setup.area_r\[$bit\]\$_DFF_P_
    lassign [spare_pair {nand oai aoi} {inv xor} $flop] nand inv
    link_nand $nand [pin_net $flop D] $nonzero_n [new_net r131_area_${bit}_n]
    link_inverter $inv r131_area_${bit}_n [new_net r131_area_$bit]
    link $flop D r131_area_$bit
}
