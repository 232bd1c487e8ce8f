# Whetstone-EVB

Whetstone-EVB is the hit-clustering event builder of a 64-channel SiPM PET readout
chip. It takes one registered hit per pixel per cycle from the 8x8 tile's front ends,
groups the hits of one coincidence window into an event, keeps the earliest
first-photon timestamps, sums the energies by row and column, and buffers a 288-bit
record in four SRAMs for the serializer. It runs at 80 MHz in sky130hd and sustains
one event every 10 cycles while every pixel hits every cycle.

The design has two levels: the band partition `evb_band`, hardened once and placed
four times, and the top `evb_top` with the merge, the record path, the event buffer
and the top of the configuration ring.

![Top level after placement, bands and SRAMs as macros](runs/pictures/evb_top_placed.png)

The picture shows the top after placement (the four band abstracts in the west, the
2 x 2 SRAM array in the east). It is not signed off.

## Targets and results

| target | requirement | measured | run | commit |
|---|---|---|---|---|
| core clock | 12.5 ns at ss_100C_1v60 | band placed WNS +1.56 ns, top placed WNS +2.26 ns (estimate on a placed band abstract) | band placement, top place run 5 | 5a92549 |
| throughput | one event in 10 cycles | 10 cycles per event | bench `workload` | 5a92549 |
| latency | at most 20 cycles | 17 cycles, worst band | bench `latency` | 5a92549 |
| band cells | about 17,000 | 27,997 (K = 3) | band trial synthesis | 5a92549 |
| band utilization | 54% at the final layout | 49% placed (sized for 54% after tree and repair) | band placement | 5a92549 |
| die | 4:1 | not yet final | | |
| static IR drop | 3% over both levels | not run | | |

## Status

Closed:

- specification, interface, review table, reference model and vectors;
- RTL of both levels, with CANDIDATES = 3 set by trial synthesis;
- self-checking top testbench with workload and latency figures;
- both levels placed on their floorplans at 12.5 ns.

Open:

- clock trees, routing, GDS and a full sign-off run of both levels;
- flat timing across the levels, scan shift simulation, four-state simulation;
- the band's cell count, 1.6 times the plan.

## Use

The project needs the installed `signoff` command, OpenROAD-flow-scripts (in
`$FLOW_HOME`), Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog, KLayout,
Magic and Netgen, and the sky130A kit with its SRAM macros in `$PDK_ROOT`.

| command | what it does |
|---|---|
| `make test` | the CI test command |
| `make band-place`, `make top-place` | each level through placement |
| `make signoff` | every level to GDS, then `signoff` and the project's own checks |
| `make cases` | regenerates the model's vectors in `tests/cases` |

Documents are in `doc/`: the specification with its floorplan and clocking, the
interface, and the design review. Runs are recorded in `runs/`.
