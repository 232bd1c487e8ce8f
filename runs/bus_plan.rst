Bus plan as routed
==================

Written by ``make bus-plan`` (scripts/bus_plan.tcl) in the release 1.2 run, on the base top and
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
     - +7.352 ss
     - +0.499 ff
   * - result chain
     - band 2 to 3
     - 197
     - channel 2/3
     - met3
     - 22.0
     - 20.8
     - flop
     - 1, feedthrough
     - +7.352 ss
     - +0.531 ff
   * - result chain
     - band 3 to top
     - 197
     - top region
     - met1 21%, met2 22%, met3 52%, met4 4%, met5 1%
     - 394.4
     - 135.7
     - flop
     - none, clock gate enable (1); 1 at the pin (196)
     - +7.271 ss
     - +0.162 ff
   * - presence
     - band 0 to 1
     - 33
     - channel 0/1
     - met3
     - 22.0
     - 20.8
     - flop
     - 1, feedthrough (22); none, clock gate enable (1); 1 after logic (10)
     - +4.849 ss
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
     - +4.843 ss
     - +0.264 ff
   * - presence
     - band 2 to 3
     - 33
     - channel 2/3
     - met3
     - 22.0
     - 20.8
     - flop
     - 1, feedthrough (22); none, clock gate enable (1); 1 after logic (10)
     - +4.843 ss
     - +0.296 ff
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
     - +4.674 ss
     - +0.333 ff
   * - presence
     - band 3 to 2
     - 33
     - channel 2/3
     - met3
     - 22.0
     - 20.8
     - flop
     - 1, feedthrough (22); none, clock gate enable (1); 1 after logic (10)
     - +4.760 ss
     - +0.333 ff
   * - adjacency
     - band 0 to 1
     - 8
     - channel 0/1
     - met3
     - 20.7
     - 20.7
     - flop
     - 1 after logic
     - +7.797 ss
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
     - +7.791 ss
     - +0.615 ff
   * - adjacency
     - band 2 to 3
     - 8
     - channel 2/3
     - met3
     - 20.7
     - 20.7
     - flop
     - 1 after logic
     - +7.792 ss
     - +0.646 ff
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
     - +7.068 ss
     - +0.623 ff
   * - adjacency
     - band 3 to 2
     - 8
     - channel 2/3
     - met3
     - 20.7
     - 20.7
     - flop
     - 1 after logic
     - +7.153 ss
     - +0.622 ff
   * - configuration
     - top to band 0
     - 18
     - south channel
     - met1 81%, met2 3%, met3 16%
     - 1682.6
     - 1583.1
     - flop (17); logic (1)
     - 1 at the pin
     - +6.997 ss
     - +0.620 ff
   * - configuration
     - top to band 1
     - 18
     - south channel
     - met1 73%, met2 3%, met3 25%
     - 1116.5
     - 1025.5
     - flop (17); logic (1)
     - 1 at the pin
     - +7.877 ss
     - +0.421 ff
   * - configuration
     - top to band 2
     - 18
     - south channel
     - met1 72%, met2 4%, met3 23%
     - 565.0
     - 475.3
     - flop (17); logic (1)
     - 1 at the pin
     - +7.941 ss
     - +0.235 ff
   * - configuration
     - top to band 3
     - 18
     - south channel
     - met1 61%, met2 14%, met3 25%
     - 172.4
     - 105.1
     - flop (17); logic (1)
     - 1 at the pin
     - +9.219 ss
     - +0.175 ff
   * - ring serial
     - top to band 0
     - 1
     - top region, south channel, channel 1/2
     - met1 40%, met2 8%, met3 37%, met4 7%, met5 8%
     - 4830.4
     - 4830.4
     - port
     - 144, ring segment
     - +23.859 ss
     - +1.604 ff
   * - ring serial
     - band 0 to 1
     - 1
     - south channel
     - met1 98%, met2 2%
     - 435.3
     - 435.3
     - flop
     - 144, ring segment
     - +45.177 ss
     - +0.903 ff
   * - ring serial
     - band 1 to 2
     - 1
     - south channel
     - met1 96%, met2 4%
     - 444.1
     - 444.1
     - flop
     - 144, ring segment
     - +45.210 ss
     - +0.873 ff
   * - ring serial
     - band 2 to 3
     - 1
     - south channel
     - met1 18%, met2 8%, met3 74%
     - 461.4
     - 461.4
     - flop
     - 144, ring segment
     - +45.182 ss
     - +0.901 ff
   * - ring serial
     - band 3 to top
     - 1
     - top region, south channel
     - met1 31%, met2 1%, met3 11%, met4 57%
     - 603.7
     - 603.7
     - flop
     - 1 after logic
     - +45.789 ss
     - +0.821 ff
   * - ring controls
     - top to band 0
     - 4
     - south channel
     - met1 90%, met2 2%, met3 <1%, met4 <1%, met5 7%
     - 1970.9
     - 1945.1
     - logic
     - none, asynchronous reset (1); none, clock gate enable (3)
     - +17.805 ss
     - +0.690 ff
   * - ring controls
     - top to band 1
     - 4
     - south channel
     - met1 86%, met2 2%, met3 1%, met4 <1%, met5 10%
     - 1434.0
     - 1397.7
     - logic
     - none, asynchronous reset (1); none, clock gate enable (3)
     - +18.538 ss
     - +0.495 ff
   * - ring controls
     - top to band 2
     - 4
     - south channel
     - met1 80%, met2 3%, met3 <1%, met4 <1%, met5 16%
     - 861.4
     - 841.5
     - logic
     - none, asynchronous reset (1); none, clock gate enable (3)
     - +19.470 ss
     - +0.208 ff
   * - ring controls
     - top to band 3
     - 4
     - south channel
     - met1 94%, met2 6%
     - 301.7
     - 284.6
     - logic
     - none, asynchronous reset (1); none, clock gate enable (3)
     - +19.422 ss
     - +0.246 ff
   * - ring clock
     - top to band 0
     - 1
     - top region, south channel, channel 0/1, channel 2/3, channel 1/2
     - met1 18%, met2 21%, met3 50%, met4 12%
     - 6127.3
     - 6127.3
     - port
     - clock
     - clock
     - clock
   * - ring clock
     - top to band 1
     - 1
     - top region, south channel, channel 1/2, channel 2/3
     - met1 16%, met2 21%, met3 50%, met4 13%
     - 5372.2
     - 5372.2
     - port
     - clock
     - clock
     - clock
   * - ring clock
     - top to band 2
     - 1
     - top region, south channel, channel 2/3, channel 1/2
     - met1 14%, met2 21%, met3 53%, met4 12%
     - 6122.2
     - 6122.2
     - port
     - clock
     - clock
     - clock
   * - ring clock
     - top to band 3
     - 1
     - top region, south channel, channel 2/3, channel 1/2
     - met1 18%, met2 10%, met3 57%, met4 15%
     - 6200.1
     - 6200.1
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
