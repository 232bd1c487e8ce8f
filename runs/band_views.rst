Band views for the top
======================


make band-views writes build/evb_band/views/ from 6_final.odb and the flow's OpenRCX
parasitics (6_final.spef), one openroad session a corner, each with that corner's Liberty
alone (flow/evb_band/views.tcl):

::

  evb_band.lef                  abstract, met1 to met4 blocked, supply straps as pins
  evb_band_ss_100C_1v60.lib     timing model, slow
  evb_band_tt_025C_1v80.lib     timing model, typical
  evb_band_ff_n40C_1v95.lib     timing model, fast
  evb_band.gds                  copy of 6_final.gds

The functional SDC is read with clock_tree_built set and the driving cells left out, since
write_timing_model would count the clock port's driver into every arc. scan_en stays free
as in the flow. The LEF gets ANTENNAGATEAREA and ANTENNADIFFAREA on 1,054 of its pins,
summed from the cell LEF over the cells on each port net (port buffers, drivers and
diodes), because the abstract has none and the top's router would otherwise see no gate
behind an input.

The first routed band (previous RTL) gave, for result_out[0] at the smallest load:

::

  corner   clock to output (rise)
  ss       4.253 ns
  tt       2.355 ns
  ff       1.591 ns

These include the band's clock latency, since the model is written with propagated
clocks and no source latency. The views of that band are in
build/evb_band/views_first_rtl/ (same names). They are for a layout older than the RTL.

Weak point: the clock delay buffers that clock_skew.tcl adds through insert_buffer get
names with the module path twice, for example
u_slots/u_slots/g_slot\[13\].u_gate.u_gate_clock_delay3177, and read_spef on the database
cannot place their nets (STA-1650, 192 references on band route run 4), so those nets are
timed without wires. Since the views below read the sign-off netlist and extraction,
none of them is affected any more. Sign-off extracts its own parasitics, and its
parasitics check passed.

Derated checks in the view
--------------------------

Flat timing of top route run 11 found a removal miss of 0.274 ns at ss (0.078 ns at ff)
from u_ring_top/ring_clear_stage2 into the held ring registers of u_band3, while the
top's own sign-off, reading the band view, saw 24 ps of hold miss at u_band3/ring_reset.
The flat path:

::

  u_band3/place2949/X (buf_2)        fanout 14   slew 1.348   8.301 ^
  u_band3/u_ring_segment.ring_held[3]$_DFF_PP0_/RESET_B              8.328 ^
  library removal time                                                1.024
  slack (VIOLATED)                                                   -0.274

The view carried 2.403 ns of hold for a falling ``ring_reset`` at ss. Timing the routed
band alone from an edge at that pin (no uncertainty, ideal pin slews) gave 2.643 ns for
the removal check at ring_held[3], and exactly 2.403 ns once the SDC's 5% derates were
set to 1.0. write_timing_model ignores timing derates. The top derates the view's
clock-to-output arcs itself, because it times the band as a cell, but the view's setup
and hold values are fixed numbers, so the band's own 5% on its clock tree and input
paths was missing from every one of them. The reset input shows it most, because it
releases a 1.6 ns reset tree against 3.3 ns of band clock path.

A second session per corner (flow/evb_band/view_checks.tcl) now times every input that
the model relates to a clock from an edge at its pin, with the SDC's derates and without
uncertainty, and raises the view's setup and hold values to what the band's checks need
(recovery, removal and clock-gating checks included). On the views of band sign-off
run 2, at ss, all 3,076 values rose:

::

  inputs                       values   raised by (ns)
  hit_valid, hit_time, energy    1,856   0.122 to 0.152
  result_in                        788   0.133 to 0.205
  presence, adjacency inputs       328   0.121 to 0.250
  config_*, core_reset              72   0.189 to 0.200
  scan_en, scan_in                  12   0.104 to 0.171
  ring_si, ring_shift, update        12   0.122 to 0.217
  ring_capture                        4   0.198 to 0.428
  ring_reset                          4   0.141 to 0.487 (hold 2.403 to 2.643, setup 3.881 to 4.368)

The session fails when the model holds no setup or hold value or when no input could be
timed, so a changed view writer cannot drop the step unseen. The values rest on ideal
slews at the band pins. With the top's 0.225 ns at ``ring_clk`` and 0.333 ns at
``ring_reset`` the removal requirement at ss is 2.652 ns, 9 ps more, which the top's
hold margin of 50 ps covers.

Views against flat timing
-------------------------

The top views' check (make handoff-check) on top route run 15 missed its 20 ps tolerance
at the hit inputs and the ring inputs, and its last column, the top netlist timed with the
band views, showed that the band views were the cause:

::

  corner  group        check   view-flat  bands-flat
  ss      hit inputs   hold     +0.162     +0.162
  ss      ring inputs  setup    +0.233     +0.234
  tt      hit inputs   hold     +0.044     +0.044
  ff      ring inputs  setup    -0.065     -0.064

Two inputs of the view sessions differed from flat timing. The views read the flow's
6_final.spef, one OpenRCX extraction for all corners, where flat timing reads sign-off's
extraction per corner. And the model is scalar, while the views were written at ideal
slews on every pin, where the top delivers 0.18 ns at ``clk``, 0.30 ns at ``ring_clk``
and 0.5 to 1.5 ns at the configuration, ring and test pins at ss. The mean clock
insertion of the port registers at ss shows both:

::

  view session                                     port registers
  flow extraction, ideal slews                     2.414 ns
  sign-off extraction, ideal slews                 2.485 ns
  sign-off extraction, clk at 0.2 ns               2.576 ns
  flat timing (clk pin arrival to registers)       2.567 ns

The views now read the band's sign-off netlist and extraction of their corner (at first
only at ss and ff, from commit 696f0f2 at tt as well), so make runs them after the band's sign-off,
and each pin group gets the slew that the top gives it, the largest of the four bands, from
flat timing of top route run 15 (flow/evb_band/view_load.tcl). The hits take the median
(0.048 ns at ss) instead: each has a buffer beside its pin, and with the largest, 0.18 ns,
their hold came out 61 ps optimistic. The abstract is written in a session of its own from
the database. On the same layouts, the band views now agree with flat timing within 16 ps
in every group:

::

  corner  group        check   bands-flat before  after
  ss      hit inputs   setup         -0.021      -0.001
  ss      hit inputs   hold          +0.162      +0.003
  ss      ring inputs  setup         +0.234      -0.016
  tt      hit inputs   hold          +0.044      +0.009
  tt      ring inputs  setup         +0.016      -0.014
  ff      ring inputs  setup         -0.064      +0.000

The slews are figures of one top layout, so a top that drives the band pins differently
moves the views' error again. The check shows it at every release.

Each view also writes the mean clk insertion of the band's port registers (the first
registers behind the hit, chain, presence, adjacency, configuration and reset inputs and
the last ones ahead of the chain, presence and adjacency outputs) to
evb_band_CORNER.insertion: 2.567, 1.432 and 0.962 ns at ss, tt and ff on band route
run 4. The top's trunk aims the band clock pins at it. Before, it aimed at the mean of the
model's earliest and latest clock tree arcs, about 0.3 ns less at ss, and the targets
script found the port registers 0.41 to 0.43 ns after the top's registers there.

Hold at fast edges
------------------

Flat timing of the release 1.0 run missed hold at the removal check of ``ring_reset``
into band 2's held ring registers (-0.105 ns at ss, -0.048 ns at ff, release record),
where top sign-off, which reads the band view, passed. The views had been written at the
largest slews that top route run 15 gave at each pin, 0.84 ns at ``ring_reset`` at ss, and
the release's top drove that pin from a buf_6 at 0.30 ns. A slower edge delays the data,
so the view's hold value was too small for the top as built. A scalar view holds one
value for every slew, so its hold values must come from the fastest edge that a top can
deliver.

The derated check session (flow/common/view_checks.tcl) now measures setup first, at the
slews of view_load.tcl, and then hold, after the band's view_checks.tcl sets every data
input to the slew of a buffer beside the pin (0.05, 0.03 and 0.02 ns at ss, tt and ff).
On band route run 4 the hold values at ``ring_reset`` at ss rose from 2.013 to 2.357 ns,
and the largest rise over all inputs was 0.631 ns at ss.

Top route run 19 was built on these views from the floorplan. Its sign-off passed
(top sign-off run 10, SIGNOFF PASS, setup +0.249 ns, hold +0.082 ns), and flat timing of
it with band sign-off run 7 passed in both modes:

::

  mode   corner             WNS ns       TNS ns    hold ns  hold TNS ns
  func   ss_100C_1v60        0.213        0.000      0.348        0.000
  func   ff_n40C_1v95        4.449        0.000      0.062        0.000
  shift  ss_100C_1v60       18.455        0.000      0.372        0.000
  shift  ff_n40C_1v95       23.525        0.000      0.062        0.000

  top to bands                   7.211 / 0.608    10.441 / 0.145    45.036 / 0.608    48.173 / 0.145

The targets script passed on the same layouts (band port registers +0.045 to +0.083 ns
from the top's mean at ss). This was not a clean-checkout run, and neither the scan
shift and four-state simulations nor the hand-off views were run on it.

Pin slews of top route run 19
-----------------------------

The setup values of the views were still taken at the slews that top route run 15 gave
at the band pins. scripts/band_pin_slews.tcl (``make band-pin-slews``) now reads them from a top's sign-off
extraction, with the bands as their views, so that each band pin is the leaf end of the
top's net. It keeps the largest slew of the four bands at every pin group, and the
median at the hit pins. On top route run 19 (top sign-off run 10) the table moved by up
to 0.11 ns:

::

  pin (ss, ns)        run 15   run 19
  ring_clk rise/fall  0.303/0.248  0.346/0.288
  clk rise/fall       0.182/0.134  0.195/0.143
  core_reset          0.81     0.70
  ring_capture        0.65     0.62
  scan_en             0.80     0.69
  test_mode           1.50     1.13

The slower ``ring_clk`` edge gives the ring registers a later clock in flat timing than
the view had, so the view's setup at ``ring_capture`` was pessimistic. On the same
layouts, handoff-check had found the ring inputs 21 ps pessimistic at ss (tolerance
20 ps), 25 ps of it from the band views.

Top route run 20 was built on the new views in the working build from the clock tree
stage (the first one that reads them). The port registers' insertion at ss rose from
2.567 to 2.573 ns, and the top came out with the same repair figures as run 19 (+0.307
ns setup and +0.097 ns hold after the repair on the routed database). Top sign-off run
11 passed (SIGNOFF PASS, 31 passed, setup +0.249 ns, hold +0.082 ns), the own checks
passed, and so did handoff-check, every group within 8 ps:

::

  corner  group        check   view-flat before  after   bands-flat before  after
  ss      ring inputs  setup         -0.021      +0.005          -0.025      +0.001
  tt      ring inputs  setup         -0.012      +0.003          -0.014      +0.000
  ff      ring inputs  setup         -0.003      +0.000          -0.003      +0.000

On top route run 20 the script reads the same table to the last digit, so the views and
the top have settled. This was a working-build run. The release run on the same commit is
recorded in the release 1.1 record.

Hold as a table over the pin slew
---------------------------------

In the release 1.2 run of commit 63757ec, handoff-check failed on the hold of the ring
inputs, with the view pessimistic:

::

  FAIL ss_100C_1v60 ring inputs: setup view 19.828 flat 19.811 (+0.017, on band views +0.012), hold view 2.308 flat 2.513 (-0.205, on band views -0.203) ns

The view's worst path ended at ``u_band2/ring_capture``, whose hold the band view took
with a 0.05 ns edge at the pin. The ECO'd top of that run drives ``ring_capture`` at
0.34 to 0.61 ns at ss, differently in each band, so every band's internal hold path was
timed earlier than it runs. The flat worst was a top register at 2.513 ns. A single
scalar per pin cannot serve four placements whose slews differ by 0.27 ns: views
written at the smallest slew of each pin group (``band-pin-slews`` now prints it, 0.340
ns at ``ring_capture`` at ss) moved the band's hold constraint at that pin only from
2.333 to 2.215 ns, and left the view about 0.09 ns short.

The derated check session now measures hold seven times, with every data input at one
slew of a list per corner (0.01 to 1.8 ns at ss, 0.005 to 0.85 ns at ff), and writes
each hold constraint as a table over ``constrained_pin_transition``. Each band placement
at the top reads its hold at the slew it is driven with, and a top that drives a pin
harder still gets the larger value. Setup stays scalar at the largest slew of the four
bands, now read from the release 1.2 top (``test_mode`` 1.42 ns at ss, before 1.13 ns).
At ss the table for a rising ``ring_capture`` runs from 2.343 ns at 0.01 ns to 1.908 ns
at 1.8 ns. Writing the three views took 16 minutes, against about 5 before.

On the release 1.2 layouts of commit 63757ec, with the views rewritten from that run's
band sign-off, the top's sign-off timing (``--only timing``, both configurations) gave
the same slack as the release (setup +0.278 ns, hold +0.088 ns), so sign-off reads the
tables. ``make handoff`` and handoff-check then passed, every group within 13 ps. That
hand-off compared the band views with a timing-only sign-off run, whose report lists
fewer inputs than a full one, so its check of the signed-off inputs was skipped.

::

  corner  group        check   view-flat before  after   bands-flat before  after
  ss      ring inputs  hold          -0.205     -0.002          -0.203     +0.000
  ss      ring inputs  setup         +0.017     +0.013          +0.012     +0.009
  ss      hit inputs   hold          -0.006     -0.003          -0.006     -0.003
  tt      ring inputs  hold          -0.090     -0.001          -0.090     +0.000
  ff      ring inputs  hold          -0.057     +0.001          -0.057     +0.000

The views feed the top's flow, so the release was run again on them (release record).

Setup and hold over both pin slews
----------------------------------

In the release 1.2.1 run of commit 762f1aa, handoff-check failed on the setup of the ring
inputs at ss, with the view optimistic:

::

  FAIL ss_100C_1v60 ring inputs: setup view 18.554 flat 18.511 (+0.043, on band views +0.037), hold view 2.287 flat 2.293 (-0.006, on band views +0.001) ns

The worst path ran from ``ring_capture`` to a ring shift register of band 0. The band
views' setup values were scalars at the largest slews of the release 1.2 top
(``ring_capture`` 0.612 ns, ``ring_clk`` 0.329 ns rising, at ss), and that top drove
them at 0.861 and 0.383 ns. A slower data edge needs more setup, a slower clock edge
less, and both move with every top layout. Views written at the new slews would have
fitted this one top and moved with the next.

The derated check session now measures setup and hold alike at seven data slews (as the
hold table did before) and three clock slews a corner, with both clock ports at one
clock slew and every data input at one data slew, and writes each of the 3,076
constraints as a table over ``constrained_pin_transition`` and
``related_pin_transition``:

::

  corner  data slews (ns)                        clock slews (ns)
  ss      0.01 0.05 0.15 0.35 0.7 1.2 1.8         0.1 0.3 0.5
  tt      0.01 0.04 0.1 0.22 0.45 0.8 1.2         0.06 0.2 0.35
  ff      0.005 0.03 0.07 0.15 0.3 0.55 0.85      0.04 0.14 0.25

At ss the setup of a rising ``ring_capture`` runs from 1.721 ns (data 0.01, clock 0.1) to
2.056 ns (data 1.8, clock 0.5) and 2.222 ns (data 1.8, clock 0.1): 0.043 ns less for
every 0.1 ns of clock slew, because a slower clock edge reaches the band's registers
later. Its hold rises by 0.047 ns for each 0.1 ns of clock slew. The scalar parts of the
view, clock to output and the port registers' insertion, and the model's own values take
the largest slews that the release 1.2.1 top gives (scripts/band_pin_slews.tcl). Each
table is the derated check as measured; 17,009 of the 64,596 points at ss lie below the
model's own nominal value, which holds only at those largest slews (13,860 at tt, 9,635
at ff). The three corners now run side by side, four threads each, in 34 minutes,
against 16 minutes one after the other for the single-variable hold tables.

Trial on the release 1.2.1 layouts: the views written from that run's band sign-off, and
handoff-check run with them in place of the handed-over band views. The top views had
been written on the old band views, so the view column stays as it was, and the last
column shows the band views alone:

::

  corner  group        check   bands-flat before  after
  ss      ring inputs  setup         +0.037      +0.001
  ss      ring inputs  hold          +0.001      +0.001
  ss      hit inputs   setup         +0.004      +0.002
  tt      ring inputs  setup         +0.008      +0.002
  ff      ring inputs  setup         -0.007      +0.001

Every group of every corner came within 2 ps in that column. The views feed the top's
flow, so the release was run again on them (release 1.2.2 record).
