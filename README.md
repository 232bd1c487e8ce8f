# Whetstone-EVB

Whetstone-EVB is the hit-clustering event builder of a 64-channel SiPM PET readout
chip. It takes one registered hit per pixel per cycle from the 8x8 tile's front ends,
groups the hits of one coincidence window into an event, keeps the earliest
first-photon timestamps, sums the energies by row and column, and buffers a 288-bit
record in four SRAMs for the serializer. It runs at 80 MHz in sky130hd and sustains
one event every 10 cycles while every pixel hits every cycle.

The design has two levels: the band partition `evb_band`, hardened once and placed
four times (`u_band0` to `u_band3`, west to east), and the top `evb_top` with the merge,
the record path, the event buffer and the top of the configuration ring.

![Routed top: the four band abstracts in the west, the 2 x 2 SRAM array with its strip in the east, the met4 and met5 grid over all](runs/pictures/evb_top.png)

**The design is not signed off.** Both levels have been routed and judged by `signoff`,
and the misses below stand in `signoff/pending`.

## Targets and results

Figures from layouts rest on the SRAMs' typical-only Liberty, and the top's on an
abstract of the band after its clock tree, so they are estimates.

| target | requirement | measured | run | commit |
|---|---|---|---|---|
| throughput | one event in 10 cycles | 10.0 cycles per event | bench `workload` | 09c5f18 |
| latency, every band | at most 20 cycles | 17 cycles | bench `latency` | 09c5f18 |
| top setup, func, ss | slack >= 0 at 12.5 ns, 0.4 ns uncertainty, 5% OCV | +0.725 ns | top sign-off run 2 | 204c578 |
| top hold, func, ff / shift, ss | slack >= 0 | +0.086 ns / **-4.622 ns** | top sign-off run 2 | 204c578 |
| band setup, func, ss | slack >= 0 | **-0.073 ns** | band sign-off run 1 (RTL before fb24f35) | b8528c2 |
| band hold, shift, ss | slack >= 0 | **-3.951 ns** | band sign-off run 1 | b8528c2 |
| band utilization | 54% | 54.5% | band sign-off run 1 | b8528c2 |
| band channels | at most 20 um | 19.32 um | top floorplan check | 204c578 |
| die outline | 4:1 | 4209.46 x 1068.96 um, **3.94:1** | top route run 9 | 204c578 |
| layers | bands met1 to met4, no met5 signal over a band | met1 to met4; 0 met5 signal shapes over the bands | floorplan check | 204c578 |
| static IR drop | 3% over both levels | band 0.012%, top 0.16% (top run without the band GDS) | sign-off runs | 204c578 |
| band DRC, LVS, antennas | clean | clean | band sign-off run 1 | b8528c2 |
| top DRC, LVS | clean | not run: needs the routed band GDS | | |
| band cells | about 17,000 | **27,997** synthesized, 32,983 placed (K = 3) | band trial synthesis, sign-off run 1 | 5a92549 |
| top cells | about 15,000 | 8,563 synthesized, 13,532 placed | top sign-off run 2 | 204c578 |
| coverage | 90% lines and branches | 100% of counted lines and branches, both levels | bench runs | 5e1a804 |
| mutants | 85% of 30, 70% of 20 | top 28 of 30 and 20 of 20; **band 24 of 30** and 18 of 20 | mutant runs | 5e1a804 |

## Status

Closed:

- specification with floorplan, clocking, port budgets and bus plan; interface; review
  table with rows R1 to R9 and S1 to S6, each with its covering run;
- reference model, vectors and directed model tests;
- RTL of both levels, CANDIDATES = 3 set by trial synthesis;
- self-checking top testbench, 12 runs, all passing;
- both levels through placement on their designed floorplans, scan chains stitched by
  location (two per band, four at the top);
- the top routed, filled and streamed to GDS; a routed band GDS with clean DRC, LVS and
  antennas, of the RTL before commit fb24f35.

Open (each in `signoff/pending` or below):

- shift-mode hold and port skew at both levels: the ring registers behind the clock mux
  take their shift clock from the end of the `clk` tree;
- band setup at the slot clock gates (-0.073 ns) and band electrical limits after the
  last antenna pass, both on the first routed band;
- band mutants at 24 of 30: survivors in single sorter exchanges and one chain station bit that no top port shows;
- the top's DRC, LVS, power, IR and levels checks, which need the routed band views;
- the die is 3.94:1 against 4:1;
- the band's cell count is 1.6 times the plan, and no value of CANDIDATES comes near it;
- the band on the current RTL is routed only globally (`make band-final band-views`
  continues it), and the top has not been routed again on those views;
- flat timing and the scan shift simulation have run only on pre-route databases.

RTL freeze is not declared yet.

## Use

The project needs the installed `signoff` command, OpenROAD-flow-scripts in
`$FLOW_HOME`, Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog, KLayout, Magic
and Netgen, and the sky130A kit with its SRAM macros in `$PDK_ROOT`.

| command | what it does |
|---|---|
| `make test` | the CI test command: model tests, bench and mutants, both levels through placement, early sign-off and floorplan checks |
| `make band-place`, `make top-place` | each level through placement |
| `make band-final`, `make band-views`, `make top-final` | routing, GDS and the band's views for the top |
| `make signoff` | every level to GDS, then `signoff` on each level and the own checks |
| `make own-checks` | flat timing, scan shift, four-state simulation and the remaining targets |
| `make cases` | regenerates the model's vectors in `tests/cases` |
| `make pictures` | redraws the layout pictures in `runs/pictures` |

Documents are in `doc/`: the specification with its floorplan and clocking, the
interface, and the design review. Runs are recorded in `runs/`.
