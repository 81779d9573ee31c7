# Flat timing of drz_top with the partition's netlist under every instance

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set out_dir $::env(FLAT_OUT)
file mkdir $out_dir

set inputs [concat $::env(FLAT_LIBS) \
  $::env(FLAT_BAND_NETLIST) $::env(FLAT_TOP_NETLIST) \
  $::env(FLAT_BAND_SPEF) $::env(FLAT_TOP_SPEF) $::env(FLAT_SDC)]
foreach input $inputs {
  if {![file exists $input]} {
    error "missing $input"
  }
}

set failures {}

# Netlists
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
read_verilog $::env(FLAT_BAND_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design drz_top

# The partition must link as a module, not as a black box
set partitions [lsort [lmap cell [get_cells -filter "ref_name == drz_band" *] { get_full_name $cell }]]
if {[llength $partitions] != 4} {
  error "[llength $partitions] drz_band instances in drz_top, 4 expected"
}
foreach partition $partitions {
  if {![get_property [get_cells $partition] is_hierarchical]} {
    error "$partition is linked as a black box"
  }
}

# Parasitics, the partition's under each instance
read_spef $::env(FLAT_TOP_SPEF)
foreach partition $partitions {
  read_spef -path $partition $::env(FLAT_BAND_SPEF)
}

# Every driver with a load must be annotated. The drivers left without
# parasitics have no load (the read data of each SRAM's write port, and
# buffers without an output net), so the extractor wrote no net for them.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated_count]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial_count]} {
  error "no parasitic annotation counts"
}
set listed 0
set loaded {}
foreach line [split $annotation \n] {
  if {![string match { *} $line]} {
    continue
  }
  incr listed
  set pin [get_pins -quiet [string trim $line]]
  if {[llength $pin] != 1} {
    error "unannotated driver [string trim $line] not found in the netlist"
  }
  if {[llength [get_fanout -from $pin -pin_levels 1]] > 1} {
    lappend loaded [string trim $line]
  }
}
if {$listed != $unannotated_count} {
  error "$unannotated_count unannotated drivers counted, $listed listed"
}
puts "FLAT $mode $corner parasitics unannotated_loaded [llength $loaded] partial $partial_count unloaded [expr {$unannotated_count - [llength $loaded]}]"
foreach name [lrange $loaded 0 19] {
  puts "FLAT $mode $corner unannotated $name"
}
if {[llength $loaded] || $partial_count} {
  lappend failures "[llength $loaded] loaded drivers without parasitics, $partial_count in part"
}

# Constraints of the mode, with the built tree
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# Slack
set reports [expr {[info exists ::env(FLAT_REPORTS)] ? $::env(FLAT_REPORTS) : "slack"}]
if {"slack" in $reports} {
  set setup [worst_slack -max]
  set hold [worst_slack -min]
  report_checks -path_delay max -group_path_count 20 -digits 3 > $out_dir/${mode}_${corner}_setup.rpt
  report_checks -path_delay min -group_path_count 20 -digits 3 > $out_dir/${mode}_${corner}_hold.rpt
  puts [format "FLAT %s %s setup_ns %.3f hold_ns %.3f" $mode $corner $setup $hold]

  # An empty path set reads as an infinite slack
  foreach {check slack} [list setup $setup hold $hold] {
    if {abs($slack) > 1e6} {
      lappend failures "no $check path is timed"
    } elseif {$slack < 0} {
      lappend failures [format "%s slack %.3f ns" $check $slack]
    }
  }
}

if {"skew" in $reports} {
  source [file join [file dirname [info script]] port_skew.tcl]
}

foreach failure $failures {
  puts "FLAT FAIL $mode $corner $failure"
}
puts "FLAT $mode $corner done"
if {[llength $failures]} {
  exit 1
}
