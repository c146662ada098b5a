Sign-off, first whole run
=========================

The whole ``signoff run signoff/eboli_seam.toml`` ran once on the layout of R7
(P28 placement, netlist ``5a2f01d94c8a``, RTL as frozen at commit 6ad597a),
with both modes, all three corners and eight jobs. It took 47 minutes.

.. code-block:: text

   PASS  size, design, bench, placement, equiv, coverage, lvs, grid
   PASS  electrical, parasitics, slack, corners, macros, gatesim, rtl
   PASS  exceptions, constrained, clocks, sdc, power, mutants, ir, routing, goals
   FAIL  structure    7 constant outputs and 25 unread inputs not listed
   FAIL  crossings    68 crossings with no [[crossing]] entry
   FAIL  drc          rule/M4.S.2: 522 of 'Min. horizontal spacing between M4 : 40nm'
                      rule/M4.W.5: 16 of 'Min. horizontal width of M4 : 44nm'
   ERROR record       runs/signoff.csv has no row for eboli_seam
   SIGNOFF FAIL eboli_seam (not signed off): 25 passed

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, func SS / FF / TT
     - +18.5 / +188.3 / +140.0 ps
   * - hold slack, func SS / FF / TT
     - +22.1 / +5.3 / +13.6 ps
   * - setup slack, shift SS
     - +618.6 ps
   * - clock latency and skew
     - 324.3 ps and 23.0 ps
   * - port skew
     - 11.7 ps
   * - power (workload, TT)
     - 139.6 mW, of which memories 89.6 mW and clock 8.6 mW
   * - static IR drop
     - 0.78% (5.5 mV), fed over the M9 pin shapes
   * - die and core
     - 62,955 and 60,991 um2
   * - placed cells
     - 106,259 (84,286 logic cells)
   * - wire length
     - 919,353 um, M2 to M7
   * - router violations
     - 0

Structure and crossings were answered in the configuration: the unread
inputs are the word-aligned address bits and the write-data bits above every
field, the constant outputs are read bits 9 to 15, and the crossings are the
request and acknowledge synchronizers of both handshakes with their held
payloads. ``signoff run --only structure,crossings`` then passed (7 of 7 and 6
of 6).

The DRC markers lie along the pin edges of the memories, where the router
brings M4 wires onto the pins that sit flush with the macro outline. The
router's own check, which sign-off's routing check also runs, finds none, so
the deck and the router disagree on these shapes. They are open in
signoff/pending. The IR figure is fed over every M9 pin shape and not over the
bump pads that the SoC provides, so it understates the drop; that is open too.

Not run: the project's own scan shift simulation and four-state simulation of
the routed netlist.

Sign-off, recorded whole run
============================

The second whole run, ``signoff run signoff/eboli_seam.toml --record -j 8``,
ran on the same layout (R7, ``final.def`` a66915dbae41, ``final.gds``
0584bb04e795, netlist 5a2f01d94c8a) with the configuration of commit d59fb03,
which adds the bump-pad supply sources, and the pending list of that commit. It
took 45 minutes. ``runs/signoff.csv`` is the file that this run wrote, and the
``record`` check of later runs compares with it.

.. code-block:: text

   PASS  lock, size, design, structure, placement, bench, crossings, grid
   PASS  equiv, coverage, lvs, macros, electrical, parasitics, slack, corners
   PASS  power, gatesim, rtl, exceptions, constrained, clocks, sdc, ir, mutants
   PASS  routing, goals
   OPEN  drc          rule/M4.S.2: 522 of 'Min. horizontal spacing between M4 : 40nm'
                      rule/M4.W.5: 16 of 'Min. horizontal width of M4 : 44nm'
   SIGNOFF OPEN eboli_seam (not signed off): 27 passed; open: drc

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, func SS / TT / FF
     - +18.5 / +140.0 / +188.3 ps
   * - hold slack, func SS / TT / FF
     - +22.1 / +13.6 / +5.3 ps
   * - setup slack, shift SS
     - +618.6 ps
   * - clock latency, skew and port skew (SS)
     - 324.3 ps, 23.0 ps and 11.7 ps
   * - power (workload, TT), by part
     - 139.6 mW: internal 114.3, switching 20.3, leakage 4.9; clock 8.6,
       sequential 23.5, combinational 17.9, memories 89.6
   * - static IR drop, VDD and VSS
     - 1.24% and 1.28% (8.98 mV), fed at 24 bump pads a rail
   * - line and branch coverage
     - 99.8% and 99.5%
   * - mutants caught, all and control
     - 93.3% and 85.0%
   * - placed cells and utilization
     - 106,259 cells, 67.7% of the core with the memories
   * - wire length and vias
     - 919,353 um and 1,038,240

Supply sources
--------------

The first run fed each supply over its 38 M9 pin shapes, which read 0.78%.
``scripts/bump_sources.py`` now writes ``signoff/bumps.toml`` from the M9
straps of the routed DEF: two grids of 16 um pads at 50 um, one for each rail,
centred on the die and offset from each other by half a pitch, with only the
pads that lie wholly over the die (24 for each rail) and points 2 um apart on
every strap under a pad (352 for each rail). A run of the ir check alone
(``--only ir``, 28 minutes) read 1.28% on VSS, against 3%. The same figure came
out of the whole run. CI regenerates the file and fails if it differs from the
committed one.

DRC at the memories
-------------------

The 538 markers lie in the memories' own view. The fakeram LEF puts every
signal pin at 0 to 24 nm from the macro edge and the power stripe of its row
from 48 nm, and the pins are 24 nm square. The GDS carries these shapes on the
M4 pin layer, and the deck counts pin shapes as metal, so each pin that shares
a row with a stripe gives an M4.S.2 marker and each pin that no wire widens (the
unused read-data bits) an M4.W.5 marker. The router's wires end on the pins and
add no shape nearer to a stripe than the pin itself. The two rules stay in
``signoff/pending`` as tool items.

``scripts/check_macro_m4.py`` (``make check-macro-m4``) stands in for the block's
own metal. It takes every M4 shape of the block within 2 um of each memory,
wires and the M4 of vias, joins them with the memory's shapes, applies the two
rules and keeps the markers within 1 um of a memory. A marker counts against the
block when one of its edges lies off the memory's own shapes.

.. list-table::
   :header-rows: 1

   * - Rule
     - Markers on the block's metal
     - Markers on the memory view alone
   * - M4.S.2 (40 nm)
     - 0
     - 1,247
   * - M4.W.5 (44 nm)
     - 0
     - 116

``make check-macro-m4-bad`` plants a 24 nm wire 30 nm beside one memory's
stripe, and the check then fails with one M4.S.2 marker on the block. The
stand-in reads only these two rules near the memories; elsewhere the block's
M4 rests on the router's check and on the deck's windows, which found no other
M4 marker.

Own checks on the final layout
------------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Refuses
   * - ``make check-cells`` (``scripts/check_cells.py``)
     - SLVT 7.3%, LVT 36.2%, RVT 56.5% of 106,259 logic cells; limit 25% SLVT
     - a copy with every RVT cell made SLVT (63.8%)
   * - ``make scan-sim`` (tests/gatesim/README.rst)
     - 16 of 16 chains, 19,504 flops, each at its traced length and polarity
     - a copy with one flop of chain 7 skipped
   * - ``make xsim``
     - no unknown sample of any control output after both resets, 7 reads at
       their reset values
     - a copy with the register behind ``out_valid`` fed from an undriven net
   * - ``make check-bump-sources``
     - ``signoff/bumps.toml`` equals the points of the routed DEF
     - a copy of the file with the first VDD point moved by 0.72 um (run by
       hand once, not in CI)
   * - ``scripts/clock_report.tcl``
     - ``clk`` flops and SRAM clock pins 332 to 362 ps, skew 29.8 ps (P28);
       ``reg_clk`` 117.2 to 118.5 ps
     - the trial trees of P1 and P3 (runs/runs.csv), over 380 ps
