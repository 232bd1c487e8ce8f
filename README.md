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

## Current build: antennas across the level boundaries

Since release 1.2.2 the antenna rule is also checked on the whole GDS, with the metal and
gates inside the bands and SRAMs, which the antenna check of `signoff` cannot see since
it reads one level at a time. On the layout of commit 3a53b01 a measurement on the GDS
found 78 band-crossing nets over the limit on met3. Three changes closed them
(runs/antennas.rst): the band's port buffers now sit beside their pins; the band's LEF
gives each pin only the diffusion that joins at the pin's layer, and the side area of
the metal behind the pin; and a session after the repair on the routed top adds that
metal to the ratios of `check_antennas` and puts antenna diodes where a ratio is over.
The RTL is that of release 1.2.2.

The figures come from the working build at the flow inputs of commit 197eb78, not from a
clean clone. The band's flow ran on the inputs of commit 9d67e4b, which 197eb78 keeps, and
its sign-off ran with `--record`; then `make band-views`, the top from its floorplan (the
first stage that reads the views) with ECO 1, `make signoff-top` and `make signoff-eco1`
with `SIGNOFF_FLAGS=--record`, the own checks of both tops, `make top-clock-report`, and
`make handoff` with its checks at commit fa04f84, which changed the hand-off scripts only.
`signoff run --release` was not run on this build. runs/signoff.csv holds the recorded
figures. Later commits change documents and run records only.

| check | verdict |
|---|---|
| `signoff`, `evb_band` | SIGNOFF PASS (27 passed with `--record`) |
| `signoff`, `evb_top` | SIGNOFF PASS (30 passed with `--record`) |
| `signoff`, `evb_top_eco1` | SIGNOFF PASS (31 passed with `--record`) |
| GDS antenna check (`make gds-antenna`, `make gds-antenna-eco1`) | PASS on both tops, 0 nets over the limit; closest met3 at 99% (3775 against 3821), met5 at 99%, met2 at 98% |
| flat timing, scan shift, four-state, targets, supply feeds (base top) | PASS, PASS, PASS, PASS, PASS |
| flat timing, scan shift, four-state, targets (ECO'd top) | PASS, PASS, PASS, PASS |
| `make handoff` (from the ECO'd top) | PASS, 44 files with a manifest, four standalone SDCs read back against sign-off |
| `make handoff-check`, `make handoff-check-test` | PASS, every group within 11 ps at ss, tt and ff (the ring inputs' setup at ss the farthest; the band views alone within 6 ps); PASS on both bad inputs |
| CI (`make test`), at commit 197eb78 | 19 passed, 0 failed, among them the bad inputs of the GDS antenna check and of the pin metal session |

Release 1.2.2 (commit 4c94c82, runs/release_1_2_2.rst), release 1.2.1 (commit 6ae3cfc,
runs/release_1_2_1.rst), release 1.2 (commit 30f5ea3, runs/release_1_2.rst) and release
1.1 (commit 61d879d, runs/release_1_1.rst) stay buildable at their commits. Release
1.2.2's layout is the one whose 78 nets break the antenna rule on the GDS; the earlier
releases' layouts were not measured on the GDS.

## Targets and results

Figures from layouts rest on the SRAMs' typical-only Liberty, so those that involve the
SRAMs are estimates. Spare cells are counted apart: they serve changes, not the
function.

| target | requirement | measured |
|---|---|---|
| throughput | one event in 10 cycles | 10.0 cycles per event (bench `workload`) |
| latency, every band | at most 20 cycles | 18 cycles in each band, from the window's close to the first row's write (bench `latency`, targets script) |
| band setup, func, ss | slack >= 0 at 12.5 ns, 0.4 ns uncertainty, 5% OCV | +0.268 ns |
| band hold, every mode and corner | slack >= 0 | +0.023 ns |
| band electrical limits | none over | none over |
| band utilization | 54% | 53.8% without spares, 54.5% with them |
| band DRC, LVS, antennas | clean | clean (`signoff`) |
| top setup, func, ss | slack >= 0 at 12.5 ns, 0.4 ns uncertainty, 5% OCV | +0.488 ns (ECO'd top +0.489 ns) |
| top hold, both modes, every corner | slack >= 0 | +0.084 ns (ECO'd top +0.085 ns) |
| top DRC, LVS, antennas, electrical, clocks, levels | clean | clean, base and ECO'd top (`signoff`) |
| antennas on the whole GDS, bands and SRAMs included | the kit's rules | 0 nets over the limit on both tops; closest met3 at 99%, met5 at 99%, met2 at 98% of the limit (`make gds-antenna`) |
| SRAM addr0 and wmask0 slew (review R9) | the macro's 0.04 ns | 0.035 to 0.038 ns at ss, 0.018 to 0.019 ns at ff (`make top-clock-report`) |
| flat timing, both levels | slack >= 0 in both modes at ss and ff | func: setup +0.416 ns (inputs, ss), hold +0.229 ns (ss) and +0.056 ns (ff); shift: hold +0.370 ns (ss) and +0.056 ns (ff); the same on the ECO'd top |
| clock balance across the levels | band port registers within 0.3 ns of the top's mean | +0.072 to +0.093 ns at ss, +0.017 to +0.027 ns at ff; SRAM clk0 -0.035 to +0.189 ns at ss (limit 0.5 ns) |
| band channels | at most 20 um | 19.32 um |
| die outline | 4:1, at most 4,571,044 um2 | 4,276.16 x 1,068.96 um, 4.00:1, 4,571,044 um2 |
| layers | bands met1 to met4, no met5 signal over a band | met1 to met4; 0 met5 signal shapes over the bands |
| static IR drop | 3% over both levels | band 0.010% + top 0.716% = 0.726%, the top fed at both ends of every met5 strap |
| scan chains | 2 per band, 4 at the top, shifting | 12 of 12 chains shift, on the base and the ECO'd top |
| four-state reset | no control output unknown after reset | no unknown control output; 45 records left the event port |
| band cells | about 17,000 (an estimate) | 27,507 synthesized; 31,622 placed, and 416 spares (32,038) |
| top cells | about 15,000 (an estimate) | 8,629 synthesized; 12,992 placed, and 234 spares (13,226) |
| cells placed over the five placements | about 83,000 (an estimate) | 139,480 without spares, 141,378 with them |
| ECO 1, metal only | no cell added, moved, resized or removed | 0, 0, 0, 0; 18 nets rerouted |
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
- both levels built with their spares and signed off by `signoff` (from a clean checkout
  in release 1.2.2; the current layouts in the working build), with a buffer against each SRAM `din0` pin that keeps the write data wires within the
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
  views agree with flat timing within 11 ps in every port group (`make handoff-check`).
- the antenna rule on the whole GDS of both tops, the metal and gates inside the bands
  and SRAMs included (`make gds-antenna`, `make gds-antenna-eco1`): port buffers beside
  the band pins, band LEF figures that a check at the top can use, and a session after
  the repair on the routed top that counts the band's metal behind its pins
  (runs/antennas.rst). The kit's cell LEF is used as installed: its only input pins
  without an ANTENNAGATEAREA are the diode cells' DIODE pins, which are diffusion, and
  the supply and bulk pins of decap_12, none of them a gate. The SRAM LEF copy
  (flow/sram/write_views.tcl) gives every input pin 0.06 um2, and the band's LEF would
  give 0.06 um2 to an input without a gate behind it (none has one).

Open:

- The antenna check of `signoff` reads one level at a time and cannot see the metal and
  gates inside the bands and SRAMs. The GDS antenna check stands in for it, as an own
  check after routing, and the session after the top's repair uses the band LEF's side
  areas; both tops pass with thin margins (met3 and met5 at 99%, met2 at 98% of the
  limit on the GDS). The session's own figures overstate a little, since a driver pin's
  metal counts in every piece of its net.
- `check_antennas` ignores ANTENNAPARTIALMETALSIDEAREA on a macro pin, so the router and
  the flow's own antenna repair at the top do not see the band's metal behind its pins;
  only the session after the repair does, and it can add diodes but not change layers.
  The hand-off's LEFs carry those figures for a chip whose tools read them.
- The figures of this README come from the working build, not from a clean clone, and
  `signoff run --release` was not run on it.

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
| `make test` | the CI test command: model tests, the forced races and the flag samplers, bench, coverage and mutants of both levels, the patched bench of ECO 1, both levels through placement, early sign-off, the floorplan and supply feed checks with their bad inputs, and the GDS antenna check and the check of metal behind macro pins on their bad inputs |
| `make band-place`, `make top-place` | each level through placement, spare cells included |
| `make band-final`, `make band-views`, `make top-final` | routing, the repair on the routed database, GDS and the band's views for the top |
| `make eco1-sources`, `make eco1-final`, `make signoff-eco1` | the patched copy, ECO 1 on the routed top with its GDS, and its sign-off |
| `make signoff` | every level to GDS and ECO 1, then `signoff` on the three configurations and the own checks on the base and the ECO'd top; `SIGNOFF_FLAGS=--record` renews runs/signoff.csv |
| `make own-checks`, `make own-checks-eco1` | flat timing, scan shift, four-state simulation, the remaining targets and the GDS antenna check |
| `make gds-antenna`, `make gds-antenna-eco1`, `make gds-antenna-test` | the antenna rule on the whole GDS of the base or the ECO'd top, the metal and gates inside the bands and SRAMs included, and the check on its bad input |
| `make pin-antennas-test` | the top's antenna step with the metal behind the band pins (flow/common/pin_antennas.tcl) on its bad input |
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
