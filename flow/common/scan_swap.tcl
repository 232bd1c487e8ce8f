# SCAN FLIP-FLOPS
# Every flip-flop becomes its scan twin in place, with SCE on scan_en. SCD stays open
# until the stitcher has the flip-flops' places.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable_port [$block findBTerm scan_en]
if {$scan_enable_port eq "NULL"} {
  error "scan_swap: the design has no scan_en port"
}
set scan_enable [$scan_enable_port getNet]

# The twin has two more pins, so odb cannot swap the master in place. The flip-flop is
# made again under its own name with the same connections.
proc scan_twin {inst twin} {
  set block [ord::get_db_block]
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$scan findITerm $pin] connect $net
  }
  return $scan
}

set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^(sky130_fd_sc_hd__)(e?df[a-z]+_[0-9]+)$} $master_name -> library base]} {
    continue
  }
  set twin [$db findMaster ${library}s$base]
  if {$twin eq "NULL"} {
    error "scan_swap: [$inst getName] ($master_name) has no scan twin"
  }
  set scan [scan_twin $inst $twin]
  [$scan findITerm SCE] connect $scan_enable
  incr swapped
}
puts "Scan flip-flops swapped: $swapped"
