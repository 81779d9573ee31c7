# drz_top layout settings, release 1.3: the 130 MHz grade's, with spares

source flow/grade130/drz_top/settings.tcl

# Spare cells
#
# The register file, the sequencer and the output stage are where
# software-visible changes land, and the register file takes the most:
# 120 spare cells, about 3.4% of the top's own.
source flow/release_1_3/spare_group.tcl
set spare_units {
  regs u_regs.* 5
  sequencer u_sequencer.* 2
  out u_out.* 2
  stream_in u_stream_in.input_data* 1
}
set spare_keepouts 0
set spare_sram_keepout 60.0
