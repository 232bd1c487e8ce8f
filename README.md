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

## Release 1.2

Release 1.2 is commit 30f5ea3: one `make signoff` from a clean checkout with an empty
build folder, which builds both levels with their spare cells, signs them off, applies
ECO 1 to the routed top as a metal-only change and signs that off as well, and runs the
own checks on the base top and on the ECO'd top. `make handoff` then built the hand-off
from the ECO'd top, and `signoff run --release` ran on every configuration
(runs/release_1_2.rst). Every figure below comes from that run. Later commits change
documents, run records, pictures, the figures that sign-off's record check compares
(runs/signoff.csv) and the pending list. None of them feeds the build.

Both levels and the ECO'd top are signed off, every own check passes, and
`signoff/pending` is empty. Two earlier runs of release 1.2 missed. The run of commit
1194080 failed the top's antenna check on one write data net into an SRAM, and the top
now drives each SRAM `din0` pin from a buffer against it (runs/write_data_buffers.rst).
The run of commit 63757ec failed `make handoff-check` on the hold of the ring inputs,
where the band views took hold with one fast edge at every pin, and their hold values
are now tables over the pin slew (runs/band_views.rst).

| check | verdict |
|---|---|
| `signoff`, `evb_band` | SIGNOFF PASS (27 passed), also with `--release` |
| `signoff`, `evb_top` | SIGNOFF PASS (30 passed), also with `--release` |
| `signoff`, `evb_top_eco1` | SIGNOFF PASS (31 passed), also with `--release` |
| flat timing, scan shift, four-state, targets (base top) | PASS, PASS, PASS, PASS |
| flat timing, scan shift, four-state, targets (ECO'd top) | PASS, PASS, PASS, PASS |
| `make handoff` (from the ECO'd top) | PASS, 44 files with a manifest, four standalone SDCs |
| `make handoff-check`, `make handoff-check-test` | PASS, every port group within 13 ps of flat timing at ss, tt and ff (tolerance 20 ps); PASS on both bad inputs |

Release 1.1 (commit 61d879d, runs/release_1_1.rst) signed off both levels without spare
cells or ECO 1. Release 1.2 replaces it.

## Targets and results

Figures from layouts rest on the SRAMs' typical-only Liberty, so those that involve the
SRAMs are estimates. Spare cells are counted apart: they serve changes, not the
function.

| target | requirement | measured |
|---|---|---|
| throughput | one event in 10 cycles | 10.0 cycles per event (bench `workload`) |
| latency, every band | at most 20 cycles | 17 cycles in each band (bench `latency`, targets script) |
| band setup, func, ss | slack >= 0 at 12.5 ns, 0.4 ns uncertainty, 5% OCV | +0.106 ns |
| band hold, every mode and corner | slack >= 0 | +0.024 ns |
| band electrical limits | none over | none over |
| band utilization | 54% | 53.6% without spares, 54.3% with them |
| band DRC, LVS, antennas | clean | clean |
| top setup, func, ss | slack >= 0 at 12.5 ns, 0.4 ns uncertainty, 5% OCV | +0.278 ns (ECO'd top +0.278 ns) |
| top hold, both modes, every corner | slack >= 0 | +0.088 ns (ECO'd top +0.088 ns) |
| top DRC, LVS, antennas, electrical, clocks, levels | clean | clean, base and ECO'd top |
| SRAM addr0 and wmask0 slew (review R9) | the macro's 0.04 ns | 0.035 to 0.038 ns at ss, 0.018 to 0.019 ns at ff (`make top-clock-report`) |
| flat timing, both levels | slack >= 0 in both modes at ss and ff | func: setup +0.267 ns (inputs, ss), hold +0.321 ns (ss) and +0.025 ns (ff); shift: hold +0.321 ns (ss) and +0.025 ns (ff); the same on the ECO'd top |
| clock balance across the levels | band port registers within 0.3 ns of the top's mean | -0.006 to +0.014 ns at ss, -0.014 to -0.005 ns at ff; SRAM clk0 +0.067 to +0.348 ns (limit 0.5 ns) |
| band channels | at most 20 um | 19.32 um |
| die outline | 4:1, at most 4,571,044 um2 | 4,276.16 x 1,068.96 um, 4.00:1, 4,571,044 um2 |
| layers | bands met1 to met4, no met5 signal over a band | met1 to met4; 0 met5 signal shapes over the bands |
| static IR drop | 3% over both levels | band 0.010% + top 0.727% = 0.738% |
| scan chains | 2 per band, 4 at the top, shifting | 12 of 12 chains shift, on the base and the ECO'd top |
| four-state reset | no control output unknown after reset | no unknown control output; 45 records left the event port |
| band cells | about 17,000 (an estimate) | 27,507 synthesized; 31,383 placed, and 416 spares (31,799) |
| top cells | about 15,000 (an estimate) | 8,563 synthesized; 12,792 placed, and 247 spares (13,039) |
| cells placed over the five placements | about 83,000 (an estimate) | 138,324 without spares, 140,235 with them |
| ECO 1, metal only | no cell added, moved, resized or removed | 0, 0, 0, 0; 20 nets rerouted |
| coverage | 90% lines and branches | 100% of counted lines and branches, both levels and the patched RTL |
| mutants | 26 of 30, 14 of 20 | band 26 of 30 and 18 of 20; top 29 of 30 and 20 of 20; patched RTL 27 of 30 and 20 of 20 |

The cell counts of the requirements were first estimates. At `CANDIDATES` = 3, the
smallest accepted value, the band synthesizes to 27,507 cells, because its sorter and
window check hold 15,539 cells of 18-bit modular compares and the muxes they drive; the
specification's size section gives the count by unit. The design is neither padded nor
cut to meet the estimate.

## Status

RTL freeze is declared at the RTL of commit 09c5f18, which no later commit changed. ECO 1
changes it only through the patch in `eco/eco1`, applied to a copy. The outlines that
the freeze fixes are derived in the specification's floorplan section (band
522.56 x 990.08 um at 54%, die 4,276.16 x 1,068.96 um, 4.571 mm2).

Closed:

- specification with floorplan, spare cells, clocking with the breakdown of the clock
  arrival, port budgets and bus plan; interface with the event record on `evt_data`;
  review table with rows R1 to R9, S1 to S6, H1, H2 and E1 to E5, each with its covering
  run;
- reference model, vectors and directed model tests; RTL of both levels, CANDIDATES = 3;
- self-checking top testbench, 12 runs, all passing, with coverage and mutant bars met,
  on the base RTL and on the patched RTL of ECO 1;
- spare cell groups in both levels, placed by query after global placement, with every
  register within the 250 um reach of a group (runs/spare_cells.rst);
- both levels built from a clean checkout with their spares and signed off by `signoff`,
  with a buffer against each SRAM `din0` pin that keeps the write data wires within the
  antenna rule (runs/write_data_buffers.rst);
- ECO 1 on the routed top from spares and metal only, signed off: equivalence against
  the patched RTL, frozen base layers, pins and outline, gate simulation, electrical
  checks and the goals pass (runs/eco1.rst);
- flat timing, scan shift, four-state and targets on the base top and on the ECO'd top;
- hand-off from the ECO'd top with SDCs that the timer writes and that stand alone, read
  back against sign-off's slack within 0.5 ps, and its top views within 13 ps of flat
  timing, on band views whose hold values are tables over the pin slew
  (runs/band_views.rst).

Open:

- The ECO script repairs antennas on its rerouted nets by jumpers only, and on the one
  net where that was tried the repair inserted no jumper. ECO 1 now ends its long net at
  a large gate instead, so a later ECO with a long net may need the same care.
- Mutants that survive the bench within the sign-off bars, each with its reason in the
  coverage and mutants record.
- The band views' setup values are scalar, taken at the largest slews that one top
  layout gave at the band pins (their hold values are tables over the slew).
  `make handoff-check` shows their error at each release.

## Use

The project needs the installed `signoff` command, OpenROAD-flow-scripts in
`$FLOW_HOME`, Yosys with read_slang, OpenROAD, OpenSTA, Verilator, Icarus Verilog,
KLayout, Magic and Netgen, and the sky130A kit with its SRAM macros in `$PDK_ROOT`.

| command | what it does |
|---|---|
| `make test` | the CI test command: model tests, bench, coverage and mutants of both levels, the patched bench of ECO 1, both levels through placement, early sign-off and floorplan checks |
| `make band-place`, `make top-place` | each level through placement, spare cells included |
| `make band-final`, `make band-views`, `make top-final` | routing, the repair on the routed database, GDS and the band's views for the top |
| `make eco1-sources`, `make eco1-final`, `make signoff-eco1` | the patched copy, ECO 1 on the routed top with its GDS, and its sign-off |
| `make signoff` | every level to GDS and ECO 1, then `signoff` on the three configurations and the own checks on the base and the ECO'd top |
| `make own-checks`, `make own-checks-eco1` | flat timing, scan shift, four-state simulation and the remaining targets |
| `make own-checks-test` | each own check on its bad input |
| `make eco1-nets` | load and slew of every net of ECO 1 at ss |
| `make handoff`, `make handoff-check`, `make handoff-check-test` | the hand-off views from the ECO'd top, the top views against flat timing, and that check on its bad inputs |
| `make bus-plan` | the bus plan measured on the routed layout, with the flat slack of each hop |
| `make band-pin-slews` | the largest and smallest slews that the routed top gives at the band pins, for the band views' setup table and the range of their hold tables |
| `make cases` | regenerates the model's vectors in `tests/cases` |
| `make pictures` | redraws the layout pictures in `runs/pictures` |

Documents are in `doc/`: the specification with its floorplan and clocking, the
interface, the integration notes and the design review. Runs are recorded in `runs/`.
