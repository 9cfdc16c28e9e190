# hold buffers of a routed database by path class, each traced to its endpoints and launch points
proc note {line} {
  puts $line
  if {[info exists ::report]} {
    puts $::report $line
  }
}

proc fail {reason} {
  note "FAIL $reason"
  exit 1
}

foreach name {ODB LEVEL REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "missing input: $name not given"
  }
}
if {[catch {open $::env(REPORT) w} channel]} {
  fail "unwritable report $::env(REPORT): $channel"
}
set report $channel
set level $::env(LEVEL)
if {$level ni {tile top}} {
  fail "level '$level' is neither tile nor top"
}
if {![file readable $::env(ODB)]} {
  fail "missing file: $::env(ODB) (ODB)"
}
if {[catch {read_db $::env(ODB)} message]} {
  fail "unreadable database $::env(ODB): $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "no block in $::env(ODB)"
}

# classes by level; a buffer whose endpoints fall in several classes takes the first
set labels [dict get {
  tile {scan "scan shift within the tile (Q/QN to SI)" input "tile input port to register"
        output "register to tile output port" d "register to register (D)" other "other"}
  top {port "top input port to top register" to_tile "top to tile input pin" from_tile "tile output to top register"
       d "top to top (D)" si "top to top (scan SI)" sram "SRAM inputs" other "other"}
} $level]

# Only buffers count. The top also has registers whose names start with hold.
proc kind {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return [expr {[string match fakeram* [$master getName]] ? "sram" : "tile"}]
  }
  set cell [$master getName]
  if {[regexp {^(SDF|DFF|DHL|DLL|ICG|ASYNC)} $cell]} {
    return register
  }
  if {[string match TIE* $cell]} {
    return tie
  }
  if {[string match hold* [$inst getName]] && [regexp {^(BUF|HB)} $cell]} {
    return hold
  }
  return logic
}

proc nets {inst side} {
  set result {}
  foreach iterm [$inst getITerms] {
    if {[$iterm is${side}Signal] && [$iterm getNet] ne "NULL"} {
      lappend result [$iterm getNet]
    }
  }
  return $result
}

# Walk through logic and hold buffers to the pins where the walk stops: register,
# macro and port pins forward, their outputs and ties backward. A walk that
# spreads past 200 nets (reset and scan enable trees) ends as "cut", and a
# buffer pin without a net as "open".
proc walk {net direction} {
  if {$net eq ""} {
    return [list [list open ""]]
  }
  lassign [dict get {forward {OUTPUT Input Output} backward {INPUT Output Input}} $direction] port_type side next
  set found {}
  set seen {}
  set queue [list $net]
  while {[llength $queue] && [dict size $seen] < 200} {
    set queue [lassign $queue net]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq $port_type} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm is${side}Signal]} continue
      set inst [$iterm getInst]
      set kind [kind $inst]
      if {$kind in {logic hold}} {
        lappend queue {*}[nets $inst $next]
      } else {
        lappend found [list $kind [$inst getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
  if {[llength $queue]} {
    lappend found [list cut ""]
  }
  return [lsort -unique $found]
}

proc classify {end starts} {
  lassign $end kind name
  set pin [lindex [split $name /] end]
  set from [lsort -unique [lmap start $starts { lindex $start 0 }]]
  if {$::level eq "tile"} {
    if {$kind eq "port"} { return output }
    if {$kind ne "register"} { return other }
    if {"port" in $from} { return input }
    if {$from eq "register" && $pin eq "SI"} { return scan }
    if {$from eq "register" && $pin eq "D"} { return d }
    return other
  }
  if {$kind eq "sram"} { return sram }
  if {$kind eq "tile"} { return [expr {$from eq "register" ? "to_tile" : "other"}] }
  if {$kind ne "register" || $pin ni {D SI}} { return other }
  if {"tile" in $from} { return from_tile }
  if {"port" in $from} { return port }
  if {$from eq "register"} { return [string tolower $pin] }
  return other
}

# trace every hold buffer
set buffers {}
set registers {}
set end_buffers {}
set end_starts {}
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]]} continue
  if {[kind $inst] ne "hold"} {
    lappend registers "[$inst getName] ([[$inst getMaster] getName])"
    continue
  }
  set ends [walk [lindex [nets $inst Output] 0] forward]
  set starts [walk [lindex [nets $inst Input] 0] backward]
  dict set buffers [$inst getName] $ends
  foreach end $ends {
    dict lappend end_buffers $end [$inst getName]
    dict lappend end_starts $end {*}$starts
  }
}
if {![dict size $buffers]} {
  fail "no hold buffer in $::env(ODB)"
}

# each endpoint by its launch points, each buffer by its endpoints
proc group {end} {
  lassign $end kind name
  if {$kind eq "cut"} {
    return "(past 200 nets)"
  }
  regsub -all {\\?\[\d+\\?\]|\$[^/]*} [string map {\\ ""} $name] "" name
  regsub -all {(_[a-z]?)\d+(?=\.|/|$)} $name {\1} name
  lassign [split $name /] path pin
  return [join [lrange [split $path .] 0 1] .][expr {$pin ne "" ? "/$pin" : ""}]
}
foreach class [dict keys $labels] {
  dict set count $class 0
  dict set eco $class 0
  dict set lengths $class {}
  dict set groups $class {}
}
dict for {end names} $end_buffers {
  set class [classify $end [lsort -unique [dict get $end_starts $end]]]
  dict set end_class $end $class
  dict lappend lengths $class [llength [lsort -unique $names]]
  set ranked [dict get $groups $class]
  dict incr ranked [group $end]
  dict set groups $class $ranked
}
dict for {name ends} $buffers {
  set classes [lmap end $ends { dict get $end_class $end }]
  foreach class [dict keys $labels] {
    if {$class in $classes} break
  }
  dict incr count $class
  if {[string match hold_eco* $name]} {
    dict incr eco $class
  }
}

note "hold buffers of $level [$block getName], $::env(ODB)"
if {[llength $registers]} {
  note "left out, registers named hold: [join $registers ", "]"
}
note [format "%-42s %8s %6s %10s %13s %12s" class buffers ECO endpoints "mean per end" "max per end"]
dict for {class label} $labels {
  set ends [dict get $lengths $class]
  set mean [expr {[llength $ends] ? [tcl::mathop::+ {*}$ends] / double([llength $ends]) : 0}]
  set most [expr {[llength $ends] ? [tcl::mathfunc::max {*}$ends] : 0}]
  note [format "%-42s %8d %6d %10d %13.2f %12d" $label [dict get $count $class] [dict get $eco $class] [llength $ends] $mean $most]
}
note [format "%-42s %8d %6d" total [dict size $buffers] [tcl::mathop::+ {*}[dict values $eco]]]
set limit [expr {[info exists ::env(LIMIT)] ? $::env(LIMIT) : ""}]

# endpoints of each class by register group and pin
dict for {class label} $labels {
  set ranked [lsort -integer -decreasing -stride 2 -index 1 [dict get $groups $class]]
  if {[llength $ranked]} {
    note "$label: [join [lmap {name ends} [lrange $ranked 0 9] { string cat $name " " $ends }] ", "]"
  }
}
if {$limit ne ""} {
  if {[dict size $buffers] > $limit} {
    fail "[dict size $buffers] hold buffers, over the limit of $limit"
  }
  note "hold buffers: [dict size $buffers], limit $limit, passed"
}
close $report
