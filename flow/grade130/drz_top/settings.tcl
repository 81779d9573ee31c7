# drz_top layout settings, 130 MHz speed grade: the release's

source flow/drz_top/settings.tcl
