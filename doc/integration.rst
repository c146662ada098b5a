eboli-seam integration notes
============================

``eboli_seam`` is handed to chip integration as one hard block of 306.396 x
205.470 um on ASAP7 with 37 SRAM macros inside. Its signal pins lie on the
west, east and south edges, its supplies are the straps of its own M8 and M9
mesh, and it is timed at SS, TT and FF in functional mode. The block to
integrate is the ECO layout E14 of release 1.2, which carries the late change
(the register ``GRAD_THRESHOLD``) and replaces E11 of release 1.1. The sign-off
state of both layouts is given in the README.

Layouts and views
-----------------

The views are written twice, from two routed databases.

.. list-table::
   :header-rows: 1

   * - Set
     - Layout
     - Database
     - Views
     - Written by
   * - closure
     - R14 (runs/signoff.rst)
     - ``build/pnr/final.odb``
     - ``build/handoff/closure/``
     - ``make handoff check-handoff``
   * - ECO
     - E14 (runs/signoff.rst)
     - ``build/pnr/eco/final.odb``
     - ``build/handoff/eco/``
     - ``make eco-handoff``

R14 is the frozen design with the register-port mend of release 1.2, routed
by the closure scripts, with its SRAM clock pins balanced on extracted wires
after detailed routing (``flow/clock_balance.tcl``). A further stage then mends
hold, slew and load on the extracted routes, and setup where its worst slack at
SS lies under 5 ps (``flow/hold_mend.tcl``). Outline, pins, memories and their
placement, power grid and clock tree settings are those of R11, the closure
layout of release 1.1. E14 is R14 with the late change made by ``flow/eco.tcl``
on its routed database. Outline, pins, pin order and macro placement are those
of R14. The ECO views are the ones to integrate. The closure
views describe the block without the threshold register, and are kept for
comparison.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``eboli_seam.gds``
     - the layout, a copy of ``final.gds``; the memories are empty cells, to be
       replaced by their own layout at assembly
   * - ``eboli_seam.lef``
     - abstract: outline, signal pins, supply pins on the M8 and M9 straps, and an
       obstruction over the whole outline on M1 to M9 and the threshold implants
   * - ``eboli_seam_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - timing model of functional mode, one corner a file, cell ``eboli_seam``
   * - ``eboli_seam_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - parasitics of the routed wires, extracted in the session of each corner
   * - ``eboli_seam.v``
     - the routed netlist without filler cells and without supply connections
   * - ``func.sdc``, ``shift.sdc``
     - the constraints of both modes, copied unchanged from ``constraints/``
   * - ``manifest.sha256``
     - SHA-256 of every file above, for ``sha256sum -c``

.. code-block:: sh

   make handoff check-handoff     # closure views, from build/pnr/ into build/handoff/closure/
   make eco-handoff               # ECO views, from build/pnr/eco/ into build/handoff/eco/, with the same check
   make handoff-figures           # figures of the closure views, in build/handoff-work/closure/figures.txt
   make handoff-figures HANDOFF_FROM=build/pnr/eco HANDOFF_DIR=build/handoff/eco   # and of the ECO views

``make eco-handoff`` runs ``make handoff check-handoff`` with
``HANDOFF_FROM=build/pnr/eco`` and ``HANDOFF_DIR=build/handoff/eco``. ``make
signoff`` writes and checks both sets. The rules are in ``flow/handoff.mk`` and
the sessions in ``flow/handoff.tcl``. Each corner has a router session of its
own with only that corner's Liberty loaded, because a session with several
corners gives the fast view the slow clock-to-output. The model is written from
a run-time copy of ``func.sdc`` without its ``set_driving_cell`` line, so that
no driver on the clock port is counted into the arcs. The abstract, netlist and
constraints come from one further session. Logs, the run-time constraints and
the block's own port paths of each corner (``ports_SS.txt`` and so on) are kept
in ``build/handoff-work/closure/`` and ``build/handoff-work/eco/``.

``make check-handoff`` (``scripts/check_handoff.py``) compares the views with
each other and with ``final.def`` of the same layout: the block's name in every
view, LEF pins against netlist ports with their directions, LEF size against
the die, every pin shape against the layout, the edge and layer of every signal
pin, supply pins on M8 and M9, Liberty pins and directions in every corner, the
clock pins ``clk`` and ``reg_clk``, setup and hold arcs on ``in_*``,
``out_ready``, ``reg_req`` and ``reg_write``, clock-to-output arcs on
``in_ready``, ``out_*`` and ``reg_ack``, corners that run slow to fast, and the
SPEF ports. ``make check-handoff-bad`` gives it an abstract without
``in_valid``, which it refuses. It does not check the GDS, the SDC files, the
values in the Liberty tables beyond the order of the corners, the arcs of
``reg_addr``, ``reg_wdata`` and ``reg_rdata``, or the parasitics themselves.
The netlist of the views comes from the same database as the routed netlist
that the equivalence check proves equal to the RTL (``make equiv-routed``,
``make eco-equiv``), but the file itself is not compared. Nor does the check
compare the two sets with each other. Sign-off's ``frozen`` check compares the
ECO layout's outline, pins and pin order with those of the closure layout.

Figures marked H2 come from the closure views and those marked H3 from the ECO
views that ``make handoff`` and ``make eco-handoff`` wrote at commit 6c3a969 in
a clean clone with an empty build folder, in the recording run of R14 and E14,
from the DEFs 8954a04963dd (R14) and a1f46a2b7c28 (E14). The figures were read
from them at commit 28eb41b. runs/release.rst gives the SHA-256 of each view
and of both manifests as the release run wrote them.
``make handoff-figures`` (``scripts/handoff_figures.py``) reads the figures
from the views and from the session logs, and writes them to ``figures.txt``
beside the logs; with ``HANDOFF_FROM=build/pnr/eco
HANDOFF_DIR=build/handoff/eco`` it reads the ECO views.

.. list-table::
   :header-rows: 1

   * - Views
     - Set
     - Size
     - Session
   * - abstract, netlist and constraints
     - H2
     - LEF 36.4 kB, netlist 13.2 MB, SDC 4.4 and 4.3 kB
     - 0.8 s
   * - each corner
     - H2
     - Liberty 408.8 to 414.4 kB, SPEF 135.7 MB
     - 11.2 to 12.6 s
   * - GDS copy
     - H2
     - 170.7 MB
     -

A session time runs from the creation of its log to its last write to the log
or a view. It is known only where the log was created by the run itself, since
a rebuild writes over the old log. The three corner sessions of the ECO views
(H3) took 12.1 to 14.1 s each.

Outline and pins
----------------

The outline is a rectangle with its origin at the lower left corner, and the
core lies about 2 um inside it. The block has no pins on the north edge. Signal
pins are 0.084 x 0.024 um on M4 and 0.024 x 0.084 um on M5, with ``clk``
0.384 um long. The spans below run from the lower or left edge of the first
pin to the upper or right edge of the last (H2). The ECO layout keeps every
pin of the closure layout (``make eco-report`` and sign-off's ``frozen`` check
in the recording run of E14).

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
     - Span
     - Ports
   * - west
     - M4
     - 44
     - y = 94.320 to 111.144 um
     - ``in_valid``, ``in_data[39:0]``, ``in_band_start``, ``in_frame_start``, ``in_ready``
   * - east
     - M4
     - 36
     - y = 95.856 to 99.240 um
     - ``out_valid``, ``out_data[31:0]``, ``out_band_start``, ``out_frame_start``, ``out_ready``
   * - south
     - M5
     - 116
     - x = 147.216 to 159.144 um
     - register port, ``reg_clk``, both resets and scan, with ``clk`` at
       x = 153.180 um and ``reg_clk`` at x = 158.652 um

Supplies
--------

The block has one supply pair, ``VDD`` and ``VSS``. Both LEF pins hold the mesh
straps: 38 upright M9 straps a rail, 1.6 um wide at 8 um pitch (``VDD`` from
x = 5.398 um, ``VSS`` from x = 2.198 um), and 25 (``VDD``) and 26 (``VSS``)
horizontal M8 straps of the same width and pitch. The layout itself has only the
M9 straps as pins. The abstract adds the M8 straps, so that a top grid can be
joined on either layer. Below the mesh the block has M1 and M2 rails, M5 and M6
straps at 5.4 um, M7 straps at 10.8 um, and M5 straps over the memories.

The SoC feeds the block from flip-chip bump pads over the M9 straps. The drop
analysis assumes 16 um pads, 50 um apart for each rail, with the two rails' grids
centred on the die and offset from each other by half a pitch in both axes. Only
pads wholly over the die are counted. The sources are points 2 um apart on every
M9 strap under a pad, 352 for each rail (``signoff/bumps.toml``, written by
``scripts/bump_sources.py``).

.. list-table::
   :header-rows: 1

   * - Rail
     - First pad centre
     - Pads
   * - ``VDD``
     - (40.698, 40.235) um
     - 6 columns x 4 rows
   * - ``VSS``
     - (15.698, 15.235) um
     - 6 columns x 4 rows

The analysis counts each memory at the power of its typical-only Liberty with
the workload's activity, plus the specification's estimate of 1.5 mW for every
256x64 memory and 1.0 mW for every 256x32 memory. With these sources the
recording run of R14 (runs/signoff.rst) reads a static drop of 1.41% (9.85 mV)
on ``VDD`` and 1.58% (11.0 mV) on ``VSS``, and that of E14 1.41% (9.88 mV) and
1.58% (11.0 mV), against the block's limit of 3% a rail, and 191.5 mW (E14
191.7 mW) at TT, of which the memories take 143.6 mW (89.6 mW from the Liberty
and 54.0 mW added) and the clock tree 8.6 mW. The power and the drop are
estimates. The SoC's
own drop up to the pads adds to the block's, so the top's budget must leave the
block its share, and another pad plan needs a new analysis.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Uncertainty, setup and hold
   * - ``clk``
     - ``clk``
     - 800 ps
     - 24 and 8 ps
   * - ``reg_clk``
     - ``reg_clk``
     - 5.0 ns, asynchronous to ``clk``
     - 150 and 8 ps
   * - shift mode, both ports
     - ``clk``, ``reg_clk``
     - 10 ns
     - 300 and 8 ps

The block's limit is 380 ps of insertion at SS to every flop and memory clock
pin, with 60 ps of skew. The routed clock report, which starts at the
``BUFx4_ASAP7_75t_R`` that the constraints put on the port, reads 300.4 to
344.9 ps and 44.5 ps of skew on R14 (``make clock-routed``) and 301.8 to
346.7 ps and 44.9 ps on E14 (``make eco-clock-routed``), both in the recording
run (runs/signoff.rst). Sign-off measures the tree between the registers of
timed paths instead, and reads a latency of 321.1 ps and a skew of 34.7 ps on
``clk`` at SS, with a clock slew of 34.5 ps at TT, in the recording run of R14,
and 321.8 ps and 35.4 ps on E14.

The model carries the tree as clock-tree paths on ``clk`` and ``reg_clk``. The
table gives them at the rising edge with zero slew at the pin and without
derate, so on R14 and E14 they lie 29 to 34 ps below the routed clock report,
which counts the port's driver. The least period is the period less the block's
worst setup slack. At SS it is 800 ps less the 18.3 ps (R14) and 6.9 ps (E14)
of the flow's final timing reports in the recording run, to within 0.1 ps. The
worst path of R14 runs in the warp unit (``u_warp.warp_right_fraction[3]`` to
``u_warp.u_sample_right_y.product_high[10]``), that of E14 through the late
change's logic in the aggregation array (``u_agg.p2_band[1]`` to
``u_agg.g_root[2].least_p2_q[3]``), and none of the 30 paths of either report
passes a memory, so these figures do not rest on the memory views. At TT and FF
the worst path was not looked up.

.. list-table::
   :header-rows: 1

   * - Corner
     - Views
     - ``clk`` earliest and latest
     - ``reg_clk`` earliest and latest
     - ``clk`` least period
   * - SS
     - H3
     - 267.7 and 317.5 ps
     - 70.0 and 79.6 ps
     - 793.1 ps
   * -
     - H2
     - 266.7 and 316.1 ps
     - 70.1 and 75.4 ps
     - 781.7 ps
   * - TT
     - H3
     - 198.1 and 237.7 ps
     - 53.2 and 60.4 ps
     - 571.5 ps
   * -
     - H2
     - 197.3 and 237.2 ps
     - 53.3 and 57.5 ps
     - 547.7 ps
   * - FF
     - H3
     - 157.7 and 192.3 ps
     - 43.7 and 49.5 ps
     - 474.5 ps
   * -
     - H2
     - 157.1 and 192.0 ps
     - 43.7 and 47.3 ps
     - 435.6 ps

In the block's own latency report of each corner (``ports_SS.txt`` and so on)
the earliest ``clk`` sink is a memory clock pin, that of
``u_agg.g_tile[6].u_tile.u_mem_ur`` (H2 and H3), so the earliest figure rests
in part on the memory views.

The pixel interfaces are single-cycle to neighbours built to the same insertion
delay, so the top's tree must deliver ``clk`` to this block and to both
neighbours at the same time. The port budgets count from the mean clock arrival
at the block's flops, because the constraints take the flop nearest that mean as
the reference pin of every port delay.

Port budgets
------------

The budgets are those of the limits file and the constraints. Every input is
driven by a ``BUFx4_ASAP7_75t_R`` in the block's own sign-off, and every output
drives 5 fF unless stated.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Outside, each way
     - Load
   * - inputs ``in_valid``, ``in_data``, ``in_band_start``, ``in_frame_start``, output ``in_ready``
     - ``clk``
     - 320 ps
     - 4 fF on ``in_ready``
   * - input ``out_ready``, outputs ``out_valid``, ``out_data``, ``out_band_start``, ``out_frame_start``
     - ``clk``
     - 400 ps
     - 10 fF
   * - inputs ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``, outputs ``reg_ack``, ``reg_rdata``
     - ``reg_clk``
     - 2.0 ns
     - 5 fF
   * - every port in shift mode
     - both
     - 3.0 ns
     - as above, but 5 fF on ``in_ready``

The model gives the figures below at the clock pin, with zero slew on the
clock and on the inputs, the loads above and no derate. A top's timer adds the
real slews and its own derate, which in the block's sign-off was 5% on cells
and wires and 10% on the memories. Setup and hold are the largest over the
ports named, and the clock-to-output span runs from the least early arc to the
greatest late arc.

.. list-table::
   :header-rows: 1

   * - Figure
     - Views
     - SS
     - TT
     - FF
   * - setup of the ``in_*`` inputs (``in_valid``)
     - H3
     - 102.4 ps
     - 61.1 ps
     - 44.7 ps
   * -
     - H2
     - 107.2 ps
     - 66.2 ps
     - 50.1 ps
   * - hold of the ``in_*`` inputs (``in_data``)
     - H3
     - 178.0 ps
     - 141.4 ps
     - 119.9 ps
   * -
     - H2
     - 178.4 ps
     - 143.2 ps
     - 120.2 ps
   * - setup and hold of ``out_ready``
     - H3
     - 31.9 and 194.5 ps
     - 11.7 and 150.1 ps
     - 5.8 and 123.9 ps
   * -
     - H2
     - 32.1 and 194.3 ps
     - 11.8 and 150.0 ps
     - 5.9 and 123.8 ps
   * - ``clk`` to ``out_*``, 10 fF
     - H3
     - 407.5 to 514.3 ps
     - 294.8 to 375.7 ps
     - 230.3 to 295.6 ps
   * -
     - H2
     - 407.3 to 512.4 ps
     - 294.6 to 374.4 ps
     - 230.2 to 294.6 ps
   * - ``clk`` to ``in_ready``, 4 fF
     - H3
     - 554.1 to 598.6 ps
     - 402.6 to 432.3 ps
     - 312.1 to 335.9 ps
   * -
     - H2
     - 548.5 to 592.3 ps
     - 398.2 to 427.6 ps
     - 308.9 to 332.4 ps
   * - ``reg_clk`` to ``reg_ack``, 5 fF
     - H3
     - 249.1 to 268.8 ps
     - 177.3 to 187.2 ps
     - 134.7 to 141.3 ps
   * -
     - H2
     - 250.5 to 270.4 ps
     - 178.2 to 188.2 ps
     - 135.5 to 142.0 ps
   * - ``reg_clk`` to ``reg_rdata``, 5 fF
     - H3
     - 191.8 to 296.3 ps
     - 137.3 to 205.2 ps
     - 105.3 to 151.9 ps
   * -
     - H2
     - 191.8 to 307.0 ps
     - 137.3 to 211.1 ps
     - 105.3 to 156.0 ps

The setup and hold figures include the block's clock latency, so an input hold
of about 180 ps at SS is met by a neighbour whose own clock arrives equally
late. The figures were not compared here with the block's own port paths,
which the sessions time with the driver on the clock port and the derates
(``ports_SS.txt`` and so on).

Resets and the register port
----------------------------

``rst_n`` resets the core and ``reg_rst_n`` the register domain. Both are active
low, asserted asynchronously and released through a two-flop synchronizer, and
each must stay low for at least four cycles of its own clock. The constraints
bound each reset to 800 ps from the pin to the first synchronizer stage and give
it no hold check. The model shows that bound as a setup arc of the reset to its
clock, and has no hold arc for either reset (H2). A reset of either domain
alone is allowed, and no port accepts a transfer while the logic behind it is
in reset.

At power-up both resets are low, and ``rst_n`` must stay low until
``reg_rst_n`` has been low for at least four ``reg_clk`` cycles. Until its
synchronizer has acted, the register domain's commit request holds whatever it
powered up with, and a core that left reset first could take it as a commit of
unknown settings (interface.rst, Resets).

The register port is a request and acknowledge handshake on ``reg_clk`` with a
12-bit byte address and 32-bit data. The host holds ``reg_req`` and its payload
until the one-cycle ``reg_ack``. The register map, the commit of a
configuration and the effect of each reset are given in the interface
description (interface.rst). A request that the port samples in the first two
``reg_clk`` cycles after ``reg_rst_n`` falls is still carried out and
acknowledged, the last in the first cycle of the synchronized reset, and a
``COMMIT`` among them comes into force at the next band start (interface.rst,
Resets). The unread inputs ``reg_addr[1:0]`` and
``reg_wdata[31:9]`` and the constant outputs ``reg_rdata[15:9]`` have no arcs in
the model (H2).

Gradient threshold
~~~~~~~~~~~~~~~~~~

The late change adds one register, which only the ECO layout has.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x02C
     - ``GRAD_THRESHOLD``
     - RW
     - 255
     - [7:0] threshold T; bits [31:8] of a write are ignored

P2 is halved (P2 >> 1) at every pixel whose left-view horizontal luma
gradient, ``|Y(x+1, y) - Y(x-1, y)|``, is strictly greater than T. At the reset
value 255 no pixel is halved, and the block computes what the closure layout
computes. A write stores the eight low bits without a clamp, so 0x1FF stores
255. The threshold is committed like ``P1`` to ``GSHIFT``: the write lands in
the shadow register, a write of ``COMMIT`` with go carries it to the core with
the other settings, and it comes into force at the next band start, where the
aggregation array takes it together with P1 and P2, so a band uses one
threshold throughout. A read returns the shadow value. ``ID`` is the same in
both layouts. Software tells them apart by reading 0x02C after a register-domain
reset, before writing it: the ECO layout returns 255, the closure layout 0, and
the closure layout ignores writes to it.

Scan
----

``scan_en``, ``scan_in[15:0]`` and ``scan_out[15:0]`` are on the south edge.
Functional mode holds ``scan_en`` at 0. Shift mode holds it at 1, which opens
every clock gate, and shifts at 100 MHz on both clock ports. Every stage
inverts, because the scan flops have only an inverted output.

.. list-table::
   :header-rows: 1

   * - Views
     - Chains 0 to 14, on ``clk``
     - Chain 15, on ``reg_clk``
   * - H3
     - 1,292 to 1,295 flops each
     - 152 flops
   * - H2
     - 1,291 or 1,292 flops each
     - 136 flops

In functional mode ``scan_out`` serves no purpose and must not be read. The
interface defines it as a test-only chain output. In functional mode each bit
copies the last register of its chain, which changes with the function, is not
defined by a reset and is not timed. In the recording run the four-state
reset run of the routed netlist (``make xsim``, for E14 within ``make
eco-checks``) ends with 1 of the 16 bits unknown on R14 and 1 on E14. Because
nothing may read it, the functional constraints carry a false path to
``scan_out`` (spec.rst, Timing exceptions), and the top must read it
only in shift mode, for example through a test multiplexer that passes it only
while ``scan_en`` is high. The false path rests on the interface's definition
alone. No proof or testbench assertion shows that nothing reads ``scan_out`` in
functional mode. The paths are timed by sign-off only in shift mode, against
3.0 ns. ``make scan-out-timing`` and ``make eco-scan-out-timing`` also time them
in functional mode without the false path, at SS and FF: with the 0 ps output
delay of the functional constraints, every port meets setup at SS and hold at
SS and FF on both layouts, worst setup +230.1 ps (E14) and worst hold +49.9 ps
(E14, FF) (runs/signoff.rst, Closure layout R14 and ECO layout E14). A top that
captured ``scan_out`` on ``clk`` in functional mode with those budgets would
meet setup and hold, but the value that it captured would still be undefined.

The model is of functional mode, where ``scan_en`` and ``scan_in`` carry no
arcs. ``scan_out`` still has clock-to-output arcs in it (H2), because the
model leaves out path exceptions with ``-to``, so a top that times the model
must add the false path itself. Shift mode has no model, and the top times it
from ``shift.sdc`` with the netlist and SPEF.

Memories
--------

The block holds 37 memories, 34 ``fakeram_256x64`` and 3 ``fakeram7_256x32``.
Their Liberty views are typical only, so every corner uses them with a derate of
0.90 early and 1.10 late, twice that of the cells. Every figure on a path
through a memory is therefore an estimate, among them the earliest ``clk`` sink
of the model and the power and drop figures of sign-off. No port of the tables above reaches a memory pin through
logic alone (H2, traced in the netlist of the views from every timed input and
back from every timed output), so the port arcs do not rest on the memory
views. The GDS holds the memories as empty cells
of their names, which assembly replaces with the memories' own layout. Sign-off
takes them as black boxes with their LEF pins.

What the views leave out
------------------------

* The model holds no power or leakage, no noise and no shift mode. Its area
  (39,683.2 um2, H2) is that of the cells and memories, not of the outline.
* The three SPEF files come from the flow's single extraction model, so their
  resistances and capacitances are those of one process corner. Every net has
  the same total capacitance in all three (H2).
* The abstract has no antenna data, since the technology LEF of ASAP7 has no
  antenna rules, and its obstruction lets no top wire cross the block.
* The netlist keeps the 9,236 taps (H2), which have no function, and has no
  supply pins.
* ``func.sdc`` and ``shift.sdc`` source ``/opt/signoff/sdc.tcl`` for the
  reference pin of the port budgets (``at_mean_arrival``). A tool without that
  file needs those lines replaced by a fixed reference pin or latency.
* The model holds only the port arcs, and the block's own hold margin is thin.
  The recording runs read a worst hold slack of +9.0 ps at FF on R14 and
  +3.9 ps on E14, in both modes. On E14 it lies on the scan input of
  ``u_census.cen_grad[0]``, launched by ``u_agg.threshold[7]``, a link that the
  late change's stitching added, and on R14 on a scan link inside aggregation
  tile 0. The flow's own extraction reads +8.9 ps at FF on R14 and +6.5 ps on
  E14, and the ECO's path trace reads a worst hold slack of 6.5 ps at FF on the
  1,532 nets that the change added or lengthened. Flat timing of a block inside
  a top can read hold worse than the block alone, by 4 to 6 ps in the sign-off
  command's notes on closing for this kit, which is more than the margin of
  E14.
  Flat timing of this block inside a top was not run, so whether its hold is
  still met there is not known. The top must therefore time the block flat at
  FF, with the netlist and ``eboli_seam_FF.spef`` of the ECO views, its own
  clock tree and parasitics and the hold uncertainty of 8 ps. The model has no
  arcs for such internal ends, and a violation at one of them can be mended
  only in a new layout of the block.
