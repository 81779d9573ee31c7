# A bad input for the ECO stage's routing guard: a Metal2 obstruction laid
# over the input pin of one register, which no routing can clear

source $::env(FLOW_DIR)/common.tcl
read_db $::env(ECO_GUARD_DB)

set metal2 [[[ord::get_db] getTech] findLayer Metal2]
foreach inst [[block] getInsts] {
  if {![[$inst getMaster] isSequential]} {
    continue
  }
  set pin [$inst findITerm D]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
    continue
  }
  set box [$pin getBBox]
  odb::dbObstruction_create [block] $metal2 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  puts "bad input: Metal2 obstruction over [$inst getName]/D"
  break
}

write_db $::env(ECO_GUARD_BAD_DB)
