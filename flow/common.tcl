# Kit files, corners and checkpoint handling shared by every stage

set design $::env(FLOW_DESIGN)
set flow_dir $::env(FLOW_DIR)
set out_dir $::env(FLOW_OUT)
file mkdir $out_dir

# A speed grade names its own settings, which start from the release's
if {[info exists ::env(FLOW_SETTINGS)]} {
  source $::env(FLOW_SETTINGS)
} else {
  source $flow_dir/$design/settings.tcl
}

set_thread_count $thread_count

# Kit views
#
# Cell views come from the flow platform's copy of the kit, which sign-off
# also reads. The SRAM is not in that copy, so its views come from the kit.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_ref $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set tech_lef $platform/lef/sg13g2_tech.lef
set cell_lef $platform/lef/sg13g2_stdcell.lef

# A release's settings may name another SRAM of the kit
if {![info exists sram_master]} {
  set sram_master RM_IHPSG13_2P_512x32_c2_bm_bist
}
set sram_lef $sram_ref/lef/$sram_master.lef
set rc_script $platform/setRC.tcl

set corner_libs [dict create \
  slow [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
             $sram_ref/lib/${sram_master}_slow_1p08V_125C.lib] \
  typ  [list $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
             $sram_ref/lib/${sram_master}_typ_1p20V_25C.lib] \
  fast [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
             $sram_ref/lib/${sram_master}_fast_1p32V_m55C.lib]]

# The top also reads the partition's timing model of each corner
if {[info exists ::env(FLOW_BLOCK_VIEWS)]} {
  foreach corner [dict keys $corner_libs] {
    dict lappend corner_libs $corner $::env(FLOW_BLOCK_VIEWS)_$corner.lib
  }
}

proc read_timing_views {corners} {
  global corner_libs
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [dict get $corner_libs $corner] {
      read_liberty -corner $corner $lib
    }
  }
}

proc read_constraints {} {
  global rc_script dont_use_cells
  read_sdc $::env(FLOW_SDC)
  source $rc_script
  set_dont_use $dont_use_cells
}

proc load_stage {stage {corners {slow typ fast}}} {
  global out_dir
  read_timing_views $corners
  read_db $out_dir/$stage.odb
  read_constraints
}

proc save_stage {stage} {
  global out_dir
  write_db $out_dir/$stage.odb
}

proc block {} {
  return [ord::get_db_block]
}

proc microns {dbu} {
  return [expr {double($dbu) / [[block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[block] getDbUnitsPerMicron])}]
}

proc snap {value pitch {origin 0.0}} {
  return [expr {$origin + round(($value - $origin) / $pitch) * $pitch}]
}

proc core_site {} {
  foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite CoreSite]
    if {$site ne "NULL"} {
      return $site
    }
  }
  error "no CoreSite in the libraries read"
}

proc insts_of_master {pattern} {
  set found {}
  foreach inst [[block] getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return $found
}

proc standard_cell_area {} {
  set area 0.0
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE" || [string match "CORE_*" [$master getType]]} {
      set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
  }
  return $area
}
