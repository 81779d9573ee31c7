# Scan flops in place of the functional flops, before the power grid

source $::env(FLOW_DIR)/common.tcl
load_stage floorplan [list $timing_corner]

set scan_enable [[block] findBTerm scan_en]
if {$scan_enable eq "NULL"} {
  error "no scan_en port"
}
set scan_enable_net [$scan_enable getNet]
if {$scan_enable_net eq "NULL"} {
  set scan_enable_net [odb::dbNet_create [block] scan_en]
  $scan_enable connect $scan_enable_net
}

set scan_master_of [dict create]
foreach {functional scan} $scan_flops {
  dict set scan_master_of $functional [[ord::get_db] findMaster $scan]
}

# Swap each flop for its scan twin
#
# The two masters differ in their pin count, so the database refuses a
# plain master swap. Each flop is rebuilt under its own name with the same
# nets and placement group, its scan data input left open for stitching
# after placement.
set swapped 0
foreach inst [[block] getInsts] {
  set functional [[$inst getMaster] getName]
  if {![dict exists $scan_master_of $functional]} {
    continue
  }
  set name [$inst getName]
  set group [$inst getGroup]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$iterm isSpecial]} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create [block] [dict get $scan_master_of $functional] $name]
  foreach {pin net} $connections {
    [$flop findITerm $pin] connect $net
  }
  [$flop findITerm SCE] connect $scan_enable_net
  if {$group ne "NULL"} {
    $group addInst $flop
  }
  incr swapped
}

# Sequential cells left out, clock gates aside
set unscanned {}
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master getType] ne "CORE"} {
    continue
  }
  if {![string match "*sdf*" [$master getName]] && ![string match "*lgcp*" [$master getName]]} {
    lappend unscanned "[$inst getName] ([$master getName])"
  }
}
puts "scan: $swapped flops swapped, [llength $unscanned] sequential cells left without scan"
foreach entry $unscanned {
  puts "scan: not scanned: $entry"
}

save_stage scan
