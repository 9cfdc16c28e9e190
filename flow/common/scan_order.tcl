# Scan chains in the order of their clock leaves: within each chain, the
# registers of one leaf net follow each other, so that nearly every QN to SI
# step has no skew and needs no hold cell. Each chain keeps its first and last
# register, and so its ports.
set block [ord::get_db_block]
set next_of {}
set has_previous {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm QN] getNet]
  if {$net eq "NULL"} continue
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      dict set next_of $inst [$iterm getInst]
      dict set has_previous [$iterm getInst] 1
    }
  }
}

set chains 0
set steps 0
foreach head [dict keys $next_of] {
  if {[dict exists $has_previous $head]} continue
  set chain [list $head]
  while {[dict exists $next_of [lindex $chain end]]} {
    lappend chain [dict get $next_of [lindex $chain end]]
  }

  # middle registers grouped by leaf net, groups in order of first appearance
  set groups {}
  foreach inst [lrange $chain 1 end-1] {
    dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set order [list [lindex $chain 0] {*}[concat {*}[dict values $groups]] [lindex $chain end]]

  for {set position 1} {$position < [llength $order]} {incr position} {
    set scan_input [[lindex $order $position] findITerm SI]
    $scan_input disconnect
    $scan_input connect [[[lindex $order $position-1] findITerm QN] getNet]
  }
  incr chains
  incr steps [dict size $groups]
  utl::info FLW 923 "scan chain from [$head getName]: [llength $order] registers on [dict size $groups] clock leaves"
}
if {!$chains} {
  utl::error FLW 924 "no scan chain found"
}
