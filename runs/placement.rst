Placement and trial clock tree
==============================

This record covers the physical flow of ``eboli_seam`` from the floorplan to a
trial clock tree: the floorplan, macro placement, pins, power grid and taps, the
scan swap, global placement, scan stitching by location, detailed placement and
the trial tree. The flow is ``make cts`` (``flow/flow.mk``, one script a stage in
``flow/``), and its results go to ``build/pnr/``. Figures name their run in
``runs.csv``. The figures of the present flow are those of P20, made from an
empty ``build/pnr`` on the netlist of ``make synth`` whose SHA-256 starts with
``1c7b016c24cd``: 93,824 cells, 21,127 registers, 54 clock gates and 40 macros.
The netlist changed twice during these runs, so P1 to P5 ran on a synthesis of the
working tree made in a scratch folder and P6 to P19 on an earlier netlist of
``make synth``.

Floorplan
---------

The core is sized from the synthesized area (LEF areas of the netlist) at 62%
utilization of cells and macros, 3:2 wide east-west, with a 2 um margin for the
pins. The macros are found by master and instance name and placed by the plan.
Each pair faces its pins into a shared 8 um channel and abuts the next pair on
its pin-free side, and each orientation puts the clock pin on the side nearer the
die centre. Rows are cut 1 um around every macro. The channel rows carry the
endcaps of the platform, which are tap cells, so they hold cells. The rows across
the south pin gap are removed, because they would be slivers without taps.

.. list-table::
   :header-rows: 1

   * - Figure (P20)
     - Value
   * - die
     - 319.79 x 214.38 um
   * - core
     - 315.79 x 210.60 um
   * - cells and macros at synthesis (LEF)
     - 14,189.3 and 27,036.2 um2
   * - utilization at synthesis
     - 61.99%
   * - pin channels
     - 18, each 8.00 um
   * - south pin gap
     - 12.00 um, without rows
   * - west region and turn beside the middle row
     - 25.2 um each
   * - pins
     - 44 west and 36 east on M4 at mid-height, 115 south on M5 in the gap, ``clk`` 0.01 um from the south centre

The south gap was widened from the 11 um of the plan to 12 um, because the pin
placer found only 114 slots for 115 pins at every second M5 track in 11 um.

The grid has M1 and M2 rails, M5 and M6 straps at 5.4 um, M7 straps of 0.544 um
at 10.8 um, and M8 and M9 straps of 1.6 um at 8 um pitch, with block pins on M9.
The SRAMs get M5 straps at 2.16 um joined to their M4 supply pins. The cuts from
M6 to M7 and from M7 to M8 are placed at 0.078 um pitch and those from M8 to M9
at 0.114 um. ``check_power_grid`` finds both nets connected. Eight M5 to M6 vias
are missing where the two pixel-delay macros abut (PDN-0110).

Placement
---------

After the taps, every DFFHQN is remade as the SDFH of its size and threshold on
the same nets, with SE on ``scan_en``. Global placement is timing-driven against
``constraints/func.sdc`` at a target density of 0.55. The cells that take the P2
terms (2,584 in P20, the loads of the ``u_agg`` registers named ``*p2*``) are
padded by 24 sites on each side to keep room for the late change. The 16 chains
are stitched by location after global placement: 15 chains of 1,399 or 1,400
flops for ``clk`` and one of 136 flops for ``reg_clk``, each ordered in a
serpentine over 10 um bands. The six first synchronizer stages are found by their
D input (a port or a flop of the other clock), and none ends a chain. Detailed
placement buffers the ports, repairs slew, load and fanout, repairs setup, and
legalizes. ``scan_en`` is then a buffer tree of up to 18 levels.

.. list-table::
   :header-rows: 1

   * - Figure (P20)
     - Value
   * - placed cells, without taps and macros
     - 100,574 (9,981 tap cells)
   * - utilization of cells and macros
     - 65.0%
   * - SLVT share of the cells
     - 6.5%
   * - worst setup slack at SS, derates and uncertainty included
     - -5.7 ps (target -40 ps)
   * - total negative slack
     - -5.7 ps
   * - free area in 5 um bins around the P2 cells, against all bins
     - 61.9% against 54.4% (1.14)

The one failing placed path runs in tile 2 from the right census delay chain to
the Hamming cost (``g_tile[2].u_tile.chain[13]`` to ``cost[3]``), through a
chain of FAx1 full adders. The next paths meet by 25 ps or more.

Placement moves by more than the settings change. On the netlist of P6, target
densities of 0.45, 0.50, 0.55, 0.60 and 0.70 gave +17.9, -6.6, +12.3, -47.4 and
-29.3 ps (P6, P8 to P11), and paddings of 4 to 24 sites moved the slack between
-38 and +15 ps with no trend (P13 to P18). The padding sets the free area around
the P2 cells:

.. list-table::
   :header-rows: 1

   * - Padding, sites a side
     - 1
     - 4
     - 8
     - 12
     - 16
     - 20
     - 24
   * - free area against the average
     - 0.90
     - 0.94
     - 0.99
     - 1.04
     - 1.08
     - 1.12
     - 1.15

Trial clock tree
----------------

The tree is built from the root with a skew bound of 45 ps, LVT buffers
(BUFx4, BUFx8, BUFx12), clock wires priced as M5 and a non-default rule on the
upper half of the levels. The 27 SRAMs whose clock also feeds registers are taken
off the tree builder and put back on the register tree afterwards. Each gets a
BUFx12 of its own, tried beside the drivers of the eight tree nets of its clock
nearest to its pin and of the two levels above them. The latest net that does not
make the SRAM late is kept, and BUFx4 delay cells in front of the pin make up the
rest. The other 13 SRAMs sit behind gates that clock them alone; their gate moves
up the tree while they come late and waits behind delay cells while they come
early. Insertion and skew are measured by ``scripts/clock_report.tcl`` at SS to
every flop and SRAM clock pin, and judged without the 5% derate of the
constraints, which is shown beside them.

.. list-table::
   :header-rows: 1

   * - Clock (P20)
     - Sinks
     - Insertion, min to max
     - Skew
     - With derate
     - Limit and aim
   * - ``clk``
     - 20,991 flops, 40 SRAMs
     - 326.2 to 362.5 ps
     - 36.2 ps
     - 380.6 ps, 38.1 ps
     - 380 and 60 ps, aim 330 and 45 ps
   * - ``reg_clk``
     - 136 flops
     - 123.2 to 125.3 ps
     - 2.1 ps
     -
     -

Both clocks pass, and the skew meets the aim. The insertion misses the aim of
330 ps by 32 ps: the tree builder itself reports 326.3 to 354.5 ps for the
registers, and the latest sinks are registers of ``u_frame``. The SRAMs lie
between 327.2 and 357.2 ps. The way back onto the tree for the SRAMs decided the
result more than anything else:

.. list-table::
   :header-rows: 1

   * - Run
     - SRAM clock connection
     - Insertion
     - Skew
   * - P2
     - one level above the nearest leaf, buffer at the pin
     - 378.7 ps
     - 52.3 ps
   * - P3
     - above the leaves, nearest driver, buffer halfway
     - 386.8 ps
     - 56.0 ps
   * - P6
     - as P4, gates that clock SRAMs alone left to the tree builder
     - 379.3 ps
     - 78.7 ps
   * - P12
     - nearest arrival, buffer at the pin, which slows the tree net it joins
     - 383.2 ps
     - 47.6 ps
   * - P18
     - buffer beside the tree driver, nearest arrival
     - 392.4 ps
     - 65.1 ps
   * - P20
     - buffer beside the tree driver, latest net not late, delay cells
     - 362.5 ps
     - 36.2 ps

With the tree in place and before any repair, the worst setup slack at SS is
-49.2 ps (TNS -262 ps). The worst paths are gating checks:

.. list-table::
   :header-rows: 1

   * - Slack
     - From
     - To
   * - -49.2 ps
     - ``in_valid``
     - enable of ``u_frame.u_pixel_gate``
   * - -34.6 ps
     - ``g_tile[2].u_tile.chain[13]``
     - ``g_tile[2].u_tile.cost[3]``
   * - -24.9 ps
     - ``u_rst_sync.stage2``
     - enable of ``g_tile[7].u_tile.u_gate_b``
   * - -18.1 ps
     - ``in_valid``
     - enable of ``u_frame.u_beat_gate``

A gate sits near the root of its branch and is clocked 150 to 180 ps after the
clock port, about 200 ps ahead of the registers, while its enable comes from a
port with a 320 ps budget outside the mean register arrival or from the
synchronized reset across the die. Hold at SS is -14.2 ps, on scan links between
flops of different units (for example ``g_tile[5]...odd[3]`` to
``u_frame.pending[17]``) and on SRAM address registers.

Checks
------

``make check-floorplan`` runs ``scripts/check_floorplan.py`` on the placed DEF
against the plan and the settings of ``flow/flow.mk``, and passed on P20 with no
failure. Before P20 it failed on 279 flops whose SE it could not trace to
``scan_en``, because it followed at most 16 buffers and the tree is 18 deep; it
now follows 64. ``make check-floorplan-bad`` spoils a copy of the DEF (the first
fakeram_256x64 turned R90, ``in_valid`` moved to the east edge), and the check
refused it::

    FAIL macros: u_agg.g_tile[0].u_tile.u_mem_ul.u_ram has orientation W, only R0, MY, MX and R180 are allowed
    FAIL pins: in_valid is not on the west edge
    check_floorplan: FAIL (2 failures)

``clock_report.tcl`` failed P1, P3, P6, P12 and P18 on their insertion or skew.
The early sign-off run on the placed DEF of P20 passed lock, placement (taps of
all 100,574 cells), exceptions, constrained and sdc, with the verdict SIGNOFF
PARTIAL, as it had on P4.

``doc/layout.png`` is drawn by ``make layout-image`` (``scripts/layout_image.tcl``)
from the DEF of the tree of P20.

Open points
-----------

* Nothing was routed and no IR drop was computed, so the grid pitches are
  unchecked against the 3% limit and the feed points under the bumps.
* Hold is not repaired, and the hold margin of the SRAM inputs is not reserved.
* The gating checks above fail after the tree by up to 49 ps. They need
  registered enables, gates copied nearer their registers, or a budget for the
  enables from ``in_valid``.
* The census gradient (``cen_grad``) has no register in the netlists of
  ``make synth``, so no room is kept around it. Only the P2 cells are padded.
* The placed slack swings by some 40 ps with small changes of the settings, so
  P20 meets the target of -40 ps with little certainty.
* The flow repeats its figures on the same inputs (P4 and P5), but P1 and P4
  differ in placement for reasons not traced.
