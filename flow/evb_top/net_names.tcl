# NET NAMES
# A net that shares its name with an instance reads wrongly from SPEF, where NAME:N is
# taken for pin N of the instance and the net's parasitics are dropped. Such nets get
# a suffix before the layout is written.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    $net rename ${name}_net
    incr renamed
  }
}
puts "net_names: $renamed nets renamed"
