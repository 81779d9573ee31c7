# drz_band layout settings, release 1.3: the 130 MHz grade's, with spares

source flow/grade130/drz_band/settings.tcl

# Spare cells
#
# Groups per unit follow where a change is likeliest, and give 180 spare
# cells, about 1% of the partition's. Every SRAM's read-data pins get a
# keep-out of their own.
source flow/release_1_3/spare_group.tcl
set spare_units {
  normalizer0 g_bank*0*.u_normalizer.* 1
  normalizer1 g_bank*1*.u_normalizer.* 1
  normalizer2 g_bank*2*.u_normalizer.* 1
  normalizer3 g_bank*3*.u_normalizer.* 1
  overlap u_overlap.* 4
  crossbar u_crossbar.* 3
  bank_acc g_bank*.u_bank_acc.* 2
  coord_gen u_coord_gen.* 2
}
set spare_keepouts 4
set spare_sram_keepout 60.0
