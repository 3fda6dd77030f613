# Every output port gets a buffer of its own. buffer_ports leaves out ports
# driven by a kept cell (the divider's clock gates) and runs before the scan
# outputs are stitched, so those still meet logic here.
set block [ord::get_db_block]
set port_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]

proc port_location {bterm master} {
  set box [$bterm getBBox]
  set die [[ord::get_db_block] getDieArea]
  set x [expr {min(max([$box xMin], [$die xMin]), [$die xMax] - [$master getWidth])}]
  set y [expr {min(max([$box yMin], [$die yMin]), [$die yMax] - [$master getHeight])}]
  return [list $x $y]
}

proc is_port_buffer {iterm} {
  return [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]
}

# loads moved onto another net, kept cells released for it
proc move_loads {iterms net} {
  foreach iterm $iterms {
    set inst [$iterm getInst]
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm disconnect
    $iterm connect $net
    $inst setDoNotTouch $kept
  }
}

proc connect_port_buffer {buffer bterm input output} {
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $input
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $output
    }
  }
  $buffer setLocation {*}[port_location $bterm [$buffer getMaster]]
  $buffer setPlacementStatus PLACED
  utl::info FLW 90 "port buffer on [$bterm getName]"
  incr ::added
}

set ::added 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND} || [$bterm getIoType] ne "OUTPUT"} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  set iterms [$net getITerms]
  if {[llength $iterms] == 1 && [llength [$net getBTerms]] == 1 && [is_port_buffer [lindex $iterms 0]]} continue

  # The port keeps its net, which may carry the port's name, and the logic
  # moves to a new net ahead of the buffer. A port name left on the inner net
  # would short the buffer in the written netlist. Ports that share a net get
  # one new net each.
  set buffer [odb::dbInst_create $block $port_buffer "port_buffer_$::added"]
  if {[llength [$net getBTerms]] > 1} {
    set port_net [odb::dbNet_create $block "port_net_$::added"]
    $bterm disconnect
    $bterm connect $port_net
    set inner $net
  } else {
    set port_net $net
    set inner [odb::dbNet_create $block "port_net_$::added"]
    move_loads $iterms $inner
  }
  connect_port_buffer $buffer $bterm $inner $port_net
}

# Inputs named in PORT_BUFFER_INPUTS get a buffer too. The scan chains are
# stitched after buffer_ports, so a chain's first flop can sit on its scan_in
# port (top-route-6, scan_in[1]).
set patterns [expr {[info exists ::env(PORT_BUFFER_INPUTS)] ? $::env(PORT_BUFFER_INPUTS) : {}}]
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT"} continue
  set listed 0
  foreach pattern $patterns {
    if {[string match $pattern [$bterm getName]]} {
      set listed 1
    }
  }
  if {!$listed} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  set iterms [$net getITerms]
  if {![llength $iterms] || ([llength $iterms] == 1 && [is_port_buffer [lindex $iterms 0]])} continue

  set buffer [odb::dbInst_create $block $port_buffer "port_buffer_$::added"]
  set inner [odb::dbNet_create $block "port_net_$::added"]
  move_loads $iterms $inner
  connect_port_buffer $buffer $bterm $net $inner
}
utl::info FLW 91 "added $::added port buffers"

# Global placement keeps port buffers out of the soft-blocked side channels
# of the top, so there every port buffer is pulled to its port and the
# detailed placer legalizes it beside it. In the lane the placer's own spot
# stands, since a register there would drive the whole wire to the buffer.
set moved 0
foreach bterm [expr {$::env(PORT_BUFFERS_AT_PORTS) ? [$block getBTerms] : {}}] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set net [$bterm getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] != 1} continue
  set iterm [lindex [$net getITerms] 0]
  if {![is_port_buffer $iterm]} continue
  set inst [$iterm getInst]
  if {[$inst isFixed]} continue
  $inst setLocation {*}[port_location $bterm [$inst getMaster]]
  incr moved
}
utl::info FLW 92 "moved $moved port buffers beside their ports"
global_connect
