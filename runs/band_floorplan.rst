Band floorplan, CANDIDATES = 3
==============================


The outline is sized so that cells fill 54% of the core at the end of the flow. We
start from the synthesized area and add what the flow adds before then:

::

  synthesized cells                          199,254 um2
  scan twins of 4,611 flip-flops (+6.26 um2 each, +7.51 for the 52 set flops)
                                             +28,911 um2
  cells with scan                            228,165 um2
  taps (tapcell at 14 um, measured)          1.6% of the core
  placement repair, clock tree, hold repair  7 points, taken from sign-off's closing notes
  core                                       228,165 / (0.54 - 0.016 - 0.07) = 503,000 um2

The shape follows the top. Its die is 4:1, with the four bands, four 20 um channels
and an east region of 2,030 um in a row, and 60 um of channels north and south of the
bands. Then 4 w + 80 + 2030 = 4 (h + 60), so a band's height is its width plus 467.5
um. With a core margin of 4.60 um (10 sites) east and west and 5.44 um (two rows)
north and south, that gives:

::

  DIE_AREA  0 0 522.56 990.08         (568 met4 pitches by 364 rows)
  CORE_AREA 4.60 5.44 517.96 984.64   (1,116 sites by 360 rows, 502,682 um2)

The top's die then becomes 4,200 by 1,050 um instead of 3,860 by 965. The top's
config.mk still assumes a band of 434.24 by 905.76 um.

Utilization as the flow goes (OpenROAD's design area over the core):

::

  synthesized                      199,265 um2   40%
  after the scan swap              228,176 um2   45%
  after taps (6,697)               236,556 um2   47%
  after placement and resizing     246,209 um2   49%
  after a trial clock tree         265,390 um2   53%   (not part of the band flow yet)
  after its hold repair            +1.3%         54%

Pins (3_place.odb):

::

  edge   layer  pins  order and place
  north  met2   464   pixel 0 to 15 from west to east, each pixel's valid, time[17:0] and
                      energy[9:0] on every second track (0.92 um), centred on the
                      pixel's 32.66 um of the width: hit_valid[0] at x 3.45,
                      hit_energy[159] at x 519.11
  west   met3   279   one pin every fourth track (2.72 um), from y 873.46 down to 117.30:
                      presence_west_in, presence_west_out, adjacent_west_in,
                      adjacent_west_out, result_in, each from bit 0
  east   met3   279   at the west pin's height: presence_east_out[j] beside
                      presence_west_in[j], presence_east_in[j] beside
                      presence_west_out[j], adjacent_east_out beside adjacent_west_in,
                      adjacent_east_in beside adjacent_west_out, result_out[i] beside
                      result_in[i]
  south  met2   30    3.68 um apart, west to east: ring_si, ring_reset, ring_shift,
                      ring_update, ring_capture, ring_clk, config_copy,
                      config_isolation_reject, config_window_length, config_window_ticks,
                      core_reset, clk, scan_en, test_mode, scan_in, scan_out, ring_so
  south  met4   2     clk at x 261.74, ring_clk at x 190.90

A port that the pin plan does not name stops the floorplan. That was seen once on a
scratch netlist with an extra input:

::

  Error: floorplan.tcl, 117 port extra_port has no place in the pin plan

Grid: met1 rails 0.48 um wide on every row, met4 straps 1.6 um wide every 27.14 um
from 13.57 um into the core, VDD and VSS alternating (18 and 19 straps), connected
met1 to met4. The straps are the block's supply pins. Nothing is drawn on met5.
check_power_grid finds every shape of VDD and VSS connected.

Not checked yet: routing congestion and the IR drop of this grid, which come with the
routed band.
