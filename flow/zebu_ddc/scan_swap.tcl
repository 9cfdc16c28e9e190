# scan flops
# Each DFFHQN becomes its SDFH twin of the same drive and flavour, with SE on scan_en.
# The reset synchronizers keep their flops with asynchronous clear, which have no
# scan twin; in test their outputs are bypassed from the reset pins.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^DFFHQN(x[0-9])(_ASAP7_75t_[A-Z]+)$} $name -> drive flavour]} continue
  set twin [$db findMaster SDFH$drive$flavour]
  if {$twin eq "NULL"} {
    utl::error FLW 902 "[$inst getName]: no scan twin for $name"
  }

  # the twin has more pins, so it replaces the flop under the same name
  set inst_name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $inst_name]
  foreach {pin net} $nets {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SE] connect $scan_enable
  incr swapped
}

set plain {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![string match DFF* $name]} continue
  if {[string match DFFASRHQN* $name] && [string match u_rst_*.stage* [$inst getName]]} continue
  lappend plain [$inst getName]
}
if {[llength $plain]} {
  utl::error FLW 903 "[llength $plain] flops are left without scan, such as [lindex $plain 0]"
}
utl::info FLW 904 "scan: $swapped flops swapped to scan flops"
