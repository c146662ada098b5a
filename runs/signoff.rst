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
