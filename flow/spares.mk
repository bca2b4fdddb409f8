# Spare cells: groups on a grid over the rows of every level, each of the
# cells below on one tie cell. AO22 with one of the inverters makes the
# multiplexer that a metal fix needs, since the kit has no MUX2. A level's
# make file sets SPARE_CHANNEL_WIDTH where gaps between its blocks stay free.
export SPARE_PITCH = 20
export SPARE_CHANNEL_WIDTH = 0
export SPARE_CELLS = nand2:NAND2x1_ASAP7_75t_R \
    nor2:NOR2x1_ASAP7_75t_R \
    inv1:INVx1_ASAP7_75t_R \
    inv2:INVx2_ASAP7_75t_R \
    buf:BUFx2_ASAP7_75t_R \
    aoi22:AOI22x1_ASAP7_75t_R \
    mux:AO22x1_ASAP7_75t_R \
    xor2:XOR2x1_ASAP7_75t_R \
    and2:AND2x2_ASAP7_75t_R
