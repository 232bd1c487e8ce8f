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

## Release 1.2.2

Release 1.2.2 writes the band views' setup and hold values as tables over the slews at
the data pin and at the clock pin, so that each band placement at the top reads its
checks at the slews that the top drives it with, and builds the top again on them with
ECO 1 on it. The RTL is that of release 1.2.1, which repaired three faults of release
1.2 (design review rows A1 to A3): a core reset no longer moves the event port between
clock edges, the ring-in-reset flag and the core reset each reach one register per
decision, and the top's supply feeds stand at both ends of every met5 strap. The band
came out with the netlist and figures of release 1.2.

The run is `make signoff SIGNOFF_FLAGS=--record` in the clone of the release 1.2.1 run,
pulled forward to commit b927740. Content stamps reran each stage whose inputs changed:
the band views and the top from its floorplan on, with ECO 1, and the sign-off runs and
own checks of every level. Then came `make handoff`, the hand-off checks and
`signoff run --release` on every configuration (runs/release_1_2_2.rst). Every figure
below comes from that run, and runs/signoff.csv holds its recorded figures. Later commits
add the flag sampler check, which reads the RTL only, and change documents, run records,
pictures and that file. None of them feeds the build.

Both levels and the ECO'd top are signed off, flat timing, scan shift, the four-state
run, the targets script and the supply feed check pass on both tops, and the top views
agree with flat timing within 8 ps in every port group at ss, tt and ff.

| check | verdict |
|---|---|
| `signoff`, `evb_band` | SIGNOFF PASS (27 passed with `--record`, 28 passed with `--release`) |
| `signoff`, `evb_top` | SIGNOFF PASS (30 passed with `--record`, 31 passed with `--release`) |
| `signoff`, `evb_top_eco1` | SIGNOFF PASS (31 passed with `--record`, 32 passed with `--release`) |
| flat timing, scan shift, four-state, targets, supply feeds (base top) | PASS, PASS, PASS, PASS, PASS |
| flat timing, scan shift, four-state, targets (ECO'd top) | PASS, PASS, PASS, PASS |
| `make handoff` (from the ECO'd top) | PASS, 44 files with a manifest, four standalone SDCs read back against sign-off within 0.5 ps |
| `make handoff-check`, `make handoff-check-test` | PASS, every group within 8 ps at ss, tt and ff (the band views alone within 3 ps); PASS on both bad inputs |
| `make race-tests` (CI) | PASS, 6 of 6 forced races whole (3 of 10 split on the release 1.2 RTL) |
| `make flag-samplers`, `make flag-samplers-eco1`, `make flag-samplers-test` (CI, RTL only) | PASS, the 5 samplers of the 6 flag registers all listed, on the base and the patched RTL; PASS on the bad input (the release 1.2 RTL fails it with 679 differing pairs) |

Release 1.2.1 (commit 6ae3cfc, runs/release_1_2_1.rst), release 1.2 (commit 30f5ea3,
runs/release_1_2.rst) and release 1.1 (commit 61d879d, runs/release_1_1.rst) stay
buildable at their commits. Release 1.2.2 replaces them.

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
| top setup, func, ss | slack >= 0 at 12.5 ns, 0.4 ns uncertainty, 5% OCV | +0.333 ns (ECO'd top +0.333 ns) |
| top hold, both modes, every corner | slack >= 0 | +0.080 ns (ECO'd top +0.079 ns) |
| top DRC, LVS, antennas, electrical, clocks, levels | clean | clean, base and ECO'd top |
| SRAM addr0 and wmask0 slew (review R9) | the macro's 0.04 ns | 0.035 to 0.038 ns at ss, 0.018 to 0.019 ns at ff (`make top-clock-report`) |
| flat timing, both levels | slack >= 0 in both modes at ss and ff | func: setup +0.292 ns (inputs, ss), hold +0.319 ns (ss) and +0.025 ns (ff); shift: hold +0.321 ns (ss) and +0.025 ns (ff); the same on the ECO'd top |
| clock balance across the levels | band port registers within 0.3 ns of the top's mean | +0.030 to +0.082 ns at ss, +0.010 to +0.030 ns at ff; SRAM clk0 -0.073 to +0.147 ns at ss (limit 0.5 ns) |
| band channels | at most 20 um | 19.32 um |
| die outline | 4:1, at most 4,571,044 um2 | 4,276.16 x 1,068.96 um, 4.00:1, 4,571,044 um2 |
| layers | bands met1 to met4, no met5 signal over a band | met1 to met4; 0 met5 signal shapes over the bands |
| static IR drop | 3% over both levels | band 0.010% + top 0.718% = 0.728%, the top fed at both ends of every met5 strap |
| scan chains | 2 per band, 4 at the top, shifting | 12 of 12 chains shift, on the base and the ECO'd top |
| four-state reset | no control output unknown after reset | no unknown control output; 45 records left the event port |
| band cells | about 17,000 (an estimate) | 27,507 synthesized; 31,383 placed, and 416 spares (31,799) |
| top cells | about 15,000 (an estimate) | 8,629 synthesized; 12,611 placed, and 221 spares (12,832) |
| cells placed over the five placements | about 83,000 (an estimate) | 138,143 without spares, 140,028 with them |
| ECO 1, metal only | no cell added, moved, resized or removed | 0, 0, 0, 0; 19 nets rerouted |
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
  configuration copy and the status answer stay whole; `make flag-samplers` finds every
  such register in the elaborated RTL and fails on one that tb/flag_samplers.txt does
  not list with its decision and its test;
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
  back against sign-off's slack within 0.5 ps, on band views whose setup and hold
  values are tables over the data and clock pin slews (runs/band_views.rst); the top
  views agree with flat timing within 8 ps in every port group (`make handoff-check`).

Open:

- The ECO script repairs antennas on its rerouted nets by jumpers only, and on the two
  nets where that was tried the repair inserted no jumper. ECO 1 gives both of its long
  nets a large gate instead, its flag net an inv_4 at the receiving end and its write
  data net the input of an unused inv_4 beside the SRAM's pin register, so a later ECO
  with a long net may need the same care.
- The race testbench forces the samplers that it names by hand. `make flag-samplers`
  fails on a sampler that its table does not list, but which race covers a listed
  sampler is written in the table, not checked. The ring block's two samplers and
  `ring_reset_seen` are covered by reasoning in the table, not by a forced race, and the
  ring-reset form of the status race is not simulated.
- Mutants that survive the bench within the sign-off bars, each with its reason in the
  coverage and mutants record.
- The band views' clock-to-output arcs and the port registers' insertion are scalars at
  the clock pin slews of the release 1.2.1 top, so a top that drives the band clock pins
  differently moves them; the checks follow it through their tables.

## Use

The project needs the installed `signoff` command, OpenROAD-flow-scripts in
`$FLOW_HOME`, Yosys with read_slang, OpenROAD, OpenSTA, Verilator, Icarus Verilog,
KLayout, Magic and Netgen, and the sky130A kit with its SRAM macros in `$PDK_ROOT`.

| command | what it does |
|---|---|
| `make test` | the CI test command: model tests, the forced races and the flag samplers, bench, coverage and mutants of both levels, the patched bench of ECO 1, both levels through placement, early sign-off, and the floorplan and supply feed checks with their bad inputs |
| `make band-place`, `make top-place` | each level through placement, spare cells included |
| `make band-final`, `make band-views`, `make top-final` | routing, the repair on the routed database, GDS and the band's views for the top |
| `make eco1-sources`, `make eco1-final`, `make signoff-eco1` | the patched copy, ECO 1 on the routed top with its GDS, and its sign-off |
| `make signoff` | every level to GDS and ECO 1, then `signoff` on the three configurations and the own checks on the base and the ECO'd top; `SIGNOFF_FLAGS=--record` renews runs/signoff.csv |
| `make own-checks`, `make own-checks-eco1` | flat timing, scan shift, four-state simulation and the remaining targets |
| `make own-checks-test` | each own check on its bad input |
| `make race-tests` | the forced races of the reset and ring-in-reset flags, on RTL |
| `make flag-samplers`, `make flag-samplers-eco1`, `make flag-samplers-test` | every register that samples an asynchronously asserted flag, found in the elaborated RTL (and in ECO 1's patched RTL) and held to tb/flag_samplers.txt, and the check on its bad input |
| `make supply-feeds`, `make supply-feeds-check` | writes the top configurations' supply feeds from the floorplan, and fails where a table no longer matches the straps |
| `make eco1-nets` | load and slew of every net of ECO 1 at ss |
| `make handoff`, `make handoff-check`, `make handoff-check-test` | the hand-off views from the ECO'd top, the top views against flat timing, and that check on its bad inputs |
| `make bus-plan` | the bus plan measured on the routed layout, with the flat slack of each hop |
| `make band-pin-slews` | the largest and smallest slews that the routed top gives at the band pins, for the band views' scalar parts and the range of their check tables |
| `make cases` | regenerates the model's vectors in `tests/cases` |
| `make pictures` | redraws the layout pictures in `runs/pictures` |

Documents are in `doc/`: the specification with its floorplan and clocking, the
interface, the integration notes and the design review. Runs are recorded in `runs/`.
