lassign $argv lef
if {[catch {open $lef r} channel]} {
  puts stderr "outline: cannot read $lef"
  exit 1
}
if {![regexp {SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} [read $channel] -> width height]} {
  puts stderr "outline: no SIZE in $lef"
  exit 1
}
close $channel

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

# UPWARDS
# Margin, south channel of at least 16 rows, the band and the north strip of 5 rows. The
# core top is the first row edge above that lies 0.4 to 1.2 um above a multiple of 6.9 um,
# where an SRAM's top edge routes.
set row 2.72
set margin_y 5.44
set south_minimum [expr {16 * $row}]
set north [expr {5 * $row}]
set rows [expr {int(ceil(($south_minimum + $height + $north) / $row - 1e-6))}]
while {1} {
  set core_uy [expr {$margin_y + $rows * $row}]
  set offset [expr {$core_uy - floor($core_uy / 6.9) * 6.9}]
  if {$offset >= 0.4 && $offset <= 1.2} {
    break
  }
  incr rows
}

# ACROSS
# Margin, four bands and three channels, the gap to the top and the top region, whose
# east 1,426.46 um hold the SRAM columns. The top region takes whatever width makes the
# die four times its height, at least 2,030 um. The core edge lies on the site grid.
set site 0.46
set margin_x 5.52
set channel 19.32
set gap 20.0
set top_region_minimum 2030.0
set band3_ux [expr {$margin_x + 4 * $width + 3 * $channel}]
set die_uy [expr {$core_uy + $margin_y}]
set core_ux [snap_up [expr {max(4 * $die_uy - $margin_x, $band3_ux + $gap + $top_region_minimum)}] $site]

puts [format "%.2f %.2f %.2f %.2f %.2f %.2f %.2f %.2f" 0 0 [expr {$core_ux + $margin_x}] [expr {$core_uy + $margin_y}] \
  $margin_x $margin_y $core_ux $core_uy]
