Hold repair
===========

Hold repair added most of R8's cells: 12,952 hold buffers in all, 10,015 in the
repair behind the tree (9,661 of them after its setup repair) and 2,937 on the
global routes, against 347 from slew and setup repair. Each hold
cell hangs on a functional net, so it switches and leaks in functional mode as
well. Release 1.1 removes most of them at the cause, on the frozen netlist. The
figures of this record come from ``make hold-census`` and ``make eco-hold-census`` (``scripts/hold_census.tcl``),
which follows every cell named ``hold*`` down its chain to the pins it feeds and
measures every scan link at FF on the flow's extracted wires, and from the
whole sign-off runs in runs/signoff.rst.

Cause
-----

The census of R8's routed database (commit 3ce9cbf, DEF 50437135d8da) finds
12,900 hold cells, all of them ``BUFx2`` (8,867) or ``BUFx4`` (4,033) buffers,
in 6,770 chains.

.. list-table::
   :header-rows: 1

   * - Pins below the cells
     - Hold cells
     - Chains
   * - scan inputs (SI)
     - 5,367
     - 4,292
   * - memory inputs
     - 4,854
     - 1,301
   * - functional flop and clock-gate inputs
     - 625
     - 476
   * - other logic and ports
     - 1,857
     - 596
   * - more than one class
     - 197
     - 105

Of the 19,488 scan links, 4,416 carry hold cells. The split by clock leaf
decides it:

.. list-table::
   :header-rows: 1

   * - Scan links of R8
     - Links
     - With hold cells
     - Hold cells
   * - launch and capture flop on one leaf net
     - 9,842
     - 12
     - 62
   * - on two leaf nets
     - 9,646
     - 4,404
     - 5,617

Placement stitched the chains by location, before the tree existed, so half
of the links joined flops of two leaves, most of them behind two clock gates.
The sample below is from ``scan_link_paths.txt`` of the census (FF, extracted
wires, times in ps). The launch clock is the early arrival and the capture
clock the late one, as the hold check reads them.

.. list-table::
   :header-rows: 1

   * - Link
     - Launch clock
     - Capture clock
     - Clock to QN
     - Hold cells
     - CRPR
     - SI hold
     - Wire (um)
     - Slack
   * - ``g_tile[2] value_p1[7]`` to ``g_root[0] least_p2_q[2]``
     - 167.5
     - 200.3
     - 42.1
     - 25.4
     - 4.4
     - 6.8
     - 16.6
     - 24.3
   * - ``g_tile[1] above[4]`` to ``g_lane[3] min3[6]``
     - 170.2
     - 196.3
     - 31.6
     - 19.8, 12.1
     - 7.8
     - 6.5
     - 8.8
     - 30.8
   * - ``g_tile[4] chain[12]`` to ``g_tile[3] chain[180]``
     - 164.0
     - 191.7
     - 31.5
     - 15.0, 11.6
     - 7.7
     - 6.9
     - 3.3
     - 23.3
   * - ``g_tile[4] path_part[3]`` to ``held_word[25]``
     - 165.2
     - 189.1
     - 41.2
     - 19.8
     - 10.9
     - 7.1
     - 31.6
     - 32.9
   * - ``u_select.tag_line[224]`` to ``u_frame.beat_pixel[34]``
     - 168.4
     - 200.2
     - 32.6
     - 20.2, 16.5, 12.0
     - 4.4
     - 6.9
     - 7.5
     - 39.1

Every link takes the 8 ps hold uncertainty. The two arrivals of such a link are
nominally within a few picoseconds, but each branch below the common point
carries the 5% derate (early on the launch side, late on the capture side), so
the capture clock reads 24 to 33 ps after the launch clock, of which clock
reconvergence pessimism removal gives back only 4 to 12 ps. With a clock to QN
of 31 to 43 ps, the SI hold of about 7 ps and the uncertainty, such a link
meets hold with nothing to spare. The 10 ps margin then asked each of them for
a buffer, and the tree stage repaired on the placement estimate, whose skew
between branches was larger still, so the same links read 21 to 39 ps of slack
on the extracted routes. On one leaf the common point is the leaf buffer, the
derate covers a few picoseconds of wire, and only 12 of 9,842 links needed a
cell. The SI hold itself is small and the wire between neighbours negligible,
so the cause is the order of the chains, with the margin on top.

The memory inputs need 50 ps of hold at every corner (their Liberty view), and
the functional paths into them are short. With ``BUFx2`` and ``BUFx4`` at 12 to
25 ps a stage at FF, each memory input took three to four cells.

The library's delay cells ``HB1xp67`` to ``HB4xp67`` give 15 to 41 ps at FF for
0.058 to 0.102 um2, against 13 ps for the 0.073 um2 of ``BUFx2``, and the stock
list of cells not to use bars them only as members of the 0.67-drive family
(``*xp*_ASAP7*``). They have LEF, GDS and Liberty views at SS, TT and FF in all
three thresholds, so they can serve hold repair. Their drive is weak, so they
are kept out of every other repair, and a delay cell on a long net can break
the slew limit (see R9 below).

Fix
---

Three changes went into one run, each from the census:

#. **Chains ordered after the tree.** The tree stage (``flow/clock_tree.tcl``)
   orders each domain's flops again by clock gate, then by leaf net, then by
   place, each step in a serpentine over 10 um bands, and cuts the order into
   chains of equal length as before. The port buffers stay, no chain ends on a
   first synchronizer stage, and buffers and inverters that only fed the old
   links are removed. Chains stay one clock each, 15 of 1,291 or 1,292 flops
   and one of 136.
#. **Delay cells for hold.** The four RVT delay cells are freed for hold repair
   alone (``HOLD_DELAY_CELLS``) and barred again around it.
#. **A derived margin.** On R8's databases the global-route estimate of hold
   slack at FF was at most 3.5 ps more optimistic than sign-off's extraction at
   the 1,120 ends that repair left within 5 ps of its aim (per end, 41,584 ends,
   sign-off's ``FF.spef`` of the release run read in a session of one corner).
   ``HOLD_SLACK_MARGIN`` is therefore 5 ps, not 10. The flow's own extraction
   read the same ends up to 4.05 ps more optimistic than sign-off's, so a new
   stage after the clock balance (``flow/hold_mend.tcl``, ``15_hold_mend``)
   extracts the routed layout, mends every end under 4 ps
   (``HOLD_MEND_MARGIN``) with delay cells, repairs slew and load there too,
   legalizes the new and resized cells with every other cell locked and
   routes their nets again. Fill is now ``16_fill``. The ECO route runs the
   same stage.

Runs
----

R9, on a first state of the three changes that the history does not keep, cut
hold repair to 3,344 cells, and a sign-off run of the timing groups alone
passed slack (setup +44.4 ps, hold +6.5 ps). Its ``electrical`` check failed on
one delay cell (``HB1xp67``, behind two memory inputs on 38 um of wire) at
351.6 ps of slew at SS against the 320 ps limit, and ``make check-constants``
found 33 rebuffering inverters of replaced scan links that nothing read. The
mending stage then took on slew and load, and the restitching removes inverters
as it does buffers.

R10 (a second state, not kept in the history either, DEF 206128c2917d) failed
``make equiv-routed`` (not equivalent), and the gate-level ``band_alone`` run
of its netlist gave 4 mismatches. The restitching had walked back from a
``scan_out`` port through a buffer that also drove functional loads of the
chain's last flop, and reconnected it. The walk now stops at the first net with
more than one load.

R11 is ``make route`` from the floorplan with the flow of commit e029b7d, built
in the recording run at e44ddc3 (DEF d09ddef9060f, as in the runs that decided
it) (runs/signoff.rst), which gave SIGNOFF PASS on R11 and on the late change
made on it, E11. Hold repair inserted 2,613 cells behind the tree and 1,457 on
the global routes, and mending one more, 4,071 against R8's 12,952, a reduction
of 69%. The census of the final layouts counts 3,831 hold cells on R11 against
12,900 on R8 (70% fewer) and 3,845 on E11 against 12,912 on E10 (70% fewer).

Result
------

The figures are from the recording runs: those of R8 and E10 at commit 59ed2fa,
and those of R11 and E11 at e44ddc3. Cells by kind come from the flow's final
report, hold cells from ``make hold-census`` and ``make eco-hold-census``,
clock figures from ``make clock-routed`` and ``make eco-clock-routed``, and the
rest from the whole sign-off runs. Leakage of R8 and E10 was read again by
sign-off's ``power`` check alone on both layouts rebuilt at 3ce9cbf (the same
DEFs), since their release-run reports were not kept.

.. list-table::
   :header-rows: 1

   * - Figure
     - R8
     - R11
     - E10
     - E11
   * - logic cells
     - 49,199
     - 49,220
     - 49,469
     - 49,500
   * - buffers
     - 16,351
     - 4,057
     - 16,591
     - 4,305
   * - delay cells
     - 0
     - 3,428
     - 0
     - 3,439
   * - inverters
     - 19,818
     - 20,191
     - 20,012
     - 20,381
   * - flops
     - 19,554
     - 19,554
     - 19,613
     - 19,613
   * - standard cells in all
     - 104,922
     - 96,450
     - 105,685
     - 97,238
   * - standard-cell area
     - 15,994.6 um2
     - 15,337.6 um2 (-4.1%)
     - 16,081.6 um2
     - 15,426.2 um2 (-4.1%)
   * - utilization with the memories and taps
     - 67.54%
     - 66.46%
     - 67.68%
     - 66.61%
   * - hold cells at scan inputs
     - 5,367
     - 14
     - 5,379
     - 21
   * - hold cells at memory inputs
     - 4,854
     - 2,583
     - 4,854
     - 2,582
   * - hold cells at functional flop and clock-gate inputs
     - 625
     - 889
     - 625
     - 889
   * - hold cells at other logic and ports
     - 1,857
     - 293
     - 1,857
     - 301
   * - hold cells at more than one class
     - 197
     - 52
     - 197
     - 52
   * - hold cells in all
     - 12,900
     - 3,831
     - 12,912
     - 3,845
   * - signal wire
     - 916,273 um
     - 920,871 um (+0.5%)
     - 944,792 um
     - 946,731 um (+0.2%)
   * - power, workload at TT
     - 139.30 mW
     - 138.79 mW (-0.4%)
     - 139.52 mW
     - 138.98 mW (-0.4%)
   * - leakage power
     - 4.916 mW
     - 4.977 mW (+1.2%)
     - 4.923 mW
     - 4.983 mW (+1.2%)
   * - setup slack, SS
     - +32.1 ps, ``g_tile[4]`` lane ``odd[1]`` to ``g_sum[5].total_q[10]``
     - +18.1 ps, ``out_ready`` to ``u_frame.u_buffer.head[6]``
     - +31.1 ps, ``u_agg.left_s_p2[3]`` to ``g_tile[5]`` ``g_left[0].value[9]``
     - +18.2 ps, ``out_ready`` to ``u_frame.u_buffer.head[6]``
   * - hold slack, FF
     - +8.3 ps, ``u_warp.window_right[769]`` to ``[724]``
     - +1.4 ps, ``g_tile[0]`` lane ``even[7]`` to memory ``u_mem_up``
     - +5.9 ps, ``u_agg.p2_band[7]`` to ``g_tile[5]`` ``below[0]``
     - +4.3 ps, ``g_tile[0]`` lane ``odd[7]`` to memory ``u_mem_up``
   * - ``clk`` insertion and skew, extracted, SS
     - 294.4 to 339.9 ps, 45.5 ps
     - 298.5 to 342.4 ps, 43.8 ps
     - 295.8 to 341.6 ps, 45.8 ps
     - 299.4 to 343.5 ps, 44.1 ps

Hold slack is at or above zero at SS, TT and FF in both modes of both layouts.
The worst hold end of R11 is a memory input, where the flow's extraction read
+4.3 ps and sign-off +1.4 ps, within the 4.05 ps by which the flow read R8's
ends more optimistic. Of R11's 19,488 scan links, 18,794 join flops of one
leaf, 657 flops of one clock gate and 37 flops of two gates
(``reports/scan_links.txt``), and 14 links carry hold cells. ``make scan-sim``
shifts through all 16 chains of both layouts. Of R11's hold cells, 3,408 are
delay cells (1,713 ``HB1xp67``, 573 ``HB2xp67``, 497 ``HB3xp67``, 625
``HB4xp67``), and 20 more delay cells are port buffers that repair sized down.

More functional flop inputs carry hold cells than on R8 (889 against 625),
because fewer cells now stand on shared logic ahead of several flops (293
against 1,857). The memory inputs still take 2,583 cells, since each needs
50 ps of hold at every corner and the paths into them are short.

Leakage rose by 1.2% although 8,472 fewer cells remain, because R11 has 12,108
SLVT cells (12.6% of logic cells) against about 7,240 (6.9%) on R8. The change
comes from the repair on the global routes. On R11 it found two ends at
-31.3 ps, took its first result back because it cost hold slack, and then
swapped cells to SLVT for the near miss, which took the SLVT count from 6,480
to 12,106. On R8 the same step started from -12.2 ps, kept its result and
added 665 SLVT cells. Total power still fell by 0.4%, since the removed buffers
no longer switch.

One more run, R12, was tried and not kept. On R11 the new chain order joins
about 824 pairs of flops that are 10 um or more apart (125 on R8), mostly
where the order passes from one leaf to the next, and each such wire hangs on
a functional flop output. Setup repair behind the tree therefore started from
-95.9 ps at 727 ends on R11 against -14.3 ps at 5 on R8, and resized 34,261
cells against 20,775. R12 put a ``BUFx2`` beside the launching flop of each
link of 10 um or more (891 buffers), which brought that start back to
-14.0 ps at 22 ends. The repair on the global routes then fell back to the
same swap to SLVT as on R11 (13,322 SLVT cells, 13.7%), and the layout held 603
more cells than R11, so R12 was not signed off and the tree stage keeps R11's
links.

Open
----

* The SLVT share of R11 and E11 (12.6% and 12.9%) lies within the 25% limit but
  is nearly twice R8's, and leakage is 1.2% above R8's. The fallback of the
  repair on the global routes decides it, and no run has yet held it there.
* The worst hold slack of R11 at FF is +1.4 ps. The block's own margin is
  therefore smaller than the 4 to 6 ps by which flat timing at a top can read
  hold worse than the block alone, in the sign-off command's notes on closing
  for this kit (doc/integration.rst).
* ``repair_timing -recover_power 100`` after the setup repair on the global
  routes (run R13) gave back no SLVT cell: the command repaired setup again and
  took its result back, and R13 ended with the same 12,108 SLVT cells.
