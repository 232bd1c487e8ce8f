source $::env(EVB_TOP_FLOW)/clock_trunk.tcl
source $::env(EVB_COMMON_FLOW)/post_cts.tcl

# SECOND SPLIT
# The first split cuts a net's sinks at their median, which leaves a far outlier with the
# near half. On top route run 16 the u_sram data clock kept 3 sinks over 575 um this way,
# 181 ps at tt after routing against sign-off's 150. Nets still over the limit are split
# once more, and the new buffers legalized. Nets into the bands keep their first split:
# on top route run 17 a second twin there loaded the ring clock trunk, whose slew at the
# twins' inputs then broke the limit (1.535 ns at ss). They are marked as signal nets for
# the pass, which the split skips.
set band_clock_nets {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "evb_band"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      lappend band_clock_nets $net
      $net setSigType SIGNAL
    }
  }
}
source $::env(EVB_COMMON_FLOW)/clock_split.tcl
foreach net $band_clock_nets {
  $net setSigType CLOCK
}
detailed_placement
estimate_parasitics -placement

# ARRIVALS AFTER REPAIR
report_clock_arrivals [file join $::env(REPORTS_DIR) 4_clock_arrivals.rpt]
