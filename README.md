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

**The design is not signed off.** Both levels are routed to GDS and judged by `signoff`.
The band (SIGNOFF OPEN) misses only its electrical limits on 14 pins. The top misses hold
on three endpoints, and flat timing finds one more removal miss. Every miss stands in
`signoff/pending` and below.

## Targets and results

Figures from layouts rest on the SRAMs' typical-only Liberty, so those that involve the
SRAMs are estimates.

| target | requirement | measured | run | commit |
|---|---|---|---|---|
| throughput | one event in 10 cycles | 10.0 cycles per event | bench `workload` | b5ff0e2 |
| latency, every band | at most 20 cycles | 17 cycles in each band | bench `latency`, targets script | b5ff0e2 |
| band setup, func, ss | slack >= 0 at 12.5 ns, 0.4 ns uncertainty, 5% OCV | +0.036 ns | band sign-off run 2 | fdd403d |
| band hold, every mode and corner | slack >= 0 | +0.019 ns (shift, ff) | band sign-off run 2 | fdd403d |
| band electrical limits | none over | **11 slew and 3 capacitance pins over** at ss | band sign-off run 2 | fdd403d |
| band utilization | 54% | 54.0% | band sign-off run 2 | fdd403d |
| band DRC, LVS, antennas | clean | clean | band sign-off run 2 | fdd403d |
| top setup, func, ss | slack >= 0 at 12.5 ns, 0.4 ns uncertainty, 5% OCV | +0.537 ns | top sign-off run 4 | 19ba274 |
| top hold, func, every corner | slack >= 0 | **-0.024 ns** at ss, one endpoint (u_band3/ring_reset) | top sign-off run 4 | 19ba274 |
| top hold, shift, every corner | slack >= 0 | **-0.240 ns** at tt, 2 endpoints (45 at ff) into the ring synchronizers | top sign-off run 4 | 19ba274 |
| top DRC, LVS, antennas, electrical, clocks | clean | clean (LVS with the band as a black box passed in its own run) | top sign-off run 4 | 19ba274 |
| clock balance across the levels | band port registers within 0.3 ns of the top's mean, SRAM pins within 0.5 ns | band port registers +0.12 ns (ss) and +0.04 ns (ff), SRAM clk0 +0.08 to +0.35 ns | targets script | 19ba274 |
| SRAM addr0 and wmask0 slew (review R9) | the macro's 0.04 ns | **0.057 to 0.060 ns** at ss, 0.026 to 0.027 ns at ff | top clock report | 19ba274 |
| band channels | at most 20 um | 19.32 um | targets script | 19ba274 |
| die outline | 4:1 | 4,276.16 x 1,068.96 um, 4.00:1 | top sign-off run 3 | 8a4455c |
| layers | bands met1 to met4, no met5 signal over a band | met1 to met4; 0 met5 signal shapes over the bands | targets script | 19ba274 |
| static IR drop | 3% over both levels | band 0.014% + top 0.732% = 0.746% | targets script | 19ba274 |
| flat timing | slack >= 0 across both levels | setup +0.409 ns (func, ss); **hold -0.274 ns** (func, ss: u_ring_top/ring_clear_stage2 into u_band3 ring_held RESET_B, removal) and **-0.220 ns** (shift, ss) | flat timing script | 19ba274 |
| scan chains | 2 per band, 4 at the top, shifting | 12 of 12 chains shift, 2,370 bits | scan shift script | 19ba274 |
| band cells | about 17,000 | **27,507** synthesized, 31,765 placed (K = 3) | band sign-off run 2 | fdd403d |
| top cells | about 15,000 | 8,563 synthesized, 12,493 placed; 115,226 over both levels | top sign-off | 19ba274 |
| coverage | 90% lines and branches | 100% of counted lines and branches, both levels | sign-off runs | b5ff0e2 |
| mutants | 26 of 30, 14 of 20 | band 26 of 30 and 18 of 20; top 29 of 30 and 20 of 20 | sign-off runs | b5ff0e2 |

## Status

RTL freeze is declared at the RTL of commit 09c5f18, which no later commit changed. The
outlines that it fixes are derived in the specification's floorplan section (band
522.56 x 990.08 um at 54%, die 4,276.16 x 1,068.96 um, 4.571 mm2). From here on an RTL
change needs a reason from a report, a review or a failing test, and CI runs coverage.

Closed:

- specification with floorplan, clocking, port budgets and bus plan; interface; review
  table with rows R1 to R9 and S1 to S6, each with its covering run;
- reference model, vectors and directed model tests; RTL of both levels, CANDIDATES = 3;
- self-checking top testbench, 12 runs, all passing, with coverage and mutant bars met;
- the band routed to GDS and signed off in every check but electrical, and its views
  written one corner a session;
- the top placed on the routed band views, its clock trunk balanced to the band's
  insertion delay, routed to GDS with DRC clean, power and IR judged;
- the project's own checks run on the final layouts: scan shift through all 12 chains,
  the four-state simulation, the targets script and flat timing.

Open (each in `signoff/pending`):

- band electrical limits: 11 slew and 3 capacitance pins over at ss in the crowded corner
  under the east hit pins; three attempts missed, the last a repair on the routed database
  that the detailed router refused (DRT-1010);
- top hold: one functional endpoint by 24 ps (u_band3/ring_reset) and the shift-mode
  paths from the ring registers into the core synchronizers by 0.22 to 0.24 ns. The ring
  clock tap brought shift hold from -4.62 ns to -0.22 ns, but the routed ring path is
  still about 0.4 ns early, for a reason not yet found;
- flat timing: the same two hold misses, and a removal miss of 0.274 ns at ss from the
  top's ring reset synchronizer into band 3's held ring registers, which the band view
  does not show;
- the band synthesizes to 27,507 cells against about 17,000 in the requirements, and no
  value of CANDIDATES comes near; the locked limits state twice the requirements' band
  and top counts;
- the top's levels check stays open until the band passes;
- SRAM address and mask slews of 0.057 to 0.060 ns at ss against the macro's 0.04 ns,
  which no kit cell meets; the pins are listed as macro pins held to the SDC's limit.

## Use

The project needs the installed `signoff` command, OpenROAD-flow-scripts in
`$FLOW_HOME`, Yosys with read_slang, OpenROAD, OpenSTA, Verilator, Icarus Verilog,
KLayout, Magic and Netgen, and the sky130A kit with its SRAM macros in `$PDK_ROOT`.

| command | what it does |
|---|---|
| `make test` | the CI test command: model tests, bench, coverage and mutants, both levels through placement, early sign-off and floorplan checks |
| `make band-place`, `make top-place` | each level through placement |
| `make band-final`, `make band-views`, `make top-final` | routing, GDS and the band's views for the top |
| `make signoff` | every level to GDS, then `signoff` on each level and the own checks |
| `make own-checks` | flat timing, scan shift, four-state simulation and the remaining targets |
| `make own-checks-test` | each own check on its bad input |
| `make cases` | regenerates the model's vectors in `tests/cases` |
| `make pictures` | redraws the layout pictures in `runs/pictures` |

Documents are in `doc/`: the specification with its floorplan and clocking, the
interface, the integration notes and the design review. Runs are recorded in `runs/`.
