Routing
=======

This record covers the physical flow of ``eboli_seam`` from the trial clock tree
to the merged GDS: timing repair behind the tree, global and detailed routing,
fill, the final database and the GDS merge. The flow is ``make route gds``
(``flow/route.mk``, one script a stage in ``flow/`` with the shared procedures in
``flow/route_setup.tcl``), and its results go to ``build/pnr/`` beside those of
placement. Figures name their run in ``runs.csv``. The runs were made from copies
of the tree checkpoints of P20, P26 and P27 in a scratch folder, stage by stage
with the environment of ``flow/flow.mk`` and ``flow/route.mk`` and four threads.
The stages of R5 from fill to the GDS were then made again by ``make``, with
``PNR_DIR`` on the scratch folder, and gave the same figures. ``make route gds``
from the tree in ``build/pnr/`` has not been run. The figures of the present flow
are those of R5, on the tree of P27 (netlist ``5a2f01d94c8a``).

.. list-table::
   :header-rows: 1

   * - Stage
     - Script
     - Result
     - Time (R5)
   * - repair behind the tree
     - ``cts_repair.tcl``
     - ``11_cts_repair.odb``
     - 72 s
   * - global routing and repair
     - ``global_route.tcl``
     - ``12_global_route.odb``
     - 47 s
   * - detailed routing
     - ``detail_route.tcl``
     - ``13_detail_route.odb``
     - 38 s
   * - fill
     - ``fill.tcl``
     - ``14_fill.odb``
     - 2 s
   * - final database and report
     - ``finish.tcl``
     - ``final.odb``, ``final.def``, ``final.v``
     - 20 s
   * - GDS merge
     - ``scripts/gds_merge.py``
     - ``final.gds``
     - 155 s

Timing in the flow
------------------

Every stage from the repair on loads the slow and the fast Liberty of all three
thresholds, each with the views of both memories, as two scenes of functional
mode. The constraints are read once the scenes exist and with the tree marked as
built, so the port budgets count from the mean clock arrival at each corner.
Clock wires are estimated as M5, and M8 and M9 get the resistance of the
extraction rules, which the platform leaves at zero.

Shift mode is not loaded. With both corners in one session, its gated clock
``clk_gated`` took the latency of the wrong corner, and the session read hold
misses of 198 ps at the fast corner and 319 ps at the slow one on the tree of P20,
where a session of one corner read 54 ps and 14 ps. The hold checks of shift mode
are kept in functional mode instead. ``scan_en`` is left free, so that the scan links are
timed on the functional clocks, and the exceptions that only functional mode has
are lifted for hold (``rst_n``, ``reg_rst_n``, ``scan_in``, ``scan_out``). R1
ran without the second step and failed shift-mode hold at sign-off on exactly
those port paths, by up to 6.5 ps.

Setup is repaired at SS without margin, and hold at both corners with a margin of
10 ps (``HOLD_SLACK_MARGIN``), first on estimated wires behind the tree and then
again on the global routes. The 50 ps hold of the memory inputs is part of their
Liberty views, so it is repaired like any other hold check, and each stage
reports the worst hold slack at the 2,679 memory inputs. The router's own
buffering against crosstalk is not switched on by the flow. A trial with it
switched off explicitly (R6) gave the same cells, slacks and wires as R5 through
repair, global and detailed routing.

.. list-table::
   :header-rows: 1

   * - Worst slack (R5)
     - After the tree
     - After repair
     - On global routes
     - After repair there
     - Extracted
   * - setup, SS
     - -11.8 ps
     - 5.3 ps
     - -9.0 ps
     - 13.1 ps
     - 15.9 ps
   * - hold, SS
     - -24.6 ps
     - 20.1 ps
     - -1.0 ps
     - 28.7 ps
     - 18.2 ps
   * - hold, FF
     - -85.9 ps
     - 10.0 ps
     - -2.7 ps
     - 10.0 ps
     - 3.7 ps
   * - hold at memory inputs
     -
     - 12.5 ps
     -
     - 12.9 ps
     - 8.4 ps

Hold repair adds most of the cells, 10,852 buffers behind the tree and 2,955 on
the global routes, against 390 cells from slew and setup repair behind the tree.
The 14,122 hold buffers on the global routes form 7,173 chains, of which 4,809
end at scan inputs, 1,212 at memory inputs and 511 at functional flop inputs.
The scan links join neighbouring flops with almost no wire, so they need two
buffers on average at FF. Utilization of cells and macros rises from 66% after
the tree to 68%.

Global routing
--------------

Signals are routed on M2 to M7, with M1 for pin access only, and clocks on M4 to
M7. M8 and M9 carry the grid alone, which the limits ask for (signals up to M7,
supplies up to M9). The capacity held back on each layer was chosen from the
first routes of the repaired database. Without any adjustment 17% of the tracks
are used and no edge overflows. The crowded places are where wires cross the SRAM
rows. Over a row only M5 to M7 are free, M5 is mostly taken by the straps of the
macro grid, and M6 is the only horizontal layer. The router's own estimate puts
the tightest spot at 118 to 121% of what detailed routing can fill, in the middle
row, whatever the setting. Cuts of 0.15 to 0.25 on M6 left edges over capacity
on R1's database, and cuts of 0.2 on M5 and M7 on R5's, all in the pin channels
and at the edges of the SRAM rows (between ``bp_4`` and ``bp_5`` on R5's). So
the layers above M4 keep nearly all their capacity, and the lower layers, which
carry pin access and the SRAM pin escapes in the logic, keep a reserve.

.. list-table::
   :header-rows: 1

   * - Adjustment (M2, M3, M4, M5, M6, M7), R5 database
     - Overflow
     - Tracks used
     - Tightest spot
     - Die over 100%
   * - none
     - 0
     - 17.5%
     - 119%
     - 0.9%
   * - 0.25 on every layer
     - 32
     - 24.5%
     - 105%
     - 0.0%
   * - 0.4, 0.4, 0.3, 0.2, 0.1, 0.2
     - 8
     - 25.0%
     - 119%
     - 0.6%
   * - 0.3, 0.3, 0.25, 0.2, 0, 0.2 (R2 to R4)
     - 4
     - 22.8%
     - 119%
     - 0.6%
   * - 0.25, 0.25, 0.25, 0.15, 0, 0.15
     - 1
     - 21.8%
     - 119%
     - 0.7%
   * - 0.3, 0.3, 0.2, 0.1, 0, 0.1 (R5)
     - 0
     - 21.8%
     - 118%
     - 0.8%

The chosen setting also routed the repaired databases of R1 and R2 without
overflow. The router accepts a route that ends over the adjusted capacity where
tracks remain, and R4 ended so on 4 edges without an error. ``global_route.tcl``
therefore reads the congestion map from the gcell grid after the first routes
and after the repair, and stops on any gcell over its capacity. The repair on the
global routes runs inside an incremental session, so only the nets it touches
are routed again. Gcells under macros and straps count as full in the map.

.. list-table::
   :header-rows: 1

   * - Gcells after repair (R5)
     - Under 50%
     - 50 to 80%
     - 80 to 100%
     - Full
     - Over
   * - M2
     - 25,878
     - 69,110
     - 19,305
     - 79,027
     - 0
   * - M3
     - 39,847
     - 67,887
     - 8,542
     - 77,044
     - 0
   * - M4
     - 50,016
     - 54,828
     - 10,248
     - 78,228
     - 0
   * - M5
     - 139,981
     - 39,074
     - 14,143
     - 122
     - 0
   * - M6
     - 135,944
     - 40,406
     - 4,311
     - 12,659
     - 0
   * - M7
     - 154,527
     - 18,046
     - 7,603
     - 13,144
     - 0

The antenna check finds nothing, but the technology LEF of ASAP7 has no antenna
rules, so it checks nothing either.

Detailed routing
----------------

Detailed routing of R5 took 30 s on four threads over 11 rounds. The violations
fell from 7,556 in the first round to none in the sixth, and one came back in a
later round and stayed. It is an M4 spacing marker between net ``_019505_`` and
``u_warp.u_delay_even.u_ram`` at (287.68, 161.50).
The two pixel-delay macros abut in the floorplan of P27. The topmost pin of
``u_delay_odd`` lies 48 nm below the lower edge of ``u_delay_even``, and the wire
onto that pin is too close to the macro above it. In the floorplans of P20 and
P26 the two macros stood 48 nm apart, and the one marker of R1 to R3 was between
the two macros themselves. The router does not count that kind, and sign-off's
routing check passed R1 with it.

.. list-table::
   :header-rows: 1

   * - Signal wire (R5)
     - Length
   * - M2
     - 116,611 um
   * - M3
     - 240,145 um
   * - M4
     - 201,924 um
   * - M5
     - 142,147 um
   * - M6
     - 170,125 um
   * - M7
     - 46,735 um
   * - total
     - 917,690 um, 1,041,469 vias

Fill and final layout
---------------------

The rows are filled with ``FILLER`` and ``FILLERxp5`` cells of all three
thresholds (582,418 in R5). With one threshold alone the fill stopped, because
the rows hold cells of all three implants. The global connections of the grid
stage are applied again, and ``fill.tcl`` fails if any supply pin is off its net
(none in R5). ``finish.tcl`` writes ``final.odb``, ``final.def`` and ``final.v``
(without fillers) before it extracts parasitics with the platform's rules, which
would drop the router's patches, and then reports timing from the extracted
wires. R5 holds 49,171 logic cells, 17,649 buffers, 20,104 inverters, 19,554
flops and clock gates, 37 memories and 9,237 taps.

``scripts/gds_merge.py`` reads ``final.def`` with KLayout through the platform's
layer map. The LEF paths are given in full, since the technology file's own paths
count from the DEF's folder. Every master is first drawn from its LEF, and the
platform's cell GDS of the three thresholds then overwrites the standard cells.
The platform has no GDS for the memories, so ``fakeram_256x64`` and
``fakeram7_256x32`` keep their LEF pins and outline, which the merge allows for
them alone. The script counts the DEF's components by master against the
instances of the top cell and fails on any difference, on an empty master and on
any other master without GDS. R5 gave one top cell with 698,170 of 698,170
instances of 233 masters.

Checks of the flow
------------------

Each stage checks its own result. Each check below was seen to fail once on a
bad input.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Result
   * - no gcell over capacity after global routing
     - the repaired database of R4 with the adjustments of R4
     - stopped on 4 gcells over capacity in the first routes
   * - every supply pin on its net after fill
     - the routed database of R5 with the global connection rules cleared and one VDD pin taken off
     - stopped on 1,164,837 supply pins off their net
   * - every master of the DEF drawn from GDS, bar the memories
     - 287 components of R5 without the SL cell library
     - failed on ``FILLER_ASAP7_75t_SL`` and ``FILLERxp5_ASAP7_75t_SL``
   * - the same, without the allowance for the memories
     - the same components with every library
     - failed on both memories

The count of instances by master in the merged top cell has not been seen to fail.

Sign-off
--------

``signoff run --only slack,electrical,routing`` was run on the DEF and GDS of R1
and R5 through a copy of ``signoff/eboli_seam.toml`` whose files point at them.

.. list-table::
   :header-rows: 1

   * - Check
     - R1
     - R5
   * - electrical
     - pass, 13 of 13
     - pass, 13 of 13
   * - slack
     - fail, 33 of 36, on shift-mode hold from ``rst_n``, ``reg_rst_n``, ``scan_in[3]`` and ``scan_in[6]``, by up to 6.5 ps at FF
     - pass, 36 of 36
   * - routing
     - pass, 6 of 6
     - fail, 5 of 6, on the M4 marker at the pixel-delay macros
   * - worst setup and hold slack
     - 20.6 ps and -6.5 ps
     - 19.7 ps and 6.1 ps
   * - signal wire
     - 978,200 um
     - 917,690 um

R5 meets setup and hold in both modes at all three corners. Sign-off reads 3.8 ps
more setup slack and 2.4 ps more hold slack at FF than the flow's own extracted
session. It fails routing on the one marker that detailed routing left, in
``routing/violations.txt``::

    fail rules/Metal_Spacing/M4: 1 in .../routing/violations.txt: _019505_ and inst:u_warp.u_delay_even.u_ram at 287.690 161.520 um

With the 48 nm gap of P20 between the pixel-delay macros, the router left only a
marker between the two macros, and sign-off's routing check passed (R1). Each
sign-off run took about 30 minutes on four cores, most of it in the
routing check.

Open points
-----------

* ``make route gds`` has not been run from ``build/pnr/``, and needs
  ``flow/route.mk`` included after ``flow/flow.mk``. The stages ran with four
  threads, where ``flow/flow.mk`` now gives eight.
* The M4 marker at the abutting pixel-delay macros comes from the floorplan. The
  pair needs a gap again, at least the 48 nm of P20, or another orientation of one
  macro. Routing fails sign-off until then.
* Shift mode is timed at sign-off only. The flow repairs its hold checks in
  functional mode, which covers its constraints as they stand but would miss a
  shift-only check added later.
* Hold at FF after extraction is 3.7 ps in the flow's own two-corner session, so
  the 10 ps margin leaves little. Scan links take two thirds of the hold buffers.
* The overflow of the first routes changes with small changes of the netlist. The
  chosen adjustments routed three databases clean, and ``global_route.tcl`` stops
  on a new one that overflows.
* No drop or power analysis was run, so the M8 and M9 resistances are set but
  unused here. The GDS was not checked by DRC or LVS, and its memories are LEF
  abstracts.


R7, from an empty build
-----------------------

After R5 the pixel-delay pair was placed 0.5 um apart (``MACRO_STACK_GAP``) and
``make route gds`` ran from an empty ``build/pnr`` on the same netlist
(placement P28). Detailed routing ended with 0 violations, and the marker of R5
is gone. Extracted in the flow's own session: setup +15.1 ps at SS, hold
+19.5 ps at SS and +4.8 ps at FF, memory-input hold +10.7 ps, wire 920,273 um.
The GDS holds 697,476 of 697,476 instances. The whole sign-off run on this
layout is recorded in runs/signoff.rst: its routing check passes, and its DRC
deck reports 538 markers in two M4 rules at the memory pin edges.


R8, the closure layout with its SRAM clock pins balanced
--------------------------------------------------------

On its extracted wires R7 reached three SRAM clock pins 54 to 104 ps ahead of
its latest flop, so the routed clock report read 103.7 ps of skew over every
sink against the limit of 60 ps. The tree stage places a buffer of its own in
front of every SRAM clock pin and judges it on the placement estimate, which
runs every clock wire on M5. That estimate reads the long upper-level wires to
those pins as slow. The same three pins read as follows at SS without the late
derate, on R7's own databases.

.. list-table::
   :header-rows: 1

   * - Parasitics
     - ``g_tile[2] u_mem_up``
     - ``g_tile[4] u_mem_ur``
     - ``g_tile[6] u_mem_ur``
     - flops
   * - placement estimate (``11_cts_repair``)
     - 345.5 ps
     - 348.9 ps
     - 351.3 ps
     - 341.6 to 364.6 ps
   * - global routes (``12_global_route``)
     - 269.0 ps
     - 292.5 ps
     - 309.6 ps
     - 346.4 to 391.0 ps
   * - extracted (``final``)
     - 238.8 ps
     - 264.1 ps
     - 288.8 ps
     - 314.3 to 342.5 ps

The global routes show the early pins, but they read every arrival 21 to 48 ps
later than the extraction and spread the flops over 45 ps where the extraction
gives 28 ps. The pins are therefore balanced on the extracted wires, in a stage
of their own after detailed routing (``flow/clock_balance.tcl``, database
``14_clock_balance``):

#. The routed wires are extracted with the platform's rules, and the arrival at
   every flop and SRAM clock pin is read at SS without the late derate, as the
   routed clock report reads it.
#. Each SRAM clock pin more than 45 ps ahead of the latest flop of its clock
   takes a chain of ``BUFx4_ASAP7_75t_L`` beside the pin. The chain aims 30 ps
   behind the latest flop, at about 45 ps for the last stage, which drives the
   SRAM, and 30 ps for each stage before it.
#. Every other cell is locked while the new buffers are placed legally. The
   changed clock nets lose their wires and are routed again by an incremental
   global route and detailed routing.
#. The arrivals are extracted again. A pin that is still early takes another
   round, at most two in all.

Fill and the final stage follow (``15_fill``). R8 is ``make route gds`` from the
floorplan on the frozen netlist (5a2f01d94c8a), with the outline fixed at the
frozen die and core and the scan_out tie drivers removed at stitching. It took
3 minutes 8 seconds on eight threads. Its tree reached ten SRAM clock pins early,
one of them (``g_tile[0] u_mem_ul``, on the root net) at 188.8 ps. The first
round gave that pin three buffers and nine others one each, and the second gave
it one more.

.. list-table::
   :header-rows: 1

   * - Figure
     - R7
     - R8
   * - ``clk`` sinks on extracted wires, before balancing
     - 238.8 to 342.5 ps
     - 188.8 to 339.9 ps
   * - ``clk`` sinks after balancing (``make clock-routed``)
     - not balanced
     - 294.4 to 339.9 ps
   * - skew over every flop and SRAM clock pin
     - 103.7 ps
     - 45.5 ps
   * - flops
     - 314.3 to 342.5 ps
     - 310.6 to 338.7 ps
   * - balancing buffers
     - none
     - 12 at 10 pins
   * - setup at SS and hold at SS and FF, flow's extracted session
     - +15.1, +19.5 and +4.8 ps
     - +26.0, +17.3 and +7.6 ps
   * - memory-input hold
     - +10.7 ps
     - +9.8 ps
   * - logic, buffers, inverters, flops
     - 49,254, 17,570, 19,881, 19,554
     - 49,199, 16,351, 19,818, 19,554
   * - signal wire
     - 920,273 um
     - 917,199 um
   * - detailed-route violations
     - 0
     - 0 after each round
   * - constant and unread-logic check (``make check-constants``)
     - 16 unread buffers (scan_out stubs)
     - 0 and 0

The balancing stage took 10 seconds a round. ``make clock-routed`` passes R8
with 339.9 ps of insertion and 45.5 ps of skew, so ``signoff/pending`` no longer
has the ``clock_routed`` row, and ``make clock-routed-bad`` spoils the report to
65 ps of skew, which the check refuses (``routed clock report: FAIL, and
signoff/pending has 0 rows named clock_routed``). Most of the 1,219 fewer buffers
come from hold repair after the tree, which added 9,661 cells against 10,670 on
R7, on a placement that differs from scan stitching on. The sign-off runs of R8 are in runs/signoff.rst.

From R9 on, hold repair uses the library's delay cells with a margin of 5 ps,
the tree stage orders the scan chains by clock branch, and a stage after the
clock balance mends hold, slew and load on the extracted routes
(``15_hold_mend``), so fill is ``16_fill``. runs/hold.rst records the cause and
the runs R9 to R13; R11 is the closure layout of release 1.1.
