proc fail {message} {
  puts "FAIL lane abstract: $message"
  exit 1
}

if {![info exists ::env(ABSTRACT_OUTPUT)]} {
  fail "ABSTRACT_OUTPUT is not set"
}

# the lane's abstract as the top's database holds it, or as its LEF gives it
if {[info exists ::env(ABSTRACT_ODB)]} {
  set inputs [list $::env(ABSTRACT_ODB)]
} elseif {[info exists ::env(ABSTRACT_LEF)] && [info exists ::env(ABSTRACT_TECH_LEF)]} {
  set inputs [list $::env(ABSTRACT_TECH_LEF) $::env(ABSTRACT_LEF)]
} else {
  fail "neither ABSTRACT_ODB nor ABSTRACT_LEF with ABSTRACT_TECH_LEF is set"
}
foreach file $inputs {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}
if {[info exists ::env(ABSTRACT_ODB)]} {
  read_db $::env(ABSTRACT_ODB)
} else {
  read_lef $::env(ABSTRACT_TECH_LEF)
  read_lef $::env(ABSTRACT_LEF)
}

set master [[ord::get_db] findMaster ct_lane]
if {$master eq "NULL"} {
  fail "no ct_lane master in $inputs"
}

proc box_line {kind name box} {
  return [format "%s %s %s %d %d %d %d" $kind $name [[$box getTechLayer] getName] \
    [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set lines [list "size [$master getWidth] [$master getHeight]"]
foreach mterm [$master getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend lines [box_line pin [$mterm getName] $box]
    }
  }
}
foreach box [$master getObstructions] {
  lappend lines [box_line obstruction - $box]
}

set stream [open $::env(ABSTRACT_OUTPUT) w]
puts $stream [join [lsort $lines] \n]
close $stream
puts "lane abstract: [llength $lines] lines from [lindex $inputs end] in $::env(ABSTRACT_OUTPUT)"
