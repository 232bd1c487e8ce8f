# PORT BUFFERS
# Ports that reach only band pins get a buffer of their own, so that no port meets a
# macro pin directly. Placement puts the hit buffers into the north strip and the band
# scan buffers into the south channel. buffer_ports does the other ports after this hook.
set block [ord::get_db_block]
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

set master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_2]
set count 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getName] in $clock_ports || [$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set iterms [$net getITerms]
  if {![llength $iterms]} {
    continue
  }
  set macros_only 1
  foreach iterm $iterms {
    if {![[[$iterm getInst] getMaster] isBlock]} {
      set macros_only 0
    }
  }
  if {!$macros_only} {
    continue
  }
  # odb directly, because insert_buffer crashes on this database while naming the cell
  set name port_buffer_$count
  set buffer [odb::dbInst_create $block $master $name]
  set inner [odb::dbNet_create $block ${name}_net]
  if {[$bterm getIoType] eq "INPUT"} {
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $inner
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $inner
  } else {
    $bterm disconnect
    $bterm connect $inner
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $inner
  }
  incr count
}
global_connect
puts "port_buffers: $count ports to band pins buffered"
