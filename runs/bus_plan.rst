Bus plan as routed
==================

Written by ``make bus-plan`` (scripts/bus_plan.tcl) in the release 1.2.1 run (commit 762f1aa), on the base top and
band that it routed, with flat timing of their sign-off netlists and parasitics in the
functional mode at ss_100C_1v60 and ff_n40C_1v95.

.. list-table::
   :header-rows: 1

   * - bus
     - hop
     - bits
     - route
     - layers
     - longest um
     - mean um
     - launch
     - stations
     - setup ns
     - hold ns
   * - result chain
     - band 0 to 1
     - 197
     - channel 0/1
     - met3
     - 22.0
     - 20.8
     - flop
     - 1, feedthrough
     - +7.357 ss
     - +0.530 ff
   * - result chain
     - band 1 to 2
     - 197
     - channel 1/2
     - met3
     - 22.0
     - 20.8
     - flop
     - 1, feedthrough
     - +7.362 ss
     - +0.494 ff
   * - result chain
     - band 2 to 3
     - 197
     - channel 2/3
     - met3
     - 22.0
     - 20.8
     - flop
     - 1, feedthrough
     - +7.356 ss
     - +0.529 ff
   * - result chain
     - band 3 to top
     - 197
     - top region
     - met1 26%, met2 22%, met3 48%, met4 3%, met5 1%
     - 404.1
     - 139.2
     - flop
     - none, clock gate enable (1); 1 at the pin (196)
     - +6.535 ss
     - +0.329 ff
   * - presence
     - band 0 to 1
     - 33
     - channel 0/1
     - met3
     - 22.0
     - 20.8
     - flop
     - 1, feedthrough (22); none, clock gate enable (1); 1 after logic (10)
     - +4.848 ss
     - +0.295 ff
   * - presence
     - band 1 to 2
     - 33
     - channel 1/2
     - met3
     - 22.0
     - 20.8
     - flop
     - 1, feedthrough (22); none, clock gate enable (1); 1 after logic (10)
     - +4.854 ss
     - +0.259 ff
   * - presence
     - band 2 to 3
     - 33
     - channel 2/3
     - met3
     - 22.0
     - 20.8
     - flop
     - 1, feedthrough (22); none, clock gate enable (1); 1 after logic (10)
     - +4.846 ss
     - +0.294 ff
   * - presence
     - band 1 to 0
     - 33
     - channel 0/1
     - met3
     - 22.0
     - 20.8
     - flop
     - 1, feedthrough (22); none, clock gate enable (1); 1 after logic (10)
     - +4.758 ss
     - +0.335 ff
   * - presence
     - band 2 to 1
     - 33
     - channel 1/2
     - met3
     - 22.0
     - 20.8
     - flop
     - 1, feedthrough (22); none, clock gate enable (1); 1 after logic (10)
     - +4.662 ss
     - +0.337 ff
   * - presence
     - band 3 to 2
     - 33
     - channel 2/3
     - met3
     - 22.0
     - 20.8
     - flop
     - 1, feedthrough (22); none, clock gate enable (1); 1 after logic (10)
     - +4.755 ss
     - +0.334 ff
   * - adjacency
     - band 0 to 1
     - 8
     - channel 0/1
     - met3
     - 20.7
     - 20.7
     - flop
     - 1 after logic
     - +7.796 ss
     - +0.645 ff
   * - adjacency
     - band 1 to 2
     - 8
     - channel 1/2
     - met3
     - 20.7
     - 20.7
     - flop
     - 1 after logic
     - +7.802 ss
     - +0.610 ff
   * - adjacency
     - band 2 to 3
     - 8
     - channel 2/3
     - met3
     - 20.7
     - 20.7
     - flop
     - 1 after logic
     - +7.795 ss
     - +0.644 ff
   * - adjacency
     - band 1 to 0
     - 8
     - channel 0/1
     - met3
     - 20.7
     - 20.7
     - flop
     - 1 after logic
     - +7.151 ss
     - +0.624 ff
   * - adjacency
     - band 2 to 1
     - 8
     - channel 1/2
     - met3
     - 20.7
     - 20.7
     - flop
     - 1 after logic
     - +7.055 ss
     - +0.627 ff
   * - adjacency
     - band 3 to 2
     - 8
     - channel 2/3
     - met3
     - 20.7
     - 20.7
     - flop
     - 1 after logic
     - +7.148 ss
     - +0.624 ff
   * - configuration
     - top to band 0
     - 18
     - south channel
     - met1 79%, met2 3%, met3 18%, met4 <1%
     - 1701.1
     - 1598.4
     - flop (17); logic (1)
     - 1 at the pin
     - +6.517 ss
     - +0.664 ff
   * - configuration
     - top to band 1
     - 18
     - south channel
     - met1 70%, met2 3%, met3 27%, met4 <1%
     - 1144.0
     - 1042.6
     - flop (17); logic (1)
     - 1 at the pin
     - +7.453 ss
     - +0.456 ff
   * - configuration
     - top to band 2
     - 18
     - south channel
     - met1 69%, met2 6%, met3 25%, met4 <1%
     - 596.7
     - 495.0
     - flop (17); logic (1)
     - 1 at the pin
     - +8.527 ss
     - +0.379 ff
   * - configuration
     - top to band 3
     - 18
     - south channel
     - met1 44%, met2 17%, met3 40%
     - 169.2
     - 100.1
     - flop (17); logic (1)
     - 1 at the pin
     - +9.502 ss
     - +0.170 ff
   * - ring serial
     - top to band 0
     - 1
     - top region, south channel
     - met1 36%, met2 13%, met3 50%, met4 <1%, met5 <1%
     - 4773.9
     - 4773.9
     - port
     - 144, ring segment
     - +23.513 ss
     - +1.757 ff
   * - ring serial
     - band 0 to 1
     - 1
     - south channel
     - met1 96%, met2 4%
     - 444.1
     - 444.1
     - flop
     - 144, ring segment
     - +45.087 ss
     - +0.940 ff
   * - ring serial
     - band 1 to 2
     - 1
     - south channel
     - met1 96%, met2 4%
     - 444.8
     - 444.8
     - flop
     - 144, ring segment
     - +45.471 ss
     - +0.761 ff
   * - ring serial
     - band 2 to 3
     - 1
     - south channel
     - met1 79%, met2 11%, met3 10%
     - 480.1
     - 480.1
     - flop
     - 144, ring segment
     - +45.091 ss
     - +0.918 ff
   * - ring serial
     - band 3 to top
     - 1
     - top region, south channel
     - met1 18%, met2 53%, met3 27%, met4 2%
     - 621.3
     - 621.3
     - flop
     - 1 after logic
     - +45.435 ss
     - +0.865 ff
   * - ring controls
     - top to band 0
     - 4
     - south channel, top region
     - met1 71%, met2 4%, met3 25%
     - 2126.8
     - 2042.0
     - logic
     - none, asynchronous reset (1); none, clock gate enable (3)
     - +18.265 ss
     - +0.905 ff
   * - ring controls
     - top to band 1
     - 4
     - south channel, top region
     - met1 65%, met2 4%, met3 31%
     - 1563.1
     - 1473.6
     - logic
     - none, asynchronous reset (1); none, clock gate enable (3)
     - +19.200 ss
     - +0.730 ff
   * - ring controls
     - top to band 2
     - 4
     - south channel, top region
     - met1 44%, met2 6%, met3 49%
     - 1011.1
     - 927.6
     - logic
     - none, asynchronous reset (1); none, clock gate enable (3)
     - +20.369 ss
     - +0.346 ff
   * - ring controls
     - top to band 3
     - 4
     - south channel, top region
     - met1 65%, met2 10%, met3 25%
     - 419.9
     - 363.0
     - logic
     - none, asynchronous reset (1); none, clock gate enable (3)
     - +20.344 ss
     - +0.385 ff
   * - ring clock
     - top to band 0
     - 1
     - top region, south channel, channel 0/1, channel 2/3, channel 1/2
     - met1 6%, met2 20%, met3 43%, met4 13%, met5 18%
     - 6157.0
     - 6157.0
     - port
     - clock
     - clock
     - clock
   * - ring clock
     - top to band 1
     - 1
     - top region, south channel, channel 1/2, channel 2/3
     - met1 7%, met2 19%, met3 39%, met4 15%, met5 20%
     - 5408.1
     - 5408.1
     - port
     - clock
     - clock
     - clock
   * - ring clock
     - top to band 2
     - 1
     - top region, south channel, channel 2/3, channel 1/2
     - met1 12%, met2 12%, met3 38%, met4 21%, met5 18%
     - 6155.5
     - 6155.5
     - port
     - clock
     - clock
     - clock
   * - ring clock
     - top to band 3
     - 1
     - top region, south channel, channel 2/3, channel 1/2
     - met1 12%, met2 4%, met3 45%, met4 21%, met5 17%
     - 6222.8
     - 6222.8
     - port
     - clock
     - clock
     - clock

Lengths run along the routed wires from the driving pin to the sink pin, through
the top's buffers. A hop into the top ends at the first cell that is not a buffer.
Route names the regions of the top that hold at least 1% of the wire, and layers
give each layer's share of it. Launch is the cell that drives the
source pin through buffers. Stations count the flip-flops that a bit passes in the
receiving level from its input pin to the output pin of the same bus, or tell how
a bus that ends there is registered. Slack is the worst path through any bit of the
hop over both corners.

Feedthrough in the band:

.. list-table::
   :header-rows: 1

   * - bus
     - bits
     - input to station, longest / mean um
     - station to output, longest / mean um
     - layers
   * - result chain
     - 197
     - 513.2 / 222.6
     - 571.9 / 323.4
     - met1, met2, met3, met4
   * - presence
     - 44
     - 431.5 / 169.1
     - 563.7 / 396.6
     - met1, met2, met3, met4
