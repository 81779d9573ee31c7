# Constraint gaps after global placement, sourced by global_place.tcl
#
# check_setup lists each kind of gap as a line "Warning: There is/are N
# <kind>." followed by its N items, one to an indented line. A design may
# exempt single items of a kind in its settings, each list entry being
# {kind item edge}: only "unconstrained endpoint" items can be exempted, and
# only at their falling edge, so the rising edge of each exempted pin must
# still end a timed check. An exemption that matches no listed item fails,
# as does a line that is neither a heading nor an item, or a kind whose item
# count differs from its heading.

proc check_constraint_gaps {report exemptions} {
  set lines [split [string trimright [read_file $report] "\n"] "\n"]
  set kinds {}
  set kind ""
  set problems {}
  foreach line $lines {
    if {[string trim $line] eq ""} {
      continue
    }
    if {[regexp {^Warning: There (?:is|are) ([0-9]+) (.+)\.$} $line -> count text]} {
      set kind [regsub {s$} [regsub { that .*$| in the design$| missing .*$} $text ""] ""]
      dict set kinds $kind count $count
      dict set kinds $kind items {}
      continue
    }
    if {$kind ne "" && [regexp {^\s+(\S+)\s*$} $line -> item]} {
      dict with kinds $kind {
        lappend items $item
      }
      continue
    }
    lappend problems "unparsed line in $report: $line"
  }

  set gaps {}
  set used {}
  dict for {kind fields} $kinds {
    set count [dict get $fields count]
    set items [dict get $fields items]
    if {[llength $items] != $count} {
      lappend problems "$kind: heading gives $count, [llength $items] listed"
    }
    foreach item $items {
      set exempted 0
      foreach exemption $exemptions {
        lassign $exemption exempt_kind exempt_item exempt_edge
        if {$exempt_kind eq $kind && $exempt_item eq $item} {
          set exempted 1
          lappend used $exemption
        }
      }
      if {!$exempted} {
        lappend gaps "$kind: $item"
      }
    }
  }

  foreach exemption $exemptions {
    lassign $exemption exempt_kind exempt_item exempt_edge
    if {$exempt_kind ne "unconstrained endpoint" || $exempt_edge ne "fall"} {
      lappend problems "exemption {$exemption}: only the falling edge of an unconstrained endpoint can be exempted"
      continue
    }
    if {$exemption ni $used} {
      lappend problems "exemption {$exemption} matches no listed gap"
      continue
    }
    set pin [get_pins -quiet $exempt_item]
    if {![llength $pin]} {
      lappend problems "exemption {$exemption}: no pin $exempt_item"
      continue
    }
    set ends [find_timing_paths -rise_to $pin -path_delay max -group_path_count 1]
    if {![llength $ends]} {
      lappend problems "exemption {$exemption}: the rising edge of $exempt_item ends no timed check"
    }
  }
  return [list $gaps $problems]
}

proc read_file {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}
