set step $::env(BUS_PLAN_STEP)
set work $::env(BUS_PLAN_WORK)
set failures 0

proc fail {message} {
  puts "FAIL $::step $message"
  incr ::failures
}

proc finish {} {
  if {$::failures} {
    puts "bus_plan $::step: FAIL ($::failures)"
    exit 1
  }
  puts "bus_plan $::step: PASS"
  exit 0
}

# BUSES
# Bus, hop, source instance and ports, sink instance and ports
set configuration {config_window_length config_window_ticks config_isolation_reject config_copy core_reset}
set ring_controls {ring_reset ring_shift ring_update ring_capture}
set hops {}
foreach k {0 1 2} {
  set j [expr {$k + 1}]
  lappend hops [list "result chain" "band $k to $j" u_band$k result_out u_band$j result_in]
}
lappend hops [list "result chain" "band 3 to top" u_band3 result_out top {}]
foreach bus {presence adjacency} prefix {presence adjacent} {
  foreach k {0 1 2} {
    set j [expr {$k + 1}]
    lappend hops [list $bus "band $k to $j" u_band$k ${prefix}_east_out u_band$j ${prefix}_west_in]
  }
  foreach k {0 1 2} {
    set j [expr {$k + 1}]
    lappend hops [list $bus "band $j to $k" u_band$j ${prefix}_west_out u_band$k ${prefix}_east_in]
  }
}
foreach k {0 1 2 3} {
  lappend hops [list configuration "top to band $k" top {} u_band$k $configuration]
}
lappend hops [list "ring serial" "top to band 0" top {} u_band0 ring_si]
foreach k {0 1 2} {
  set j [expr {$k + 1}]
  lappend hops [list "ring serial" "band $k to $j" u_band$k ring_so u_band$j ring_si]
}
lappend hops [list "ring serial" "band 3 to top" u_band3 ring_so top {}]
foreach k {0 1 2 3} {
  lappend hops [list "ring controls" "top to band $k" top {} u_band$k $ring_controls]
}
foreach k {0 1 2 3} {
  lappend hops [list "ring clock" "top to band $k" top {} u_band$k ring_clk]
}

# Band relays, input and output
set relays {result_in result_out presence_west_in presence_east_out presence_east_in presence_west_out ring_si ring_so}

# Port bits in index order
proc port_bits {names base} {
  set bits {}
  foreach name $names {
    if {$name eq $base} {
      lappend bits [list 0 $name]
    } elseif {[regexp "^$base\\\[(\\d+)\\\]\$" $name -> index]} {
      lappend bits [list $index $name]
    }
  }
  return [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
}

# Source and sink bits of a hop
proc hop_bits {hop names} {
  lassign $hop bus name source source_ports sink sink_ports
  set pairs {}
  if {$sink eq "top"} {
    foreach port $source_ports {
      foreach bit [port_bits $names $port] {
        lappend pairs [list $bit {}]
      }
    }
    return $pairs
  }
  foreach port $sink_ports {
    foreach bit [port_bits $names $port] {
      set from {}
      if {$source ne "top"} {
        set from [string map [list $port [lindex $source_ports 0]] $bit]
      }
      lappend pairs [list $from $bit]
    }
  }
  return $pairs
}

# ROUTED NETS
proc cell_kind {master} {
  global kinds
  if {[info exists kinds($master)]} {
    return $kinds($master)
  }
  set inputs 0
  set outputs 0
  set sequential 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$mterm getName] in {CLK CLK_N GATE GATE_N}} {
      set sequential 1
    }
    switch [$mterm getIoType] {
      INPUT {incr inputs}
      OUTPUT {incr outputs}
    }
  }
  if {[$master isBlock]} {
    set kind block
  } elseif {$sequential} {
    set kind sequential
  } elseif {!$outputs} {
    set kind passive
  } elseif {!$inputs} {
    set kind tie
  } elseif {$inputs == 1 && $outputs == 1} {
    set kind buffer
  } else {
    set kind logic
  }
  set kinds($master) $kind
  return $kind
}

proc is_iterm {pin} {
  return [string match *dbITerm $pin]
}

proc pin_name {pin} {
  if {[is_iterm $pin]} {
    return "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
  }
  return [$pin getName]
}

proc pin_kind {pin} {
  if {![is_iterm $pin]} {
    return port
  }
  return [cell_kind [[$pin getInst] getMaster]]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  error "net [$net getName] has no driver"
}

proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      lappend loads $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend loads $bterm
    }
  }
  return $loads
}

proc cell_pins {iterm direction} {
  return [lmap pin [[$iterm getInst] getITerms] {
    if {[$pin getIoType] ne $direction || [[$pin getMTerm] getSigType] in {POWER GROUND}} continue
    set pin
  }]
}

proc pin_net {pin} {
  set net [$pin getNet]
  if {$net eq "NULL"} {
    error "[pin_name $pin] is not connected"
  }
  return $net
}

# Routing graph of a net
# Wires are split where another wire of the net ends on them, because the router
# does not always end a wire at a branch.
proc wire_graph {net} {
  global graphs
  if {[info exists graphs($net)]} {
    return $graphs($net)
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    error "net [$net getName] is not routed"
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set points [dict create]
  set segments {}
  set current {}
  set layer {}
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op == $odb::dbWireDecoder_PATH} {
      set layer [[$decoder getLayer] getName]
      set current {}
    } elseif {$op == $odb::dbWireDecoder_JUNCTION || $op == $odb::dbWireDecoder_SHORT} {
      set layer [[$decoder getLayer] getName]
      lassign [dict get $points [$decoder getJunctionValue]] x y from
      set current [list $x $y $layer]
      if {$from ne $layer} {
        lappend segments [list [list $x $y $from] $current via]
      }
    } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      lassign [$decoder getPoint] x y
      set node [list $x $y $layer]
      if {[llength $current] && $current ne $node} {
        lappend segments [list $current $node $layer]
      }
      set current $node
      dict set points [$decoder getJunctionId] $node
    } elseif {$op == $odb::dbWireDecoder_VIA || $op == $odb::dbWireDecoder_TECH_VIA} {
      set via [expr {$op == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
      set bottom [[$via getBottomLayer] getName]
      set top [[$via getTopLayer] getName]
      set layer [expr {$layer eq $bottom ? $top : $bottom}]
      lassign $current x y
      set node [list $x $y $layer]
      lappend segments [list $current $node via]
      set current $node
      dict set points [$decoder getJunctionId] $node
    }
  }

  set nodes [lsort -unique [concat {*}[lmap segment $segments {lrange $segment 0 1}]]]
  set graph [dict create]
  foreach node $nodes {
    dict set graph $node {}
  }
  foreach segment $segments {
    lassign $segment from to layer
    if {$layer eq "via"} {
      dict lappend graph $from [list $to 0 via]
      dict lappend graph $to [list $from 0 via]
      continue
    }
    lassign $from x0 y0
    lassign $to x1 y1
    set cuts [list $from $to]
    foreach node $nodes {
      lassign $node x y on
      if {$on ne $layer || $node eq $from || $node eq $to} {
        continue
      }
      if {($x0 == $x1 && $x == $x0 && $y > min($y0, $y1) && $y < max($y0, $y1))
          || ($y0 == $y1 && $y == $y0 && $x > min($x0, $x1) && $x < max($x0, $x1))} {
        lappend cuts $node
      }
    }
    set cuts [lsort -integer -index [expr {$x0 == $x1 ? 1 : 0}] $cuts]
    foreach a [lrange $cuts 0 end-1] b [lrange $cuts 1 end] {
      set length [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
      dict lappend graph $a [list $b $length $layer]
      dict lappend graph $b [list $a $length $layer]
    }
  }

  # The router may pass through a cell's pin (an antenna diode, say), so the points
  # inside one pin are joined by the pin itself.
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    set pin_layers {}
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach shape [$mpin getGeometry] {
        lappend pin_layers [[$shape getTechLayer] getName]
      }
    }
    set inside [lmap node $nodes {
      lassign $node x y layer
      if {$layer ni $pin_layers || $x < [$box xMin] || $x > [$box xMax] || $y < [$box yMin] || $y > [$box yMax]} continue
      set node
    }]
    foreach a $inside {
      foreach b $inside {
        if {$a ne $b} {
          set length [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
          dict lappend graph $a [list $b $length pin]
        }
      }
    }
  }
  set graphs($net) $graph
  return $graph
}

proc layer_level {layer} {
  global levels
  if {![info exists levels($layer)]} {
    set levels($layer) [[[ord::get_db_tech] findLayer $layer] getRoutingLevel]
  }
  return $levels($layer)
}

# Routing point on a pin
proc pin_node {graph pin} {
  set box [$pin getBBox]
  set best {}
  foreach node [dict keys $graph] {
    lassign $node x y layer
    set distance [expr {max(0, [$box xMin] - $x, $x - [$box xMax]) + max(0, [$box yMin] - $y, $y - [$box yMax])}]
    set rank [list $distance [layer_level $layer]]
    if {![llength $best] || [lindex $rank 0] < [lindex $best 0] \
        || ([lindex $rank 0] == [lindex $best 0] && [lindex $rank 1] < [lindex $best 1])} {
      set best [list {*}$rank $node]
    }
  }
  if {![llength $best] || [lindex $best 0] > $::pin_reach} {
    error "the routing does not reach [pin_name $pin]"
  }
  return [lindex $best 2]
}

# Routed path between two pins of a net
proc route {net from to} {
  set graph [wire_graph $net]
  set source [pin_node $graph $from]
  set target [pin_node $graph $to]
  set distance [dict create $source 0]
  set previous [dict create]
  set open [list $source]
  set done [dict create]
  while {[llength $open]} {
    set node [lindex $open 0]
    foreach candidate $open {
      if {[dict get $distance $candidate] < [dict get $distance $node]} {
        set node $candidate
      }
    }
    set open [lsearch -all -inline -exact -not $open $node]
    if {$node eq $target} {
      break
    }
    dict set done $node 1
    foreach edge [dict get $graph $node] {
      lassign $edge next length layer
      if {[dict exists $done $next]} {
        continue
      }
      set through [expr {[dict get $distance $node] + $length}]
      if {![dict exists $distance $next] || $through < [dict get $distance $next]} {
        if {![dict exists $distance $next]} {
          lappend open $next
        }
        dict set distance $next $through
        dict set previous $next [list $node $layer $length]
      }
    }
  }
  if {![dict exists $distance $target]} {
    error "net [$net getName] is open between [pin_name $from] and [pin_name $to]"
  }
  set edges {}
  for {set node $target} {$node ne $source} {set node $back} {
    lassign [dict get $previous $node] back layer length
    set edges [linsert $edges 0 [list $back $node $layer $length]]
  }
  return $edges
}

proc edges_length {edges} {
  set total 0
  foreach edge $edges {
    set total [expr {$total + [lindex $edge 3]}]
  }
  return [expr {double($total) / $::dbu}]
}

# Wire length by layer
proc edges_layers {edges} {
  set lengths [dict create]
  foreach edge $edges {
    lassign $edge from to layer length
    if {$layer ni {via pin} && $length > 0} {
      dict incr lengths $layer $length
    }
  }
  set layers [lsort -command {apply {{a b} {expr {[layer_level $a] - [layer_level $b]}}}} [dict keys $lengths]]
  return [concat {*}[lmap layer $layers {list $layer [format %.2f [expr {double([dict get $lengths $layer]) / $::dbu}]]}]]
}

# Longest routed path to a target
proc longest_route {driver target {depth 0}} {
  global longest
  set key "$driver $target"
  if {[info exists longest($key)]} {
    return $longest($key)
  }
  if {$depth > 64} {
    error "no end found within 64 cells of [pin_name $driver]"
  }
  set net [pin_net $driver]
  set best {}
  foreach load [net_loads $net] {
    set found {}
    if {$load eq $target} {
      set found [list {}]
    } elseif {[pin_kind $load] in {buffer logic}} {
      foreach output [cell_pins $load OUTPUT] {
        set further [longest_route $output $target [expr {$depth + 1}]]
        if {[llength $further]} {
          lappend found [lindex $further 1]
        }
      }
    }
    foreach rest $found {
      set edges [concat [route $net $driver $load] $rest]
      set length [edges_length $edges]
      if {![llength $best] || $length > [lindex $best 0]} {
        set best [list $length $edges]
      }
    }
  }
  set longest($key) $best
  return $best
}

# Combinational fanout cone
proc fanout_cone {drivers} {
  set captures {}
  set ports {}
  set others {}
  set logic 0
  set seen [dict create]
  while {[llength $drivers]} {
    set drivers [lassign $drivers driver]
    foreach load [net_loads [pin_net $driver]] {
      set kind [pin_kind $load]
      if {$kind eq "port"} {
        lappend ports [$load getName]
      } elseif {$kind eq "sequential"} {
        set pin [[$load getMTerm] getName]
        if {$pin eq "D"} {
          lappend captures $load
        } else {
          lappend others $pin
        }
      } elseif {$kind in {buffer logic}} {
        set inst [$load getInst]
        if {$kind eq "logic"} {
          set logic 1
        }
        if {![dict exists $seen $inst]} {
          dict set seen $inst 1
          lappend drivers {*}[cell_pins $load OUTPUT]
        }
      } elseif {$kind ne "passive"} {
        lappend others $kind
      }
    }
  }
  return [list [lsort -unique $captures] [lsort -unique $ports] [lsort -unique $others] $logic]
}

# Launching cell behind buffers
proc launch_kind {pin} {
  while {1} {
    set driver [net_driver [pin_net $pin]]
    set kind [pin_kind $driver]
    if {$kind ne "buffer"} {
      break
    }
    set pin [lindex [cell_pins $driver INPUT] 0]
  }
  if {$kind eq "sequential" && [[$driver getMTerm] getName] in {Q Q_N}} {
    return flop
  }
  return $kind
}

switch $step {

top {
  # TOP LAYOUT
  read_db $::env(BUS_PLAN_TOP_ODB)
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set pin_reach [expr {$dbu / 2}]

  foreach k {0 1 2 3} {
    set band [$block findInst u_band$k]
    if {$band eq "NULL"} {
      fail "u_band$k is not in the top layout"
      finish
    }
    set box [$band getBBox]
    set band_box($k) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set names [lmap mterm [[[$block findInst u_band0] getMaster] getMTerms] {$mterm getName}]
  lassign $band_box(0) west south
  lassign $band_box(3) - - east north
  set cuts_x [lsort -integer -unique [concat {*}[lmap k {0 1 2 3} {lindex $band_box($k) 0}] \
    {*}[lmap k {0 1 2 3} {lindex $band_box($k) 2}]]]
  set cuts_y [list $south $north]

  proc region {x y} {
    global band_box west south east north
    foreach k {0 1 2 3} {
      lassign $band_box($k) x0 y0 x1 y1
      if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
        return "over band $k"
      }
    }
    if {$x >= $east} {
      return "top region"
    } elseif {$x <= $west} {
      return "west edge"
    } elseif {$y <= $south} {
      return "south channel"
    } elseif {$y >= $north} {
      return "north strip"
    }
    foreach k {0 1 2} {
      if {$x >= [lindex $band_box($k) 2] && $x <= [lindex $band_box([expr {$k + 1}]) 0]} {
        return "channel $k/[expr {$k + 1}]"
      }
    }
    return "unknown"
  }

  # Length by region
  proc edges_regions {edges} {
    global cuts_x cuts_y dbu
    set lengths [dict create]
    foreach edge $edges {
      lassign $edge from to layer length
      if {$length == 0} {
        continue
      }
      lassign $from x0 y0
      lassign $to x1 y1
      set stops [list $x0 $x1]
      foreach x $cuts_x {
        if {$x > min($x0, $x1) && $x < max($x0, $x1)} {
          lappend stops $x
        }
      }
      set index 0
      if {$x0 == $x1} {
        set stops [list $y0 $y1]
        foreach y $cuts_y {
          if {$y > min($y0, $y1) && $y < max($y0, $y1)} {
            lappend stops $y
          }
        }
        set index 1
      }
      set stops [lsort -integer $stops]
      foreach a [lrange $stops 0 end-1] b [lrange $stops 1 end] {
        set middle [expr {($a + $b) / 2.0}]
        set name [expr {$index ? [region $x0 $middle] : [region $middle $y0]}]
        dict incr lengths $name [expr {$b - $a}]
      }
    }
    return $lengths
  }

  set records [open $work/top.txt w]
  foreach hop $hops {
    lassign $hop bus name source source_ports sink sink_ports
    set pairs [hop_bits $hop $names]
    if {![llength $pairs]} {
      fail "$bus $name: no band pin matches [concat $source_ports $sink_ports]"
      continue
    }
    set before $failures
    foreach pair $pairs {
      lassign $pair from to
      if {[catch {
        if {$sink ne "top"} {
          # Back through the top's buffers
          set pin [[$block findInst $sink] findITerm $to]
          if {$pin eq "NULL"} {
            error "$sink has no pin $to"
          }
          set edges {}
          while {1} {
            set net [pin_net $pin]
            set driver [net_driver $net]
            set edges [concat [route $net $driver $pin] $edges]
            if {[pin_kind $driver] ne "buffer"} {
              break
            }
            set pin [lindex [cell_pins $driver INPUT] 0]
          }
          set origin [pin_name $driver]
          if {$source ne "top" && $origin ne "$source/$from"} {
            error "$sink/$to is driven from $origin, not from $source/$from"
          }
          if {$source eq "top" && [string match u_band* $origin]} {
            error "$sink/$to is driven from $origin, not from the top"
          }
          set launch [expr {$source eq "top" ? [launch_kind $pin] : "band"}]
          set capture band
          set bit $to
        } else {
          # Forward through the top's buffers
          set pin [[$block findInst $source] findITerm $from]
          if {$pin eq "NULL"} {
            error "$source has no pin $from"
          }
          set edges {}
          set queue [list [list $pin {}]]
          while {[llength $queue]} {
            set queue [lassign $queue item]
            lassign $item driver path
            set net [pin_net $driver]
            foreach load [net_loads $net] {
              set kind [pin_kind $load]
              if {$kind eq "passive"} {
                continue
              }
              set further [concat $path [route $net $driver $load]]
              if {$kind eq "buffer"} {
                lappend queue [list [lindex [cell_pins $load OUTPUT] 0] $further]
              } elseif {[edges_length $further] >= [edges_length $edges]} {
                set edges $further
              }
            }
          }
          if {![llength $edges]} {
            error "$source/$from drives nothing in the top"
          }
          lassign [fanout_cone [list $pin]] captures ports others logic
          set capture $others
          if {[llength $ports]} {
            lappend capture port
          }
          if {[llength $captures]} {
            lappend capture [expr {$logic ? "logic" : "pin"}]
          }
          set origin "$source/$from"
          set launch band
          set bit $from
        }
        set length [edges_length $edges]
        puts $records [list wire $bus $name $bit [format %.2f $length] [edges_layers $edges] \
          [dict map {region amount} [edges_regions $edges] {format %.2f [expr {double($amount) / $dbu}]}] \
          $origin $launch $capture]
      } message]} {
        fail "$bus $name: $message"
      }
    }
    if {$failures == $before} {
      puts "PASS top $bus $name: [llength $pairs] bits traced"
    }
  }
  close $records
  finish
}

band {
  # BAND LAYOUT
  read_db $::env(BUS_PLAN_BAND_ODB)
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set pin_reach [expr {$dbu / 2}]
  set names [lmap bterm [$block getBTerms] {$bterm getName}]

  set inputs {}
  set outputs {}
  foreach hop $hops {
    lassign $hop bus name source source_ports sink sink_ports
    if {$sink ne "top"} {
      foreach port $sink_ports {
        dict set inputs $port $bus
      }
    }
    if {$source ne "top"} {
      foreach port $source_ports {
        dict set outputs $port $bus
      }
    }
  }

  set records [open $work/band.txt w]
  dict for {port bus} $outputs {
    set bits [port_bits $names $port]
    if {![llength $bits]} {
      fail "$bus: the band has no port $port"
      continue
    }
    foreach bit $bits {
      if {[catch {puts $records [list launch $bit [launch_kind [$block findBTerm $bit]]]} message]} {
        fail "$bus $bit: $message"
      }
    }
  }

  dict for {port bus} $inputs {
    set before $failures
    set bits [port_bits $names $port]
    if {![llength $bits]} {
      fail "$bus: the band has no port $port"
      continue
    }
    set relay [expr {[dict exists $relays $port] ? [dict get $relays $port] : ""}]
    set limit [expr {$port eq "ring_si" ? 400 : 4}]
    foreach bit $bits {
      if {[catch {
        set pin [$block findBTerm $bit]
        lassign [fanout_cone [list $pin]] captures ports others logic
        if {[llength $ports]} {
          error "$bit reaches [lindex $ports 0] without a register"
        }
        set ends $others
        if {[llength $captures]} {
          lappend ends [expr {$logic ? "logic" : "pin"}]
        }
        if {$port eq "ring_clk"} {
          set ends clock
        }

        # Registers from input to output
        set depth none
        set station {}
        if {$relay ne ""} {
          set level 1
          set seen [dict create]
          set frontier $captures
          while {[llength $frontier] && $level <= $limit} {
            set next {}
            foreach capture_pin $frontier {
              set flop [$capture_pin getInst]
              if {[dict exists $seen $flop]} {
                continue
              }
              dict set seen $flop 1
              set outputs_q [cell_pins $capture_pin OUTPUT]
              lassign [fanout_cone $outputs_q] further reached
              if {[llength [port_bits $reached $relay]]} {
                set depth $level
                if {$level == 1} {
                  lappend station $capture_pin
                }
              }
              lappend next {*}$further
            }
            if {$depth ne "none"} {
              break
            }
            set frontier $next
            incr level
          }
        }
        puts $records [list capture $bit $ends $depth]

        # Feedthrough lengths
        if {$depth == 1 && $port ne "ring_si"} {
          set in {}
          foreach capture_pin $station {
            set found [longest_route $pin $capture_pin]
            if {[llength $found] && (![llength $in] || [lindex $found 0] > [lindex $in 0])} {
              set in $found
            }
          }
          set out {}
          foreach capture_pin $station {
            foreach q [cell_pins $capture_pin OUTPUT] {
              foreach target [port_bits $names $relay] {
                set found [longest_route $q [$block findBTerm $target]]
                if {[llength $found] && (![llength $out] || [lindex $found 0] > [lindex $out 0])} {
                  set out $found
                }
              }
            }
          }
          if {![llength $in] || ![llength $out]} {
            error "$bit: no routed path through the station"
          }
          puts $records [list feedthrough $bus $bit [format %.2f [lindex $in 0]] [dict keys [edges_layers [lindex $in 1]]] \
            [format %.2f [lindex $out 0]] [dict keys [edges_layers [lindex $out 1]]]]
        }
      } message]} {
        fail "$bus $bit: $message"
      }
    }
    if {$failures == $before} {
      puts "PASS band $bus $port: [llength $bits] bits"
    }
  }
  close $records
  finish
}

timing {
  # FLAT TIMING OF THE HOPS
  set corner $::env(BUS_PLAN_CORNER)
  set kit $::env(PDK_ROOT)/sky130A/libs.ref
  read_liberty $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
  # The SRAM has a typical view only. The top SDC derates it by 10% at every corner.
  read_liberty $kit/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib

  sta::redirect_string_begin
  set read_error [catch {
    read_verilog $::env(BUS_PLAN_TOP_NETLIST)
    read_verilog $::env(BUS_PLAN_BAND_NETLIST)
    link_design evb_top
  } linked]
  set link_log [sta::redirect_string_end]
  if {$read_error || !$linked} {
    fail "$corner link: $linked"
    finish
  }
  # Physical-only cells have no Liberty view and stay black boxes
  foreach line [split $link_log "\n"] {
    if {[regexp {^(Warning|Error)} $line]
        && ![regexp {module sky130_fd_sc_hd__(tap|fill|decap|diode|tapvpwrvgnd)[a-z0-9_]* not found} $line]} {
      fail "$corner link: $line"
    }
  }

  sta::redirect_string_begin
  set spef_error [catch {
    read_spef $::env(BUS_PLAN_TOP_SPEF)
    foreach k {0 1 2 3} {
      read_spef -path u_band$k $::env(BUS_PLAN_BAND_SPEF)
    }
  } message]
  set spef_log [sta::redirect_string_end]
  if {$spef_error} {
    fail "$corner parasitics: $message"
    finish
  }
  foreach line [lsearch -all -inline -regexp [split $spef_log "\n"] {^(Warning|Error)}] {
    fail "$corner parasitics: $line"
  }

  # The SDC picks its port reference register from the built tree.
  set ::clock_tree_built 1
  if {[catch {source $::env(BUS_PLAN_SDC)} message]} {
    fail "$corner constraints: $message"
    finish
  }
  set_propagated_clock [all_clocks]

  set records [open $work/timing_$corner.txt w]
  foreach hop $hops {
    lassign $hop bus name source source_ports sink sink_ports
    set band [expr {$sink eq "top" ? $source : $sink}]
    set band_pins [dict create]
    foreach pin [get_pins -quiet $band/*] {
      dict set band_pins [string range [get_full_name $pin] [string length $band/] end] $pin
    }
    set pins {}
    foreach pair [hop_bits $hop [dict keys $band_pins]] {
      lappend pins [dict get $band_pins [lindex $pair [expr {$sink eq "top" ? 0 : 1}]]]
    }
    if {![llength $pins]} {
      fail "$corner $bus $name: no pin of $band matches"
      continue
    }
    set pin_names [lmap pin $pins {get_full_name $pin}]
    if {$bus eq "ring clock"} {
      puts $records [list slack $bus $name [llength $pins] setup clock {} {}]
      puts $records [list slack $bus $name [llength $pins] hold clock {} {}]
      continue
    }
    foreach check {setup hold} side {max min} {
      set ends [find_timing_paths -through $pins -path_delay $side -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
      if {![llength $ends]} {
        puts $records [list slack $bus $name [llength $pins] $check none {} {}]
        continue
      }
      set worst [lindex $ends 0]
      foreach end $ends {
        if {[$end slack] < [$worst slack]} {
          set worst $end
        }
      }
      # Worst bit from the band net name
      set bit "not resolved"
      foreach pin [[$worst path] pins] {
        if {[string match $band/* [get_full_name $pin]]} {
          set net [get_full_name [get_nets -of_objects $pin]]
          if {$net in $pin_names} {
            set bit [string range $net [string length $band/] end]
            break
          }
        }
      }
      puts $records [list slack $bus $name [llength $pins] $check [format %.3f [sta::time_sta_ui [$worst slack]]] \
        $bit [get_full_name [$worst pin]]]
    }
    puts "PASS timing $corner $bus $name: [llength $pins] pins"
  }
  close $records
  finish
}

table {
  # RECORDS
  set corners $::env(BUS_PLAN_CORNERS)
  proc records {file} {
    if {![file exists $file]} {
      fail "$file is missing"
      finish
    }
    set channel [open $file]
    set lines [split [string trim [read $channel]] "\n"]
    close $channel
    if {![llength $lines]} {
      fail "$file is empty"
      finish
    }
    return $lines
  }

  proc number {value what} {
    if {![string is double -strict $value]} {
      fail "$what: '$value' is not a number"
      return 0
    }
    return $value
  }

  set wires [dict create]
  foreach line [records $work/top.txt] {
    if {[catch {lassign $line kind bus name bit length layers regions origin launch capture} message] || $kind ne "wire"} {
      fail "top.txt: line not read: $line"
      continue
    }
    if {[llength $layers] % 2 || [llength $regions] % 2} {
      fail "top.txt: line not read: $line"
      continue
    }
    foreach {label amount} [concat $layers $regions] {
      number $amount "$bus $name $bit $label"
    }
    dict lappend wires [list $bus $name] [list $bit [number $length "$bus $name $bit length"] $layers $regions $origin $launch $capture]
  }

  set launches [dict create]
  set captures [dict create]
  set feedthroughs [dict create]
  foreach line [records $work/band.txt] {
    switch [lindex $line 0] {
      launch {
        dict set launches [lindex $line 1] [lindex $line 2]
      }
      capture {
        dict set captures [lindex $line 1] [lrange $line 2 3]
      }
      feedthrough {
        lassign $line - bus bit in in_layers out out_layers
        dict lappend feedthroughs $bus [list $bit [number $in "$bus $bit feedthrough"] $in_layers \
          [number $out "$bus $bit feedthrough"] $out_layers]
      }
      default {
        fail "band.txt: line not read: $line"
      }
    }
  }

  set slacks [dict create]
  foreach corner $corners {
    foreach line [records $work/timing_$corner.txt] {
      if {[catch {lassign $line kind bus name count check slack bit end} message] || $kind ne "slack"} {
        fail "timing_$corner.txt: line not read: $line"
        continue
      }
      if {$slack ni {none clock}} {
        number $slack "$corner $bus $name $check"
      }
      dict set slacks [list $bus $name] $corner $check [list $slack $bit $end $count]
    }
  }

  # ROWS
  set layer_order {li1 met1 met2 met3 met4 met5}
  proc station_label {port ends depth} {
    if {$depth ne "none"} {
      return [expr {$port eq "ring_si" ? "$depth, ring segment" : "$depth, feedthrough"}]
    }
    if {"clock" in $ends} {
      return clock
    } elseif {"RESET_B" in $ends || "SET_B" in $ends} {
      return "none, asynchronous reset"
    } elseif {"GATE" in $ends} {
      return "none, clock gate enable"
    } elseif {"port" in $ends} {
      return "none, top port"
    } elseif {"logic" in $ends} {
      return "1 after logic"
    } elseif {"pin" in $ends} {
      return "1 at the pin"
    }
    return "none, [join $ends {, }]"
  }

  proc summary {labels} {
    set counts [dict create]
    foreach label $labels {
      dict incr counts $label
    }
    if {[dict size $counts] == 1} {
      return [lindex $labels 0]
    }
    return [join [lmap {label count} $counts {format "%s (%d)" $label $count}] "; "]
  }

  proc short {corner} {
    return [lindex [split $corner _] 0]
  }

  set rows {}
  foreach hop $hops {
    lassign $hop bus name source source_ports sink sink_ports
    set key [list $bus $name]
    if {![dict exists $wires $key]} {
      fail "$bus $name: no routed bits"
      continue
    }
    set bits [dict get $wires $key]
    set width [llength $bits]

    set total 0.0
    set longest {}
    set layers {}
    set regions [dict create]
    set launch_labels {}
    set station_labels {}
    foreach record $bits {
      lassign $record bit length bit_layers bit_regions origin launch capture
      set total [expr {$total + $length}]
      if {![llength $longest] || $length > [lindex $longest 1]} {
        set longest [list $bit $length]
      }
      dict for {layer amount} $bit_layers {
        dict set layers $layer [expr {[dict exists $layers $layer] ? [dict get $layers $layer] + $amount : $amount}]
      }
      dict for {region amount} $bit_regions {
        dict set regions $region [expr {[dict exists $regions $region] ? [dict get $regions $region] + $amount : $amount}]
      }
      if {$launch eq "band"} {
        set out_bit [string map [list [lindex $sink_ports 0] [lindex $source_ports 0]] $bit]
        if {![dict exists $launches $out_bit]} {
          fail "$bus $name: no band record for $out_bit"
          continue
        }
        set launch [dict get $launches $out_bit]
      }
      lappend launch_labels $launch
      if {$sink eq "top"} {
        lappend station_labels [station_label {} $capture none]
      } elseif {[dict exists $captures $bit]} {
        lassign [dict get $captures $bit] capture depth
        lappend station_labels [station_label [regsub {\[\d+\]$} $bit {}] $capture $depth]
      } else {
        fail "$bus $name: no band record for $bit"
      }
    }
    set wired [tcl::mathop::+ 0 {*}[dict values $layers]]
    if {$wired <= 0} {
      fail "$bus $name: no wire on any layer"
      continue
    }
    set layers [lmap layer [lsort -command {apply {{a b} {
      expr {[lsearch $::layer_order $a] - [lsearch $::layer_order $b]}
    }}} [dict keys $layers]] {
      set share [expr {100.0 * [dict get $layers $layer] / $wired}]
      if {[dict size $layers] == 1} {
        set layer
      } elseif {$share < 1} {
        format "%s <1%%" $layer
      } else {
        format "%s %.0f%%" $layer $share
      }
    }]
    set route [lmap {region amount} [lsort -stride 2 -index 1 -real -decreasing $regions] {
      if {$amount < 0.01 * $total} continue
      set region
    }]

    set timing {}
    foreach check {setup hold} {
      set worst {}
      foreach corner $corners {
        if {![dict exists $slacks $key $corner $check]} {
          fail "$bus $name: no $check slack at $corner"
          continue
        }
        lassign [dict get $slacks $key $corner $check] slack bit end count
        if {$count != $width} {
          fail "$bus $name: $count pins in the netlist at $corner, $width routed bits"
        }
        if {$slack in {none clock}} {
          if {![llength $worst]} {
            set worst [list $slack {} {} {}]
          }
        } elseif {![llength $worst] || [lindex $worst 0] in {none clock} || $slack < [lindex $worst 0]} {
          set worst [list $slack [short $corner] $bit $end]
        }
      }
      lappend timing $worst
    }
    lassign $timing setup hold

    lappend rows [list $bus $name $width [join $route ", "] [join $layers ", "] \
      [format %.1f [lindex $longest 1]] [format %.1f [expr {$total / $width}]] \
      [summary $launch_labels] [summary $station_labels] $setup $hold [lindex $longest 0]]
  }

  proc slack_where {worst} {
    lassign $worst slack corner bit
    if {$slack in {none clock}} {
      return $slack
    }
    return [format "%+.3f %s (%s)" $slack $corner $bit]
  }

  proc slack_text {worst} {
    lassign $worst slack corner
    if {$slack in {none clock}} {
      return $slack
    }
    return [format "%+.3f %s" $slack $corner]
  }

  # FLAT TIMING REPORTS
  # The groups between bands hold exactly the hops between bands. The groups to
  # and from the top hold more paths than the hops, so they can only be worse.
  set groups {
    "between bands, chain" {result chain} exact
    "between bands, presence" presence exact
    "between bands, adjacency" adjacency exact
    "between bands, ring" {ring serial} exact
    "bands to top" {} bound
    "top to bands" {} bound
  }
  foreach corner $corners {
    set dir $::env(BUS_PLAN_FLAT_DIR)/func_$corner
    foreach report {05_between_bands_chain 06_between_bands_presence 07_between_bands_adjacency
        08_between_bands_ring 09_bands_to_top 10_top_to_bands} {
      if {![file exists $dir/$report.rpt]} {
        fail "flat timing: $dir/$report.rpt is missing"
      }
    }
    set results [join [records $dir/results.txt] "\n"]
    foreach {group bus rule} $groups {
      if {![regexp -line "^(?:PASS|FAIL) func $corner [string map {, \\,} $group]: setup (\\S+)( ns)?, hold (\\S+)" \
          $results -> flat_setup - flat_hold]} {
        fail "flat timing $corner: no line for '$group' in $dir/results.txt"
        continue
      }
      foreach check {setup hold} flat [list $flat_setup $flat_hold] {
        set own {}
        foreach hop $hops {
          lassign $hop hop_bus name source - sink
          set between [expr {$source ne "top" && $sink ne "top"}]
          if {($group eq "bands to top" && $sink ne "top") || ($group eq "top to bands" && ($source ne "top" || $hop_bus eq "ring clock"))
              || ($bus ne "" && ($hop_bus ne $bus || !$between))} {
            continue
          }
          if {![dict exists $slacks [list $hop_bus $name] $corner $check]} {
            continue
          }
          set slack [lindex [dict get $slacks [list $hop_bus $name] $corner $check] 0]
          if {$slack ne "none" && ($own eq "" || $slack < $own)} {
            set own $slack
          }
        }
        if {$own eq ""} {
          set own none
        }
        set agree [expr {$flat eq "none" || $own eq "none" ? $flat eq $own :
          ($rule eq "exact" ? abs($own - $flat) <= 0.0015 : $own >= $flat - 0.0015)}]
        set line "flat timing $corner $group $check: hops $own ns, report $flat ns"
        if {$agree} {
          puts "PASS $line"
        } else {
          fail "$line, [expr {$rule eq "exact" ? "they differ" : "the hops are worse than the group"}]"
        }
      }
    }
  }

  # OUTPUT
  set columns {bus hop bits route layers "longest um" "mean um" launch stations "setup ns" "hold ns"}
  set rst [open $::env(BUS_PLAN_RST) w]
  puts $rst "Bus plan as routed"
  puts $rst "=================="
  puts $rst ""
  puts $rst "Measured on the routed top ($::env(BUS_PLAN_TOP_ODB)) and band ($::env(BUS_PLAN_BAND_ODB)),"
  puts $rst "with flat timing of the sign-off netlists and parasitics in the functional mode at"
  puts $rst "[join $corners { and }]."
  puts $rst ""
  puts $rst ".. list-table::"
  puts $rst "   :header-rows: 1"
  puts $rst ""
  foreach column $columns {
    puts $rst "   [expr {$column eq "bus" ? "*" : " "}] - $column"
  }
  foreach row $rows {
    lassign $row bus name width route layers longest mean launch stations setup hold
    set cells [list $bus $name $width $route $layers $longest $mean $launch $stations [slack_text $setup] [slack_text $hold]]
    set first 1
    foreach cell $cells {
      puts $rst "   [expr {$first ? "*" : " "}] - $cell"
      set first 0
    }
  }
  puts $rst ""
  puts $rst "Lengths run along the routed wires from the driving pin to the sink pin, through"
  puts $rst "the top's buffers. A hop into the top ends at the first cell that is not a buffer."
  puts $rst "Route names the regions of the top that hold at least 1% of the wire, and layers"
  puts $rst "give each layer's share of it. Launch is the cell that drives the"
  puts $rst "source pin through buffers. Stations count the flip-flops that a bit passes in the"
  puts $rst "receiving level from its input pin to the output pin of the same bus, or tell how"
  puts $rst "a bus that ends there is registered. Slack is the worst path through any bit of the"
  puts $rst "hop over both corners."
  if {[dict size $feedthroughs]} {
    puts $rst ""
    puts $rst "Feedthrough in the band:"
    puts $rst ""
    puts $rst ".. list-table::"
    puts $rst "   :header-rows: 1"
    puts $rst ""
    foreach column {bus bits "input to station, longest / mean um" "station to output, longest / mean um" layers} {
      puts $rst "   [expr {$column eq "bus" ? "*" : " "}] - $column"
    }
    dict for {bus records} $feedthroughs {
      set in_lengths [lmap record $records {lindex $record 1}]
      set out_lengths [lmap record $records {lindex $record 3}]
      set layers {}
      foreach record $records {
        foreach layer [concat [lindex $record 2] [lindex $record 4]] {
          if {$layer ni $layers} {
            lappend layers $layer
          }
        }
      }
      set layers [lsort -command {apply {{a b} {
        expr {[lsearch $::layer_order $a] - [lsearch $::layer_order $b]}
      }}} $layers]
      set in_mean [expr {[tcl::mathop::+ {*}$in_lengths] / [llength $in_lengths]}]
      set out_mean [expr {[tcl::mathop::+ {*}$out_lengths] / [llength $out_lengths]}]
      set cells [list $bus [llength $records] \
        [format "%.1f / %.1f" [tcl::mathfunc::max {*}$in_lengths] $in_mean] \
        [format "%.1f / %.1f" [tcl::mathfunc::max {*}$out_lengths] $out_mean] [join $layers ", "]]
      set first 1
      foreach cell $cells {
        puts $rst "   [expr {$first ? "*" : " "}] - $cell"
        set first 0
      }
      puts "PASS feedthrough $bus: [llength $records] bits, input to station [lindex $cells 2] um, station to output [lindex $cells 3] um, [join $layers {, }]"
    }
  }
  close $rst

  foreach row $rows {
    lassign $row bus name width route layers longest mean launch stations setup hold longest_bit
    puts "PASS hop $bus, $name: $width bits, $route, $layers, longest $longest um ($longest_bit), mean $mean um,\
launch $launch, stations $stations, setup [slack_where $setup], hold [slack_where $hold]"
  }
  puts "table: $::env(BUS_PLAN_RST)"
  finish
}

default {
  fail "unknown step"
  finish
}
}
