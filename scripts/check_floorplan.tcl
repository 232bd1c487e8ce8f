set passed 0
set failed 0

proc report {ok name detail} {
  if {$ok} {
    puts "PASS $name: $detail"
    incr ::passed
  } else {
    puts "FAIL $name: $detail"
    incr ::failed
  }
}

proc finish {} {
  puts "check_floorplan: $::passed passed, $::failed failed"
  exit [expr {$::failed > 0 || $::passed == 0}]
}

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc near {a b tolerance} {
  return [expr {abs($a - $b) <= $tolerance}]
}

# SPECIFICATION TARGETS
set band_utilization_target 54.0
set band_utilization_tolerance 1.0
# Before the clock tree the band is held to 47%. The band's outline leaves 7 points of
# the 54% for placement repair, the tree and hold repair, and placement repair has
# already used up to 2 of them in a placed database.
set band_placed_target 47.0
set band_placed_tolerance 2.0
set band_channel_limit 20.0
set column_channel_minimum 59.8
set strip_minimum 100.0
set sram_row_pitch 6.9
set sram_top_offset 0.8
set sram_top_tolerance 0.4
set aspect_ratio_target 4.0
set aspect_ratio_tolerance 0.1
set top_layer_of(evb_top) met5
set top_layer_of(evb_band) met4
set band_scan_chains 2
set top_scan_chains 4
set south_channel_usable 0.75
set spare_reach 250.0
set spare_group_cells 13
# Spares are planned at 1 to 2% of a level's cells after the tree and repair, which add
# about a tenth to a placed database, so 2% of the final count is 2.25% of the placed one
set spare_share_range {1.0 2.25}

# SETTINGS
# Plain make assignments and includes, later files overriding earlier ones, $(NAME)
# expanded from the names already read. A value built by a make function keeps the
# value read before, so EVB_ROOT stays the checkout that holds this script.
set settings [dict create EVB_ROOT [file normalize [file join [file dirname [info script]] ..]]]

proc expand {value} {
  while {[regexp {\$\(([A-Za-z0-9_]+)\)} $value -> reference]} {
    set replacement [expr {[dict exists $::settings $reference] ? [dict get $::settings $reference] : ""}]
    set value [string map [list "\$($reference)" $replacement] $value]
  }
  return $value
}

proc read_settings {path} {
  if {[catch {open $path r} channel]} {
    report 0 inputs "cannot read settings $path"
    finish
  }
  set text [read $channel]
  close $channel
  foreach line [split $text "\n"] {
    if {[regexp {^\s*include\s+(\S+)\s*$} $line -> included]} {
      read_settings [expand $included]
      continue
    }
    if {![regexp {^\s*(?:export\s+)?([A-Z0-9_]+)\s*(\?|:)?=\s*(.*?)\s*$} $line -> name kind value]} {
      continue
    }
    if {($kind eq "?" || [regexp {\$\([a-z]+ } $value]) && [dict exists $::settings $name]} {
      continue
    }
    dict set ::settings $name [expand $value]
  }
}

if {![info exists ::env(CHECK_DB)] || ![info exists ::env(CHECK_SETTINGS)]} {
  report 0 inputs "CHECK_DB and CHECK_SETTINGS must be set"
  finish
}
foreach path $::env(CHECK_SETTINGS) {
  read_settings $path
}

proc setting {name} {
  if {![dict exists $::settings $name]} {
    report 0 settings "$name is not set in $::env(CHECK_SETTINGS)"
    finish
  }
  return [dict get $::settings $name]
}

proc number_setting {name} {
  set value [setting $name]
  if {![string is double -strict $value]} {
    report 0 settings "$name = '$value' is not a number"
    finish
  }
  return $value
}

# DATABASE
if {[catch {read_db $::env(CHECK_DB)} message]} {
  report 0 inputs "cannot read $::env(CHECK_DB): $message"
  finish
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  report 0 inputs "$::env(CHECK_DB) holds no block"
  finish
}
set level [$block getName]
if {$level ni {evb_top evb_band}} {
  report 0 inputs "block $level is neither evb_top nor evb_band"
  finish
}
if {[setting DESIGN_NAME] ne $level} {
  report 0 inputs "settings are for [setting DESIGN_NAME], database for $level"
  finish
}
set die [$block getDieArea]
set core [$block getCoreArea]
set tech [[ord::get_db] getTech]

# Edge of the die that a port's first pin touches
proc port_side {bterm} {
  set die [[ord::get_db_block] getDieArea]
  set box [$bterm getBBox]
  if {[$bterm getFirstPinPlacementStatus] in {NONE UNPLACED}} {
    return unplaced
  }
  if {[$box yMax] >= [$die yMax]} { return north }
  if {[$box yMin] <= [$die yMin]} { return south }
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  return inside
}

proc port_layer {bterm} {
  set bpin [lindex [$bterm getBPins] 0]
  return [[[lindex [$bpin getBoxes] 0] getTechLayer] getName]
}

proc ports_matching {pattern} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[regexp $pattern [$bterm getName]]} {
      lappend found $bterm
    }
  }
  return $found
}

# One line for a group of ports that must all lie on one side
proc check_side {group pattern side {layer ""}} {
  set ports [ports_matching $pattern]
  if {![llength $ports]} {
    report 0 "pins $group" "no port matches $pattern"
    return
  }
  set wrong {}
  foreach bterm $ports {
    set found [port_side $bterm]
    if {$found ne $side || ($layer ne "" && [port_layer $bterm] ne $layer)} {
      lappend wrong "[$bterm getName] ($found [port_layer $bterm])"
    }
  }
  report [expr {![llength $wrong]}] "pins $group" \
    "[expr {[llength $ports] - [llength $wrong]}] of [llength $ports] on the $side edge[expr {$layer ne {} ? " on $layer" : {}}][expr {[llength $wrong] ? ", off: [lrange $wrong 0 4]" : {}}]"
}

# Buffers and inverters are looked through when nets are traced
proc is_repeater {master} {
  return [regexp {^sky130_fd_sc_hd__(buf|bufbuf|clkbuf|inv|clkinv|dlygate|clkdlybuf|dlymetal)[a-z0-9]*_[0-9]+$} [$master getName]]
}

proc master_output {master} {
  foreach mterm [$master getMTerms] {
    if {[$mterm getIoType] eq "OUTPUT" && [$mterm getSigType] eq "SIGNAL"} {
      return [$mterm getName]
    }
  }
  return ""
}

# Loads reached from a net through repeaters
proc loads_through {net {depth 0}} {
  set found {}
  if {$net eq "NULL" || $depth > 40} {
    return $found
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_repeater [$inst getMaster]]} {
      set output [$inst findITerm [master_output [$inst getMaster]]]
      lappend found {*}[loads_through [$output getNet] [expr {$depth + 1}]]
    } else {
      lappend found [list iterm $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend found [list bterm $bterm]
    }
  }
  return $found
}

# Scan chain from a start net to a port or a band pin. Returns the number of scan
# flops on the chain and where it ended.
proc trace_chain {net} {
  set flops 0
  set visited {}
  while {1} {
    set next ""
    set ending ""
    foreach load [loads_through $net] {
      lassign $load kind object
      if {$kind eq "bterm"} {
        set ending "port [$object getName]"
        continue
      }
      set inst [$object getInst]
      set master [[$inst getMaster] getName]
      set pin [[$object getMTerm] getName]
      if {$pin eq "SCD"} {
        set next [$inst findITerm Q]
        if {$next eq "NULL"} {
          set next [$inst findITerm Q_N]
        }
        incr flops
        break
      } elseif {[regexp {__dlxtn_} $master] && $pin eq "D"} {
        set next [$inst findITerm Q]
        break
      } elseif {$master eq "evb_band" && [string match scan_in* $pin]} {
        set ending "[$inst getName]/$pin"
      }
    }
    if {$next eq ""} {
      return [list $flops $ending]
    }
    if {[dict exists $visited [$next getInst]]} {
      return [list $flops "loop at [[$next getInst] getName]"]
    }
    dict set visited [$next getInst] 1
    set net [$next getNet]
  }
}

proc find_root {parent_name name} {
  upvar 1 $parent_name parent
  while {[dict get $parent $name] ne $name} {
    set name [dict get $parent $name]
  }
  return $name
}

# Nets joined through repeaters, so that a buffered bus still counts as one net
proc logical_nets {} {
  set parent {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    dict set parent [$net getName] [$net getName]
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {![is_repeater [$inst getMaster]]} {
      continue
    }
    set names {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
        lappend names [[$iterm getNet] getName]
      }
    }
    if {[llength $names] == 2} {
      dict set parent [find_root parent [lindex $names 0]] [find_root parent [lindex $names 1]]
    }
  }
  set groups {}
  dict for {name up} $parent {
    dict lappend groups [find_root parent $name] $name
  }
  return [dict values $groups]
}

proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      dict set found [$inst getName] $inst
    }
  }
  set sorted {}
  foreach name [lsort -dictionary [dict keys $found]] {
    lappend sorted [dict get $found $name]
  }
  return $sorted
}

proc box_um {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc layer_level {name} {
  return [[[[ord::get_db] getTech] findLayer $name] getRoutingLevel]
}

# Signal wire shapes on a layer that overlap any of the boxes
proc signal_shapes_over {layer_name boxes} {
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set count 0
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
      continue
    }
    set walker [odb::dbWirePathItr]
    $walker begin [$net getWire]
    while {[$walker getNextPath $path]} {
      while {[$walker getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia] || [$path_shape cget -layer] ne $layer} {
          continue
        }
        foreach box $boxes {
          if {[$shape xMin] < [$box xMax] && [$box xMin] < [$shape xMax] && [$shape yMin] < [$box yMax] && [$box yMin] < [$shape yMax]} {
            incr count
          }
        }
      }
    }
  }
  return $count
}

# TOP
proc check_top {} {
  global die core tech
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]

  # OUTLINE
  lassign [box_um $die] die_lx die_ly die_ux die_uy
  lassign [box_um $core] core_lx core_ly core_ux core_uy
  set ratio [expr {($die_ux - $die_lx) / ($die_uy - $die_ly)}]
  report [near $ratio $::aspect_ratio_target $::aspect_ratio_tolerance] outline \
    [format "die %.2f x %.2f um, ratio %.3f" [expr {$die_ux - $die_lx}] [expr {$die_uy - $die_ly}] $ratio]

  # MACROS
  set bands [instances_of evb_band]
  set srams [instances_of [setting EVB_SRAM]]
  report [expr {[llength $bands] == 4 && [llength $srams] == 4}] macros \
    "[llength $bands] bands and [llength $srams] SRAMs"
  if {[llength $bands] != 4 || [llength $srams] != 4} {
    return
  }
  set loose {}
  foreach inst [concat $bands $srams] {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend loose "[$inst getName] [$inst getPlacementStatus]"
    }
  }
  report [expr {![llength $loose]}] "macros fixed" [expr {[llength $loose] ? $loose : "all eight fixed"}]

  # BAND ROW
  set row {}
  foreach band $bands {
    lappend row [list [[$band getBBox] xMin] $band]
  }
  set by_x {}
  foreach entry [lsort -integer -index 0 $row] {
    lappend by_x [lindex $entry 1]
  }
  report [expr {$by_x eq $bands}] "band order" "west to east: [lmap band $by_x {$band getName}]"
  set orients [lsort -unique [lmap band $bands {$band getOrient}]]
  report [expr {$orients eq "R0"}] "band orientation" $orients
  lassign [box_um [[lindex $bands 0] getBBox]] first_lx - - -
  set flush [expr {[near $first_lx $core_lx 0.005]}]
  set north_strip [number_setting EVB_NORTH_STRIP]
  foreach band $bands {
    lassign [box_um [$band getBBox]] lx ly ux uy
    set flush [expr {$flush && [near $uy [expr {$core_uy - $north_strip}] 0.005]}]
  }
  report $flush "band placement" "band 0 flush with the west core edge, all bands $north_strip um below the north core edge"
  set channels {}
  for {set k 1} {$k < 4} {incr k} {
    lappend channels [format %.2f [expr {[um [[[lindex $bands $k] getBBox] xMin]] - [um [[[lindex $bands [expr {$k - 1}]] getBBox] xMax]]}]]
  }
  set planned [number_setting EVB_BAND_CHANNEL]
  set ok [expr {$planned <= $::band_channel_limit}]
  foreach channel $channels {
    set ok [expr {$ok && $channel <= $::band_channel_limit && [near $channel $planned [number_setting EVB_BAND_GRID]]}]
  }
  report $ok "band channels" "$channels um between bands, setting $planned, limit $::band_channel_limit"

  # SOUTH CHANNEL
  set band_ly [um [[[lindex $bands 0] getBBox] yMin]]
  set channel_height [expr {$band_ly - $die_ly}]
  set layer_name [setting EVB_SOUTH_CHANNEL_LAYER]
  set grid [[ord::get_db_block] findTrackGrid [$tech findLayer $layer_name]]
  set tracks 0
  if {$grid ne "NULL"} {
    foreach y [$grid getGridY] {
      if {[um $y] > $die_ly && [um $y] < $band_ly} {
        incr tracks
      }
    }
  }
  set usable [expr {int($tracks * $::south_channel_usable)}]
  set cuts {}
  foreach band $bands {
    lassign [box_um [$band getBBox]] lx ly ux uy
    lappend cuts [expr {($lx + $ux) / 2}] [expr {$ux + 1.0}]
  }
  set crossing {}
  foreach cut $cuts {
    dict set crossing $cut 0
  }
  foreach group [logical_nets] {
    set south_pin 0
    set xs {}
    foreach name $group {
      set net [[ord::get_db_block] findNet $name]
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[is_repeater [$inst getMaster]]} {
          continue
        }
        set box [$iterm getBBox]
        lappend xs [um [$box xMin]] [um [$box xMax]]
        if {[[$inst getMaster] getName] eq "evb_band" && [$box yMin] <= [[$inst getBBox] yMin]} {
          set south_pin 1
        }
      }
      foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend xs [um [$box xMin]] [um [$box xMax]]
      }
    }
    if {!$south_pin || [llength $xs] < 2} {
      continue
    }
    set low [tcl::mathfunc::min {*}$xs]
    set high [tcl::mathfunc::max {*}$xs]
    foreach cut $cuts {
      if {$low < $cut && $cut < $high} {
        dict incr crossing $cut
      }
    }
  }
  set worst 0
  set worst_cut 0
  dict for {cut count} $crossing {
    if {$count > $worst} {
      set worst $count
      set worst_cut $cut
    }
  }
  report [expr {$tracks > 0 && $worst <= $usable}] "south channel" \
    [format "%.2f um, %d %s tracks, %d usable, at most %d nets along it (x = %.1f um)" $channel_height $tracks $layer_name $usable $worst $worst_cut]

  # SRAM ARRAY
  set middle [expr {($die_uy + $die_ly) / 2}]
  set upper {}
  set lower {}
  foreach sram $srams {
    lassign [box_um [$sram getBBox]] lx ly ux uy
    if {$ly > $middle - 1.0 && $uy > $middle} {
      lappend upper [list $lx $sram]
    } else {
      lappend lower [list $lx $sram]
    }
  }
  if {[llength $upper] != 2 || [llength $lower] != 2} {
    report 0 "sram array" "expected two SRAMs in each row, found [llength $upper] upper and [llength $lower] lower"
    return
  }
  set upper [lmap entry [lsort -real -index 0 $upper] {lindex $entry 1}]
  set lower [lmap entry [lsort -real -index 0 $lower] {lindex $entry 1}]
  set upper_setting [setting EVB_SRAM_UPPER_ORIENT]
  set lower_setting [setting EVB_SRAM_LOWER_ORIENT]
  set upper_orients [lsort -unique [lmap sram $upper {$sram getOrient}]]
  set lower_orients [lsort -unique [lmap sram $lower {$sram getOrient}]]
  report [expr {$upper_setting eq "R0" && $upper_orients eq $upper_setting}] "sram orientation upper" \
    "$upper_orients, setting $upper_setting, required R0"
  report [expr {$lower_setting eq "MX" && $lower_orients eq $lower_setting}] "sram orientation lower" \
    "$lower_orients, setting $lower_setting, required MX"

  set planned [number_setting EVB_SRAM_COLUMN_CHANNEL]
  set ok [expr {$planned >= $::column_channel_minimum}]
  set gaps {}
  foreach pair [list $upper $lower] {
    set gap [expr {[um [[[lindex $pair 1] getBBox] xMin]] - [um [[[lindex $pair 0] getBBox] xMax]]}]
    lappend gaps [format %.2f $gap]
    set ok [expr {$ok && $gap >= $::column_channel_minimum && [near $gap $planned 0.01]}]
  }
  report $ok "sram column channel" "$gaps um, setting $planned, at least $::column_channel_minimum"

  set strips {}
  set planned [number_setting EVB_SRAM_STRIP]
  set ok [expr {$planned >= $::strip_minimum}]
  foreach top $upper bottom $lower {
    set strip [expr {[um [[$top getBBox] yMin]] - [um [[$bottom getBBox] yMax]]}]
    lappend strips [format %.2f $strip]
    set ok [expr {$ok && $strip >= $::strip_minimum && [near $strip $planned 0.01]}]
  }
  report $ok "sram strip" "$strips um between the rows, setting $planned, at least $::strip_minimum"

  set flush 1
  foreach sram [list [lindex $upper 1] [lindex $lower 1]] {
    set flush [expr {$flush && [near [um [[$sram getBBox] xMax]] $core_ux 0.005]}]
  }
  set north_gap [number_setting EVB_SRAM_NORTH_GAP]
  foreach sram $upper {
    set flush [expr {$flush && [near [um [[$sram getBBox] yMax]] [expr {$core_uy - $north_gap}] 0.005]}]
  }
  report $flush "sram flush" "east column on the east core edge, upper row $north_gap um below the north core edge"

  set offsets {}
  set ok 1
  foreach sram $srams {
    set top_edge [um [[$sram getBBox] yMax]]
    set offset [expr {$top_edge - floor($top_edge / $::sram_row_pitch) * $::sram_row_pitch}]
    lappend offsets [format %.2f $offset]
    set ok [expr {$ok && [near $offset $::sram_top_offset $::sram_top_tolerance]}]
  }
  report $ok "sram top edges" "$offsets um above a multiple of $::sram_row_pitch um"

  set band3_ux [um [[[lindex $bands 3] getBBox] xMax]]
  set region_lx [expr {$band3_ux + [number_setting EVB_TOP_GAP]}]
  set array_lx [um [[[lindex $upper 0] getBBox] xMin]]
  report [expr {[number_setting EVB_TOP_GAP] <= $::band_channel_limit && $array_lx > $region_lx}] "top region" \
    [format "from %.2f um to the core edge, logic west of the SRAMs %.2f um wide" $region_lx [expr {$array_lx - $region_lx}]]

  # HALOS AND KEEP-OUTS
  set ok 1
  set detail {}
  foreach inst [concat $bands $srams] {
    set halo [$inst getHalo]
    set expected [number_setting [expr {[[$inst getMaster] getName] eq "evb_band" ? "EVB_BAND_HALO" : "EVB_SRAM_HALO"}]]
    if {$halo eq "NULL"} {
      set ok 0
      lappend detail "[$inst getName] none"
      continue
    }
    foreach side [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]] {
      if {![near [um $side] $expected 0.005]} {
        set ok 0
        lappend detail "[$inst getName] [um $side]"
      }
    }
  }
  report $ok halos [expr {$ok ? "bands [number_setting EVB_BAND_HALO] um, SRAMs [number_setting EVB_SRAM_HALO] um" : [lrange $detail 0 5]}]

  set keepouts {}
  foreach inst [concat $bands $srams] {
    set box [$inst getBBox]
    set halo [$inst getHalo]
    set margin [expr {$halo eq "NULL" ? 0 : [$halo xMin]}]
    lappend keepouts [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  }
  set intruders {}
  set drivers 0
  set far_drivers {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    foreach keepout $keepouts {
      lassign $keepout x1 y1 x2 y2
      if {[$box xMin] < $x2 && $x1 < [$box xMax] && [$box yMin] < $y2 && $y1 < [$box yMax]} {
        lappend intruders [$inst getName]
      }
    }
  }
  set rows_inside 0
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    foreach keepout $keepouts {
      lassign $keepout x1 y1 x2 y2
      if {[$box xMin] < $x2 && $x1 < [$box xMax] && [$box yMin] < $y2 && $y1 < [$box yMax]} {
        incr rows_inside
      }
    }
  }
  report [expr {![llength $intruders] && !$rows_inside}] keep-outs \
    "[llength $intruders] cells and $rows_inside rows inside macro halos[expr {[llength $intruders] ? ": [lrange $intruders 0 4]" : ""}]"

  set channel_x1 [[[lindex $upper 0] getBBox] xMax]
  set channel_x2 [[[lindex $upper 1] getBBox] xMin]
  set covered 0
  foreach blockage [[ord::get_db_block] getBlockages] {
    set box [$blockage getBBox]
    if {[$blockage isSoft] && [$box xMin] <= $channel_x1 && [$box xMax] >= $channel_x2 \
        && [$box yMin] <= [[[lindex $lower 0] getBBox] yMin] && [$box yMax] >= [[[lindex $upper 0] getBBox] yMax]} {
      set covered 1
    }
  }
  report $covered "channel blockage" "soft placement blockage over the channel between the SRAM columns"

  # SRAM PIN DRIVERS
  # A clkinv_16 is 11 um wide, more than the pitch of the mask pins, so neighbouring
  # drivers share the row against the macro and the next one. 12 um covers a driver one
  # row out and half its width aside.
  set driver_reach 12.0
  set found 0
  set problems {}
  foreach sram $srams {
    foreach iterm [$sram getITerms] {
      if {![regexp {^(addr0|wmask0)\[} [[$iterm getMTerm] getName]]} {
        continue
      }
      set net [$iterm getNet]
      set driver ""
      if {$net ne "NULL"} {
        foreach other [$net getITerms] {
          if {[$other isOutputSignal]} {
            set driver [$other getInst]
          }
        }
      }
      if {$driver eq "" || [$driver getMaster] ne [[ord::get_db] findMaster [setting EVB_SRAM_DRIVER]]} {
        lappend problems "[$sram getName]/[[$iterm getMTerm] getName] driver"
        continue
      }
      set pin [$iterm getBBox]
      set cell [$driver getBBox]
      set dx [expr {max(0, max([$cell xMin] - [$pin xMax], [$pin xMin] - [$cell xMax]))}]
      set dy [expr {max(0, max([$cell yMin] - [$pin yMax], [$pin yMin] - [$cell yMax]))}]
      if {[um [expr {$dx + $dy}]] > $driver_reach || ![$driver isDoNotTouch] || ![$net isDoNotTouch] || [$driver getPlacementStatus] ne "FIRM"} {
        lappend problems "[$driver getName] [format %.1f [um [expr {$dx + $dy}]]] um"
        continue
      }
      incr found
    }
  }
  report [expr {$found == 52 && ![llength $problems]}] "sram pin drivers" \
    "$found of 52 addr0 and wmask0 pins with a fixed, kept driver within $driver_reach um[expr {[llength $problems] ? ", [lrange $problems 0 4]" : ""}]"

  # PIN SIDES
  set hit_layers [lsort -unique [lmap bterm [ports_matching {^hit_}] {port_layer $bterm}]]
  check_side hit {^hit_} north
  set wrong {}
  foreach bterm [ports_matching {^hit_}] {
    regexp {^(hit_\w+)\[(\d+)\]$} [$bterm getName] -> bus bit
    set width [dict get {hit_valid 1 hit_time 18 hit_energy 10} $bus]
    set band [lindex $bands [expr {$bit / $width / 16}]]
    set x [expr {([[$bterm getBBox] xMin] + [[$bterm getBBox] xMax]) / 2}]
    if {$x < [[$band getBBox] xMin] || $x > [[$band getBBox] xMax]} {
      lappend wrong [$bterm getName]
      continue
    }
    foreach load [loads_through [$bterm getNet]] {
      lassign $load kind object
      if {$kind eq "iterm" && [$object getInst] eq $band} {
        set pin_x [expr {([[$object getBBox] xMin] + [[$object getBBox] xMax]) / 2}]
        if {abs($pin_x - $x) > $dbu} {
          lappend wrong "[$bterm getName] [format %.2f [um [expr {$pin_x - $x}]]] um off"
        }
      }
    }
  }
  report [expr {![llength $wrong]}] "pins hit above band" \
    "every hit port above its band's own pin, on $hit_layers[expr {[llength $wrong] ? ", off: [lrange $wrong 0 4]" : ""}]"

  check_side event {^evt_} east
  check_side ring {^ring_} east
  set strip_low [[[lindex $lower 1] getBBox] yMax]
  set strip_high [[[lindex $upper 1] getBBox] yMin]
  set outside {}
  foreach bterm [ports_matching {^(evt_|ring_)}] {
    set y [expr {([[$bterm getBBox] yMin] + [[$bterm getBBox] yMax]) / 2}]
    if {$y < $strip_low || $y > $strip_high} {
      lappend outside [$bterm getName]
    }
  }
  report [expr {![llength $outside]}] "pins east in strip" \
    "event and ring ports between the SRAM rows[expr {[llength $outside] ? ", outside: [lrange $outside 0 4]" : ""}]"
  check_side clock {^clk$} south
  set clk [lindex [ports_matching {^clk$}] 0]
  set clk_x [um [expr {([[$clk getBBox] xMin] + [[$clk getBBox] xMax]) / 2}]]
  report [expr {$clk_x > $band3_ux && $clk_x < $region_lx}] "pins clock entry" \
    [format "clk at x = %.2f um, between band 3 (%.2f) and the top region (%.2f)" $clk_x $band3_ux $region_lx]
  check_side control {^(rst_n|scan_en|test_mode)$} south
  check_side scan {^scan_(in|out)\[} south

  set misaligned {}
  set pairs 0
  for {set k 0} {$k < 3} {incr k} {
    set west [lindex $bands $k]
    set east [lindex $bands [expr {$k + 1}]]
    foreach iterm [$west getITerms] {
      if {![regexp {^(result_out|presence_east_out|presence_east_in|adjacent_east_out|adjacent_east_in)\[} [[$iterm getMTerm] getName]]} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      foreach other [$net getITerms] {
        if {[$other getInst] eq $east} {
          incr pairs
          set dy [expr {abs(([[$iterm getBBox] yMin] + [[$iterm getBBox] yMax]) - ([[$other getBBox] yMin] + [[$other getBBox] yMax])) / 2}]
          if {$dy > 0} {
            lappend misaligned "[$west getName]/[[$iterm getMTerm] getName]"
          }
        }
      }
    }
  }
  report [expr {$pairs > 0 && ![llength $misaligned]}] "pins between bands" \
    "$pairs band-to-band pin pairs face each other at one height[expr {[llength $misaligned] ? ", not: [lrange $misaligned 0 4]" : ""}]"

  # ROUTING LAYERS
  set top_layer [setting MAX_ROUTING_LAYER]
  report [expr {$top_layer eq $::top_layer_of(evb_top)}] "routing layers" "MAX_ROUTING_LAYER $top_layer, required $::top_layer_of(evb_top)"
  set met5 [$tech findLayer met5]
  set unguarded {}
  foreach band $bands {
    set box [$band getBBox]
    set guarded 0
    foreach obstruction [[ord::get_db_block] getObstructions] {
      set shape [$obstruction getBBox]
      if {[$shape getTechLayer] eq $met5 && [$shape xMin] <= [$box xMin] && [$shape yMin] <= [$box yMin] \
          && [$shape xMax] >= [$box xMax] && [$shape yMax] >= [$box yMax]} {
        set guarded 1
      }
    }
    if {!$guarded} {
      lappend unguarded [$band getName]
    }
  }
  set over [signal_shapes_over met5 [lmap band $bands {$band getBBox}]]
  report [expr {![llength $unguarded] && !$over}] "met5 over bands" \
    "signal obstruction on met5 over every band[expr {[llength $unguarded] ? " except [join $unguarded {, }]" : ""}], $over signal shapes there"

  # SCAN CHAINS
  set complete 0
  set broken {}
  set band_chains $::band_scan_chains
  set top_chains $::top_scan_chains
  set total [expr {4 * $band_chains + $top_chains}]
  for {set chain 0} {$chain < $total} {incr chain} {
    set port [lindex [ports_matching "^scan_in\\\[$chain\\\]\$"] 0]
    if {$port eq ""} {
      lappend broken "scan_in\[$chain\] missing"
      continue
    }
    lassign [trace_chain [$port getNet]] flops ending
    if {$chain < 4 * $band_chains} {
      set band [lindex $bands [expr {$chain / $band_chains}]]
      set bit [expr {$chain % $band_chains}]
      if {$ending ne "[$band getName]/scan_in\[$bit\]"} {
        lappend broken "$chain into $ending"
        continue
      }
      set out [$band findITerm "scan_out\[$bit\]"]
      lassign [trace_chain [$out getNet]] flops ending
      if {$ending ne "port scan_out\[$chain\]"} {
        lappend broken "$chain out to $ending"
        continue
      }
    } elseif {$flops == 0 || $ending ne "port scan_out\[$chain\]"} {
      lappend broken "$chain $flops flops to $ending"
      continue
    }
    incr complete
  }
  report [expr {$complete == $total}] "scan chains" \
    "$complete of $total complete ($band_chains per band, $top_chains in the top)[expr {[llength $broken] ? ", broken: [lrange $broken 0 4]" : ""}]"
}

# BAND
proc check_band {} {
  global core tech
  set block [ord::get_db_block]

  # UTILIZATION
  set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
  set cell_area 0.0
  set spare_area 0.0
  set macros {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      lappend macros $inst
      continue
    }
    if {[$master isFiller]} {
      continue
    }
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[string match spare_* [$inst getName]]} {
      set spare_area [expr {$spare_area + $area}]
    } else {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set utilization [expr {100.0 * $cell_area / $core_area}]
  set with_spares [expr {100.0 * ($cell_area + $spare_area) / $core_area}]

  # A database without clock tree buffers is a placed one
  set stage placed
  foreach inst [$block getInsts] {
    if {[string match clkbuf_* [$inst getName]] || [string match clkload* [$inst getName]]} {
      set stage final
      break
    }
  }
  if {$stage eq "placed"} {
    set target $::band_placed_target
    set tolerance $::band_placed_tolerance
  } else {
    set target $::band_utilization_target
    set tolerance $::band_utilization_tolerance
  }
  set planned [expr {[dict exists $::settings CORE_UTILIZATION] ? [dict get $::settings CORE_UTILIZATION] : "none"}]
  set ok [near $utilization $target $tolerance]
  if {$planned ne "none"} {
    set ok [expr {$ok && [string is double -strict $planned] && [near $planned $::band_utilization_target 0.001]}]
  }
  report $ok "band utilization" [format "%.2f%% of %.0f um2 (cells with taps, spares apart), %.2f%% with spares, %s database, CORE_UTILIZATION %s, target %.0f%% within %.0f" \
    $utilization $core_area $with_spares $stage $planned $target $tolerance]

  # KEEP-OUTS
  set bare {}
  foreach inst $macros {
    if {[$inst getHalo] eq "NULL"} {
      lappend bare [$inst getName]
    }
  }
  report [expr {![llength $bare]}] keep-outs \
    "[llength $macros] macros in the band[expr {[llength $bare] ? ", without a halo: [lrange $bare 0 4]" : ""}]"

  # PIN SIDES
  set west {^(result_in|presence_west_in|presence_west_out|adjacent_west_in|adjacent_west_out)\[}
  set east {^(result_out|presence_east_out|presence_east_in|adjacent_east_out|adjacent_east_in)\[}
  set south {^(clk|core_reset|config_[a-z_]+|ring_[a-z_]+|scan_en|test_mode|scan_in|scan_out)(\[\d+\])?$}
  check_side hit {^hit_} north
  check_side west $west west met3
  check_side east $east east met3
  check_side south $south south
  set grouped 0
  set strays {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    if {[regexp {^hit_} $name] || [regexp $west $name] || [regexp $east $name] || [regexp $south $name]} {
      incr grouped
    } else {
      lappend strays $name
    }
  }
  report [expr {![llength $strays]}] "pins grouped" "$grouped signal ports in the four groups[expr {[llength $strays] ? ", others: [lrange $strays 0 4]" : ""}]"

  set pairs 0
  set misaligned {}
  foreach {from to} {result_in result_out presence_west_in presence_east_out presence_west_out presence_east_in \
      adjacent_west_in adjacent_east_out adjacent_west_out adjacent_east_in} {
    foreach bterm [ports_matching "^${from}\\\["] {
      set partner [$block findBTerm [string map [list $from $to] [$bterm getName]]]
      if {$partner eq "NULL"} {
        lappend misaligned "[$bterm getName] has no partner"
        continue
      }
      incr pairs
      set y1 [expr {[[$bterm getBBox] yMin] + [[$bterm getBBox] yMax]}]
      set y2 [expr {[[$partner getBBox] yMin] + [[$partner getBBox] yMax]}]
      if {$y1 != $y2} {
        lappend misaligned [$bterm getName]
      }
    }
  }
  report [expr {$pairs > 0 && ![llength $misaligned]}] "pins facing" \
    "$pairs west and east pin pairs at one height, so that neighbours face each other[expr {[llength $misaligned] ? ", not: [lrange $misaligned 0 4]" : ""}]"

  # ROUTING LAYERS
  set top_layer [setting MAX_ROUTING_LAYER]
  set limit [layer_level $::top_layer_of(evb_band)]
  set high {}
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getRoutingLevel] > $limit} {
          lappend high [$bterm getName]
        }
      }
    }
  }
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getRoutingLevel] > $limit} {
          lappend high "[$net getName] strap"
        }
      }
    }
  }
  set above 0
  foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $limit} {
      incr above [signal_shapes_over [$layer getName] [list [$block getDieArea]]]
    }
  }
  report [expr {$top_layer eq $::top_layer_of(evb_band) && ![llength $high] && !$above}] "routing layers" \
    "MAX_ROUTING_LAYER $top_layer, required $::top_layer_of(evb_band), [llength [lsort -unique $high]] pins or straps and $above signal shapes above it"

  # SCAN CHAINS
  set chains $::band_scan_chains
  set complete 0
  set broken {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL"} {
      lappend broken "scan_in\[$chain\] missing"
      continue
    }
    lassign [trace_chain [$port getNet]] flops ending
    if {$flops > 0 && $ending eq "port scan_out\[$chain\]"} {
      incr complete
    } else {
      lappend broken "$chain: $flops flops to '$ending'"
    }
  }
  report [expr {$complete == $chains}] "scan chains" \
    "$complete of $chains complete[expr {[llength $broken] ? ", broken: [lrange $broken 0 4]" : ""}]"
}

# SPARE CELLS
# Every group complete, no input floating, every input of an unused spare on its group's
# own tie nets, and every logic register within the weakest spare output's reach of a group
proc check_spares {} {
  set block [ord::get_db_block]
  set groups {}
  set cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isFiller] && ![$master isBlock] && [$master getType] ni {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL}} {
      incr cells
    }
    if {[regexp {^(spare_[0-9]+)_} [$inst getName] -> prefix]} {
      dict lappend groups $prefix $inst
    }
  }
  set faults {}
  set centres {}
  set spare_cells 0
  set used_spares 0
  dict for {prefix members} $groups {
    incr spare_cells [llength $members]
    if {[llength $members] != $::spare_group_cells} {
      lappend faults "$prefix has [llength $members] cells"
    }
    set sum_x 0
    set sum_y 0
    foreach inst $members {
      set box [$inst getBBox]
      incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {[string match ${prefix}_tie_* [$inst getName]]} {
        continue
      }
      set inputs {}
      set driving 0
      foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
          continue
        }
        if {[$iterm isInputSignal]} {
          lappend inputs $iterm
        } elseif {[$iterm getNet] ne "NULL"} {
          set driving 1
        }
      }
      if {$driving} {
        incr used_spares
      }
      foreach iterm $inputs {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
          lappend faults "[$inst getName]/[[$iterm getMTerm] getName] floats"
        } elseif {!$driving && ![string match ${prefix}_low_* [$net getName]]} {
          lappend faults "[$inst getName]/[[$iterm getMTerm] getName] of an unused spare on [$net getName]"
        }
      }
    }
    lappend centres [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
  }
  set farthest 0
  set far_register ""
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential] || [string match spare_* [$inst getName]]} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set nearest ""
    foreach centre $centres {
      set distance [expr {abs([lindex $centre 0] - $x) + abs([lindex $centre 1] - $y)}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
      }
    }
    if {$nearest eq "" || $nearest > $farthest} {
      set farthest [expr {$nearest eq "" ? 1e12 : $nearest}]
      set far_register [$inst getName]
    }
  }
  set pitch [number_setting EVB_SPARE_PITCH]
  set share [expr {$cells ? 100.0 * $spare_cells / $cells : 0}]
  lassign $::spare_share_range low high
  set ok [expr {[dict size $groups] > 0 && ![llength $faults] && [um $farthest] <= $::spare_reach
    && $pitch <= $::spare_reach && $share >= $low && $share <= $high}]
  report $ok "spare cells" [format "%d groups, %d cells (%.2f%%, planned %g to %g%%), %d in use, pitch %s um, farthest register %.0f um from a group (%s), reach %.0f um%s" \
    [dict size $groups] $spare_cells $share $low $high $used_spares $pitch [um $farthest] $far_register $::spare_reach \
    [expr {[llength $faults] ? ", faults: [lrange $faults 0 4]" : ""}]]
}

if {$level eq "evb_top"} {
  check_top
} else {
  check_band
}
check_spares
finish
