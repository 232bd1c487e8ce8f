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

![Routed top: the four routed bands in the west, the 2 x 2 SRAM array with its strip in the east, the met4 and met5 grid over all](runs/pictures/evb_top.png)

**Both levels are signed off by `signoff`: band sign-off run 7 and top sign-off run 6
end in SIGNOFF PASS, and both pass `signoff run --release` on the same databases.** Flat
timing across both levels passes in both modes at ss and ff, and so do the scan shift
and four-state simulations. Two own checks miss: the targets script finds the bands'
port registers 0.41 to 0.43 ns after the top's mean clock arrival at ss (limit 0.3 ns),
and the top views disagree with flat timing by up to 0.23 ns at the hit and ring inputs.
Both stand in `signoff/pending` and below. Release 1.0, a `make signoff` and `make
handoff` from a clean checkout, has not been run yet.

## Targets and results

Figures from layouts rest on the SRAMs' typical-only Liberty, so those that involve the
SRAMs are estimates. The band figures come from band sign-off run 7 and the top figures
from top sign-off run 6 and the own checks, on the routed databases of band route run 4
and top route run 15. The scripts of commit 60d3e68 rebuild both databases (the band's
bit for bit, checked by a second run of its repair stage).

| target | requirement | measured | run | commit |
|---|---|---|---|---|
| throughput | one event in 10 cycles | 10.0 cycles per event | bench `workload`, both sign-off runs | 60d3e68 |
| latency, every band | at most 20 cycles | 17 cycles in each band | bench `latency`, targets script | 60d3e68 |
| band setup, func, ss | slack >= 0 at 12.5 ns, 0.4 ns uncertainty, 5% OCV | +0.152 ns | band sign-off run 7 | 60d3e68 |
| band hold, every mode and corner | slack >= 0 | +0.012 ns (shift, ff) | band sign-off run 7 | 60d3e68 |
| band electrical limits | none over | none over | band sign-off run 7 | 60d3e68 |
| band utilization | 54% | 53.6% | band sign-off run 7 | 60d3e68 |
| band DRC, LVS, antennas | clean | clean | band sign-off run 7 | 60d3e68 |
| top setup, func, ss | slack >= 0 at 12.5 ns, 0.4 ns uncertainty, 5% OCV | +0.383 ns | top sign-off run 6 | 60d3e68 |
| top hold, both modes, every corner | slack >= 0 | +0.022 ns (ff) | top sign-off run 6 | 60d3e68 |
| top DRC, LVS, antennas, electrical, clocks, levels | clean | clean | top sign-off run 6 | 60d3e68 |
| SRAM addr0 and wmask0 slew (review R9) | the macro's 0.04 ns | 0.035 to 0.038 ns at ss, 0.018 to 0.019 ns at ff | top sign-off run 6, top clock report | 60d3e68 |
| flat timing, both levels | slack >= 0 in both modes at ss and ff | func: setup +0.010 ns (evt_ready, ss), hold +0.302 ns (ss) and +0.062 ns (ff); shift: hold +0.327 ns (ss) and +0.062 ns (ff) | flat timing script | 60d3e68 |
| clock balance across the levels | band port registers within 0.3 ns of the top's mean | **+0.405 to +0.426 ns** at ss, +0.146 to +0.155 ns at ff; SRAM clk0 -0.069 to +0.131 ns | targets script | 60d3e68 |
| band channels | at most 20 um | 19.32 um | targets script | 60d3e68 |
| die outline | 4:1, at most 4,571,044 um2 | 4,276.16 x 1,068.96 um, 4.00:1, 4,571,044 um2 | top sign-off run 6 (goal) | 60d3e68 |
| layers | bands met1 to met4, no met5 signal over a band | met1 to met4; 0 met5 signal shapes over the bands | targets script | 60d3e68 |
| static IR drop | 3% over both levels | band 0.010% + top 0.724% = 0.734% | targets script | 60d3e68 |
| scan chains | 2 per band, 4 at the top, shifting | 12 of 12 chains shift (2,306 and 2,305 flip-flops a band chain, 427 and 428 at the top) | scan shift script | 60d3e68 |
| four-state reset | no control output unknown after reset | no unknown control output; 45 records left the event port | four-state script | 60d3e68 |
| band cells | about 17,000 (an estimate) | 27,507 synthesized, 31,436 placed (K = 3) | band sign-off run 7 | 60d3e68 |
| top cells | about 15,000 (an estimate) | 8,563 synthesized, 13,089 placed | top sign-off run 6 | 60d3e68 |
| cells placed over the five placements | about 83,000 (an estimate) | 138,833 (4 x 31,436 + 13,089) | both sign-off runs | 60d3e68 |
| coverage | 90% lines and branches | 100% of counted lines and branches, both levels | both sign-off runs | 60d3e68 |
| mutants | 26 of 30, 14 of 20 | band 26 of 30 and 18 of 20; top 29 of 30 and 20 of 20 | both sign-off runs | 60d3e68 |

The cell counts of the requirements were first estimates. At `CANDIDATES` = 3, the
smallest accepted value, the band synthesizes to 27,507 cells, because its sorter and
window check hold 15,539 cells of 18-bit modular compares and the muxes they drive; the
specification's size section gives the count by unit. The design is neither padded nor
cut to meet the estimate.

## Status

RTL freeze is declared at the RTL of commit 09c5f18, which no later commit changed. The
outlines that it fixes are derived in the specification's floorplan section (band
522.56 x 990.08 um at 54%, die 4,276.16 x 1,068.96 um, 4.571 mm2).

Closed:

- specification with floorplan, clocking, port budgets and bus plan; interface; review
  table with rows R1 to R9 and S1 to S6, each with its covering run;
- reference model, vectors and directed model tests; RTL of both levels, CANDIDATES = 3;
- self-checking top testbench, 12 runs, all passing, with coverage and mutant bars met;
- the band routed with its placement density capped, repaired on the routed database
  and signed off (SIGNOFF PASS), its views written one corner a session with derated
  checks;
- the top on the routed band views: SRAM pin drivers that meet the macro's slew limit,
  hold repaired in the shift mode after the tree, the same repair on the routed
  database, signed off (SIGNOFF PASS, levels included);
- the project's own checks on the final layouts: flat timing in both modes at ss and ff, scan shift through all 12 chains and the four-state simulation pass, and each own check fails on its bad input;
- hand-off scripts: `make handoff`, the top views' check against flat timing and the bus
  plan measured on the layout.

Open:

- clock balance across the levels (targets script): at ss the bands' port registers have
  their mean arrival 0.405 to 0.426 ns after the top's mean, against 0.3 ns. The top's
  trunk aims the band clock pins at the insertion delay that the band view gives, and on
  the band of route run 4 the port registers sit 0.32 ns later than that.
  Flat timing passes at every boundary. The fix is to aim the trunk at the port
  registers' insertion, which needs the top built again from the tree;
- the top views' check (`make handoff-check`) fails its 20 ps tolerance at the hit and
  ring inputs: hold at the hit inputs is 0.162 ns more optimistic in the view than in
  flat timing at ss, and setup at the ring inputs 0.233 ns. The band views are scalar
  and written with ideal slews at the band pins, where the top's tree and port buffers
  deliver 0.2 to 0.3 ns at ss;
- release 1.0: one `make signoff` and `make handoff` from a clean checkout, the budgets
  and bus plan of the specification from that run, and `signoff run --release` on both
  levels, have not been run; the figures above come from the stage-by-stage runs of
  this checkout.

## Use

The project needs the installed `signoff` command, OpenROAD-flow-scripts in
`$FLOW_HOME`, Yosys with read_slang, OpenROAD, OpenSTA, Verilator, Icarus Verilog,
KLayout, Magic and Netgen, and the sky130A kit with its SRAM macros in `$PDK_ROOT`.

| command | what it does |
|---|---|
| `make test` | the CI test command: model tests, bench, coverage and mutants of both levels, both levels through placement, early sign-off and floorplan checks |
| `make band-place`, `make top-place` | each level through placement |
| `make band-final`, `make band-views`, `make top-final` | routing, the repair on the routed database, GDS and the band's views for the top |
| `make signoff` | every level to GDS, then `signoff` on each level and the own checks |
| `make own-checks` | flat timing, scan shift, four-state simulation and the remaining targets |
| `make own-checks-test` | each own check on its bad input |
| `make handoff`, `make handoff-check`, `make handoff-check-test` | the hand-off views, the top views against flat timing, and that check on a bad view |
| `make bus-plan` | the bus plan measured on the routed layout, with the flat slack of each hop |
| `make cases` | regenerates the model's vectors in `tests/cases` |
| `make pictures` | redraws the layout pictures in `runs/pictures` |

Documents are in `doc/`: the specification with its floorplan and clocking, the
interface, the integration notes and the design review. Runs are recorded in `runs/`.
