Bus plan as routed
==================

Written by ``make bus-plan`` (scripts/bus_plan.tcl) in the release 1.2 run (commit 30f5ea3), on the base top and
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
     - +7.328 ss
     - +0.508 ff
   * - result chain
     - band 2 to 3
     - 197
     - channel 2/3
     - met3
     - 22.0
     - 20.8
     - flop
     - 1, feedthrough
     - +7.357 ss
     - +0.529 ff
   * - result chain
     - band 3 to top
     - 197
     - top region
     - met1 27%, met2 21%, met3 50%, met4 2%, met5 1%
     - 376.4
     - 135.4
     - flop
     - none, clock gate enable (1); 1 at the pin (196)
     - +7.218 ss
     - +0.191 ff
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
     - +0.294 ff
   * - presence
     - band 1 to 2
     - 33
     - channel 1/2
     - met3
     - 22.0
     - 20.8
     - flop
     - 1, feedthrough (22); none, clock gate enable (1); 1 after logic (10)
     - +4.820 ss
     - +0.273 ff
   * - presence
     - band 2 to 3
     - 33
     - channel 2/3
     - met3
     - 22.0
     - 20.8
     - flop
     - 1, feedthrough (22); none, clock gate enable (1); 1 after logic (10)
     - +4.848 ss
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
     - +4.757 ss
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
     - +4.699 ss
     - +0.325 ff
   * - presence
     - band 3 to 2
     - 33
     - channel 2/3
     - met3
     - 22.0
     - 20.8
     - flop
     - 1, feedthrough (22); none, clock gate enable (1); 1 after logic (10)
     - +4.757 ss
     - +0.335 ff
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
     - +7.768 ss
     - +0.623 ff
   * - adjacency
     - band 2 to 3
     - 8
     - channel 2/3
     - met3
     - 20.7
     - 20.7
     - flop
     - 1 after logic
     - +7.797 ss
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
     - +7.093 ss
     - +0.615 ff
   * - adjacency
     - band 3 to 2
     - 8
     - channel 2/3
     - met3
     - 20.7
     - 20.7
     - flop
     - 1 after logic
     - +7.150 ss
     - +0.625 ff
   * - configuration
     - top to band 0
     - 18
     - south channel
     - met1 82%, met2 2%, met3 16%, met4 <1%, met5 <1%
     - 1746.4
     - 1641.6
     - flop (17); logic (1)
     - 1 at the pin
     - +6.927 ss
     - +0.763 ff
   * - configuration
     - top to band 1
     - 18
     - south channel
     - met1 82%, met2 3%, met3 16%, met4 <1%, met5 <1%
     - 1201.9
     - 1089.9
     - flop (17); logic (1)
     - 1 at the pin
     - +7.919 ss
     - +0.524 ff
   * - configuration
     - top to band 2
     - 18
     - south channel
     - met1 77%, met2 4%, met3 20%, met4 <1%, met5 <1%
     - 652.6
     - 537.4
     - flop (17); logic (1)
     - 1 at the pin
     - +7.951 ss
     - +0.370 ff
   * - configuration
     - top to band 3
     - 18
     - south channel
     - met1 28%, met2 21%, met3 45%, met4 2%, met5 4%
     - 122.2
     - 69.7
     - flop (17); logic (1)
     - 1 at the pin
     - +9.066 ss
     - +0.327 ff
   * - ring serial
     - top to band 0
     - 1
     - top region, south channel, channel 1/2
     - met1 44%, met2 12%, met3 40%, met4 3%
     - 4854.7
     - 4854.7
     - port
     - 144, ring segment
     - +23.388 ss
     - +1.813 ff
   * - ring serial
     - band 0 to 1
     - 1
     - south channel
     - met1 98%, met2 2%
     - 435.3
     - 435.3
     - flop
     - 144, ring segment
     - +45.219 ss
     - +0.893 ff
   * - ring serial
     - band 1 to 2
     - 1
     - south channel
     - met1 96%, met2 4%
     - 444.1
     - 444.1
     - flop
     - 144, ring segment
     - +45.390 ss
     - +0.801 ff
   * - ring serial
     - band 2 to 3
     - 1
     - south channel
     - met1 98%, met2 2%
     - 437.3
     - 437.3
     - flop
     - 144, ring segment
     - +45.190 ss
     - +0.885 ff
   * - ring serial
     - band 3 to top
     - 1
     - top region, south channel
     - met1 48%, met2 50%, met3 1%
     - 686.6
     - 686.6
     - flop
     - 1 after logic
     - +45.637 ss
     - +0.869 ff
   * - ring controls
     - top to band 0
     - 4
     - south channel
     - met1 80%, met2 3%, met3 17%
     - 1904.6
     - 1859.4
     - logic
     - none, asynchronous reset (1); none, clock gate enable (3)
     - +19.304 ss
     - +0.770 ff
   * - ring controls
     - top to band 1
     - 4
     - south channel
     - met1 73%, met2 3%, met3 24%
     - 1349.5
     - 1307.0
     - logic
     - none, asynchronous reset (1); none, clock gate enable (3)
     - +20.112 ss
     - +0.562 ff
   * - ring controls
     - top to band 2
     - 4
     - south channel
     - met1 73%, met2 4%, met3 24%
     - 806.0
     - 754.9
     - logic
     - none, asynchronous reset (1); none, clock gate enable (3)
     - +21.165 ss
     - +0.221 ff
   * - ring controls
     - top to band 3
     - 4
     - south channel
     - met1 80%, met2 5%, met3 15%
     - 236.2
     - 190.7
     - logic
     - none, asynchronous reset (1); none, clock gate enable (3)
     - +21.122 ss
     - +0.260 ff
   * - ring clock
     - top to band 0
     - 1
     - top region, south channel, channel 0/1, channel 2/3, channel 1/2
     - met1 4%, met2 9%, met3 63%, met4 24%
     - 6134.3
     - 6134.3
     - port
     - clock
     - clock
     - clock
   * - ring clock
     - top to band 1
     - 1
     - top region, south channel, channel 1/2, channel 2/3
     - met1 4%, met2 9%, met3 62%, met4 25%
     - 5393.1
     - 5393.1
     - port
     - clock
     - clock
     - clock
   * - ring clock
     - top to band 2
     - 1
     - top region, south channel, channel 2/3, channel 1/2
     - met1 5%, met2 9%, met3 62%, met4 24%
     - 6144.6
     - 6144.6
     - port
     - clock
     - clock
     - clock
   * - ring clock
     - top to band 3
     - 1
     - top region, south channel, channel 2/3, channel 1/2
     - met1 5%, met2 1%, met3 70%, met4 24%
     - 6212.6
     - 6212.6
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
