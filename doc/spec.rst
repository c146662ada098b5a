eboli-seam specification
========================

eboli-seam is the parallax seam unit of a twelve-lens 360 camera SoC. It takes
one overlap band at a time, 256 pixels wide and up to 3,840 rows tall, as two
projected views in raster order. It computes a disparity for every pixel of the
left view by semi-global matching (SGM), finds a seam of least depth change
through the band, and blends the two views across the seam found for the same
band in the previous frame. The block is one flat level, ``eboli_seam``, on
ASAP7 with a 1.25 GHz core clock ``clk`` and a 200 MHz register clock
``reg_clk``.

The ports, registers and transfer rules are in the interface description
(interface.rst). This document gives the function bit for bit, the pipeline
that implements it, the memories, the floorplan and the clocking. The
reference model in ``model/`` follows this document exactly, except for the
gradient threshold, which only the patched copy of the late change has
(``eco/grad_threshold.patch``).

Parameters and notation
-----------------------

.. list-table::
   :header-rows: 1

   * - Name
     - Value
     - Meaning
   * - ``SEARCH_RANGE`` (D)
     - 56 (32 to 80, steps of 8)
     - candidate disparities 0 to D-1
   * - W
     - 256
     - band width in pixels
   * - Hc
     - 1 to 480
     - band height in cell rows of 8 pixel rows (register ``HEIGHT``)
   * - H
     - 8 Hc
     - band height in pixel rows

A pixel of a view is 20 bits: luma Y [7:0], Cb [13:8] and Cr [19:14]. The left
view is the reference. Coordinates (x, y) count from the band's first column
and row, with 0 <= x < 256 and 0 <= y < H. ``>>`` is an arithmetic shift right
(floor), ``clamp(v, a, b)`` is min(max(v, a), b), and all divisions are stated
with their rounding.

Function
--------

Census transform
~~~~~~~~~~~~~~~~

Each view's luma is transformed with a 5x5 census window centred on (x, y). The
24 neighbours are taken in raster order of the window (row offset -2 to +2,
then column offset -2 to +2, the centre skipped), and neighbour n gives bit n of
the census word (bit 0 is offset (-2, -2), bit 23 is offset (+2, +2)). The bit
is 1 when the neighbour's luma is strictly less than the centre's luma. A
neighbour outside the band (column outside 0 to 255 or row outside 0 to H-1)
gives 0.

The census unit also gives the left view's horizontal luma gradient of the
centre, ``grad = |Y(x+1, y) - Y(x-1, y)|`` (8 bits), where a neighbour outside
the band takes the centre's luma. It is carried to the aggregation array, where
it selects the P2 of the pixel (Gradient threshold).

Matching cost
~~~~~~~~~~~~~

For every pixel and every disparity d in 0 to D-1::

   C(x, y, d) = popcount(censusL(x, y) XOR censusR(x - d, y))

where ``censusR(x - d, y)`` is taken as 0 when x - d < 0. C is 0 to 24 (5 bits).

Gradient threshold
~~~~~~~~~~~~~~~~~~

P2 is halved at every pixel whose left-view gradient is strictly greater than
the register ``GRAD_THRESHOLD`` (T, 8 bits, 0 to 255)::

   P2(x, y) = P2 >> 1     when grad(x, y) > T      0 to 115
   P2(x, y) = P2          otherwise                0 to 231

P2 is the register ``P2`` (0 to 231), and grad is the 8-bit gradient of the
census unit. P2(x, y) belongs to the pixel whose path costs are computed, not
to the pixel that a path comes from. T is a band setting like P1 and P2, so a
band uses one threshold throughout. With T = 255, the reset value, no pixel is
halved and the function is that of the design before the threshold.

The threshold was added after the first sign-off of the block, and is made as
an ECO on the frozen, routed design. The frozen RTL and layout scripts stay as
they are, and the changes to the RTL, the model and the tests are applied as a
patch to a copy.

Path aggregation
~~~~~~~~~~~~~~~~

Four paths are aggregated: left (from (x-1, y)), upper-left (from
(x-1, y-1)), up (from (x, y-1)) and upper-right (from (x+1, y-1)). P1 is the
value of the register ``P1`` (0 to 255), and P2(x, y) is the P2 of the pixel
under Gradient threshold. P2(x, y) takes the place of P2 wherever the four
recurrences use it, also in the cap of the left path's second stage (Internal
streams).

Upper paths. For r in upper-left, up and upper-right, with p the pixel that the
path comes from::

   Lr(x, y, d) = C(x, y, d) + min( Lr(p, d),
                                   Lr(p, d-1) + P1,
                                   Lr(p, d+1) + P1,
                                   Mr(p) + P2(x, y) ) - Mr(p)
   Mr(p) = min over k of Lr(p, k)

Terms at d-1 < 0 or d+1 > D-1 are left out. When p lies outside the band (the
first row of the band, column -1 or column 256), ``Lr(x, y, d) = C(x, y, d)``.
Since every term of the minimum is at least Mr(p) and at most Mr(p) + P2(x, y),
Lr is 0 to 24 + P2(x, y), which is at most 255, and is stored in 8 bits
unsigned.

Left path. The left path closes its loop within one pixel slot, so its range
minimum is taken from two pixels back. The subtracted amount s(x) is that
minimum moved onto the scale of L(x-1)::

   L(0, y, d) = C(0, y, d)
   s(0) = 0,  s(1) = 0
   s(x) = m(x-2) - s(x-1)                      x >= 2
   m(x) = min over k of L(x, y, k)
   L(x, y, d) = C(x, y, d) + min( L(x-1, y, d),
                                  L(x-1, y, d-1) + P1,
                                  L(x-1, y, d+1) + P1,
                                  s(x) + P2(x, y) ) - s(x)      x >= 1

With St(x) the sum of all amounts subtracted up to x, St(x) equals the
unnormalised minimum at x-2, so the P2 term always compares values of one
scale. The range follows:

* upper bound: the P2 term bounds the minimum, so L <= 24 + P2(x, y) <= 255;
* lower bound: L(x, d) >= min(M(x-1) - M(x-2), P2(x, y)) on the unnormalised
  scale, and M(x-1) - M(x-2) >= min(0, P2(x-1, y) - 24), so
  L(x, d) >= min(0, P2(x-1, y) - 24) >= -24.

Halving lowers only the P2 term, and P2(x, y) stays within 0 to 231, so the
range is the same as with a constant P2. The left path is therefore held as a
10-bit signed value, two bits wider than the stored paths, with no floor or
clamp. ``model/check_range.py`` confirms the range [-24, 255] over long random
rows at P2 = 0, 8, 23, 96 and 231, with P2 constant and with P2 changing
between the full and the halved value from pixel to pixel and in runs of
columns. s(x) is the rise of the unnormalised minimum from x-3 to x-2, which
the straight path bounds by 24, so s(x) lies in [-24, 24] and is held as a
6-bit signed value or wider. s(x) is cleared at every row start.

Path sum. ``S(x, y, d) = L + L_ul + L_u + L_ur`` is -24 to 1020 and is held as
an 11-bit signed value.

Disparity selection
~~~~~~~~~~~~~~~~~~~

* ``dmin`` is the least d with the smallest S (ties go to the lower d), and
  ``best = S(dmin)``.
* ``second`` is the smallest S over all d outside dmin-1 to dmin+1.
* The pixel is valid when ``16 * (second - best) >= U * max(best, 0)``, with U
  the register ``UNIQUENESS`` (0 to 63). U = 0 accepts every pixel.
* Refinement: for 0 < dmin < D-1, with a = S(dmin-1), b = S(dmin) and
  c = S(dmin+1), ``den = a + c - 2b`` (0 to 2,088) and
  ``q = floor(8 |a - c| / den)`` (0 to 8), ``frac = sign(a - c) * q``. When
  dmin is 0 or D-1, or den is 0, frac is 0.
* The disparity is ``disp = 16 dmin + frac``, 12 bits unsigned in 8.4 format
  (0 to 16(D-1) + 8), or ``12'hFFF`` for an invalid pixel.

Because b is the minimum, |a - c| <= den, so q never exceeds 8 and disp never
goes below 0.

Warp and blend
~~~~~~~~~~~~~~

The seam column of the pixel's cell row comes from the previous frame's seam
of the same band (seam store, below). With c the stored seam cell column,
``sc = 4c + 2``. When the band has no stored seam, ``sc = 128``.

With ``e`` the pixel's disparity (0 for an invalid pixel), R the register
``RAMP`` (0 to 7) and F the register ``FEATHER`` (0 to 7)::

   dist = |x - sc|
   k    = max(0, 16 - ((16 dist) >> R))          0 to 16
   h    = (e * k) >> 5                           shift in 1/16 pixel
   posL = 16 x + h                               left view sample
   posR = 16 x - h                               right view sample

A sample at position pos (in 1/16 pixel) of a view is, per channel (Y, Cb, Cr
separately)::

   i = pos >> 4,  f = pos & 15
   v = (P(clamp(i, 0, 255)) * (16 - f) + P(clamp(i + 1, 0, 255)) * f + 8) >> 4

where P is the view's channel on the same row. The feather weight and the
output pixel are::

   t   = x - sc
   a   = clamp(8 + ((16 t) >> (F + 1)), 0, 16)
   out = (WL * (16 - a) + WR * a + 8) >> 4       per channel

where WL and WR are the left and right samples. West of the seam the left view
dominates. The stitched output word is ``{disp[11:0], Cr, Cb, Y}``.

Since e <= 16(D-1) + 8 and k <= 16, h <= 8D - 4, so every sample lies within
D/2 columns of x. A window of D+1 columns centred on x covers both views.

Seam cost
~~~~~~~~~

The seam cost uses samples that do not depend on the old seam: each view is
shifted by the full half disparity, ``hs = e >> 1``, at every column::

   vdiff = |YL(16 x + hs) - YR(16 x - hs)|           luma samples as above, 0 to 255
   g     = |e - e(x-1, y)| + |e - e(x, y-1)|         e(x-1) = e at x = 0, e(y-1) = e at y = 0
   p     = vdiff + (min(g, 255) >> G)                0 to 510

G is the register ``GSHIFT`` (0 to 3). The cell of pixel (x, y) is column
``x >> 2`` (0 to 63) and row ``y >> 3``. A cell's cost is the sum of p over its
32 pixels, 0 to 16,320 (14 bits).

Seam search and traceback
~~~~~~~~~~~~~~~~~~~~~~~~~

Dynamic programming runs down the cell rows r = 0 to Hc-1 of the band::

   E(-1, c) = 0
   E(r, c)  = cost(r, c) + min over c' in {c-1, c, c+1}, 0 <= c' <= 63, of E(r-1, c')

E is at most 480 x 16,320 and is held in 23 bits unsigned. Ties go to c, then
c-1, then c+1. The backpointer ``bp(r, c)`` is 0, 1 or 2 for c' = c-1, c, c+1.

Traceback starts at the least c with the smallest E(Hc-1, c), and runs up::

   seam(Hc-1) = argmin
   seam(r-1)  = seam(r) + bp(r, seam(r)) - 1

Seam store
~~~~~~~~~~

The seam of band b (0 to 11) is stored as one byte per cell row, entry
``b * 480 + r`` holding seam(r) (0 to 63). Eight entries form a 64-bit word
(entry i in bits [8(i mod 8)+7 : 8(i mod 8)]), so word ``(b * 480 + r) >> 3``
lies in macro ``word >> 8`` at address ``word & 255``. Entries of a partly
filled last word are written as 0.

Each band has a stored-seam flag. The flag of band b is set when the traceback
of band b ends and the height that the traceback latched equals the height in
force. Every flag is cleared by a core reset and when a band starts with a height
that differs from the previous band's. A band whose flag is clear blends on the
band centre (sc = 128). The first frame after reset therefore blends on the
centre.

Band and frame sequencing
-------------------------

A band is H rows of 256 beats in raster order. The first beat of a band normally
carries ``in_band_start``, and the first beat of a frame carries
``in_frame_start`` with it. The core counts beats itself; the markers are
checked, not obeyed (framing errors are in interface.rst). The band index is 0
at a band that carries ``in_frame_start``, and one more than the previous
band's otherwise. After index 11, and after a reset, a band without
``in_frame_start`` gets index 0 and sets the frame error. Every band that gets
index 0 starts a frame: its first output beat carries ``out_frame_start`` and it
counts in ``STATUS.frame_count`` (bands given index 0 since the last core reset,
modulo 2^16).

Output beats leave in the same raster order, one for each input beat, with
``out_band_start`` on a band's first output beat and ``out_frame_start`` with it
when the band started a frame.

Pixel slots
~~~~~~~~~~~

The core works in pixel slots of two cycles. ``phase`` toggles every cycle
after reset. ``in_ready`` can be high only in phase-0 cycles, so at most one
beat is accepted per slot. A slot starts at the end of a phase-0 cycle when a
beat is accepted, or when the core runs a flush slot. Cycle A and cycle B of the
slot follow. Every datapath register and memory of the pipeline advances only in
cycle A or cycle B of a started slot: memories are read in cycle A and written
in cycle B. When no slot starts, the whole pipeline holds, so every unit has a
fixed latency in slots and a stall never splits a read from its write. The
traceback and the register-port crossings run on every cycle and do not depend
on slots.

A slot starts only if the output buffer (four beats) can take the beat that the
slot may deliver. Between the first and last beats of a band the core accepts
whenever ``in_valid`` is high and the buffer has room, as ``in_ready`` shows
it. ``in_ready`` is registered: it is high in a phase-0 cycle when, in the
cycle before, the buffer held at most three beats counting the beat that the
slot in progress will still push, so a beat that leaves at the end of that
cycle makes room from the next slot on.

Flush
~~~~~

The output of pixel (x, y) depends on input up to (x+2, y+2) for the census and
on disparities up to D/2 columns to its right for the warp. After a band's last
input beat the core therefore runs flush slots, with ``in_ready`` low, until the
band's last output beat is in the output buffer. A flush slot is processed as an
input beat beyond the band, whose pixels the census masks. The count is the
pipeline latency ``LAT`` in slots, from the input beat of pixel k (in raster
order) to the slot in which output beat k enters the buffer.
LAT = 514 + LAT_CENSUS + LAT_MATCH + LAT_WARP slots, with
LAT_CENSUS + LAT_MATCH = 18 and LAT_WARP = max(0, D/2 - 21) + 9: 541 slots for
D = 32 to 40, 548 at 56 and 560 at 80.

LAT is fixed for a given D by the RTL package (``eboli_pkg``) and the warp's
parameters.

The first beat of the next band is accepted only after the flush has ended and
the previous band's traceback has finished. With ``out_ready`` high, the next
band's first beat can be taken at most LAT + 2 Hc + 16 slots after the band's
last input beat. Bands therefore never share the pipeline, and a traceback never
writes the seam store entries of the band being blended. The two backpointer
banks still alternate by band, as the memory map gives them, although with this
wait no traceback overlaps the writes of the next band. The wait costs at most
2 Hc + 16 slots a band, 0.1% of a band of 480 cell rows.

Configuration
~~~~~~~~~~~~~

Register writes land in shadow registers on ``reg_clk``. A commit carries the
shadow values to the core, which holds them as the pending configuration. The
pending configuration is copied into the active configuration at the first input
beat of the next band (the beat that starts a band). ``frame_ctrl`` and every
stage group take their own copy only from the active configuration, when the
band-start marker reaches them, and the traceback latches its band's height and
index when the band's last cell row is done. A commit at any time therefore
applies from the next band start, and a band is never processed with mixed
settings. The settings are the fields of ``P1`` to ``GRAD_THRESHOLD``
(interface.rst), and the aggregation group takes the threshold together with P1
and P2.

Pipeline
--------

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
     - Memories
   * - ``reg_port``
     - register port on ``reg_clk``, shadow registers, commit and status crossings
     - none
   * - ``frame_ctrl``
     - slot timing, beat, row and band counters, flush, configuration, output buffer, framing errors
     - none
   * - ``census``
     - line rows of both views, 5x5 windows, census words, left luma gradient
     - 2 x 256x32 (four luma rows a word, one macro a view)
   * - ``agg_tile`` (D/8)
     - right-census delay, Hamming costs, the four paths and the path sum for eight disparities
     - 3 x 256x64 path costs (upper-left, up, upper-right), 8 bits a disparity
   * - ``agg_array``
     - tiles, memory sequencing, range minima, tile-to-tile terms
     -
   * - ``disp_select``
     - minimum, uniqueness, parabolic refinement
     - none
   * - ``warp_blend``
     - pixel delay, warp window, warp and feather, seam samples
     - 2 x 256x64 pixel delay (even and odd rows, 40 bits a column)
   * - ``seam_dp``
     - disparity gradient, cell costs, dynamic programming, backpointers, traceback, seam store, seam lookup
     - 1 x 256x32 previous disparity row, 8 x 256x64 backpointers (two banks of four), 3 x 256x64 seam store

Memory map
~~~~~~~~~~

Every macro is single-port with a one-cycle read. Each is read at most once in
cycle A and written at most once in cycle B of a slot, at the column address x
unless stated.

.. list-table::
   :header-rows: 1

   * - Macro
     - Word layout
     - Access
   * - census line, one a view (256x32)
     - luma of rows y-1, y-2, y-3, y-4 in bits [7:0], [15:8], [23:16], [31:24]
     - read column x, write back the word shifted by one row with row y in [7:0]
   * - path costs, three a tile (256x64)
     - Lr of disparity 8t+j in bits [8j+7 : 8j], for tile t
     - read the previous row's word, write this row's word once no read needs the old one
   * - pixel delay, even and odd rows (256x64)
     - left pixel [19:0], right pixel [39:20]
     - bank y mod 2: read row y-2, write row y
   * - previous disparity (256x32)
     - disp of row y-1 in bits [11:0]
     - read then write at column x
   * - backpointers, two banks of four (256x64)
     - bp of cells 32h to 32h+31 of cell row r in word 2r+h, 2 bits a cell; macro = word >> 8
     - bank = band sequence number mod 2
   * - seam store, three (256x64)
     - as under Seam store
     - read once a pixel row by the seam lookup, written by the traceback

Internal streams
~~~~~~~~~~~~~~~~

Units pass per-slot streams. Every stream register changes only at the end of
cycle B (or of cycle A, where the stream says so) of a started slot. A stream
carries a valid bit, the pixel's column and row, and first and last markers of
the band, with its payload. Disparities leave ``disp_select`` exactly
``LAT_MATCH`` slots after the census word of the same pixel leaves ``census``.

.. list-table::
   :header-rows: 1

   * - Stream
     - Payload
   * - frame_ctrl to census and warp_blend
     - input beat (40 bits) or flush, column, row, band first and last, frame first
   * - census to agg_array
     - censusL, censusR (24 bits each), grad (8 bits)
   * - agg_array to disp_select
     - S for every d (11 bits signed each)
   * - disp_select to warp_blend
     - disp (12 bits)
   * - warp_blend to seam_dp
     - vdiff (8 bits), e (12 bits)
   * - warp_blend to frame_ctrl
     - output word (32 bits) and the out markers

The left path's loop closes in exactly two cycles. Stage one (cycle A) forms
the minimum A of the three terms from L(x-1). Stage two (cycle B) applies the P2
term as a cap, ``L = (A < s + P2(x, y)) ? A + C - s : C + P2(x, y)``, which
equals the recurrence and lets s(x) arrive a cycle later. Each disparity keeps
L + P1 beside L, so stage one only compares, also across tile boundaries. The
range minimum m(x-2) is a radix-4 tree (first level in the tile in cycle A,
second in ``agg_array`` in cycle B, root with the offset arithmetic in the next
cycle A).
The three upper paths read the previous row's costs once a slot and have no
loop inside a row, so each lane of two disparities time-shares one unit per path
between cycle A and cycle B.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Source
   * - ``clk``
     - 0.8 ns
     - port, south edge centre
   * - ``reg_clk``
     - 5.0 ns, asynchronous to ``clk``
     - port, south edge
   * - shift
     - 10 ns on both clock ports
     - tester

Modes are ``func`` and ``shift``. Setup uncertainty is 3% of each period, hold
uncertainty 8 ps. Both resets are active low and asynchronous at the pins. Each
passes a two-flop synchronizer (``sync_cell``) and then acts synchronously,
because no ASAP7 scan flop has an asynchronous reset. Each unit registers its
own copy of the synchronized reset next to its clock gates, so the gate enables
start from a register in the unit and not from one flop across the die. Every
clock gate opens while that copy is asserted, so that the reset reaches
registers that advance only by slots. ``census``, ``agg_array``, ``disp_select``,
``warp_blend`` and the slot registers of ``seam_dp`` therefore enter and leave
reset one cycle after ``frame_ctrl``; their release still comes before the first
slot, because ``in_ready`` rises at the earliest one cycle after the synchronized
reset falls. A reset must be held low for at least four cycles of its clock. At
power-up ``rst_n`` rises only after ``reg_rst_n`` has been low for four
``reg_clk`` cycles, since the core takes a commit request that is still high when
its reset ends, and the register side's request is unknown until its own reset
has acted (doc/interface.rst, Resets).
The crossings between the domains are the commit and the status handshakes, each a four-phase level request and acknowledge with its
payload held stable while the request is high.

Scan: every flop is on one of 16 chains (``scan_in[15:0]`` to
``scan_out[15:0]``), with separate chains for each clock domain, stitched by
placement after synthesis. ``scan_en`` drives the test enable of every clock
gate. The RTL has the scan ports, with ``scan_out`` tied low until the chains
are stitched. The chains are shared between the domains by their flop counts,
so the 19,368 flops of ``clk`` fill chains 0 to 14 with 1,291 or 1,292 flops
each, and the 136 flops of ``reg_clk`` make chain 15. A shorter chain 15 costs
no test time, since the longest chain sets the shift count. No chain ends on
the first stage of a synchronizer. ASAP7's scan flops have only an inverted
output, so a chain inverts at every stage, and a chain with an odd count of
inversions in all reads its pattern inverted at ``scan_out``.

Floorplan
---------

The block is one flat level of about 3:2, wide east-west. The core was sized
from the synthesized area at 62% utilization of cells and macros. The RTL is
frozen at commit 6ad597a, and the outline below, computed from its synthesis, is
fixed from then on by the SoC floorplan: die 306.396 x 205.470 um (62,955 um2),
core 302.400 x 201.690 um, 1.998 um inside the die at west and east and
1.890 um at south and north. The floorplan stage takes both as fixed settings
(``DIE_AREA``, ``CORE_AREA``) and reports the starting utilization that a
netlist gives, 61.98% for the frozen one. At D = 56 the 37
macros take 24,930 um2 (34 of 16.72 x 42 um and 3 of 8.36 x 42 um) and the
synthesized cells 12,871 um2, so the core needs 60,970 um2: 302.4 x 201.7 um,
inside a die of 306.4 x 205.5 um (runs P27 and P28 in runs/placement.rst). The macros take
41% of the core.

Each fakeram has its 139 signal pins on one 42 um side on M4 and blocks M1 to
M4, so macros stand in back-to-back pairs whose pin sides face a shared channel
of 8 um. The channel holds the pair's input and output registers and the hold
delay cells of the macro inputs. Pairs abut on their pin-free sides. Each
orientation (R0, MY, MX or R180) puts the clock pin on the side nearer the die
centre.

.. list-table::
   :header-rows: 1

   * - Region
     - Contents
     - Size
   * - north row
     - path-cost macros of tiles 0 to 3, west to east
     - 12 macros, 42 um tall
   * - north strip
     - tiles 0 to 3, each under its own macros
     - about 37 um
   * - middle row
     - census line macros at the west end, the backpointer banks, the seam store
     - 13 macros from x = 20.5 to 269.2 um
   * - south strip
     - tiles 6, 5 and 4, east to west
     - about 37 um
   * - south row
     - path-cost macros of tiles 6, 5 and 4, with a 12 um gap for the south pins
     - 9 macros
   * - west
     - input pins at mid-height, ``census``, ``frame_ctrl``
     - 18.5 um beside the middle row
   * - east column
     - pixel-delay pair and the previous-disparity macro, output pins at mid-height
     - 16.7 um
   * - east, inside
     - ``disp_select``, ``warp_blend``, ``seam_dp`` and the turn of the tile array
     - 18.5 um beside the middle row

The height follows from three macro rows of 42 um and two strips of about
37 um. The south pin gap holds the 115 south pins (register port, clocks, resets
and scan) at every second M5 track, which needs 12 um. Pins of the pixel input are
on M4 on the west edge and those of the output on M4 on the east edge, both at
mid-height.

The power grid has M1 and M2 rails, M5 and M6 straps at 5.4 um pitch over the
logic, M7 straps of 0.544 um at 10.8 um, and an M8 and M9 mesh of 1.6 um straps
at 8 um pitch, with the macros joined by M5 straps to their M4 supply pins. The
supply is fed from bumps 50 um apart for each rail with 16 um pads, so the
sources are the M9 strap segments under each pad. The drop analysis takes the
two rails' pad grids centred on the die and offset by half a pitch in both
axes, and counts only pads that lie wholly over the die, 24 for each rail.
``scripts/bump_sources.py`` writes these points, 2 um apart along each strap
under a pad, into ``signoff/bumps.toml``.

Free area for the late change is kept around the cells that take P2 in the
tiles and around the census registers from which the gradient is computed, by
padding those cells during placement. In P27 and P28 the free area there is 1.13 and
1.37 times the average of the core.

Clocking
--------

The clock enters at the south edge centre. ``clock_gate`` wraps the LVT
flavour of the integrated clock gate (``ICGx1_ASAP7_75t_L``), like the flops and
clock buffers. The tree is built from the root with a
skew bound, with LVT buffers, clock wires priced as M5 and a non-default rule on
its upper levels. The SRAM clock pins whose clock also feeds registers are taken
off the tree builder and joined to the register tree afterwards, each through a
buffer beside the tree net of the nearest arrival. The targets are at most 380 ps
of insertion at the slow corner to every flop and SRAM clock pin and 60 ps of
skew; the trial tree of P28 gave 332 to 362 ps and 29.8 ps on the placed estimate
(``scripts/clock_report.tcl``).

The placed estimate prices every clock wire as M5, which reads the long wires
from the upper levels to some SRAM clock pins as slower than they route. On the
extracted wires of R7, three SRAM clock pins arrived at 238.8, 264.1 and
288.8 ps against flops at 314.3 to 342.5 ps, a skew of 103.7 ps. The SRAM
clock pins are therefore balanced again after detailed routing, on the
extracted wires (``flow/clock_balance.tcl``). Each pin that lies more than
45 ps ahead of the latest flop of its clock takes a chain of LVT buffers beside
the pin, aimed at 30 ps ahead of that flop, and the chains are placed legally,
routed incrementally and measured again, in at most two rounds. The routed
closure layout R8 reads 294.4 to 339.9 ps and 45.5 ps of skew (``make
clock-routed``), and the ECO layout E10 295.8 to 341.6 ps and 45.8 ps (``make
eco-clock-routed``) without any balancing of its own.

Timing exceptions
~~~~~~~~~~~~~~~~~

Every exception of the constraints is listed below with what shows it to be
safe.

.. list-table::
   :header-rows: 1

   * - Exception
     - Reason
     - Shown by
   * - ``scan_en`` at 0 in ``func``, at 1 in ``shift``
     - defines the two modes
     - the mode definitions of sign-off
   * - ``func``: false path from ``scan_in``
     - with ``scan_en`` at 0 no scan input reaches a register
     - the equivalence proof of the routed netlist against the RTL, which holds
       ``scan_en`` at 0 and in which the RTL reads no ``scan_in``
       (``make equiv-routed``, sign-off ``equiv``)
   * - ``func``: false path to ``scan_out``
     - a test-only output, not read in functional mode
       (doc/interface.rst); timed in ``shift`` against 3.0 ns
     - the interface definition; sign-off ``slack`` in ``shift``; and
       ``make scan-out-timing`` and ``make eco-scan-out-timing``, which time
       the routed layouts in functional mode without this exception, with the
       0 ps output delay that the constraints give each ``scan_out`` port, and
       fail unless every port meets setup at SS and hold at SS and FF
       (``make scan-out-timing-bad`` fails at 790 ps)
   * - ``func``: 800 ps bound and no hold check from ``rst_n`` and
       ``reg_rst_n``
     - asynchronous assertion into a two-flop synchronizer, whose release is
       taken in either cycle
     - sign-off ``crossings`` on the two reset crossings, and the four-state
       reset run (``make xsim``)
   * - both modes: 800 ps bound and no hold check between ``clk`` and
       ``reg_clk``
     - asynchronous clocks, with the payload held stable while the request is
       high
     - sign-off ``crossings`` on the commit and status handshakes
