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

## Release 1.1

Release 1.1 is commit 61d879d: one `make signoff` from a clean checkout with an empty
build folder (2 h 1 min), then `make handoff` and `signoff run --release` on both levels
(runs/release_1_1.rst). Every figure in the table below comes from that run. Both levels
are signed off, and every own script passes. Later commits change documents, run records
and `make band-pin-slews`, which feeds no build.

| check | verdict |
|---|---|
| `signoff`, `evb_band` | SIGNOFF PASS (also with `--release`) |
| `signoff`, `evb_top` | SIGNOFF PASS (also with `--release`) |
| flat timing script | PASS, both modes at ss and ff |
| scan shift script | PASS, 12 of 12 chains |
| four-state script | PASS |
| targets script | PASS |
| `make handoff` | PASS, 37 files with a manifest |
| top views against flat timing (`make handoff-check`) | PASS, every port group within 8 ps (tolerance 20 ps) |

Release 1.0 (commit 97392d3, runs/release_1_0.rst) passed `signoff` on both levels but
missed flat timing on one hold path and the views' check on one port group. Release 1.1
replaces it.

## Targets and results

Figures from layouts rest on the SRAMs' typical-only Liberty, so those that involve the
SRAMs are estimates. Every figure comes from the release 1.1 run of commit 61d879d
(band and top sign-off in that run, and the own checks and hand-off targets of that run).

| target | requirement | measured |
|---|---|---|
| throughput | one event in 10 cycles | 10.0 cycles per event (bench `workload`) |
| latency, every band | at most 20 cycles | 17 cycles in each band (bench `latency`, targets script) |
| band setup, func, ss | slack >= 0 at 12.5 ns, 0.4 ns uncertainty, 5% OCV | +0.152 ns |
| band hold, every mode and corner | slack >= 0 | +0.012 ns (shift, ff) |
| band electrical limits | none over | none over |
| band utilization | 54% | 53.6% |
| band DRC, LVS, antennas | clean | clean |
| top setup, func, ss | slack >= 0 at 12.5 ns, 0.4 ns uncertainty, 5% OCV | +0.249 ns |
| top hold, both modes, every corner | slack >= 0 | +0.082 ns |
| top DRC, LVS, antennas, electrical, clocks, levels | clean | clean |
| SRAM addr0 and wmask0 slew (review R9) | the macro's 0.04 ns | 0.035 to 0.038 ns at ss, 0.018 to 0.019 ns at ff (`make top-clock-report`) |
| flat timing, both levels | slack >= 0 in both modes at ss and ff | func: setup +0.213 ns (evt_ready, ss), hold +0.348 ns (ss) and +0.062 ns (ff); shift: hold +0.372 ns (ss) and +0.062 ns (ff) |
| clock balance across the levels | band port registers within 0.3 ns of the top's mean | +0.045 to +0.083 ns at ss, +0.013 to +0.029 ns at ff; SRAM clk0 +0.016 to +0.165 ns |
| band channels | at most 20 um | 19.32 um |
| die outline | 4:1, at most 4,571,044 um2 | 4,276.16 x 1,068.96 um, 4.00:1, 4,571,044 um2 |
| layers | bands met1 to met4, no met5 signal over a band | met1 to met4; 0 met5 signal shapes over the bands |
| static IR drop | 3% over both levels | band 0.010% + top 0.725% = 0.735% |
| scan chains | 2 per band, 4 at the top, shifting | 12 of 12 chains shift (2,306 and 2,305 flip-flops a band chain, 428 and 427 at the top) |
| four-state reset | no control output unknown after reset | no unknown control output; 45 records left the event port |
| band cells | about 17,000 (an estimate) | 27,507 synthesized, 31,436 placed (K = 3) |
| top cells | about 15,000 (an estimate) | 8,563 synthesized, 12,796 placed |
| cells placed over the five placements | about 83,000 (an estimate) | 138,540 (4 x 31,436 + 12,796) |
| coverage | 90% lines and branches | 100% of counted lines and branches, both levels |
| mutants | 26 of 30, 14 of 20 | band 26 of 30 and 18 of 20; top 29 of 30 and 20 of 20 |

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

- specification with floorplan, clocking, port budgets with the release's flat slack, and
  bus plan; interface; review table with rows R1 to R9 and S1 to S6, each with its
  covering run;
- reference model, vectors and directed model tests; RTL of both levels, CANDIDATES = 3;
- self-checking top testbench, 12 runs, all passing, with coverage and mutant bars met;
- both levels built from a clean checkout and signed off by `signoff` (release 1.1),
  also with `--release`, with flat timing, scan shift, four-state and targets passing in
  the same run;
- clock balance across the levels: the band views state their port registers' insertion
  delay and the top's trunk aims at it (+0.045 to +0.083 ns at ss, limit 0.3 ns);
- SRAM pin drivers that meet the macro's slew limit at every corner; hold in the shift
  mode repaired after the tree; the repair on the routed database as a scripted stage;
- band views that read the band's sign-off extraction, take their setup values at the
  slews that the top gives at the band pins (scripts/band_pin_slews.tcl) and their hold
  values with fast edges; the top views agree with flat timing within 8 ps in every port
  group;
- each own check fails on its bad input (`make own-checks-test` in the release run);
- hand-off: `make handoff` from the release run, the bus plan and flat timing excerpts
  of that run (runs/bus_plan.rst, runs/release_1_1.rst), integration notes with the
  clock arrivals per corner.

Open:

- `signoff/pending` is empty. Seven mutants survive the bench (one at the top, six in
  the band, within the sign-off bars); each stands with the reason found for it in the
  coverage and mutants record.
- The band views are scalar and carry the slews of one top layout. A top that drives
  the band pins differently moves their error, and `make handoff-check` shows it at each
  release.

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
| `make band-pin-slews` | the slews that the routed top gives at the band pins, for the band views' table |
| `make cases` | regenerates the model's vectors in `tests/cases` |
| `make pictures` | redraws the layout pictures in `runs/pictures` |

Documents are in `doc/`: the specification with its floorplan and clocking, the
interface, the integration notes and the design review. Runs are recorded in `runs/`.
