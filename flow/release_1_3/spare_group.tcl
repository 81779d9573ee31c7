# Spare group of release 1.3, at both levels
#
# One group holds a small change of control logic: a few gates of each
# common function, a multiplexer, an XOR, a flop with a held reset and one
# without, and its own tie cells (added by the spare stage). The flops are
# scan flops, so that a change which uses one can stitch it into a chain.
set spare_group {
  nand2 sg13g2_nand2_1
  nand4 sg13g2_nand4_1
  nor2 sg13g2_nor2_1
  nor4 sg13g2_nor4_1
  aoi21 sg13g2_a21oi_1
  oai21 sg13g2_o21ai_1
  inv sg13g2_inv_2
  buf sg13g2_buf_2
  mux2 sg13g2_mux2_1
  xor2 sg13g2_xor2_1
  flop_reset sg13g2_sdfrbpq_1
  flop_free sg13g2_sdfrbpq_1
}
set spare_tie_fanout 8

# Legalization may move a released cell this far, and no read-data register
set spare_max_displacement 30.0
