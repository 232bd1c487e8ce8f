set corner $::env(CLOCK_CORNER)
set band_limit 0.300
set sram_limit 0.500
set failures 0

proc item {ok name detail} {
  puts "[expr {$ok ? "PASS" : "FAIL"}] clock $::corner $name: $detail"
  if {!$ok} {
    incr ::failures
  }
}

proc finish {} {
  puts "clock_levels $::corner: [expr {$::failures ? "FAIL" : "PASS"}]"
  exit [expr {$::failures ? 1 : 0}]
}

# LINK
set kit $::env(PDK_ROOT)/sky130A/libs.ref
read_liberty $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
read_liberty $kit/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
read_verilog $::env(CLOCK_TOP_NETLIST)
read_verilog $::env(CLOCK_BAND_NETLIST)
if {![link_design evb_top]} {
  item 0 link "evb_top does not link"
  finish
}
read_spef $::env(CLOCK_TOP_SPEF)
foreach k {0 1 2 3} {
  read_spef -path u_band$k $::env(CLOCK_BAND_SPEF)
}
set ::clock_tree_built 1
source $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]
sta::redirect_string_begin
report_worst_slack -max
sta::redirect_string_end

# ARRIVALS
source flow/common/port_registers.tcl

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Top registers on clk
set top_registers {}
foreach pin [all_registers -clock_pins] {
  if {[regexp {^u_band\d/} [get_full_name $pin]]} {
    continue
  }
  set time [clk_arrival $pin]
  if {$time ne ""} {
    lappend top_registers $time
  }
}
if {![llength $top_registers]} {
  item 0 "top registers" "no register of the top is clocked by clk"
  finish
}
set reference [mean $top_registers]
item 1 "top registers" [format "%d on clk, mean arrival %.3f ns, spread %.3f ns" [llength $top_registers] $reference \
  [expr {[tcl::mathfunc::max {*}$top_registers] - [tcl::mathfunc::min {*}$top_registers]}]]

# SRAM clock pins
foreach pin [get_pins -quiet */clk0] {
  set time [clk_arrival $pin]
  if {$time eq ""} {
    item 0 "[get_full_name $pin]" "no clk arrival"
    continue
  }
  set offset [expr {$time - $reference}]
  item [expr {abs($offset) <= $sram_limit}] [get_full_name $pin] \
    [format "arrival %.3f ns, %+.3f ns from the top's mean, limit %.3f" $time $offset $sram_limit]
}

# Band port registers: the first registers behind the core inputs and the last ones
# ahead of the core outputs. Their mean is held to the top's, since the band's own
# sign-off already holds each of them to the band's mean.
foreach k {0 1 2 3} {
  set band u_band$k
  set entry [lindex [get_pins -quiet -of_objects [get_nets $band/clk] -filter "direction == input"] 0]
  set pin_time [expr {$entry eq "" ? "" : [clk_arrival $entry]}]
  set times {}
  foreach pin [port_register_clock_pins $band/] {
    set time [clk_arrival $pin]
    if {$time ne ""} {
      lappend times $time
    }
  }
  if {![llength $times] || $pin_time eq ""} {
    item 0 $band "no port registers or no clock pin arrival found"
    continue
  }
  set band_mean [mean $times]
  set worst 0.0
  foreach time $times {
    if {abs($time - $reference) > abs($worst)} {
      set worst [expr {$time - $reference}]
    }
  }
  set offset [expr {$band_mean - $reference}]
  item [expr {abs($offset) <= $band_limit}] $band [format \
    "clk pin %.3f ns + insertion %.3f ns = port register mean %.3f ns, %+.3f ns from the top's mean, limit %.3f (worst of %d registers %+.3f ns)" \
    $pin_time [expr {$band_mean - $pin_time}] $band_mean $offset $band_limit [llength $times] $worst]
}
finish
