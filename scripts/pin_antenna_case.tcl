# The check of metal behind macro pins on its bad input (scripts/pin_antenna_case.py).
# Prints check_antennas's own count, then each net's verdict with the metal counted.
# Reads PIN_CASE_DIR, SC_LEF, ADDITIONAL_LEFS and TECH_LEF from the environment.
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
read_lef $::env(ADDITIONAL_LEFS)
read_def $::env(PIN_CASE_DIR)/pin_antenna_case.def
puts "case: check_antennas alone: [check_antennas] nets over the limit"
source flow/common/pin_antennas.tcl
set nets [pin_antenna_nets]
lassign [pin_antenna_findings $nets] over worst
foreach entry $worst {
  lassign $entry name ratio
  set verdict [expr {[dict exists $over $name] ? "OVER" : "within"}]
  puts [format "case: %s %s at %.3f of its limit" $name $verdict $ratio]
}
dict for {name findings} $over {
  foreach finding $findings {
    lassign $finding pin layer ratio required
    puts [format "case: OVER %s at %s on %s: %.0f against %.0f" $name $pin $layer $ratio $required]
  }
}
