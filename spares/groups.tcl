# SPARE GROUPS
# One group's cells, as instance suffix and master. Spare logic is at x1 or larger, and the flops are
# the design's own scan flop behind a clock gate of the kind that synthesis uses.
set spare_logic {
  inv0   INVx1_ASAP7_75t_L
  inv1   INVx1_ASAP7_75t_L
  buf0   BUFx2_ASAP7_75t_L
  buf1   BUFx2_ASAP7_75t_L
  nand0  NAND2x1_ASAP7_75t_L
  nand1  NAND2x1_ASAP7_75t_L
  nor0   NOR2x1_ASAP7_75t_L
  nor1   NOR2x1_ASAP7_75t_L
  aoi22  AOI22x1_ASAP7_75t_L
  oai22  OAI22x1_ASAP7_75t_L
  xor    XOR2x1_ASAP7_75t_L
}
set spare_tie_low  {tielo TIELOx1_ASAP7_75t_L}
set spare_tie_high {tiehi TIEHIx1_ASAP7_75t_L}
set spare_gate     {icg   ICGx1_ASAP7_75t_L}
set spare_flops    {flop0 SDFHx1_ASAP7_75t_L flop1 SDFHx1_ASAP7_75t_L}
set spare_prefix spare_g
# Two rows of a group, west to east: the kinds with one cell in the middle, pairs at the ends
set spare_rows {
  {inv0 nand0 nor0 aoi22 xor oai22 nor1 nand1 inv1}
  {buf0 flop0 tielo icg tiehi flop1 buf1}
}

# Columns of groups in each logic region from west to east: the west band of lanes, the update
# channel, the lookup channel and the east strip. With one column in the update channel, cells in the
# gaps between the stacked count banks lay up to 25 um from a spare.
set spare_columns {2 2 1 1}
# Groups nearest the fabric flops are clocked by clk_fab and join the fabric chain
set spare_fab_groups 2
