# Global placement of release 3.1's base, after the compact outline's own

# Spare groups of one scan flop of the design's register type and twelve gates and tie cells, all at
# the smallest size that the flow allows (the specification's section on spare cells gives the mix).
set SPARE_CELLS {
    flop  SDFHx1_ASAP7_75t_R  1
    ao22  AO22x1_ASAP7_75t_R  2
    nand2 NAND2x1_ASAP7_75t_R 2
    nor2  NOR2x1_ASAP7_75t_R  2
    inv   INVx1_ASAP7_75t_R   2
    xor2  XOR2x1_ASAP7_75t_R  1
    buf   BUFx2_ASAP7_75t_R   1
    tiehi TIEHIx1_ASAP7_75t_R 1
    tielo TIELOx1_ASAP7_75t_R 1
}
# The cover aims 1 um inside the specified 20 um, which the detailed placer may take back.
set SPARE_REACH 19
# Interface and control changes land at the triangle port register and the core registers, which
# get twice the cover's density and one group more than the specified least.
set SPARE_NEAR {
    {u_output.tri_out_data*} 40 8
    {u_core_regs.*}          20 3
}


# Thin out the band below stores 3 and 4, where the constant buffer's registers and read
# multiplexers stood at 71% cell area and 21 pins per um2 (66% and 18 elsewhere) on release 3.0,
# and where every gcell edge that its global routes left over derated capacity lay, beside the M5
# strap pairs whose via stacks down to the M2 rails take part of the M2 to M4 tracks. The cap of 80
# keeps the box at about 56% (80% of the target density) during global placement alone. A box
# reaching east to lane 2 took the triangle port register to the south-west corner.
set PLACE_PARTIAL_BLOCKAGES {{60 45 105 86} 80}
