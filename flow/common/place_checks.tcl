# stops the flow on an illegal placement or macro, a supply pin off its net,
# or an endpoint without a constraint
set platform $::env(FLOW_HOME)/platforms/asap7
foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*VT_SS_*.lib*] {
  read_liberty $lib
}
if {[info exists ::env(MACRO_LIBS)]} {
  foreach lib $::env(MACRO_LIBS) {
    read_liberty $lib
  }
}
read_db $::env(ODB)
read_sdc $::env(SDC)

set block [ord::get_db_block]
set failures 0

# placement and macros
if {[catch {check_placement -verbose} message]} {
  puts "FAIL placement: $message"
  incr failures
}
set die [$block getDieArea]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {![$inst isPlaced]
      || [$box xMin] < [$die xMin] || [$box yMin] < [$die yMin]
      || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    puts "FAIL macro [$inst getName] unplaced or outside the die"
    incr failures
  }
}

# supply pins
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      if {$open_supplies < 10} {
        puts "FAIL supply pin [$inst getName]/[[$iterm getMTerm] getName] on no net"
      }
      incr open_supplies
    }
  }
}
if {$open_supplies > 0} {
  puts "FAIL $open_supplies supply pins on no net"
  incr failures
}

# constrained endpoints
if {![check_setup -verbose -unconstrained_endpoints]} {
  puts "FAIL unconstrained endpoints"
  incr failures
}

if {$failures > 0} {
  puts "place checks: $failures failed"
  exit 1
}
puts "place checks: passed"
