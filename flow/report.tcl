# Stage figures, one line a stage in stages.rpt

set stage_order {placed cts global_route detail_route final}
set stage_started [clock milliseconds]

proc worst_slack_at {corner side} {
  set worst ""
  foreach path_end [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1 -sort_by_slack] {
    set slack [sta::time_sta_ui [$path_end slack]]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    error "no [expr {$side eq "max" ? "setup" : "hold"}] paths at the $corner corner"
  }
  return $worst
}

proc negative_slack_at {corner} {
  set total 0.0
  foreach path_end [find_timing_paths -path_delay max -scenes $corner -slack_max 0 \
                      -group_path_count 1000000 -endpoint_path_count 1] {
    set total [expr {$total + min(0.0, [sta::time_sta_ui [$path_end slack]])}]
  }
  return $total
}

# Cells without fill, and utilization of cells and macros over the core
proc cell_figures {} {
  set cells 0
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] ne "CORE_SPACER"} {
      incr cells
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set core [[block] getCoreArea]
  set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
  return [list $cells [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
}

# Timing paths of each corner into the stage's own report
proc report_stage_paths {stage} {
  global out_dir
  set report $out_dir/${stage}_paths.rpt
  file delete $report
  foreach corner {slow fast} {
    foreach side {max min} {
      report_checks -path_delay $side -scenes $corner -group_path_count 5 -sort_by_slack \
        -format full_clock_expanded -fields {slew cap input_pins fanout} -digits 3 >> $report
    }
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3 \
    > $out_dir/${stage}_electrical.rpt
}

# figures: overflow, drc and antenna where the stage has them
proc record_stage {stage {figures {}}} {
  global out_dir stage_order stage_started
  set line [format "%-13s" $stage]
  foreach corner {slow fast} {
    append line [format " %10.3f %10.3f %10.3f" [worst_slack_at $corner max] \
      [negative_slack_at $corner] [worst_slack_at $corner min]]
  }
  foreach key {overflow drc antenna} {
    set value -
    if {[dict exists $figures $key]} {
      set value [dict get $figures $key]
    }
    append line [format " %9s" $value]
  }
  lassign [cell_figures] cells utilization
  append line [format " %7d %7.1f %8.0f" $cells $utilization \
    [expr {([clock milliseconds] - $stage_started) / 1000.0}]]
  puts "stage: $line"

  # Replace the stage's own line and keep the stages in flow order
  set report $out_dir/stages.rpt
  set lines [dict create]
  if {[file exists $report]} {
    set file [open $report]
    foreach old [split [read $file] "\n"] {
      set name [lindex $old 0]
      if {$name in $stage_order} {
        dict set lines $name $old
      }
    }
    close $file
  }
  dict set lines $stage $line
  set file [open $report w]
  puts $file [format "%-13s %10s %10s %10s %10s %10s %10s %9s %9s %9s %7s %7s %8s" stage \
    setup_slow tns_slow hold_slow setup_fast tns_fast hold_fast overflow drc antenna \
    cells util_% wall_s]
  foreach name $stage_order {
    if {[dict exists $lines $name]} {
      puts $file [dict get $lines $name]
    }
  }
  close $file
}
