eboli-seam integration notes
============================

``eboli_seam`` is handed to chip integration as one hard block of 306.396 x
205.470 um on ASAP7. Its signal pins lie on the west, east and south edges, its
supplies are the straps of its own M8 and M9 mesh, and it is timed at SS, TT and
FF in functional mode. The views are written from the routed database by
``make handoff`` twice: at closure from ``build/pnr/`` (layout R7 of
runs/routing.rst) and after the late change from ``build/pnr/eco/`` (E8 of
runs/eco.rst), which is the layout to integrate. Figures marked H1 come from ``make handoff check-handoff`` on the
R7 database and from timing sessions on the views it wrote. The sign-off state of
both layouts is given in the README.

Views
-----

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

   make handoff check-handoff                    # build/handoff/closure/ from build/pnr/
   make handoff check-handoff HANDOFF_FROM=build/pnr/eco HANDOFF_DIR=build/handoff/eco

The rules are in ``flow/handoff.mk`` and the sessions in ``flow/handoff.tcl``.
Each corner has a router session of its own with only that corner's Liberty
loaded, because a session with several corners gives the fast view the slow
clock-to-output. The model is written from a run-time copy of ``func.sdc``
without its ``set_driving_cell`` line, so that no driver on the clock port is
counted into the arcs. The abstract, netlist and constraints come from one
further session. Logs and the run-time constraints are kept in
``build/handoff-work/``.

``make check-handoff`` (``scripts/check_handoff.py``) compares the views with
each other and with ``final.def``: LEF pins against netlist ports with their
directions, LEF size against the die, every pin shape against the layout, the
edge and layer of every signal pin, supply pins on M8 and M9, Liberty pins and
directions in every corner, the clock pins ``clk`` and ``reg_clk``, setup and hold
arcs on the stream and request inputs, clock-to-output arcs, corners that run
slow to fast, and the SPEF ports. ``make check-handoff-bad`` gives it an abstract
without ``in_valid``, which it refuses. The GDS, the SDC files and the Liberty
tables themselves are not checked by it.

.. list-table::
   :header-rows: 1

   * - Views (H1)
     - Size
     - Session
   * - abstract, netlist and constraints
     - LEF 36 kB, netlist 14.1 MB, SDC 4.4 and 4.1 kB
     - 2 s
   * - each corner (three side by side, four threads each)
     - Liberty 403 to 414 kB, SPEF 141 MB
     - 35 to 45 s
   * - GDS copy
     - 171 MB
     -

The views of H1 took 45 to 55 s with the corner sessions side by side, and three
such runs gave files of the same SHA-256.

Outline and pins
----------------

The outline is a rectangle with its origin at the lower left corner, and the
core lies about 2 um inside it. The block has no pins on the north edge. Signal
pins are 0.084 x 0.024 um on M4 and 0.024 x 0.084 um on M5, with ``clk`` 0.384 um
long.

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
     - y = 94.287 to 111.183 um
     - ``in_valid``, ``in_data[39:0]``, ``in_band_start``, ``in_frame_start``, ``in_ready``
   * - east
     - M4
     - 36
     - y = 95.823 to 109.647 um
     - ``out_valid``, ``out_data[31:0]``, ``out_band_start``, ``out_frame_start``, ``out_ready``
   * - south
     - M5
     - 116
     - x = 147.198 to 159.198 um
     - register port, ``reg_clk``, both resets and scan, with ``clk`` at x = 153.180 um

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
     - Static drop
   * - ``VDD``
     - (40.698, 40.235) um
     - 6 columns x 4 rows
     - 1.24%
   * - ``VSS``
     - (15.698, 15.235) um
     - 6 columns x 4 rows
     - 1.28% (8.98 mV)

The drops are those of the recorded sign-off run, against the block's limit of
3% a rail, and the same run gives 139.6 mW at TT with the workload's activity.
The SoC's own drop up to the pads adds to the block's, and another pad plan needs
a new analysis.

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

Sign-off reads a latency of 324.3 ps and a skew of 23.0 ps on the tree of ``clk``
at SS (recorded run), against the block's limit of 380 ps to every flop and
memory clock pin. The model carries the tree as clock-tree paths on ``clk`` and
``reg_clk`` (H1, rising edge, zero slew at the pin). The earliest sink of ``clk``
is a memory clock pin.

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk`` earliest and latest
     - ``reg_clk`` earliest and latest
     - ``clk`` least period
   * - SS
     - 202.2 and 308.2 ps
     - 68.1 and 73.4 ps
     - 785.0 ps
   * - TT
     - 162.6 and 230.9 ps
     - 52.8 and 57.0 ps
     - 554.9 ps
   * - FF
     - 140.4 and 187.0 ps
     - 43.6 and 47.4 ps
     - 441.7 ps

The earliest ``clk`` sinks of the frozen layout are three SRAM clock pins that
its tree reaches about 100 ps ahead of the flops (runs/signoff.rst, Routed
clock skew). The ECO layout, which is the database to hand off, balances them,
and its views (``make eco-handoff``) read the following.

.. list-table::
   :header-rows: 1

   * - Corner (ECO layout)
     - ``clk`` earliest and latest
     - ``reg_clk`` earliest and latest
   * - SS
     - 257.9 and 308.5 ps
     - 68.3 and 77.6 ps
   * - TT
     - 194.2 and 231.1 ps
     - 52.9 and 59.7 ps
   * - FF
     - 157.6 and 187.2 ps
     - 43.7 and 49.2 ps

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
     - as above

The model gives these figures at the clock pin, with zero slew and the loads
above (H1). They were compared with the block itself, timed with the same
parasitics and constraints: clock-to-output agreed within 0.8 ps on all 62 timed
outputs at every corner, and the setup of ``in_valid`` and the hold of
``in_data[1]`` within 0.5 ps at SS and FF.

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - setup of the ``in_*`` inputs, largest (``in_valid``)
     - 83.6 ps
     - 47.9 ps
     - 33.4 ps
   * - hold of the ``in_*`` inputs, largest (``in_data``)
     - 216.3 ps
     - 162.6 ps
     - 134.5 ps
   * - ``clk`` to ``out_*``, earliest to latest
     - 397.3 to 581.8 ps
     - 286.6 to 421.3 ps
     - 223.0 to 329.4 ps
   * - ``clk`` to ``in_ready``, earliest to latest
     - 514.9 to 629.8 ps
     - 380.9 to 466.2 ps
     - 301.5 to 371.7 ps
   * - ``reg_clk`` to ``reg_ack``, latest
     - 461.6 ps
     - 319.8 ps
     - 237.5 ps

The setup and hold figures include the block's clock latency, so an input hold
of 216 ps at SS is met by a neighbour whose own clock arrives equally late.

Resets and the register port
----------------------------

``rst_n`` resets the core and ``reg_rst_n`` the register domain. Both are active
low, asserted asynchronously and released through a two-flop synchronizer, and
each must stay low for at least four cycles of its own clock. The constraints
bound each reset to 800 ps from the pin to the first synchronizer stage and give
it no hold check. The model shows that bound as a setup arc of the reset to its
clock, and has no hold arc for either reset. A reset of either domain alone is
allowed, and no port accepts a transfer while the logic behind it is in reset.

The register port is a request and acknowledge handshake on ``reg_clk`` with a
12-bit byte address and 32-bit data. The host holds ``reg_req`` and its payload
until the one-cycle ``reg_ack``. The register map, the commit of a
configuration and the effect of each reset are given in the interface
description (interface.rst). The unread inputs ``reg_addr[1:0]`` and
``reg_wdata[31:9]`` and the constant outputs ``reg_rdata[15:9]`` have no arcs in
the model.

Scan
----

``scan_en``, ``scan_in[15:0]`` and ``scan_out[15:0]`` are on the south edge.
Functional mode holds ``scan_en`` at 0. Shift mode holds it at 1, which opens
every clock gate, and shifts at 100 MHz on both clock ports. Chains 0 to 14 run
on ``clk`` with 1,291 or 1,292 flops each, and chain 15 runs on ``reg_clk`` with
136 flops. Every stage inverts, because the scan flops have only an inverted
output. The model is of functional mode, where ``scan_en`` and ``scan_in`` carry
no arcs. ``scan_out`` still has clock-to-output arcs in it, because the model
leaves out path exceptions with ``-to``. Shift mode has no model, and the top
times it from ``shift.sdc`` with the netlist and SPEF.

Memories
--------

The block holds 37 memories, 34 ``fakeram_256x64`` and 3 ``fakeram7_256x32``.
Their Liberty views are typical only, so every corner uses them with a derate of
0.90 early and 1.10 late, twice that of the cells. Every figure on a path through
a memory is therefore an estimate, among them the least period of ``clk`` in the
model. No timed path from an input port or to an output port passes a memory pin
(H1 parasitics, SS), so the port arcs do not rest on the memory views. The GDS
holds them as empty cells of their names, which assembly replaces with the
memories' own layout. Sign-off takes them as black boxes with their LEF pins.

What the views leave out
------------------------

* The model holds no power or leakage, no noise and no shift mode. Its area
  (40,533.5 um2) is that of the cells and memories, not of the outline.
* The three SPEF files come from the flow's single extraction model, so their
  resistances and capacitances are those of one process corner. They differ from
  each other only in the last digits of about 140 lines.
* The abstract has no antenna data, since the technology LEF of ASAP7 has no
  antenna rules, and its obstruction lets no top wire cross the block.
* The netlist keeps the 9,236 taps, which have no function, and has no supply
  pins.
* ``func.sdc`` and ``shift.sdc`` source ``/opt/signoff/sdc.tcl`` for the
  reference pin of the port budgets (``at_mean_arrival``). A tool without that
  file needs those lines replaced by a fixed reference pin or latency.
* The model holds only the port arcs. The block's own worst hold slack is
  +5.3 ps at FF in both layouts, on scan-input paths inside the aggregation
  tiles. Flat timing of the block inside a top was not run, so how far that
  margin moves with the top's own parasitics and clock is not known.
* The ECO views (``build/handoff/eco/``) are built by ``make eco-handoff`` with the
  same rules and checks. On E8, in ``make signoff`` at commit c7a6abd, they
  passed ``check-handoff`` (13 of 13), with the latest clock-to-output of
  ``clk`` at the least slew and load 594.9, 440.1 and 350.9 ps at SS, TT and
  FF. Their other figures are not given here.
