Late change: the gradient threshold as an ECO
=============================================

The late change halves P2 at every pixel whose left-view gradient exceeds the
new register ``GRAD_THRESHOLD`` (doc/spec.rst, Gradient threshold). It is made
on the routed closure database, whose RTL and scripts stay frozen: R7 for E1 to
E8 and R8 for E9 and E10.
``eco/grad_threshold.patch`` holds every change of the RTL, the reference
model, the testbench, the case generator and the reset run's testbench. Make
applies it to a copy in ``build/eco/src``, generates the cases there and
synthesizes the copy with the frozen synthesis script.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Cells
     - Registers
     - Estimated setup slack
   * - frozen (``build/syn``)
     - 84,821
     - 19,504
     - 19 ps
   * - with the change (``build/eco/syn``)
     - 84,943
     - 19,563
     - 15 ps

The 59 new registers are the threshold in the shadow, commit payload, pending
and active settings (8 each), the band's P2 and threshold in ``agg_array``
(8 each), the three gradient flags and the census gradient (8), which synthesis
removed from the frozen netlist because nothing read it. The band's P2
register ``u_agg.p2`` now holds the P2 of the pixel, on the cycle-A slot clock,
and the tiles read it as before, so their logic is unchanged.

Function
--------

The patched model, run with every threshold at 255, gave byte-identical output
for all eleven earlier cases. The changed cases (``commits``, ``heights``,
``left_negative``, ``core_reset_even``, ``reg_reset``) program thresholds of 0,
4, 8, 9, 12, 14, 23, 30 and 255, also a write with upper bits set and changes
between back-to-back bands. The generator refuses a case unless its output
changes when halving is removed or forced in each of the four paths and when
the comparison is taken as greater-or-equal. ``check_range.py`` of the copy
runs every P2 also mixed with its half, pixel by pixel and in runs of columns,
and keeps the left path within [-24, 255]. With the patched copy, the bench
passed its twelve runs in Verilator and in the simulator, and the frozen RTL fails the
new ``commits`` (607 mismatches), ``reg_reset`` and ``errors`` runs.

The sign-off draw of mutants put one mutant into the new logic
(``agg_array.sv:366``), which ``left_negative`` caught. ``make eco-mutants``
(``scripts/eco_mutants.py``) draws its own mutants on every RTL line that the
patch adds or alters and runs each against the twelve runs of the patched bench
in the simulator, four mutants at a time (2 minutes). Of its 44 mutants, 33
were caught: 17 by ``workload``, 11 by ``core_reset_even``, 3 by ``commits`` and
one each by ``reg_reset`` and ``errors``, the runs being tried in the bench's
order. The 11 survivors are reset values of registers that are loaded before a
band's first pixel reads them (9), the band-start capture condition with ``||``
for ``&&`` (the active settings never change while a band is in the pipeline),
and the ninth bit of ``least_p2_q`` at a path restart, where the previous costs
are zero. ``eco/survivors.txt`` gives each one's reason, and the run fails on a
survivor that it does not list (``make eco-mutants-bad``). These reasons rest
on reasoning, not on a proof.

The ECO stage
-------------

The stage runs in four router sessions (``flow/eco.mk``).

#. ``flow/eco_chains.tcl`` traces the 16 scan chains of the routed database
   from each ``scan_out`` back to its ``scan_in``.
#. ``flow/eco_netlist.tcl`` gives the new netlist the scan of the routed
   database: each flop becomes the scan flop of its routed master in its routed
   chain, and the 59 new flops become scan flops that are stitched later.
#. ``flow/eco.tcl`` has the routed database take on that netlist, moves the
   loads that the change put on input ports behind the port buffers, stitches
   each new flop behind the nearest flop of a chain of its clock (at most an
   even share a chain, and ahead of the buffers that drive ``scan_out`` where
   that flop is the last of its chain), moves every touched cell to the median of the pins it
   connects to and every touched flop to the nearest leaf of its clock branch,
   and places, repairs and globally routes the change. The repairs may change
   only the touched cells and the nets between them.
#. ``flow/eco_route.tcl`` routes in detail. Fill and the final stage are the
   frozen layout's own scripts, run in ``build/pnr/eco``.

Runs
----

E1 gave the router the plain synthesized netlist. It paired the registers by
name but turned all 19,504 scan flops back into plain flops and dropped the
chains, so the stage now reads the scan netlist of step 2.

E2 took the scan netlist and repaired setup and hold over the whole block on
global routes. Untouched paths read worse there than on their routed wires, so
setup repair resized 6,071 cells (3,399 of them to another threshold) and
removed and inserted buffers all over the block. E3 holds every untouched cell
during repair: 712 cells were resized and 546 buffers added, all on the
change's nets. After routing and extraction in the flow's own session, E3 gave
setup +14.0 ps at SS and hold +5.6 ps at FF. Sign-off's electrical check failed
on 10 input ports (``reg_addr[4]``, ``reg_addr[10]``, ``reg_wdata[0]`` and
others) whose nets reached new gates of the register decode beside the port
buffer. E4 moves those loads behind the buffers. Its whole sign-off run failed one
check, clocks, on the clock slew at six pins of ``u_agg.p2``::

   FAIL  clocks       17 of 19 items passed, 2870 s
           fail slew/func/TT: 97.268 ps (at most 60), u_agg.p2[2]$_SDFF_PP0_/CLK; 6 of 19563 pins over

These registers moved from the cycle-B to the cycle-A slot clock, and the
netlist update hung them on a leaf of the cycle-A branch whose buffer stood
151 um away. The skew rose to 48.9 ps. E5 moves every touched flop to the
nearest leaf net fed by the same clock gate or port (14 flops moved). Its whole
run failed clocks again, on the same six pins at 91.2 ps, with every other
check passed: the cycle-A branch of ``agg_array`` has its leaves near that
unit's own registers, 90 to 150 um from where the data pins of the P2
registers had pulled them. E6 also moves each touched flop to the median of
its leaf's flops, and the P2 registers then stand 3 to 25 um from their leaf
buffers.

The worst paths right after the netlist was taken on ran from the band's P2
through the new halving multiplexer into the adders of the upper roots, at up
to -1,369 ps. The multiplexer's output was a single INVx1 that drove every
reader of the pixel's P2, and the adders were the frozen layout's ripple chain.
Repair buffered and sized these nets.

".. list-table::
   :header-rows: 1

   * - Figure
     - R7 (frozen)
     - E5
     - E6
   * - setup slack, SS, flow's extraction
     - +15.1 ps
     - +14.6 ps
     - +13.9 ps
   * - hold slack, FF, flow's extraction
     - +4.8 ps
     - +5.1 ps
     - +5.3 ps
   * - memory-input hold, worst
     - 10.7 ps
     - 10.4 ps
     - 10.4 ps
   * - router violations after detailed routing
     - 0
     - 0
     - 0
   * - signal wire
     - 920,273 um
     - 945,188 um
     - 947,787 um
   * - logic cells (no fillers, taps or memories)
     - 106,259
     - 107,211
     - 107,145
   * - SLVT share
     - 7.3%
     - 7.8%
     - 7.7%
   * - scan chains on ``clk`` / ``reg_clk``
     - 1,291 to 1,292 / 136
     - 1,293 to 1,295 / 152
     - 1,293 to 1,295 / 152

``scripts/eco_report.py`` compares the two DEFs (``make eco-report``).
Fillers are left out, since fill is laid again after routing.

.. code-block:: text

   cells before the change 115532 (fillers 581944, after 578609)
   added          980
   removed         94
   resized         84
   changed          0
   moved          203
   unchanged   115235
   memories   37 of 37 in place
   pins       198 of 198 unchanged
   PASS outline, pins and memories unchanged

Of the 980 cells that E6 added, 305 are buffers, 193 inverters and 76 scan
flops (59 new registers and 17 registers that the new netlist names anew,
among them ``u_agg.p2``). ``make eco-report-bad`` moves one memory by one site
in a copy of the DEF, and the report then fails on it. The wire grew by 27.5 mm
(3.0%). Where that length lies has not been analysed.

The own checks of the frozen layout passed on E5 and on E6 (``make eco-checks``): the
scan shift through all 16 chains (19,563 flops), the four-state reset run with
the patched testbench (``GRAD_THRESHOLD`` reads 255 after reset), the SLVT
share and the supply sources, which equal those of the frozen straps. The
routed netlists of E5 and E6 are proved equal to the patched RTL (``make
eco-equiv``: EQUIVALENT, exit 0), and ``make eco-handoff`` wrote and checked
the views of E5 and of E6 (13 of 13 each).

Constants, unread logic and memory clocks (E7, E8)
--------------------------------------------------

The path trace of E6 (below) found the AND-OR cell ``_154270_`` with its input
A1 tied low, so that ``_137983_``, which fed only its other AND inputs, was
observed by no output. ``scripts/check_constants.py`` reads a routed DEF with
the cells' pin directions and fails on a tie cell that drives a logic cell
other than a buffer or a register, and on a logic cell none of whose outputs
reaches a load or a port. On E6 it failed on five tied inputs, all placed by
the router's netlist update, and on 17 unread cells::

   constant input: eco30653 (TIELOx1_ASAP7_75t_L) -> _154270_/A1 (AO32x1_ASAP7_75t_L)
   constant input: eco30654 (TIELOx1_ASAP7_75t_L) -> _154271_/B2 (AO32x1_ASAP7_75t_R)
   unread cell: clkbuf_leaf_25__021794_ (BUFx8_ASAP7_75t_L)
   FAIL 5 constant inputs on logic cells, 17 logic cells that nothing reads

Sixteen of the unread cells are the buffers that held ``scan_out`` low in the
synthesized netlist, left without a load once the chains were stitched; they
stand in the frozen layout too, whose check reads 16 unread cells and no
constant input. The seventeenth is a leaf buffer of the clock tree whose flops
E6 had all moved to nearer leaves.

E7 adds two steps to ``flow/eco.tcl``. After the netlist update, each cell with a
tied input becomes the smaller cell of the function that remains, from a table
keyed by family, pin and level (AO21 with B low is AND2, AO32 with A1 low is
AND2, AO32 with B2 low is AND3 or AND2 where two inputs share a net, OA211 with
B high is OA21, OA222 with B1 high is OA22); a tied input outside the table
stops the stage. Then every combinational cell that nothing reads is removed,
and so are the cells that feed only it, until none is left. The sweep runs
again after the flop moves, for leaf buffers that they empty. It removed 24
cells: ``_137983_``, the 16 stub buffers, the one tie cell that fed only stub
buffers (two others also drive the constant read-data outputs and stay), the
five tie cells of the folded inputs, and the empty leaf buffer.

The routed clock report (``make clock-routed``) then measured the frozen tree on
its extracted wires for the first time. The trial tree had been judged on the
placed estimate, which prices every clock wire as M5 (P28: 332 to 362 ps, skew
29.8 ps). On R7's wires the flops lie at 314.3 to 342.5 ps, but three memory
clock pins, each fed by its own buffer from the second level of the tree, arrive
early::

   clock     flops srams   min_ps  mean_ps   max_ps  skew_ps  max_late_ps skew_late_ps  verdict
   clk       19368    37    238.8    330.9    342.5    103.7        359.7        108.9  fail
        238.8 sram u_agg.g_tile[2].u_tile.u_mem_up.u_ram/clk
        264.1 sram u_agg.g_tile[4].u_tile.u_mem_ur.u_ram/clk
        288.8 sram u_agg.g_tile[6].u_tile.u_mem_ur.u_ram/clk

Sign-off's clock check, which passed at 23.0 ps, reads skew between the
registers of timed paths and not over every sink. The frozen layout therefore
misses the 60 ps target to every flop and memory clock pin, and the miss stands
in ``signoff/pending`` (``clock_routed``). E8 adds to the ECO stage a chain of
LVT buffers beside every memory clock pin that lies more than 45 ps ahead of the
latest flop of its clock (``ECO_CLOCK_SKEW_GOAL``), sized to bring it about
30 ps ahead of that flop: two buffers at the first pin and one at each of the
others, placed and repaired with the rest of the change. The routed E8 reads
298.7 to 343.1 ps and 44.4 ps of skew (``make eco-clock-routed``, part of
``make eco-checks``, which fails on a missed limit). The three pins arrive at
300.1, 301.4 and 330.7 ps.

.. list-table::
   :header-rows: 1

   * - Figure, flow's extraction
     - E6
     - E7
     - E8
   * - setup slack, SS
     - +13.9 ps
     - +14.8 ps
     - +14.7 ps
   * - hold slack, FF
     - +5.3 ps
     - +5.0 ps
     - +5.0 ps
   * - memory-input hold, worst
     - 10.4 ps
     - 10.3 ps
     - 10.2 ps
   * - cells added by design, setup and hold repair
     - 94, 503, 11
     - 74, 451, 11
     - 77, 435, 12
   * - constant inputs, unread cells (``make eco-constants``)
     - 5, 17
     - 0, 0
     - 0, 0
   * - clock skew over every sink, SS, extracted
     - not run
     - 104.0 ps
     - 44.4 ps
   * - logic cells, SLVT share
     - 107,145, 7.7%
     - 107,073
     - 107,061, 7.6%
   * - signal wire (centre line)
     - 946,843 um (+2.99%)
     - 946,344 um (+2.94%)
     - 946,431 um (+2.95%)
   * - added, removed, resized, changed, moved (``make eco-report``)
     - 980, 94, 84, 0, 203
     -
     - 908, 106, 80, 5, 211

``make eco-constants-bad`` plants a tie on an inverter and cuts the only load of
a NAND-type cell in a copy of the DEF, and the check fails on both. The E7 and E8
stages each took under a minute of router time on eight threads.

Sign-off
--------

``signoff/eboli_seam_eco.toml`` holds the changed layout to the same limits,
with the patched copy as its design and a ``[frozen]`` table that keeps the
outline, the pins and their order of ``build/pnr/final.def``.

The whole run on E5 (``--record -j 8``, 48 minutes, commit f4fbd3a) passed 28
checks and failed one:

.. code-block:: text

   PASS  lock, size, structure, bench, design, equiv, placement, crossings, coverage
   PASS  frozen, grid, lvs, electrical, parasitics, slack, corners, macros, power
   PASS  gatesim, rtl, mutants, ir, exceptions, constrained, sdc, routing, drc, goals
   FAIL  clocks       17 of 19 items passed, 2635 s
           fail slew/func/TT: 91.173 ps (at most 60), u_agg.p2[2]$_SDFF_PP0_/CLK; 6 of 19563 pins over
   SIGNOFF FAIL eboli_seam_eco (not signed off): 28 passed; failed: clocks

.. list-table::
   :header-rows: 1

   * - Figure (E5, whole run)
     - Value
   * - setup slack, func SS / shift SS
     - +17.9 / +613.2 ps
   * - hold slack, func FF
     - +5.3 ps
   * - clock latency, skew and port skew (SS)
     - 325.3 ps, 46.6 ps and 21.8 ps
   * - frozen: cells added, removed, resized, moved; nets rerouted
     - 1,045, 93, 84, 183; 2,257
   * - power (workload, TT)
     - 139.8 mW: clock 8.7, memories 89.6
   * - static IR drop, worst rail
     - 1.28% (8.98 mV)
   * - line and branch coverage, mutants (all, control)
     - 99.8%, 99.5%; 93.3%, 85.0%
   * - placed cells, utilization, wire
     - 107,211, 67.9%, 944,247 um

E6 changes only where the touched flops stand and which leaf clocks them. The
whole run on E6 (``--record -j 8``, 59 minutes, layout of commit 0e3293c,
configuration of commit 7c4d279) passed every check. Its report names
``final.def`` 719ffedf162d, ``final.gds`` a7fb922b5485, the patched netlist
d59385a82611 and the frozen ``final.def`` a66915dbae41, and nothing in
``build/pnr`` was written while it ran.

.. code-block:: text

   PASS  lock, size, bench, structure, design, equiv, coverage, frozen, lvs
   PASS  electrical, parasitics, slack, corners, placement, crossings, grid, power
   PASS  rtl, macros, gatesim, exceptions, constrained, sdc, ir, mutants, drc, routing
   PASS  clocks       19 of 19 items passed, 2547 s
           pass slew/func/TT: 34.448 ps (at most 60), u_warp.window_right[729]$_SDFF_PP0_/CLK; 0 of 19563 pins over
   PASS  goals        1 of 1 items passed
   SIGNOFF PASS eboli_seam_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - E5 (whole run)
     - E6 (whole run)
   * - setup slack, func SS / shift SS
     - +17.9 / +613.2 ps
     - +17.0 / +607.6 ps
   * - hold slack, func FF
     - +5.3 ps
     - +5.3 ps
   * - clock latency, skew, port skew (SS)
     - 325.3, 46.6, 21.8 ps
     - 325.4, 23.3, 12.0 ps
   * - worst clock slew (limit 60 ps)
     - 91.2 ps
     - 34.4 ps
   * - frozen: added, removed, resized, moved; nets rerouted
     - 1,045, 93, 84, 183; 2,257
     - 980, 94, 84, 203; 2,096
   * - power (workload, TT)
     - 139.8 mW: clock 8.7, memories 89.6
     - 139.8 mW: clock 8.6, memories 89.6
   * - static IR drop, VDD / VSS
     - 1.28% at most
     - 1.24% / 1.28% (8.98 mV)
   * - line and branch coverage, mutants (all, control)
     - 99.8%, 99.5%; 93.3%, 85.0%
     - 99.8%, 99.5%; 93.3%, 85.0%
   * - DRC markers beyond the stock rules
     - 0
     - 0 (105,662 in stock rules)
   * - placed cells, utilization, wire
     - 107,211, 67.9%, 944,247 um
     - 107,145, 67.9%, 946,843 um

The ECO layout E6 was signed off by that run. Its figures are in ``runs/signoff.csv`` under
``eboli_seam_eco``. The hold slack at FF is +5.3 ps in both layouts, and the
worst paths at FF are scan-input paths inside the aggregation tiles, which the
change did not touch.

The same ``make signoff`` at commit 96241f1, on the replacement machine,
repeated the whole run on E6 as rebuilt by clean CI (``final.def``
719ffedf162d). It passed with the same figures (setup +17.0 ps, hold +5.3 ps,
139.8 mW, 105,662 stock markers), and with ``record`` now applicable and
passing:

.. code-block:: text

   SIGNOFF PASS eboli_seam_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The whole of ``make signoff`` (own checks, both hand-offs, both whole runs, the
ECO's mutants, equivalence and path trace) took 58 minutes there.

E8 replaces E6 as the ECO layout. ``make signoff`` at commit c7a6abd rebuilt
it from the scripts of commit 8a0d9b6 and ran the whole sign-off on it
(``final.def`` eed146c881e8, ``final.gds`` c2a0ab5cc119, patched netlist
d59385a82611, frozen ``final.def`` a66915dbae41), after the own checks of
``make eco-checks``, the equivalence proof and the hand-off views had passed.
It passed every check:

.. code-block:: text

   PASS  frozen       3 of 3 items passed, 392 s
   PASS  clocks       19 of 19 items passed, 1176 s
   PASS  drc          3 of 3 items passed, 1661 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS eboli_seam_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure (whole run)
     - E6
     - E8
   * - setup slack, func SS / shift SS
     - +17.0 / +607.6 ps
     - +17.9 / +610.9 ps
   * - hold slack, func FF
     - +5.3 ps
     - +5.3 ps
   * - clock latency, skew, port skew (SS)
     - 325.4, 23.3, 12.0 ps
     - 325.1, 23.3, 12.1 ps
   * - worst clock slew (limit 60 ps)
     - 34.4 ps
     - 34.4 ps
   * - frozen: added, removed, resized, moved; nets rerouted
     - 980, 94, 84, 203; 2,096
     - 908, 106, 85, 211; 2,068
   * - power (workload, TT)
     - 139.8 mW: clock 8.6, memories 89.6
     - 139.8 mW: clock 8.7, memories 89.6
   * - static IR drop, VDD / VSS
     - 1.24% / 1.28% (8.98 mV)
     - 1.24% / 1.28% (8.98 mV)
   * - line and branch coverage, mutants (all, control)
     - 99.8%, 99.5%; 93.3%, 85.0%
     - 99.8%, 99.5%; 93.3%, 85.0%
   * - DRC markers beyond the stock rules
     - 0 (105,662 in stock rules)
     - 0 (105,711 in stock rules)
   * - placed cells, utilization, wire
     - 107,145, 67.9%, 946,843 um
     - 107,061, 67.9%, 946,431 um

The whole of that ``make signoff`` (own checks with the routed clock reports and
the long run, both hand-offs, both whole runs, the ECO's mutants, equivalence
and path trace) took 61 minutes.

``make signoff`` at commit e0f2c0b, whose bench checks both resets from their
fourth cycle and meets the commit handshake with core resets in every order,
ran the whole sign-off of E8 again on the same inputs. It passed with every
figure of the table above unchanged (30 checks, the same five mutant survivors,
105,711 stock markers), and the mutant run on the change's lines again caught
33 of 44. The whole ``make signoff`` took 60 minutes.

After it, ``signoff run signoff/eboli_seam_eco.toml --record -j 8`` ran whole on
the same E8 and passed in 29 minutes (29 checks; ``record`` does not apply to a
recording run). It wrote E8's figures into ``runs/signoff.csv`` in place of
E6's: setup +17.9 ps, hold +5.3 ps, 139.8 mW, cell area 16,200.4 um2 and
946,431 um of wire.

Where the wire went
-------------------

``make eco-wire`` (``scripts/eco_wire.py``) compares the routed wire of both
DEFs net by net. It measures the centre line of the signal wires, 919,353 um
before and 946,843 um after the change (+27,490 um, +2.99%), as sign-off's
``wire_length_um`` does. Counting each patch's long side less its short side
as well gives the router's own figures (920,273 and 947,787 um).

.. list-table::
   :header-rows: 1

   * - Nets
     - Count
     - Change
   * - new, repair buffers (``net<n>``)
     - 576
     - +19,152 um
   * - new, taken on with the netlist (``eco_net<n>``)
     - 311
     - +6,599 um
   * - in both layouts, pins changed
     - 569
     - +878 um
   * - in both layouts, same pins, rerouted
     - 589
     - +1,122 um
   * - removed
     - 49
     - -263 um
   * - clock nets (all classes)
     - 975
     - -90 um

New nets carry 93.7% of the growth, and most of it lies on M6 (+9,244 um), M7
(+5,484 um) and M4 (+4,587 um). Of the new nets, those with a rebuffering cell
on them hold 9,561 um, those with a load or slew buffer 5,283 um, and the 85 new
nets that reach a scan input 3,931 um. The rerouted nets number 2,096, as in the
sign-off run, and 112,291 nets kept their wiring exactly. The clock wire did not
grow (-90 um). On E8 the same comparison gives 919,353 um before and 946,431 um after the
change (+27,078 um, +2.95%), with 1,539 grown signal nets and 122 um less
clock wire than the frozen layout. The next section traces the paths that these
nets serve.

Paths through the grown nets
----------------------------

``make eco-paths`` (``flow/eco_paths.tcl``) takes every signal net whose wire
grew, 1,601 of them (889 new, 312 with changed pins, 400 rerouted with the same
pins), and times them on E6 with the router's extraction and the functional
constraints: setup at the slow corner and hold at the fast one, each corner in a
session of its own. The slack of a net is that of its driver pin, so it is the
worst of all paths through the net. A net that the list names and the database
lacks stops the run (seen with a made-up name). The run took 33 seconds on
commit 688c0f7, from the E6 database that the clean CI run of commit b9cc2c3
rebuilt (``final.def`` 719ffedf162d).

.. list-table::
   :header-rows: 1

   * - Slack of the 1,566 timed nets
     - Setup, SS
     - Hold, FF
   * - below 0 ps
     - 0
     - 0
   * - 0 to 20 ps
     - 0
     - 32
   * - 20 to 50 ps
     - 12
     - 317
   * - 50 to 100 ps
     - 446
     - 494
   * - 100 ps or more
     - 1,108
     - 723
   * - worst
     - 21.3 ps, ``net30538``
     - 11.0 ps, ``eco_net29676``

The 35 nets without a constrained path are 29 nets of the scan enable tree
(constant in functional mode; sign-off times them in shift mode, +607.6 ps),
five tie cells that the change placed, and ``_070284_``, which feeds only the
two inputs A2 and A3 of ``_154270_``. The change kept that AND-OR cell and tied
its A1 low, so the term it carries is always 0 and the driving cell
``_137983_`` is logic that no output observes. The netlist is still proved
equal to the patched RTL; the cell costs area, not function.

The longest new nets serve two groups of paths.

* The three longest (225, 217 and 166 um) are driven from
  ``u_frame.pending[42]``, ``[44]`` and ``[46]``, new flops of the pending
  configuration. In ``net30003`` (DEF coordinates of E6) the flop stands at
  x = 236.7 um beside its copy ``u_frame.cfg[44]``, but the new AND-OR cell that
  forms the copy's next value was placed at x = 134.7 um, about 100 um west,
  between the drivers of its load selects (x = 77 and 159 um); the net also
  reaches the next scan input, in ``u_agg.g_tile[3]``, about 120 um north.
  The paths hold with room: setup slack 384 to 519 ps, toward the ``cfg``
  copies, and hold slack 47.1 to 64.6 ps, toward the scan inputs.
* Of the next 17 (133 to 164 um), 14 carry the gradient decision of
  aggregation, ``u_agg.steep_path``, ``u_agg.p2_band`` and
  ``u_agg.path_group_q``, to the per-root P2 minima
  ``u_agg.g_root[0..2].least_p2_q`` and ``least_q``: worst setup slack
  82.8 ps, worst hold slack 50.0 ps. The other three carry the threshold from
  ``u_frame.cfg[39]`` to ``u_agg.steep_delay1`` (setup 301.0 ps), a scan hop
  into ``u_frame.pending[46]`` (hold 45.4 ps) and aggregation's local reset to
  its P1 + P2 register (setup 367.5 ps).

The nets of least setup slack carry the left path's P2 offset
``u_agg.left_s_p2`` into the tiles' ``g_left`` values (21.3, 35.7 and 44.2 ps,
on rebuffered nets of 8 to 34 um) and the P1 setting into the path minima
(31.8 ps); the paths were in the frozen layout and the change rebuffered them.
The nets of least hold slack are scan shift paths from one flop to the next
scan input: 11.0 ps from ``u_agg.steep_delay1``, 15.8 ps from
``u_agg.p2_band[7]`` and 17.1 ps from ``u_agg.threshold[5]``, all three new
flops of the change, and the rest between flops of the register port and of
aggregation. These slacks already count the 8 ps hold uncertainty of the
constraints.

The same trace on E8 (``make signoff`` at commit c7a6abd) takes 1,539 nets
(834 new, 276 with changed pins, 429 rerouted with the same pins), of which
1,507 are timed and none has negative slack. The worst setup slack is 29.6 ps
(``net30504``, again from ``u_agg.left_s_p2`` into a tile's ``g_left``) and
the worst hold slack 10.8 ps (``eco_net29676``, from ``u_agg.steep_delay1`` to
a scan input). The 32 nets without a constrained path all belong to the scan
enable tree: the five tie cells and ``_070284_`` are gone.


The change on the closure layout R8 (E9, E10)
---------------------------------------------

R8 balances its SRAM clock pins on extracted wires (runs/routing.rst, R8), so
the ECO stage no longer mends memory clock pins of its own: the section that
E8 added is removed, and the stage no longer reads the closure layout's clock
report. Outline, pins and macro placement of R8 are those of R7, and the
closure scripts are unchanged. E9 ran the stage on R8 as it stood after E8.
Its scan stitching put one new ``reg_clk`` flop behind the last flop of chain
15, where the chain runs through the port buffer of ``scan_out[15]``. The flop
took the port's net, so the port buffer drove the new flop's scan input and the
port got a new net, driven from a repair buffer 100 um away. ``make eco-report``
failed on it::

   pins       197 of 198 unchanged
   FAIL pins: 1 differ, first scan_out[15]

E10 puts a flop that joins at the end of a chain between the last flop and the
buffers that drive ``scan_out``, so the port keeps its driver and its net.
``make eco-checks eco-equiv`` took 3 minutes 40 seconds on eight threads from
the closure layout, synthesis of the patched copy included.

.. list-table::
   :header-rows: 1

   * - Figure
     - E8 on R7
     - E10 on R8
   * - added, removed, resized, changed, moved (``make eco-report``)
     - 908, 106, 80, 5, 211
     - 844, 81, 85, 5, 212
   * - outline, pins, memories
     - unchanged
     - unchanged, 198 of 198 pins
   * - tied inputs folded, unread cells removed
     - 5, 24
     - 5, 6
   * - memory clock pins mended
     - 3 (4 buffers)
     - none
   * - cells added by netlist, design, setup and hold repair
     - 278, 77, 435, 12
     - 275, 98, 354, 13
   * - setup at SS, hold at SS and FF, flow's extraction
     - +14.7, +20.0 and +5.0 ps
     - +21.4, +16.9 and +7.1 ps
   * - memory-input hold, worst
     - 10.2 ps
     - 9.2 ps
   * - clock sinks, skew over every sink (``make eco-clock-routed``)
     - 298.7 to 343.1 ps, 44.4 ps
     - 295.8 to 341.6 ps, 45.8 ps
   * - constant inputs, unread cells (``make eco-constants``)
     - 0, 0
     - 0, 0
   * - signal wire, centre line (``make eco-wire``)
     - 946,431 um (+2.95%)
     - 944,792 um (+3.11% over R8's 916,273 um)
   * - wire of new nets, share of the growth
     - not kept
     - 26,754 um, 93.8%
   * - netlist against the patched RTL (``make eco-equiv``)
     - equivalent
     - equivalent
   * - scan shift and four-state reset runs (``make eco-checks``)
     - pass
     - pass, 16 chains

The unread cells removed are ``_137983_``, which the change leaves without a
reader, and the five tie cells of the folded inputs. The 16 stub buffers that E8
removed are no longer in the closure layout. The path trace (``make
eco-paths``) takes 1,485 nets that the change added or lengthened, of which
1,456 are timed and none has negative slack. The worst setup slack is 21.4 ps
at SS, through ``net28562`` on the path from ``u_agg.steep_path`` to
``u_agg.g_root[2].least_p2_q[7]``, and the worst hold slack 7.1 ps at FF,
through ``eco_net28043`` from the new flop ``u_agg.p2_band[7]`` to a scan
input in ``u_agg.g_tile[5]``. The 29 nets without a constrained path are driven
from ``scan_en``. The sign-off runs of E10 are in runs/signoff.rst.


The change on the closure layout R11 (E11)
------------------------------------------

Release 1.1 changes only the hold repair of the closure flow (runs/hold.rst),
and the ECO route runs the new mending stage as well. E11 is ``flow/eco.tcl``
on R11, unchanged otherwise, made in the recording run at commit e44ddc3 (DEF
559a5b90cbd6).

.. list-table::
   :header-rows: 1

   * - Figure
     - E10 on R8
     - E11 on R11
   * - added, removed, resized, changed, moved (``make eco-report``)
     - 844, 81, 85, 5, 212
     - 872, 84, 60, 5, 173
   * - outline, pins, memories
     - unchanged, 198 of 198 pins
     - unchanged, 198 of 198 pins
   * - tied inputs folded, unread cells removed
     - 5, 6
     - 5, 6
   * - cells added by netlist, design, setup and hold repair
     - 275, 98, 354, 13
     - 274, 106, 397, 10
   * - setup at SS, hold at SS and FF, flow's extraction
     - +21.4, +16.9 and +7.1 ps
     - +9.1, +29.7 and +4.4 ps
   * - memory-input hold, worst
     - 9.2 ps
     - 4.4 ps
   * - clock sinks, skew over every sink (``make eco-clock-routed``)
     - 295.8 to 341.6 ps, 45.8 ps
     - 299.4 to 343.5 ps, 44.1 ps
   * - constant inputs, unread cells (``make eco-constants``)
     - 0, 0
     - 0, 0
   * - signal wire, centre line (``make eco-wire``)
     - 944,792 um (+3.11% over R8's 916,273 um)
     - 946,731 um (+2.81% over R11's 920,871 um)
   * - wire of new nets, share of the growth
     - 26,754 um, 93.8%
     - 24,532 um on 801 nets, 94.9%
   * - netlist against the patched RTL (``make eco-equiv``)
     - equivalent
     - equivalent
   * - scan shift and four-state reset runs (``make eco-checks``)
     - pass, 16 chains
     - pass, 16 chains
   * - hold cells (``make eco-hold-census``)
     - 12,912
     - 3,845

The path trace (``make eco-paths``) takes 1,406 nets that the change added or
lengthened (801 new, 276 with changed pins, 329 rerouted with the same pins),
of which 1,373 are timed and none has negative slack. The worst setup slack is
9.1 ps at SS, through ``_004934_`` (41.8 um) on the path from ``u_agg.p2[0]`` to
``u_agg.g_tile[4].u_tile.g_left[4].value[9]``, and the worst hold slack
10.2 ps at FF, through ``_017271_`` from ``u_seam.u_search.energy[1034]`` to a
scan input in ``u_frame``. Of the 33 nets without a constrained path, 31 are driven
from ``scan_en`` and two from ``scan_in[12]``. Sign-off
reads E11 at +18.2 ps of setup and +4.3 ps of hold (runs/signoff.rst).
