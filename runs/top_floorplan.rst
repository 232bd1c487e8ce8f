Top floorplan, first runs
=========================


The top floorplan was built on the band's early abstract, written by flow/evb_top
from the band's placed database (3_place, 540.96 x 1009.12 um) with one corner loaded
per session. All figures below rest on that abstract and on the SRAMs' typical-only
Liberty, so they are estimates.

Outline and regions, as built:

::

  die                      4283.06 x 1082.56 um (ratio 3.956)
  core                     5.52 5.44 to 4277.54 1077.12
  bands                    x = 5.52 + k * 560.28, y = 54.40, R0, halo 2 um
  band channels            19.32 um
  north strip              13.60 um (hit port buffers)
  south channel            48.96 um in the core, 54.40 um from the die edge
  top region               2247.32 to 4277.54 um, logic west of the SRAMs 603.76 um
  SRAM columns             x = 2851.08 and 3594.44, channel 60.26 um
  SRAM rows                upper R0 at y = 660.58 (flush north), lower MX at y = 143.08
  SRAM strip               100.96 um, top edges 0.72 um above a multiple of 6.9 um

PDN-0179 in the first PDN run. With single met5 straps, the only strap in the north
strip was VDD, and pdngen stopped:

::

  [WARNING PDN-0178] Remaining channel (5.5200, 1065.8200) - (2238.6300, 1077.3600) on met4 for nets: VDD
  [ERROR PDN-0179] Unable to repair all channels.

The met5 straps now come in VDD/VSS pairs, as on met4, and one pair is centred in the
north strip. The met4 pitch is chosen to divide the band pitch (26.68 um = 560.28 / 21)
with a pair centred in every channel between bands. The first pitch search took the
first divisor it found (40.02 um); it now takes the one nearest 27.14 um. Sixteen
PDN-0110 warnings remain, all where a met5 strap only grazes the end of an SRAM's
vccd1 or vssd1 ring; each ring segment has full crossings elsewhere.

East pins. The first pin plan spaced the 42 event and ring ports four met3 tracks
apart, which ran 2.6 um past the 100.96 um strip on each side. The spacing is now
fitted to the strip (two tracks).

Floorplan check on the placed database (make top-check-floorplan): 31 passed, 1 failed.

::

  PASS south channel: 54.40 um, 80 met3 tracks, 60 usable, at most 28 nets along it (x = 547.5 um)
  PASS sram top edges: 0.72 0.72 0.72 0.72 um above a multiple of 6.9 um
  PASS sram pin drivers: 52 of 52 addr0 and wmask0 pins with a fixed, kept driver within 10 um
  PASS met5 over bands: signal obstruction on met5 over every band, 0 signal shapes there
  FAIL scan chains: 8 of 12 complete (2 per band, 4 in the top), broken: {8 0 flops to } ...

The scan fail is real: the shared stitcher numbers its chains from 0, so the top's
chains 8 to 11 are not stitched yet. Bad inputs (make check-floorplan-test):

::

  PASS band_channel_30.mk: FAIL band channels: 19.32 19.32 19.32 um between bands, setting 30.0, limit 20.0
  PASS sram_lower_r0.mk: FAIL sram orientation lower: MX, setting R0, required MX

On the band's placed database the same script gave 9 passed, 1 failed: utilization
49.09% against 54% within a point, because the band was sized for 54% after the tree
and repair.

Not checked yet: global route overflow at the SRAM channel mouths, static IR drop,
antennas on the SRAM and band pins.
