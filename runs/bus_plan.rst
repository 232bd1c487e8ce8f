Bus plan as routed
==================

Written by ``make bus-plan`` (scripts/bus_plan.tcl) in the release 1.2.2 run (commit b927740), on the base top and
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
     - +7.359 ss
     - +0.529 ff
   * - result chain
     - band 1 to 2
     - 197
     - channel 1/2
     - met3
     - 22.0
     - 20.8
     - flop
     - 1, feedthrough
     - +7.360 ss
     - +0.495 ff
   * - result chain
     - band 2 to 3
     - 197
     - channel 2/3
     - met3
     - 23.4
     - 20.8
     - flop
     - 1, feedthrough
     - +7.355 ss
     - +0.529 ff
   * - result chain
     - band 3 to top
     - 197
     - top region
     - met1 26%, met2 20%, met3 51%, met4 2%, met5 1%
     - 437.4
     - 151.6
     - flop
     - none, clock gate enable (1); 1 at the pin (196)
     - +6.857 ss
     - +0.322 ff
   * - presence
     - band 0 to 1
     - 33
     - channel 0/1
     - met3
     - 22.0
     - 20.8
     - flop
     - 1, feedthrough (22); none, clock gate enable (1); 1 after logic (10)
     - +4.850 ss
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
     - +4.851 ss
     - +0.260 ff
   * - presence
     - band 2 to 3
     - 33
     - channel 2/3
     - met3
     - 22.0
     - 20.8
     - flop
     - 1, feedthrough (22); none, clock gate enable (1); 1 after logic (10)
     - +4.845 ss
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
     - +4.756 ss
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
     - +4.664 ss
     - +0.336 ff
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
     - +7.798 ss
     - +0.644 ff
   * - adjacency
     - band 1 to 2
     - 8
     - channel 1/2
     - met3
     - 20.7
     - 20.7
     - flop
     - 1 after logic
     - +7.799 ss
     - +0.611 ff
   * - adjacency
     - band 2 to 3
     - 8
     - channel 2/3
     - met3
     - 20.7
     - 20.7
     - flop
     - 1 after logic
     - +7.794 ss
     - +0.645 ff
   * - adjacency
     - band 1 to 0
     - 8
     - channel 0/1
     - met3
     - 20.7
     - 20.7
     - flop
     - 1 after logic
     - +7.149 ss
     - +0.625 ff
   * - adjacency
     - band 2 to 1
     - 8
     - channel 1/2
     - met3
     - 20.7
     - 20.7
     - flop
     - 1 after logic
     - +7.058 ss
     - +0.626 ff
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
     - +0.623 ff
   * - configuration
     - top to band 0
     - 18
     - south channel
     - met1 80%, met2 2%, met3 15%, met4 <1%, met5 2%
     - 1692.0
     - 1565.7
     - flop (17); logic (1)
     - 1 at the pin
     - +7.102 ss
     - +0.671 ff
   * - configuration
     - top to band 1
     - 18
     - south channel
     - met1 72%, met2 3%, met3 22%, met4 <1%, met5 3%
     - 1149.2
     - 1010.3
     - flop (17); logic (1)
     - 1 at the pin
     - +7.987 ss
     - +0.431 ff
   * - configuration
     - top to band 2
     - 18
     - south channel
     - met1 65%, met2 5%, met3 25%, met4 <1%, met5 6%
     - 596.9
     - 462.3
     - flop (17); logic (1)
     - 1 at the pin
     - +8.993 ss
     - +0.252 ff
   * - configuration
     - top to band 3
     - 18
     - south channel
     - met1 47%, met2 12%, met3 38%, met4 <1%, met5 3%
     - 199.9
     - 123.0
     - flop (17); logic (1)
     - 1 at the pin
     - +9.436 ss
     - +0.158 ff
   * - ring serial
     - top to band 0
     - 1
     - top region, south channel
     - met1 53%, met2 6%, met3 34%, met4 7%, met5 <1%
     - 4770.4
     - 4770.4
     - port
     - 144, ring segment
     - +23.914 ss
     - +1.659 ff
   * - ring serial
     - band 0 to 1
     - 1
     - south channel
     - met1 93%, met2 7%
     - 457.0
     - 457.0
     - flop
     - 144, ring segment
     - +45.103 ss
     - +0.931 ff
   * - ring serial
     - band 1 to 2
     - 1
     - south channel
     - met1 <1%, met2 3%, met3 96%
     - 439.0
     - 439.0
     - flop
     - 144, ring segment
     - +45.487 ss
     - +0.793 ff
   * - ring serial
     - band 2 to 3
     - 1
     - south channel
     - met1 28%, met2 11%, met3 61%
     - 479.8
     - 479.8
     - flop
     - 144, ring segment
     - +45.084 ss
     - +0.926 ff
   * - ring serial
     - band 3 to top
     - 1
     - top region, south channel
     - met1 49%, met2 51%
     - 779.6
     - 779.6
     - flop
     - 1 after logic
     - +45.885 ss
     - +0.781 ff
   * - ring controls
     - top to band 0
     - 4
     - south channel
     - met1 72%, met2 4%, met3 25%
     - 2031.7
     - 1980.1
     - logic
     - none, asynchronous reset (1); none, clock gate enable (3)
     - +18.538 ss
     - +0.826 ff
   * - ring controls
     - top to band 1
     - 4
     - south channel
     - met1 63%, met2 3%, met3 34%
     - 1459.2
     - 1410.5
     - logic
     - none, asynchronous reset (1); none, clock gate enable (3)
     - +19.524 ss
     - +0.610 ff
   * - ring controls
     - top to band 2
     - 4
     - south channel
     - met1 57%, met2 4%, met3 38%
     - 915.6
     - 862.7
     - logic
     - none, asynchronous reset (1); none, clock gate enable (3)
     - +20.472 ss
     - +0.315 ff
   * - ring controls
     - top to band 3
     - 4
     - south channel
     - met1 95%, met2 5%
     - 326.0
     - 292.7
     - logic
     - none, asynchronous reset (1); none, clock gate enable (3)
     - +20.398 ss
     - +0.365 ff
   * - ring clock
     - top to band 0
     - 1
     - top region, south channel, channel 0/1, channel 2/3, channel 1/2
     - met1 9%, met2 21%, met3 59%, met4 12%
     - 6097.6
     - 6097.6
     - port
     - clock
     - clock
     - clock
   * - ring clock
     - top to band 1
     - 1
     - top region, south channel, channel 1/2, channel 2/3
     - met1 10%, met2 20%, met3 56%, met4 13%
     - 5365.6
     - 5365.6
     - port
     - clock
     - clock
     - clock
   * - ring clock
     - top to band 2
     - 1
     - top region, south channel, channel 2/3, channel 1/2
     - met1 9%, met2 21%, met3 58%, met4 12%
     - 6107.5
     - 6107.5
     - port
     - clock
     - clock
     - clock
   * - ring clock
     - top to band 3
     - 1
     - top region, south channel, channel 2/3, channel 1/2
     - met1 13%, met2 8%, met3 63%, met4 16%
     - 6133.6
     - 6133.6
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
