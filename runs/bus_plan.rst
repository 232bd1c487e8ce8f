Bus plan as routed
==================

Written by ``make bus-plan`` (scripts/bus_plan.tcl) in the release 1.1 run, on the top and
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
     - +7.427 ss
     - +0.524 ff
   * - result chain
     - band 1 to 2
     - 197
     - channel 1/2
     - met3
     - 22.0
     - 20.8
     - flop
     - 1, feedthrough
     - +7.418 ss
     - +0.493 ff
   * - result chain
     - band 2 to 3
     - 197
     - channel 2/3
     - met3
     - 22.0
     - 20.8
     - flop
     - 1, feedthrough
     - +7.425 ss
     - +0.524 ff
   * - result chain
     - band 3 to top
     - 197
     - top region
     - met1 26%, met2 21%, met3 47%, met4 5%, met5 1%
     - 391.1
     - 136.3
     - flop
     - none, clock gate enable (1); 1 at the pin (196)
     - +7.110 ss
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
     - +4.838 ss
     - +0.305 ff
   * - presence
     - band 1 to 2
     - 33
     - channel 1/2
     - met3
     - 22.0
     - 20.8
     - flop
     - 1, feedthrough (22); none, clock gate enable (1); 1 after logic (10)
     - +4.829 ss
     - +0.274 ff
   * - presence
     - band 2 to 3
     - 33
     - channel 2/3
     - met3
     - 22.0
     - 20.8
     - flop
     - 1, feedthrough (22); none, clock gate enable (1); 1 after logic (10)
     - +4.835 ss
     - +0.305 ff
   * - presence
     - band 1 to 0
     - 33
     - channel 0/1
     - met3
     - 22.0
     - 20.8
     - flop
     - 1, feedthrough (22); none, clock gate enable (1); 1 after logic (10)
     - +4.868 ss
     - +0.389 ff
   * - presence
     - band 2 to 1
     - 33
     - channel 1/2
     - met3
     - 22.0
     - 20.8
     - flop
     - 1, feedthrough (22); none, clock gate enable (1); 1 after logic (10)
     - +4.789 ss
     - +0.388 ff
   * - presence
     - band 3 to 2
     - 33
     - channel 2/3
     - met3
     - 22.0
     - 20.8
     - flop
     - 1, feedthrough (22); none, clock gate enable (1); 1 after logic (10)
     - +4.868 ss
     - +0.388 ff
   * - adjacency
     - band 0 to 1
     - 8
     - channel 0/1
     - met3
     - 20.7
     - 20.7
     - flop
     - 1 after logic
     - +7.830 ss
     - +0.637 ff
   * - adjacency
     - band 1 to 2
     - 8
     - channel 1/2
     - met3
     - 20.7
     - 20.7
     - flop
     - 1 after logic
     - +7.821 ss
     - +0.606 ff
   * - adjacency
     - band 2 to 3
     - 8
     - channel 2/3
     - met3
     - 20.7
     - 20.7
     - flop
     - 1 after logic
     - +7.828 ss
     - +0.637 ff
   * - adjacency
     - band 1 to 0
     - 8
     - channel 0/1
     - met3
     - 20.7
     - 20.7
     - flop
     - 1 after logic
     - +7.285 ss
     - +0.599 ff
   * - adjacency
     - band 2 to 1
     - 8
     - channel 1/2
     - met3
     - 20.7
     - 20.7
     - flop
     - 1 after logic
     - +7.206 ss
     - +0.597 ff
   * - adjacency
     - band 3 to 2
     - 8
     - channel 2/3
     - met3
     - 20.7
     - 20.7
     - flop
     - 1 after logic
     - +7.285 ss
     - +0.597 ff
   * - configuration
     - top to band 0
     - 18
     - south channel
     - met1 81%, met2 3%, met3 16%, met4 <1%, met5 <1%
     - 1679.9
     - 1580.7
     - flop (17); logic (1)
     - 1 at the pin
     - +7.211 ss
     - +0.596 ff
   * - configuration
     - top to band 1
     - 18
     - south channel
     - met1 75%, met2 3%, met3 22%, met4 <1%, met5 <1%
     - 1121.4
     - 1022.8
     - flop (17); logic (1)
     - 1 at the pin
     - +8.027 ss
     - +0.384 ff
   * - configuration
     - top to band 2
     - 18
     - south channel
     - met1 67%, met2 4%, met3 27%, met4 <1%, met5 1%
     - 576.1
     - 475.5
     - flop (17); logic (1)
     - 1 at the pin
     - +8.075 ss
     - +0.175 ff
   * - configuration
     - top to band 3
     - 18
     - south channel
     - met1 52%, met2 14%, met3 34%, met4 <1%
     - 165.4
     - 106.2
     - flop (17); logic (1)
     - 1 at the pin
     - +9.331 ss
     - +0.145 ff
   * - ring serial
     - top to band 0
     - 1
     - top region, south channel, channel 1/2
     - met1 39%, met2 14%, met3 36%, met4 <1%, met5 11%
     - 4839.7
     - 4839.7
     - port
     - 144, ring segment
     - +23.920 ss
     - +1.607 ff
   * - ring serial
     - band 0 to 1
     - 1
     - south channel
     - met1 98%, met2 2%
     - 435.3
     - 435.3
     - flop
     - 144, ring segment
     - +45.101 ss
     - +0.930 ff
   * - ring serial
     - band 1 to 2
     - 1
     - south channel
     - met1 96%, met2 4%
     - 444.1
     - 444.1
     - flop
     - 144, ring segment
     - +45.217 ss
     - +0.871 ff
   * - ring serial
     - band 2 to 3
     - 1
     - south channel
     - met1 <1%, met2 2%, met3 98%
     - 433.9
     - 433.9
     - flop
     - 144, ring segment
     - +45.366 ss
     - +0.835 ff
   * - ring serial
     - band 3 to top
     - 1
     - top region, south channel
     - met1 40%, met2 1%, met3 3%, met4 56%
     - 605.0
     - 605.0
     - flop
     - 1 after logic
     - +45.813 ss
     - +0.811 ff
   * - ring controls
     - top to band 0
     - 4
     - south channel
     - met1 84%, met2 4%, met3 12%
     - 1995.7
     - 1981.5
     - logic
     - none, asynchronous reset (1); none, clock gate enable (3)
     - +17.956 ss
     - +0.683 ff
   * - ring controls
     - top to band 1
     - 4
     - south channel
     - met1 79%, met2 5%, met3 16%
     - 1447.1
     - 1426.8
     - logic
     - none, asynchronous reset (1); none, clock gate enable (3)
     - +18.675 ss
     - +0.498 ff
   * - ring controls
     - top to band 2
     - 4
     - south channel
     - met1 67%, met2 6%, met3 27%
     - 889.9
     - 872.6
     - logic
     - none, asynchronous reset (1); none, clock gate enable (3)
     - +19.586 ss
     - +0.215 ff
   * - ring controls
     - top to band 3
     - 4
     - south channel
     - met1 94%, met2 6%
     - 330.1
     - 291.6
     - logic
     - none, asynchronous reset (1); none, clock gate enable (3)
     - +19.606 ss
     - +0.226 ff
   * - ring clock
     - top to band 0
     - 1
     - top region, south channel, channel 0/1, channel 2/3, channel 1/2
     - met1 18%, met2 18%, met3 50%, met4 15%
     - 6159.3
     - 6159.3
     - port
     - clock
     - clock
     - clock
   * - ring clock
     - top to band 1
     - 1
     - top region, south channel, channel 1/2, channel 2/3
     - met1 16%, met2 17%, met3 50%, met4 16%
     - 5412.4
     - 5412.4
     - port
     - clock
     - clock
     - clock
   * - ring clock
     - top to band 2
     - 1
     - top region, south channel, channel 2/3, channel 1/2
     - met1 14%, met2 18%, met3 53%, met4 15%
     - 6160.7
     - 6160.7
     - port
     - clock
     - clock
     - clock
   * - ring clock
     - top to band 3
     - 1
     - top region, south channel, channel 2/3, channel 1/2
     - met1 19%, met2 8%, met3 57%, met4 16%
     - 6217.5
     - 6217.5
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
     - 587.6 / 223.5
     - 561.4 / 324.5
     - met1, met2, met3, met4
   * - presence
     - 44
     - 452.8 / 169.5
     - 576.8 / 397.3
     - met1, met2, met3, met4
