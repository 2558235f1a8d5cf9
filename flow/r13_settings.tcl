# RELEASE 1.3
# Release 1.1's function at 1.0 GHz in release 1.0's outline, rows, macro places and pins, with spare cells for a
# later change in metal alone.

# POWER GRID
# The grade's macro straps: M5 at 2.16 um over the SRAMs. M8 and M9, and so the supply pins, stay as released.
set macro_strap_pitch 2.16

# SPARE CELLS
# One cluster: role, master and the tie cell that holds its inputs. The flops are the design's scan flop master;
# the delay cell is the kind that the flow's hold repair uses most. Every cell is LVT.
set spare_cells {
    ff0   SDFHx1_ASAP7_75t_L  lo
    ff1   SDFHx1_ASAP7_75t_L  lo
    inv0  INVx1_ASAP7_75t_L   lo
    inv1  INVx1_ASAP7_75t_L   lo
    nand0 NAND2x1_ASAP7_75t_L hi
    nand1 NAND2x1_ASAP7_75t_L hi
    nor0  NOR2x1_ASAP7_75t_L  lo
    nor1  NOR2x1_ASAP7_75t_L  lo
    aoi   AOI22x1_ASAP7_75t_L hi
    oai   OAI22x1_ASAP7_75t_L lo
    xor   XOR2x1_ASAP7_75t_L  lo
    buf2  BUFx2_ASAP7_75t_L   lo
    buf4  BUFx4_ASAP7_75t_L   lo
    hold  HB1xp67_ASAP7_75t_L lo
}
set spare_tie_lo TIELOx1_ASAP7_75t_L
set spare_tie_hi TIEHIx1_ASAP7_75t_L
# The two rows of a cluster, west to east, about 3.7 um each.
set spare_rows {
    {ff0 inv0 nand0 nor0 aoi xor tielo}
    {ff1 inv1 nand1 nor1 oai buf2 buf4 hold tiehi}
}
set spare_reach 20.0           ;# um, Manhattan, from any placement site of the logic region to a cluster's centre
set spare_lattice 17.0         ;# um: a staggered lattice of this reach, 34 um by 17 um, before snapping
set spare_edge_keepout 6.0     ;# um from the die's edges, which carry the pins and their escapes
set spare_sample 1.08          ;# um between the sites that the coverage is judged at, along each second row
