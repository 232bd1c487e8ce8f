Bus plan as routed
==================

Written by ``make bus-plan`` (scripts/bus_plan.tcl) on top route run 15 and band route
run 4, with flat timing of their sign-off netlists and parasitics (top sign-off run 6,
band sign-off run 7) in the functional mode at ss_100C_1v60 and ff_n40C_1v95.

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
     - +0.523 ff
   * - result chain
     - band 1 to 2
     - 197
     - channel 1/2
     - met3
     - 22.0
     - 20.8
     - flop
     - 1, feedthrough
     - +7.401 ss
     - +0.500 ff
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
     - met1 30%, met2 21%, met3 46%, met4 2%, met5 1%
     - 415.9
     - 139.5
     - flop
     - none, clock gate enable (1); 1 at the pin (196)
     - +6.668 ss
     - +0.328 ff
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
     - +4.812 ss
     - +0.282 ff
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
     - +4.806 ss
     - +0.381 ff
   * - presence
     - band 3 to 2
     - 33
     - channel 2/3
     - met3
     - 22.0
     - 20.8
     - flop
     - 1, feedthrough (22); none, clock gate enable (1); 1 after logic (10)
     - +4.869 ss
     - +0.389 ff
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
     - +7.804 ss
     - +0.614 ff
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
     - +7.224 ss
     - +0.590 ff
   * - adjacency
     - band 3 to 2
     - 8
     - channel 2/3
     - met3
     - 20.7
     - 20.7
     - flop
     - 1 after logic
     - +7.286 ss
     - +0.598 ff
   * - configuration
     - top to band 0
     - 18
     - south channel
     - met1 81%, met2 3%, met3 17%
     - 1689.1
     - 1602.1
     - flop (17); logic (1)
     - 1 at the pin
     - +7.701 ss
     - +0.551 ff
   * - configuration
     - top to band 1
     - 18
     - south channel
     - met1 71%, met2 3%, met3 25%
     - 1131.9
     - 1046.6
     - flop (17); logic (1)
     - 1 at the pin
     - +8.506 ss
     - +0.312 ff
   * - configuration
     - top to band 2
     - 18
     - south channel
     - met1 65%, met2 5%, met3 30%
     - 588.7
     - 496.7
     - flop (17); logic (1)
     - 1 at the pin
     - +8.641 ss
     - +0.131 ff
   * - configuration
     - top to band 3
     - 18
     - south channel
     - met1 49%, met2 19%, met3 32%
     - 158.8
     - 91.9
     - flop (17); logic (1)
     - 1 at the pin
     - +8.670 ss
     - +0.067 ff
   * - ring serial
     - top to band 0
     - 1
     - top region, south channel, channel 1/2
     - met1 36%, met2 8%, met3 49%, met4 7%, met5 <1%
     - 4862.0
     - 4862.0
     - port
     - 144, ring segment
     - +23.733 ss
     - +1.705 ff
   * - ring serial
     - band 0 to 1
     - 1
     - south channel
     - met1 96%, met2 4%
     - 443.4
     - 443.4
     - flop
     - 144, ring segment
     - +45.126 ss
     - +0.929 ff
   * - ring serial
     - band 1 to 2
     - 1
     - south channel
     - met1 97%, met2 3%
     - 441.4
     - 441.4
     - flop
     - 144, ring segment
     - +45.206 ss
     - +0.890 ff
   * - ring serial
     - band 2 to 3
     - 1
     - south channel
     - met1 38%, met2 7%, met3 55%
     - 461.8
     - 461.8
     - flop
     - 144, ring segment
     - +45.082 ss
     - +0.927 ff
   * - ring serial
     - band 3 to top
     - 1
     - south channel, top region
     - met1 98%, met2 2%
     - 321.8
     - 321.8
     - flop
     - 1 after logic
     - +45.447 ss
     - +0.861 ff
   * - ring controls
     - top to band 0
     - 4
     - south channel
     - met1 63%, met2 3%, met3 34%
     - 1950.5
     - 1933.2
     - logic
     - none, asynchronous reset (1); none, clock gate enable (3)
     - +17.746 ss
     - +0.714 ff
   * - ring controls
     - top to band 1
     - 4
     - south channel
     - met1 49%, met2 3%, met3 48%
     - 1408.1
     - 1379.7
     - logic
     - none, asynchronous reset (1); none, clock gate enable (3)
     - +18.530 ss
     - +0.500 ff
   * - ring controls
     - top to band 2
     - 4
     - south channel
     - met1 48%, met2 4%, met3 48%
     - 838.4
     - 825.0
     - logic
     - none, asynchronous reset (1); none, clock gate enable (3)
     - +19.333 ss
     - +0.245 ff
   * - ring controls
     - top to band 3
     - 4
     - south channel
     - met1 96%, met2 4%
     - 278.6
     - 262.7
     - logic
     - none, asynchronous reset (1); none, clock gate enable (3)
     - +19.320 ss
     - +0.268 ff
   * - ring clock
     - top to band 0
     - 1
     - top region, south channel, channel 0/1, channel 2/3, channel 1/2
     - met1 7%, met2 9%, met3 60%, met4 24%
     - 6138.3
     - 6138.3
     - port
     - clock
     - clock
     - clock
   * - ring clock
     - top to band 1
     - 1
     - top region, south channel, channel 1/2, channel 2/3
     - met1 8%, met2 9%, met3 58%, met4 25%
     - 5397.2
     - 5397.2
     - port
     - clock
     - clock
     - clock
   * - ring clock
     - top to band 2
     - 1
     - top region, south channel, channel 2/3, channel 1/2
     - met1 7%, met2 <1%, met3 55%, met4 33%, met5 5%
     - 6155.0
     - 6155.0
     - port
     - clock
     - clock
     - clock
   * - ring clock
     - top to band 3
     - 1
     - top region, south channel, channel 2/3, channel 1/2
     - met1 7%, met2 <1%, met3 69%, met4 24%
     - 6199.3
     - 6199.3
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
