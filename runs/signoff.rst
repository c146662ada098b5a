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
     - 106,259 standard cells besides fill, taps and decaps, and 37 macros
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

The 538 markers of the recorded run lay in the memories' own view. The fakeram
LEF puts every signal pin at 0 to 24 nm from the macro edge and the power
stripe of its row from 48 nm, and the pins are 24 nm square. The merge drew
these shapes into the GDS on the M4 pin layer, and the deck counts pin shapes
as metal, so each pin that shares a row with a stripe gave an M4.S.2 marker and
each pin that no wire widens (the unused read-data bits) an M4.W.5 marker.

The kit has no layout for the memories. ``scripts/gds_merge.py`` now leaves
them as empty cells (``--empty '^fakeram'``), and sign-off then takes them as
black boxes with their LEF pins. A run of ``--only drc,lvs`` on the frozen
layout streamed that way passed both checks:

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 478 s
           note: black boxes with no layout, taken as their LEF pins: fakeram7_256x32, fakeram_256x64
   PASS  drc          3 of 3 items passed, 1816 s
           note: the deck ran on 131 of the die's 651 windows; --seed draws others
           note: 104918 markers lie in 15 rules that stock blocks break too, and are not judged

The two pending rows and ``scripts/check_macro_m4.py``, which stood in for
them on the block's metal, were retired with this change. The database and
the DEF are unchanged, so every other figure of the recorded run stands.

Sign-off, third whole run: void
-------------------------------

The third run of ``signoff/eboli_seam.toml`` on R7 with the GDS of empty
memory cells ended with SIGNOFF PASS, but its inputs changed under it. A make
call for the ECO's equivalence check had passed ``SYN_DIR`` of the patched copy
to a sub-make, which rebuilt the placement stages of ``build/pnr`` from the ECO
netlist, and a later sub-make of ``eco-handoff`` then rebuilt the routed
database from them while the run was going. The report names ``final.def``
40b0d499542c, not a66915dbae41, so the run does not count. The equivalence
rule now calls the checker itself with the patched RTL, and no sub-make
receives another synthesis folder. ``build/pnr`` was emptied and ``make route
gds`` gave ``final.def`` a66915dbae41 again.

Sign-off, fourth whole run: PASS
--------------------------------

``signoff run signoff/eboli_seam.toml --record -j 8`` ran on the restored R7
(``final.def`` a66915dbae41, ``final.gds`` ab26c7841930, netlist 5a2f01d94c8a,
the configuration and empty pending list of commit 7c4d279). Its report names
these inputs, and nothing in ``build/pnr`` was written while it ran. It took 52
minutes, with the ECO's own checks and a CI run beside it for part of the time.

.. code-block:: text

   PASS  lock, size, structure, design, bench, placement, coverage, crossings
   PASS  equiv, lvs, grid, electrical, parasitics, slack, corners, macros
   PASS  power, rtl, gatesim, exceptions, constrained, clocks, sdc, ir
   PASS  mutants, routing, drc, goals
   SIGNOFF PASS eboli_seam: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every figure equals that of the recorded run above (setup +18.5 ps at SS, hold
+5.3 ps at FF, 139.6 mW, 1.28% drop on VSS), and the run rewrote
``runs/signoff.csv`` unchanged. The deck found no marker beyond the stock
rules (``drc_violations`` 0, 104,918 stock markers in the 131 windows run), and
the mutants drew the same five survivors (tb/README.rst).

The run was repeated by ``make signoff`` on a replacement machine, at commit
96241f1, on the layout that a clean CI run had rebuilt bit for bit
(``final.def`` a66915dbae41). It passed with every figure above unchanged
(104,918 stock markers, the same five survivors). The check ``record`` now
applies, since ``runs/signoff.csv`` holds the recorded row, and passed as well:

.. code-block:: text

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS eboli_seam: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The bench of commit c7a6abd adds a register-domain reset after an even number
of commits and resets of exactly four cycles (tb/README.rst). ``make signoff``
at that commit ran the whole sign-off again on the same R7 (``final.def``
a66915dbae41). It passed with the same figures (setup +18.5 ps, hold +5.3 ps,
latency 324.3 ps, skew 23.0 ps, 139.6 mW, 1.28% drop, coverage 99.8% and 99.5%,
mutants 93.3% and 85.0% with the same five survivors, 104,918 stock markers) and
a throughput of 604.5 Mpixel/s:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1633 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS eboli_seam: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The bench of commit e0f2c0b checks both resets from their fourth cycle and ends
the ``reg_reset`` run with 24 commits that meet a core reset in every order
(tb/README.rst). ``make signoff`` at that commit ran the whole sign-off again on
the same inputs (``final.def`` a66915dbae41, ``final.gds`` b13081d6cdde,
netlist 5a2f01d94c8a). It passed with every recorded figure unchanged, the same
five mutant survivors (19, 21, 95, 98 and 99) and 104,918 stock markers. Only
the bench's simulation time moved (5.1 s against 6.1 s):

.. code-block:: text

   PASS  bench        16 of 16 items passed, 64 s
   PASS  mutants      2 of 2 items passed, 1608 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS eboli_seam: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``make commit-order`` ran in the same ``make signoff``. The 27 core resets of
the ``reg_reset`` run met the commit handshake in these states:

.. list-table::
   :header-rows: 1

   * - State of the handshake when the core reset acts
     - Resets
   * - request raised while the core is in reset (counted below as well,
       under no commit open)
     - 1
   * - request high, not yet taken by the core
     - 1
   * - core acknowledge high, not yet seen on ``reg_clk``
     - 4
   * - acknowledge seen, request still high
     - 6
   * - request low, acknowledge still high
     - 3
   * - request low, acknowledge low, register side still seeing it high
     - 9
   * - no commit open
     - 4

Routed clock skew
-----------------

Sign-off's ``clocks`` check reads latency and skew between the registers of
timed paths. The target asks for 60 ps of skew over every flop and SRAM clock
pin, which the project's own report measured only on the placed tree (P28,
29.8 ps on the estimate that prices every clock wire as M5). ``make
clock-routed`` runs the same report on R7's extracted wires. It fails::

   clock     flops srams   min_ps  mean_ps   max_ps  skew_ps  max_late_ps skew_late_ps  verdict
   clk       19368    37    238.8    330.9    342.5    103.7        359.7        108.9  fail
        238.8 sram u_agg.g_tile[2].u_tile.u_mem_up.u_ram/clk
        264.1 sram u_agg.g_tile[4].u_tile.u_mem_ur.u_ram/clk
        288.8 sram u_agg.g_tile[6].u_tile.u_mem_ur.u_ram/clk
     flops from 314.3 to 342.5 ps
     srams from 238.8 to 340.1 ps
   FAIL clock clk: skew 103.7 ps over 60

Each of the three SRAMs hangs on its own buffer from the second level of the
tree, through a long wire that the placed estimate read as about 100 ps slower
than it routes. The other 34 SRAM clock pins lie within 45 ps of the latest
flop. R7's scripts are frozen, so the miss stands in ``signoff/pending`` under
``clock_routed``, and the ECO balances the three pins (runs/eco.rst, E8: 44.4 ps).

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
     - a copy of the file with the first VDD point moved by 0.72 um
       (``make check-bump-sources-bad``, in CI)
   * - ``scripts/clock_report.tcl`` on the placed tree
     - ``clk`` flops and SRAM clock pins 332 to 362 ps, skew 29.8 ps (P28);
       ``reg_clk`` 117.2 to 118.5 ps
     - the trial trees of P1 and P3 (runs/runs.csv), over 380 ps
   * - ``make clock-routed``, the same report on R7's extracted wires
     - fails: ``clk`` flops 314.3 to 342.5 ps, SRAM clock pins from 238.8 ps,
       skew 103.7 ps over every sink against 60 ps (C1); listed in
       ``signoff/pending``
     - itself fails on R7. ``scripts/check_clock_pending.py`` passes it only up
       to the skew that the row lists, and refuses R7's report with the skew
       raised by 5 ps (``make clock-routed-bad``, in CI)
   * - ``make commit-order`` (tests/run_commit_order.sh)
     - the ``reg_reset`` run passes, and its core resets meet the commit
       handshake in each of the five states (table above)
     - the ``commits`` run, which has no core reset (``make
       commit-order-bad``, in CI)


Closure layout R8 and ECO layout E10
====================================

Both layouts were rebuilt from the frozen netlist at commit 59ed2fa, in a clean
clone with an empty build folder: ``make`` of every prerequisite of ``make
signoff`` (both layouts, the own checks, the hand-off views of both, the ECO's
equivalence and path trace) took 8 minutes 36 seconds. The two recording runs,
``signoff run signoff/eboli_seam.toml --record -j 7`` and ``signoff run
signoff/eboli_seam_eco.toml --record -j 7``, then ran side by side in two
clones sharing that build folder, each writing its own rows of
``runs/signoff.csv``. The DEF of
R8 has the SHA-256 50437135d8da and that of E10 ef8cc68a7d22, the same as in the
runs of the layouts (runs/routing.rst, runs/eco.rst). ``lock`` does not apply in
a clone outside the project's own folder, and ``record`` does not apply to a
recording run.

.. code-block:: text

   R8:  SIGNOFF PASS eboli_seam: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   E10:  SIGNOFF PASS eboli_seam_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - R8
     - E10
   * - setup slack, func SS / TT / FF
     - +32.1 / +151.7 / +197.8 ps
     - +31.1 / +151.6 / +197.3 ps
   * - hold slack, func SS / TT / FF
     - +19.2 / +13.0 / +8.3 ps
     - +19.0 / +12.9 / +5.9 ps
   * - setup slack, shift SS
     - +608.1 ps
     - +597.8 ps
   * - clock latency, skew and slew (sign-off's measure)
     - 320.7, 32.7 and 34.5 ps
     - 321.6, 32.0 and 34.5 ps
   * - port skew
     - 19.0 ps
     - 19.3 ps
   * - power (workload, TT)
     - 139.3 mW, memories 89.6 mW, clock 8.6 mW
     - 139.5 mW, memories 89.6 mW, clock 8.6 mW
   * - static drop, VDD and VSS
     - 1.27% and 1.28% (8.98 mV)
     - 1.27% and 1.28% (8.98 mV)
   * - placed cells, cell area
     - 104,922, 15,994.6 um2
     - 105,685, 16,081.6 um2
   * - signal wire
     - 916,273 um
     - 944,792 um
   * - coverage, lines and branches
     - 99.8% and 99.5%
     - 99.8% and 99.5%
   * - mutants
     - 29 of 30 and 17 of 20; survivors 21, 95, 98, 99
     - 29 of 30 and 17 of 20; the same survivors
   * - DRC markers of stock rules
     - 105,145 in 131 of 651 windows, none beyond
     - 105,868, none beyond
   * - gate-level runs
     - 24 of 24
     - 24 of 24
   * - duration
     - 44 min 44 s
     - 45 min 8 s

The excerpts of both runs are in ``runs/excerpts/`` (``make excerpts``): the
verdict of every check, slack of both modes at each corner, the clock figures,
power and drop, and the worst setup and hold paths of functional mode at SS and
FF.

Two runs before these did not count. At commit c606da8 the whole run of R8
ended SIGNOFF FAIL on ``gatesim``: the synthesized netlist failed ``heights``
from the random start of seed 1 with 173,444 mismatches, and make stopped before
the ECO layout. A probe of that netlist showed the cause. The register side's
commit request had powered up high and was cleared only at the third
``reg_clk`` edge (11.6 ns), while the bench released ``rst_n`` after ten ``clk``
cycles (8 ns); the core took the unknown payload as a commit, and the first band
ran at a height of 19 cell rows, so the band ended every 152 rows. The
interface now requires ``rst_n`` to rise only after ``reg_rst_n`` has been low
for four ``reg_clk`` cycles, and the bench keeps that order; the same netlist
passed ``heights`` from seeds 1, 2 and 3. The run at commit fce7f38 failed
``coverage``, because the coverage build of the bench could not compile the
``fork`` that first applied the order, and was stopped; commit 59ed2fa applies
it without one.


Closure layout R11 and ECO layout E11
=====================================

Release 1.1 changes hold repair only (runs/hold.rst). Both layouts were rebuilt
from the frozen netlist at commit e44ddc3 in a clean clone with an empty build
folder, and the two recording runs, ``signoff run signoff/eboli_seam.toml
--record -j 7`` and ``signoff run signoff/eboli_seam_eco.toml --record -j 7``,
ran side by side in two clones sharing that build folder, each writing its own
rows of ``runs/signoff.csv``. Both took 45 minutes. The DEF of R11 has the
SHA-256 d09ddef9060f and that of E11 559a5b90cbd6. ``lock`` passed here, since
the clones stood beside the locked limits.

.. code-block:: text

   R11:  SIGNOFF PASS eboli_seam: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   E11:  SIGNOFF PASS eboli_seam_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - R11
     - E11
   * - setup slack, func SS / TT / FF
     - +18.1 / +122.8 / +177.9 ps
     - +18.2 / +122.4 / +177.3 ps
   * - hold slack, func SS / TT / FF
     - +30.8 / +16.7 / +1.4 ps
     - +27.5 / +16.7 / +4.3 ps
   * - setup slack, shift SS
     - +611.9 ps
     - +600.4 ps
   * - clock latency, skew and slew (sign-off's measure)
     - 321.9, 38.4 and 34.4 ps
     - 322.1, 39.1 and 34.4 ps
   * - port skew
     - 25.4 ps
     - 25.8 ps
   * - power (workload, TT)
     - 138.8 mW, leakage 4.98 mW, memories 89.6 mW, clock 8.6 mW
     - 139.0 mW, leakage 4.98 mW, memories 89.6 mW, clock 8.6 mW
   * - static drop, VDD and VSS
     - 1.15% and 1.28% (8.96 mV)
     - 1.15% and 1.28% (8.96 mV)
   * - placed cells, cell area, utilization
     - 96,450, 15,337.6 um2, 66.46%
     - 97,238, 15,426.2 um2, 66.61%
   * - signal wire
     - 920,871 um
     - 946,731 um
   * - coverage, lines and branches
     - 99.8% and 99.5%
     - 99.8% and 99.5%
   * - mutants
     - 29 of 30 and 17 of 20; survivors 21, 95, 98, 99
     - 29 of 30 and 17 of 20; the same survivors
   * - DRC markers of stock rules
     - 105,007 in 131 of 651 windows, none beyond
     - 105,848, none beyond
   * - gate-level runs
     - 24 of 24
     - 24 of 24
   * - frozen: added, removed, resized, moved; nets rerouted
     -
     - 872, 84, 65, 173; 1,913

The worst hold end at FF is a memory input on both layouts
(``u_agg.g_tile[0].u_tile.u_mem_up``), and the worst setup path at SS runs
from ``out_ready`` to the output queue's head pointer. ``frozen`` counts 65
resized cells where ``make eco-report`` counts 60 resized and 5 changed.

``rtl`` passed with a note on both layouts. On R11, 2 of 61,275 compare points
(``u_select.ratio[10]`` and ``[12]``) rest on 64 random runs of 20,000 cycles
instead of a proof, and on E11 one of 61,452 (``u_select.ratio[10]``).
``equiv`` proves each final netlist equal to its synthesized netlist at every
compare point. The project's own ``make equiv-routed`` and ``make eco-equiv``
prove each routed netlist equal to its RTL from reset, with scan held off and
an unknown in the RTL taken as any value, so the two points also rest on a
proof by that path, under those conditions.

``antenna`` is not applicable on either layout: sign-off reports that the kit
has no antenna rules. No project check stands in for it.

The own checks passed on both layouts in the same clone: the routed clock
reports (R11 ``clk`` 298.5 to 342.4 ps with 43.8 ps of skew, E11 299.4 to
343.5 ps with 44.1 ps), the constant and unread-logic check (0 and 0), scan
shift through all 16 chains and the four-state reset run, the SLVT share
(12.6% and 12.9%), the supply sources, both equivalence checks, the hand-off
check (13 of 13 on each set), ``make tall``, the commit-order probe, the
array-bound proofs and their failing copies, and the ECO's own mutant run (33
of 44 caught, every survivor examined) and path trace (1,406 nets, worst setup
9.1 ps at SS, worst hold 10.2 ps at FF). The scan shift and reset runs, which
take the netlist as it stands and do not rebuild it, ran after the other
prerequisites, once the layout existed.

Checks added after release 1.1
------------------------------

Two own checks were added at commit 52b4c48. Neither changes the RTL, the
constraints, the flow or a layout. Both ran at that commit on the build of the
release run of 4c25688, whose layouts are R11 and E11 (DEFs d09ddef9060f and
559a5b90cbd6, unchanged by the run). Only the new targets and ``make tall``
were run there.

Functional-mode timing of the ``scan_out`` paths (``make scan-out-timing``,
``make eco-scan-out-timing``, ``scripts/scan_out_timing.tcl``). Each layout is
timed one corner a session on its extracted wires, with a run-time copy of
constraints/func.sdc from which only the false path to ``scan_out`` is
removed. Each port then keeps its 0 ps output delay on its own clock, at the
mean clock arrival. All 32 checks of each corner passed on both layouts:

.. list-table::
   :header-rows: 1

   * - Layout
     - Worst setup, SS
     - Worst hold, SS
     - Worst hold, FF
   * - R11
     - +211.7 ps (``scan_out[12]``)
     - +156.1 ps
     - +69.1 ps
   * - E11
     - +216.9 ps
     - +164.1 ps
     - +67.3 ps

``scan_out[15]`` on ``reg_clk`` has over 4.5 ns of setup slack. With the output
delay of the 15 ``clk`` ports raised to 790 ps (``make scan-out-timing-bad``),
the check failed as it must: ``FAIL 15 of 32 checks``, worst setup -578.3 ps.
TT was not run. So the exception removes no failing check from the
functional-mode timing of either layout at these corners. What it declares,
that nothing reads ``scan_out`` in functional mode, is still the interface's
definition.

The long run ``tall_bank1`` (``make tall-bank1``, tests/cases/README.rst) is a
band of one cell row, then two frames at 480 cell rows, 1,968,128 beats. Its
last frame blends on a seam traced through bank 1. It passed with 0
mismatches, in 27 s of run. ``make tall-bank1-bad`` inverts every word read
from ``u_seam.g_bp[7]`` in a copy of the RTL. That run failed as it must:
884,844 mismatches, the first at output beat 985,089, the last frame's second
beat. The same fault in ``make tall`` (``tests/run_tall.sh build/tall_bp7 tall
bp7``) passed with 0 mismatches, so before this run no check saw that macro.
``make tall`` itself passed again (0 mismatches, 28 s).


Closure layout R14 and ECO layout E14
=====================================

The register port carried out a request that it sampled at the ``reg_clk``
edge at which its synchronized reset is asserted, but masked that access's
acknowledge with the reset. A ``COMMIT`` write sampled there raised the commit
request for one ``reg_clk`` period, which the core took as pending settings,
while the host, still holding its request, was acknowledged only after the
reset and so opened a second commit of the shadow registers' reset values.
``reg_ack`` is now the acknowledge register itself (commit 01fc915), and the
``reg_reset`` run of the bench has a third register-domain reset with a
``COMMIT`` write raised after its first edge and a band that starts during it
(commit 4534501). On the old port that run fails: the acknowledge came at edge
11 instead of by edge 3, and the eighth band gave 1,137 mismatches.
``make reg-reset-bad`` repeats that failure on a copy of the RTL.

The mend changes the netlist, so both layouts were made again by the closure
and ECO scripts from the new synthesis (S7). On the new database the late
change's netlist update ties input C1 of one OA222 high, which the ECO stage's
fold rules did not cover (commit d33ab01), and the late change ended at
-4.8 ps of setup at SS on one end, ``u_agg.p2_band[1]`` to
``u_agg.g_root[2].least_p2_q[3]``, launched from a clock leaf 47.5 ps later
than the capture. The mending stage now repairs setup on the extracted routes
when the worst slack at SS lies under 5 ps (commit 6c3a969). It resized one
cell and left +6.9 ps in the flow's report. The closure layout, at +18.3 ps,
does not trigger it.

The drop analysis now adds the memory power that the specification assumes,
1.5 mW for every 256x64 and 1.0 mW for every 256x32 memory, on top of the
Liberty's own (the ``[power]`` table of the locked limits). The Liberty charges
a memory only for the edges at its clock pin, so the eight backpointer banks
and the three seam stores, which run behind clock gates, were counted at about
0.13 mW each before.

Both layouts were built at commit 6c3a969 in a clean clone with an empty build
folder, and ``make signoff SIGNOFF_FLAGS=--record`` ran both whole sign-off
runs side by side (``-j 7`` each, 65 minutes with the prerequisites that the
build had not yet made). The DEF of R14 has the SHA-256 8954a04963dd and that
of E14 a1f46a2b7c28, the same as a build of the same commit in another folder.
The run then stopped at the hand-off figures, because the chain walk of
``scripts/handoff_figures.py`` did not follow the ``CKINVDCx20`` that repair
put between ``scan_in[14]`` and its first flop on R14. With that cell followed
(commit 28eb41b) both sets of figures were written in the same build.

.. code-block:: text

   R14:  SIGNOFF PASS eboli_seam: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   E14:  SIGNOFF PASS eboli_seam_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - R11
     - R14
     - E11
     - E14
   * - cells at synthesis
     - 84,784
     - 84,742
     - 84,906
     - 84,498
   * - setup slack, func SS / TT / FF
     - +18.1 / +122.8 / +177.9 ps
     - +21.6 / +127.2 / +182.2 ps
     - +18.2 / +122.4 / +177.3 ps
     - +21.9 / +127.2 / +182.4 ps
   * - hold slack, func SS / TT / FF
     - +30.8 / +16.7 / +1.4 ps
     - +27.8 / +16.3 / +9.0 ps
     - +27.5 / +16.7 / +4.3 ps
     - +22.9 / +14.8 / +3.9 ps
   * - setup slack, shift SS
     - +611.9 ps
     - +551.8 ps
     - +600.4 ps
     - +546.2 ps
   * - clock latency, skew and slew (sign-off's measure)
     - 321.9, 38.4, 34.4 ps
     - 321.1, 34.7, 34.5 ps
     - 322.1, 39.1, 34.4 ps
     - 321.8, 35.4, 34.5 ps
   * - power (workload, TT)
     - 138.8 mW
     - 191.5 mW
     - 139.0 mW
     - 191.7 mW
   * - memories, leakage, clock
     - 89.6, 4.98, 8.6 mW
     - 143.6, 4.93, 8.6 mW
     - 89.6, 4.98, 8.6 mW
     - 143.6, 4.93, 8.6 mW
   * - static drop, VDD and VSS
     - 1.15% and 1.28%
     - 1.41% and 1.58% (11.0 mV)
     - 1.15% and 1.28%
     - 1.41% and 1.58% (11.0 mV)
   * - placed cells, cell area, utilization
     - 96,450, 15,337.6 um2, 66.46%
     - 95,963, 15,260.2 um2, 66.34%
     - 97,238, 15,426.2 um2, 66.61%
     - 96,696, 15,344.9 um2, 66.47%
   * - signal wire
     - 920,871 um
     - 917,389 um
     - 946,731 um
     - 942,387 um
   * - SLVT share
     - 12.6%
     - 8.1%
     - 12.9%
     - 8.5%
   * - hold cells (census)
     - 3,831
     - 3,938
     - 3,845
     - 3,944
   * - DRC markers of stock rules, 131 of 651 windows
     - 105,007
     - 106,238
     - 105,848
     - 106,909
   * - frozen: added, removed, resized, moved; nets rerouted
     -
     -
     - 872, 84, 65, 173; 1,913
     - 816, 83, 62, 251; 2,088

R11 and E11 come from the recording run at e44ddc3 (Closure layout R11 and ECO
layout E11 above). Memory power is the Liberty's 89.6 mW plus the 54.0 mW that
the ``[power]`` table adds to the 34 memories of 256x64 and the three of
256x32. With that power the worst drop of both layouts lies at
``u_seam.u_prev_disp.u_ram`` on ``VSS`` (1.58%, 11.0 mV) and, on ``VDD``, at a
cell near the south edge (1.41%, 9.85 mV on R14), within the 3% a rail.

Hold repair inserted 4,092 cells on R14 (2,908 behind the tree and 1,184 on the
global routes, none in the mending stage), against 4,071 on R11. The worst
hold end at FF is a scan input on both layouts: on R14 a link inside
aggregation tile 0 (+9.0 ps), on E14 the link from ``u_agg.threshold[7]`` to
``u_census.cen_grad[0]`` that the late change's stitching added (+3.9 ps). The
flow's own report read that end at +6.5 ps. The worst setup paths at SS run
from ``in_valid`` to ``u_frame.beat_pixel[12]`` (R14) and from ``out_ready``
to the output queue's head (E14).

``rtl`` proves 61,274 of 61,275 compare points on R14 and 61,451 of 61,452 on
E14, and ``u_select.ratio[10]`` rests on 20,000 random cycles on both.
``mutants`` drew the same four survivors as before on both (21, 95, 98, 99),
29 of 30 and 17 of 20 caught. Coverage is 99.8% of lines and 99.5% of branches,
and the 24 gate-level runs passed on each layout. ``antenna`` is not
applicable, as the kit has no antenna rules.

The own checks passed on both layouts: the routed clock reports (R14 ``clk``
300.4 to 344.9 ps with 44.5 ps of skew, E14 301.8 to 346.7 ps with 44.9 ps),
the constant and unread-logic check (0 and 0), scan shift through all 16
chains and the four-state reset run, the SLVT share, the supply sources, both
equivalence checks, the hand-off check (13 of 13 on each set), ``make tall``
and ``make tall-bank1`` (0 mismatches) with ``make tall-bank1-bad`` (884,844
mismatches), ``make reg-reset-bad`` (acknowledge at edge 11, 1,137 output
mismatches), the commit-order probe (1, 1, 4, 6 and 3 resets in its five
states), the array-bound proofs and their failing copies, the ECO's own mutant
run (33 of 44 caught, every survivor examined) and its path trace (1,532 nets,
worst setup 6.9 ps at SS, worst hold 6.5 ps at FF). The functional-mode timing
of ``scan_out`` passed on both:

.. list-table::
   :header-rows: 1

   * - Layout
     - Worst setup, SS
     - Worst hold, SS
     - Worst hold, FF
   * - R14
     - +242.1 ps
     - +167.8 ps
     - +81.7 ps
   * - E14
     - +230.1 ps
     - +117.1 ps
     - +49.9 ps

``make scan-out-timing-bad`` failed as it must (15 of 32 checks, worst setup
-547.9 ps). TT was not run.
