Placement and trial clock tree
==============================

This record covers the physical flow of ``eboli_seam`` from the floorplan to a
trial clock tree: the floorplan, macro placement, pins, power grid and taps, the
scan swap, global placement, scan stitching by location, detailed placement and
the trial tree. The flow is ``make cts`` (``flow/flow.mk``, one script a stage in
``flow/``, eight threads a stage), and its results go to ``build/pnr/``. Figures
name their run in ``runs.csv``. The figures of the present flow are those of
P27, made from an empty ``build/pnr`` at ``SEARCH_RANGE`` = 56 on the netlist of
``make synth`` whose SHA-256 starts with ``5a2f01d94c8a``: 84,821 cells, 19,504
registers, 50 clock gates and 37 macros. P1 to P20 were made at 64 and are
summed up at the end.

Floorplan
---------

The core is sized from the synthesized area (LEF areas of the netlist) at 62%
utilization of cells and macros, 3:2 wide east-west, with a 2 um margin for the
pins. The macros are found by master and instance name and placed by the plan.
Each pair faces its pins into a shared 8 um channel and abuts the next pair on
its pin-free side, and each orientation puts the clock pin on the side nearer the
die centre. Rows are cut 1 um around every macro. The rows across the south pin
gap are removed, because they would be slivers without taps.

The tile count comes from the path-cost macros in the netlist. With seven tiles
the north row holds tiles 0 to 3 (12 macros), and the south row holds tiles 6 and
5 west of the pin gap and tile 4 east of it, so the tiles still run east to west
along the south strip. The odd count leaves the last macro of tile 4 facing east
onto open floor in front of the east column.

.. list-table::
   :header-rows: 1

   * - Figure (P27)
     - Value
   * - die
     - 306.40 x 205.47 um (1.49:1)
   * - core
     - 302.40 x 201.69 um
   * - cells and macros at synthesis (LEF)
     - 12,870.5 and 24,929.5 um2
   * - utilization at synthesis
     - 61.98%
   * - pin channels
     - 16, each 8.00 um
   * - south pin gap
     - 12.00 um, without rows, between tiles 5 and 4
   * - west region and turn beside the middle row
     - 18.5 um each
   * - pins
     - 44 west and 36 east on M4 at mid-height, 115 south on M5 in the gap, ``clk`` 0.02 um from the south centre

The grid is that of the earlier runs: M1 and M2 rails, M5 and M6 straps at
5.4 um, M7 straps at 10.8 um, and M8 and M9 straps of 1.6 um at 8 um pitch, with
M5 straps over each SRAM joined to its M4 supply pins. ``check_power_grid`` finds
both nets connected, and the power stage gives no warning at D = 56.

Placement
---------

After the taps every DFFHQN is remade as the SDFH of its size and threshold,
with SE on ``scan_en``. Global placement is timing-driven against
``constraints/func.sdc`` at a target density of 0.55. The 16 chains are stitched
by location after global placement (15 chains of 1,291 or 1,292 flops for
``clk``, one of 136 for ``reg_clk``), and no chain ends on a first synchronizer
stage. Detailed placement buffers the ports, repairs slew, load, fanout and setup,
and legalizes.

The cells that take the P2 terms are padded by 24 sites a side to keep room for
the late change (2,202 cells in P27). The census gradient (``cen_grad``) has no
register in the netlist, because nothing reads it yet, so it does not reach the
aggregation array until the change adds its reader. The loads of the left
window's west and east centre pixels (``window_left`` bits 56 to 63 and 136 to
143), which the gradient is computed from, stand in for it and are padded too
(32 cells).

.. list-table::
   :header-rows: 1

   * - Figure (P27)
     - Value
   * - placed cells, without taps and macros
     - 91,532 (9,237 tap cells)
   * - utilization of cells and macros
     - 65.1%
   * - SLVT share of the cells
     - 7.3%
   * - worst setup slack at SS, derates and uncertainty included
     - +19.0 ps (target -40 ps), TNS 0
   * - worst hold slack at SS, ideal clocks
     - +25.2 ps
   * - free area in 5 um bins around the padded cells, against all bins
     - 61.6% against 54.3% (1.13): aggregation 1.13, census 1.37

The density and the padding are those of P20. A global route of the P22
placement in a scratch session (30% of each layer held back, no congestion
iterations) used 25.9% of the tracks, and no part of the die was above what
detailed routing can fill, so routing does not limit the density. The failing
paths of P21 were logic depth and broadcast wires inside the aggregation array,
which the RTL changes below address. No setting was changed for timing.

RTL changes for timing
----------------------

P21, the first run at D = 56, placed at -16.8 ps. After the tree the gating
checks failed as they had at D = 64:

.. list-table::
   :header-rows: 1

   * - Slack after the tree (P21)
     - From
     - To
   * - -152.9 ps
     - ``in_valid``
     - enable of ``u_frame.u_pixel_gate``
   * - -41.8 ps
     - ``in_valid``
     - enable of ``u_frame.u_beat_gate``
   * - -29.1 ps
     - ``u_rst_sync.stage2``
     - enable of ``g_tile[1].u_tile.u_gate_a``
   * - -10.4 ps
     - ``u_rst_sync.stage2``
     - enable of ``u_agg.u_gate_b``
   * - -2.4 ps
     - ``in_valid``
     - enable of ``u_frame.u_active_gate``

A gate is clocked about 200 ps ahead of its registers, so an enable from a port
has about 180 ps left of the cycle, and the synchronized reset reaches the tile
gates at the far end of a buffer tree over thousands of reset inputs. The
changes, each of which kept all twelve bench runs passing
(``signoff run --only design,bench``), were:

* ``frame_ctrl`` opens the beat gate with ``accept_grant | flush_grant``, the
  pixel gate with ``accept_grant`` and the active gate with ``accept_grant`` in
  the idle state, all registered. The beat itself selects the load inside
  (``slot_start``, ``accept`` and ``band_start``), and ``in_valid`` reaches no
  enable.
* Every unit registers its own copy of the reset (``rst_local``) for its gate
  enables, one in each aggregation tile. In ``census``, ``agg_array``,
  ``disp_select``, ``warp_blend`` and the slot registers of ``seam_dp`` (with
  the search's start pulse) the registers reset on the same copy, so the unit enters and leaves reset
  one cycle after ``rst``. The release still comes before the first slot, since
  ``in_ready`` rises one cycle after ``rst`` falls and that beat's cycle A
  follows. ``frame_ctrl``, the traceback and the stored-seam flags keep ``rst``.
* The ``frame_buffer`` queue gates take the copy, and each entry loads only on
  ``push``. The head register, which drives the output ports, moved to the free
  clock with ``refill | bypass`` as its load, because it must clear in the first
  reset cycle and ``out_ready`` must not reach a gate enable.
* The matching cost of each tile is counted in two steps: the ones of each
  12-bit half of the XOR are registered at the end of cycle B from the census
  words as they enter, and the halves are added in cycle A. The cost keeps its
  slot and its value.
* ``lane_odd`` in each tile moved to the gate of its loads (``clk_ab``). It is
  0 in every cycle outside a slot, so holding it there changes nothing.

A comparison of the ports, cycle by cycle, against the RTL of the previous
commit, in a scratch harness with random beats, back-pressure, register traffic
and resets of both domains, found ``out_data`` differing for one cycle at the
start of a core reset while ``out_valid`` was low. That was the head register
behind a gate, and the move to the free clock followed. After it, four seeds of
1,500,000 cycles each, with 115 core and 276 register-domain resets, showed no
difference. The harness is not part of the repository.

.. list-table::
   :header-rows: 1

   * - Figure
     - P21
     - P27
   * - worst placed setup slack
     - -16.8 ps
     - +19.0 ps
   * - census words to the matching cost, placed
     - -16.8 ps (83 endpoints)
     - +63.5 ps to the half counts, +82.7 ps to the cost
   * - worst gating check after the tree
     - -152.9 ps
     - +39.9 ps (census gate, from its reset copy)
   * - gating checks from ``slot_a`` and ``slot_b`` after the tree
     - +35.1 ps worst
     - +41.1 ps worst (``g_tile[0]`` gate_ab)
   * - worst setup slack after the tree, before repair
     - -147.2 ps
     - -11.8 ps (TNS -121.1 ps)

The worst placed paths of P27 are the root of the left path in ``agg_array``
(``left_group_q`` to ``left_s``, +19.0 ps), the tiles' path sum (+23.8 ps) and
the broadcast of ``left_s_p2`` to the tiles' left path (+27.7 ps). After the
tree the 5% derate makes each launch later and each capture earlier, so these
paths lose about 40 ps.

Trial clock tree
----------------

The tree is built from the root with a skew bound of 45 ps, LVT buffers
(BUFx4, BUFx8, BUFx12), clock wires priced as M5 and a non-default rule on the
upper half of the levels. The 24 SRAMs whose clock also feeds registers are taken
off the tree builder and put back on the register tree afterwards, each through a
BUFx12 of its own beside a tree driver and BUFx4 delay cells where it comes
early. The other 13 SRAMs sit behind gates that clock them alone, which stay on
the tree builder's branch or move up the tree. Insertion and skew are measured by
``scripts/clock_report.tcl`` at SS to every flop and SRAM clock pin, and judged
without the 5% derate of the constraints, which is shown beside them.

The tree builder moves clock gates toward their branches. In P25 it moved 37 of
the 51 gates by more than 5 um, ``u_frame.u_pixel_gate`` by 132 um. The pixel
gate's enable was left with a slew of 600 ps, over the limit of 320 ps, and that
of ``g_tile[0].u_gate_ab`` on a NAND2x1 at the end of a long wire, so their
gating checks failed by 10.2 and 39.7 ps. ``flow/clock_tree.tcl`` now runs
``repair_design`` after the SRAMs are reconnected. In P27 it added 3 buffers
and resized 3 cells, and all 50 gating checks are met.

.. list-table::
   :header-rows: 1

   * - Clock (P27)
     - Sinks
     - Insertion, min to max
     - Skew
     - With derate
     - Limit and aim
   * - ``clk``
     - 19,368 flops, 37 SRAMs
     - 332.2 to 362.0 ps
     - 29.8 ps
     - 380.1 ps, 31.3 ps
     - 380 and 60 ps, aim 330 and 45 ps
   * - ``reg_clk``
     - 136 flops
     - 117.2 to 118.5 ps
     - 1.3 ps
     -
     -

Both clocks pass, and the skew meets the aim. The insertion misses the aim of
330 ps by 32 ps, and the latest sinks are registers of tile 1. With the tree in
place and before any further repair, the worst setup slack at SS is -11.8 ps
(``u_agg.left_s_p2`` to ``g_tile[*].g_left[*].value_p1``) and the worst hold
slack -27.4 ps (``in_data`` to ``u_frame.beat_pixel``, an input hold).

Checks
------

``make check-floorplan`` passed on P27 with no failure. It failed on P25, where
repair had put a CKINVDCx16 on the scan path behind ``u_agg.p2[4]``, and it
stopped following chain 4 there. It now follows CKINV cells like buffers and
inverters. ``make check-floorplan-bad`` still refuses the spoiled copy, on the
macro turned R90 and on ``in_valid`` moved to the east edge. The macro count is
now taken from the netlist.

The early sign-off run on the placed DEF of P27 (``signoff run
signoff/eboli_seam.toml --early build/pnr/place.def``) passed lock, placement
(taps of all 91,532 cells), exceptions, constrained and sdc, with the verdict
SIGNOFF PARTIAL.

``doc/layout.png`` is drawn by ``make layout-image`` (``scripts/layout_image.tcl``)
from the DEF of the tree of P27.

Earlier runs at SEARCH_RANGE = 64
----------------------------------

P1 to P20 ran on netlists of 93,824 to 97,283 cells with 40 macros. Target
densities of 0.45 to 0.70 and paddings of 4 to 24 sites moved the placed slack
between -47 and +18 ps with no trend, and the padding set the free area around
the P2 cells (0.90 of the average at one site, 1.15 at 24). The way back onto
the tree for the SRAMs decided insertion and skew more than anything else:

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
   * - P6
     - gates that clock SRAMs alone left to the tree builder
     - 379.3 ps
     - 78.7 ps
   * - P18
     - buffer beside the tree driver, nearest arrival
     - 392.4 ps
     - 65.1 ps
   * - P20
     - buffer beside the tree driver, latest net not late, delay cells
     - 362.5 ps
     - 36.2 ps

P20 placed at -5.7 ps, on the Hamming cost of tile 2, and its tree passed, but
three gating checks failed after the tree. They are the failures that P21
repeated at D = 56.

Open points
-----------

These were the open points at the end of placement. Hold repair, routing and
the drop analysis came later (runs/routing.rst, runs/signoff.rst), and the
specification now gives the clock gates' reset timing (doc/spec.rst, Clocks,
resets and modes).

* Hold is not repaired. After the tree it is -27.4 ps at SS on the pixel inputs,
  and the hold margin of the SRAM inputs is not reserved.
* Setup after the tree is -11.8 ps before repair, on the broadcast of the left
  path's range minimum from ``agg_array`` to the tiles and on the tiles' path sum.
* The insertion (362.0 ps) misses the aim of 330 ps, and reads 380.1 ps with the
  late derate.
* The gates now open one cycle after the synchronized reset rises and close one
  cycle after it falls. The specification still says that every gate is open
  while the synchronized reset is asserted.
* The census gradient is removed by synthesis, so its free area is kept around
  its source registers' loads, not around the gradient logic itself.
* Nothing was routed and no IR drop was computed.
* The placed slack still moves by tens of picoseconds with small changes of the
  netlist (P22 to P27: +18.3 to +23.9 ps).
