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

## Release 1.2.1

Release 1.2.1 repairs three faults of release 1.2 (design review rows A1 to A3). A core
reset no longer moves the event port between clock edges, the ring-in-reset flag and
the core reset each reach one register per decision, so a configuration copy is whole
or not made and a status answer is never torn, and the top's supply feeds stand at both
ends of every met5 strap. The RTL changes are in `evb_ring_top` and `evb_readout`, so
the top was built again in a new run with ECO 1 on it. The band's RTL did not change,
and it came out with the netlist and figures of release 1.2.

The run is `make signoff SIGNOFF_FLAGS=--record` in a clone that began with an empty
build folder and was pulled forward as the repair landed. Content stamps reran each
stage whose inputs changed, and every stage's inputs are those of commit 762f1aa. The
first pass stopped in ECO 1 on an antenna finding of its write data net. After the fix
in 762f1aa the ECO stage, its sign-off and its own checks ran again, followed by
`make handoff`, the hand-off checks and `signoff run --release` on every configuration
(runs/release_1_2_1.rst). Every figure below comes from that run, and runs/signoff.csv
holds its recorded figures. Later commits change documents, run records, pictures and
that file. None of them feeds the build.

Both levels and the ECO'd top are signed off, and flat timing, scan shift, the
four-state run, the targets script and the supply feed check pass on both tops.
`make handoff-check` misses its 20 ps tolerance on one port group, the setup of the ring
inputs at ss, where the top view is 43 ps optimistic on 18.5 ns of slack. The band
views' setup values were taken at the release 1.2 top's pin slews, and this top drives
the bands' ring inputs harder. The miss stands in `signoff/pending`, and the fix, views
written with this top's slews, feeds the top's flow and needs another release run.

| check | verdict |
|---|---|
| `signoff`, `evb_band` | SIGNOFF PASS (26 passed with `--record`, 27 with `--release`) |
| `signoff`, `evb_top` | SIGNOFF PASS (29 passed with `--record`, 30 with `--release`) |
| `signoff`, `evb_top_eco1` | SIGNOFF PASS (30 passed with `--record`, 31 with `--release`) |
| flat timing, scan shift, four-state, targets, supply feeds (base top) | PASS, PASS, PASS, PASS, PASS |
| flat timing, scan shift, four-state, targets (ECO'd top) | PASS, PASS, PASS, PASS |
| `make handoff` (from the ECO'd top) | PASS, 44 files with a manifest, four standalone SDCs read back against sign-off within 0.5 ps |
| `make handoff-check`, `make handoff-check-test` | FAIL on the ring inputs' setup at ss (+0.043 ns, tolerance 0.020 ns), every other group within 11 ps at ss, tt and ff; PASS on both bad inputs |
| `make race-tests` | PASS, 6 of 6 forced races whole (3 of 10 split on the release 1.2 RTL) |

Release 1.2 (commit 30f5ea3, runs/release_1_2.rst) and release 1.1 (commit 61d879d,
runs/release_1_1.rst) stay buildable at their commits. Release 1.2.1 replaces them.

## Targets and results

Figures from layouts rest on the SRAMs' typical-only Liberty, so those that involve the
SRAMs are estimates. Spare cells are counted apart: they serve changes, not the
function.

| target | requirement | measured |
|---|---|---|
| throughput | one event in 10 cycles | 10.0 cycles per event (bench `workload`) |
| latency, every band | at most 20 cycles | 18 cycles in each band, from the window's close to the first row's write (bench `latency`, targets script) |
| band setup, func, ss | slack >= 0 at 12.5 ns, 0.4 ns uncertainty, 5% OCV | +0.106 ns |
| band hold, every mode and corner | slack >= 0 | +0.024 ns |
| band electrical limits | none over | none over |
| band utilization | 54% | 53.6% without spares, 54.3% with them |
| band DRC, LVS, antennas | clean | clean |
| top setup, func, ss | slack >= 0 at 12.5 ns, 0.4 ns uncertainty, 5% OCV | +0.280 ns (ECO'd top +0.282 ns) |
| top hold, both modes, every corner | slack >= 0 | +0.065 ns (ECO'd top +0.065 ns) |
| top DRC, LVS, antennas, electrical, clocks, levels | clean | clean, base and ECO'd top |
| SRAM addr0 and wmask0 slew (review R9) | the macro's 0.04 ns | 0.035 to 0.038 ns at ss, 0.018 to 0.019 ns at ff (`make top-clock-report`) |
| flat timing, both levels | slack >= 0 in both modes at ss and ff | func: setup +0.230 ns (inputs, ss), hold +0.317 ns (ss) and +0.025 ns (ff); shift: hold +0.321 ns (ss) and +0.025 ns (ff); on the ECO'd top setup +0.231 ns and the same holds |
| clock balance across the levels | band port registers within 0.3 ns of the top's mean | +0.038 to +0.093 ns at ss, +0.011 to +0.033 ns at ff; SRAM clk0 -0.057 to +0.113 ns at ss (limit 0.5 ns) |
| band channels | at most 20 um | 19.32 um |
| die outline | 4:1, at most 4,571,044 um2 | 4,276.16 x 1,068.96 um, 4.00:1, 4,571,044 um2 |
| layers | bands met1 to met4, no met5 signal over a band | met1 to met4; 0 met5 signal shapes over the bands |
| static IR drop | 3% over both levels | band 0.010% + top 0.718% = 0.728%, the top fed at both ends of every met5 strap |
| scan chains | 2 per band, 4 at the top, shifting | 12 of 12 chains shift, on the base and the ECO'd top |
| four-state reset | no control output unknown after reset | no unknown control output; 45 records left the event port |
| band cells | about 17,000 (an estimate) | 27,507 synthesized; 31,383 placed, and 416 spares (31,799) |
| top cells | about 15,000 (an estimate) | 8,629 synthesized; 12,758 placed, and 221 spares (12,979) |
| cells placed over the five placements | about 83,000 (an estimate) | 138,290 without spares, 140,175 with them |
| ECO 1, metal only | no cell added, moved, resized or removed | 0, 0, 0, 0; 21 nets rerouted |
| coverage | 90% lines and branches | 100% of counted lines and branches, both levels and the patched RTL |
| mutants | 26 of 30, 14 of 20 | band 26 of 30 and 18 of 20; top 28 of 30 and 20 of 20; patched RTL 28 of 30 and 20 of 20 |

The cell counts of the requirements were first estimates. At `CANDIDATES` = 3, the
smallest accepted value, the band synthesizes to 27,507 cells, because its sorter and
window check hold 15,539 cells of 18-bit modular compares and the muxes they drive; the
specification's size section gives the count by unit. The design is neither padded nor
cut to meet the estimate.

## Status

RTL freeze was declared at the RTL of commit 09c5f18. The reset repair of commit
e76327c changed `evb_ring_top` and `evb_readout` and nothing else, so the band's RTL is
still that of the freeze, and the top was built again. ECO 1 changes the top's RTL only
through the patch in `eco/eco1`, applied to a copy. The outlines that the freeze fixes
are derived in the specification's floorplan section (band 522.56 x 990.08 um at 54%,
die 4,276.16 x 1,068.96 um, 4.571 mm2).

Closed:

- specification with floorplan, spare cells, clocking with the breakdown of the clock
  arrival, port budgets and bus plan; interface with the event record on `evt_data`;
  review table with rows R1 to R9, S1 to S6, H1, H2, E1 to E5 and A1 to A3, each with its
  covering run;
- reference model, vectors and directed model tests; RTL of both levels, CANDIDATES = 3;
- self-checking top testbench, 12 runs, all passing, with coverage and mutant bars met,
  on the base RTL and on the patched RTL of ECO 1; the core reset run also watches the
  event port between clock edges while `rst_n` falls inside a cycle;
- forced races on RTL (`make race-tests`): every register that samples an
  asynchronously asserted flag takes either value at the deciding edge, and the
  configuration copy and the status answer stay whole;
- spare cell groups in both levels, placed by query after global placement, with every
  register within the 250 um reach of a group (runs/spare_cells.rst);
- both levels built from a clean checkout with their spares and signed off by `signoff`,
  with a buffer against each SRAM `din0` pin that keeps the write data wires within the
  antenna rule (runs/write_data_buffers.rst);
- ECO 1 on the routed top from spares and metal only, signed off: equivalence against
  the patched RTL, frozen base layers, pins and outline, gate simulation, electrical
  checks and the goals pass (runs/eco1.rst);
- flat timing, scan shift, four-state and targets on the base top and on the ECO'd top,
  and the IR drop with the supply fed at both ends of every met5 strap, as the
  integration notes ask of the chip (`make supply-feeds-check`);
- hand-off from the ECO'd top with SDCs that the timer writes and that stand alone, read
  back against sign-off's slack within 0.5 ps, on band views whose hold values are
  tables over the pin slew (runs/band_views.rst).

Open:

- `make handoff-check`: the top views' setup of the ring inputs at ss is 43 ps
  optimistic against flat timing (tolerance 20 ps), 37 ps of it from the band views,
  whose setup values are scalar at the release 1.2 top's pin slews. Views written with
  the release 1.2.1 top's slews (`make band-pin-slews`) need the top built again
  (signoff/pending).
- The ECO script repairs antennas on its rerouted nets by jumpers only, and on the two
  nets where that was tried the repair inserted no jumper. ECO 1 gives both of its long
  nets a large gate instead, its flag net an inv_4 at the receiving end and its write
  data net the input of an unused inv_4 beside the SRAM's pin register, so a later ECO
  with a long net may need the same care.
- The race testbench lists by hand the registers that sample each asynchronously
  asserted flag, so a register that a later change adds to a decision is not found by
  it. The ring-reset form of the status race is not simulated.
- Mutants that survive the bench within the sign-off bars, each with its reason in the
  coverage and mutants record.
- The band views' setup values are scalar, taken at the largest slews that one top
  layout gave at the band pins (their hold values are tables over the slew), so their
  error follows each new top layout, as above.

## Use

The project needs the installed `signoff` command, OpenROAD-flow-scripts in
`$FLOW_HOME`, Yosys with read_slang, OpenROAD, OpenSTA, Verilator, Icarus Verilog,
KLayout, Magic and Netgen, and the sky130A kit with its SRAM macros in `$PDK_ROOT`.

| command | what it does |
|---|---|
| `make test` | the CI test command: model tests, the forced races, bench, coverage and mutants of both levels, the patched bench of ECO 1, both levels through placement, early sign-off, and the floorplan and supply feed checks with their bad inputs |
| `make band-place`, `make top-place` | each level through placement, spare cells included |
| `make band-final`, `make band-views`, `make top-final` | routing, the repair on the routed database, GDS and the band's views for the top |
| `make eco1-sources`, `make eco1-final`, `make signoff-eco1` | the patched copy, ECO 1 on the routed top with its GDS, and its sign-off |
| `make signoff` | every level to GDS and ECO 1, then `signoff` on the three configurations and the own checks on the base and the ECO'd top; `SIGNOFF_FLAGS=--record` renews runs/signoff.csv |
| `make own-checks`, `make own-checks-eco1` | flat timing, scan shift, four-state simulation and the remaining targets |
| `make own-checks-test` | each own check on its bad input |
| `make race-tests` | the forced races of the reset and ring-in-reset flags, on RTL |
| `make supply-feeds`, `make supply-feeds-check` | writes the top configurations' supply feeds from the floorplan, and fails where a table no longer matches the straps |
| `make eco1-nets` | load and slew of every net of ECO 1 at ss |
| `make handoff`, `make handoff-check`, `make handoff-check-test` | the hand-off views from the ECO'd top, the top views against flat timing, and that check on its bad inputs |
| `make bus-plan` | the bus plan measured on the routed layout, with the flat slack of each hop |
| `make band-pin-slews` | the largest and smallest slews that the routed top gives at the band pins, for the band views' setup table and the range of their hold tables |
| `make cases` | regenerates the model's vectors in `tests/cases` |
| `make pictures` | redraws the layout pictures in `runs/pictures` |

Documents are in `doc/`: the specification with its floorplan and clocking, the
interface, the integration notes and the design review. Runs are recorded in `runs/`.
