Design review
=============

The plan was reviewed before design work against the requirements, by working
concrete cases through it: area and pin counts against the floorplan, timing
budgets across boundaries and corners, the clock and power plans, and the
design's own hazards. A second review of the plan found the cases R-1 to R-5.
Each finding below has its failing case, its severity, the fix and the test or
run that covers it. Bench runs are named by their plusargs (``test=NAME``) in
``design.json``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Slots started only with an input beat, so the census padding rows and
       the warp look-ahead never ran: the last beats of every band, and the last
       band of a frame, waited for the next input.
     - high
     - ``frame_ctrl`` runs flush slots from a band's last input beat until its
       last output beat is in the output buffer.
     - ``test=band_alone``, ``test=frame_alone``
   * - DR-2
     - A toggle crossing carries only parity, so a reset of one domain alone
       made the core take the register defaults, or an old commit, as a new
       commit.
     - high
     - Four-phase level request and acknowledge whose idle state is each side's
       reset state, with the payload held while the request is high and no shadow
       write or commit while a transfer is open (see also R-5).
     - ``test=core_reset_even``, ``test=core_reset_odd``, ``test=reg_reset``
       (register-domain resets after one and after two commits, the second of
       four ``reg_clk`` cycles and followed by a commit that the next band must
       show)
   * - DR-3
     - Along the south row, 12 macros, six pin channels and the south pin gap
       made 248 to 260 um, and 11 east macros needed three columns, 310 to 326 um
       in all against about 300.
     - high
     - A middle macro row for the backpointer banks, the seam store and the
       census line macros, and one east column for the pixel-delay pair and the
       previous-disparity macro.
     - floorplans P20 and P28 (runs/placement.rst)
   * - DR-4
     - With 29 macros clocked every cycle at 1.345 pJ an edge, an M8/M9 mesh fed
       at one point a bump drops 4 to 5%.
     - high
     - Sources on the M9 straps under each 16 um bump pad, a grid sized for
       3 W/mm2, clocks gated on idle macros.
     - the ir check of the recorded whole sign-off run (runs/signoff.rst):
       1.58% on VSS, fed at 24 bump pads a rail (``signoff/bumps.toml``), with
       the specification's memory power added to every macro
   * - DR-5
     - A commit applied at a band start reached pixels of the previous band still
       in the pipeline and its traceback.
     - medium
     - Each stage group copies the settings at the band-start marker, and the
       traceback latches its band's height and index (see also R-3).
     - ``test=commits``
   * - DR-6
     - The left path's range minimum comes from two pixels back, so L(x, d) falls
       below zero; a floor erases the P1 preference and unsigned saturation turns
       the best disparity into the worst.
     - medium
     - The left path is signed and two bits wider, with no floor, and the path
       sum is widened to match. With the offset fix of R-1 it goes below zero
       only for P2 < 24, and then by at most 24.
     - ``model/check_range.py``, ``test=left_negative``
   * - DR-7
     - No ASAP7 scan flop has an asynchronous reset, and registers behind
       slot-gated clocks kept old or unknown values through a core reset.
     - medium
     - Every clock gate opens while its domain's synchronized reset is
       asserted, and the least reset length is four cycles.
     - ``test=core_reset_even`` (its second core reset lasts exactly four
       ``clk`` cycles), ``test=core_reset_odd``, ``test=reg_reset`` (a
       register-domain reset of four ``reg_clk`` cycles), the four-state reset
       run of the routed netlist (``make xsim``, tests/gatesim/README.rst)
   * - DR-8
     - A band height that is not a multiple of 8 left a cell row without a seam,
       which the next frame read.
     - medium
     - ``HEIGHT`` counts cell rows of 8 (1 to 480), and a change of height
       clears every stored-seam flag (see also R-4).
     - ``test=heights``, the long run ``tall``
   * - DR-9
     - An RVT tree over 330 um reaches about 385 ps, and a trunk with the tree
       built below its taps left 84 ps of skew.
     - medium
     - LVT flops and clock buffers, a tree built from the root with a skew bound,
       and a trial tree on the first placement.
     - trial clock tree (runs/placement.rst), ``scripts/clock_report.tcl``; on
       extracted wires (``make clock-routed``) R7 missed the skew (103.7 ps,
       three SRAM clock pins early); the closure layout R8, balanced after
       routing, meets it (45.5 ps), and so does the ECO layout E10 (45.8 ps)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R-1
     - The left path's P2 term compared m(x-2), on the scale of L(x-2), with
       L(x-1), from which m(x-3) had already been subtracted. With P2 = 32 and
       a repeating cost pattern the term fell to 0 at pixel 13 and every
       disparity took it, so the path lost its history.
     - high
     - The subtracted amount is s(x) = m(x-2) - s(x-1), cleared at each row
       start, and s(x) replaces m in both the P2 term and the subtraction. The
       unnormalised offset then equals the minimum two pixels back exactly.
     - ``model/check_range.py``: the review's row (P2 = 32, costs 8, 8, 8, 0,
       0, 0) and every random row equal, in integers, the left path without
       subtraction less its minimum two pixels back, and the best disparity
       keeps its lead from pixel 13 on; ``--unshifted`` fails at pixel 3. The
       model and RTL share the recurrence, and ``test=left_negative`` checks the
       RTL against it
   * - R-2
     - The view difference for the seam used views warped toward the old seam,
       so away from the old seam it compared points that did not correspond and
       held the new seam near the old one.
     - medium
     - The seam cost takes its own samples, each view shifted by the full half
       disparity at every column.
     - ``test=workload`` and ``test=frame_alone``, which the case generator
       refuses unless a seam stored on an old seam changes when the seam cost
       comes from the warped views; ``model/check_seam_cost.py``, whose wall case
       moves the seam to columns 218 to 226 with the fix and keeps it at 122 with
       the warped views (``--warped`` fails)
   * - R-3
     - A commit captured between a band's first beat and the arrival of its
       band-start marker at a later stage group gave that band mixed settings.
     - medium
     - The captured configuration is held as pending and copied into the active
       configuration only at a band's first input beat; every stage group copies
       only from the active configuration.
     - ``test=commits`` (a commit a few slots after a band start)
   * - R-4
     - After a height change, the last band of the old height could finish its
       traceback after the flags were cleared and mark a short seam as stored.
     - medium
     - Flags are cleared when the new height takes effect at a band start, the
       next band starts only after the previous traceback has ended, and a
       traceback sets its flag only when its latched height is the height in
       force.
     - ``test=heights``
   * - R-5
     - A core reset between the core's acknowledge and its sampling on
       ``reg_clk`` left the request high with no rise for the receiver to see,
       which locked the configuration path.
     - medium
     - A receiver acts on a request that is high while its own acknowledge is
       low, including one already high when its reset ends; the held payload
       makes a repeated capture harmless.
     - ``test=reg_reset``: two core resets right after the acknowledge, each
       followed by a band on the new settings, then 24 commits that meet a
       core reset in every order, including a request raised during the reset;
       ``make commit-order`` shows that the resets reach each state of the
       handshake. A receiver that acts only on a request rise fails the run
   * - R-6
     - Synthesis reports four reads that can pass the end of their array:
       ``queue`` in ``frame_buffer``, ``window_left`` and ``right_taps`` in
       ``warp_blend`` and ``store_rdata`` in ``seam_dp``.
     - low
     - None to the RTL. The queue pointer wraps at the last entry and the band
       index at 11, so the seam-store word stays below 723 of 768, and a valid
       pixel's disparity is at most 16(D-1), which keeps every tap inside its
       window. The shortest power-up reset leaves old words in the disparity
       pipeline, which has no reset, and these move the taps past the end only
       on slots without a valid pixel, whose results are not used.
     - ``make bounds`` (proofs unit by unit, each unit's assumptions proved on
       the unit that drives it, with covers that reach the reads), ``make
       bounds-bad`` (every check fails on a mutated copy or without its
       assumption); that the reads on empty slots reach no port rests on
       reasoning
