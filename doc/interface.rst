eboli-seam interface
====================

The block has a pixel input stream on the west edge, a stitched output stream
on the east edge, and a register port, clocks, resets and scan on the south
edge. The function behind these ports is in the specification (spec.rst).

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     -
     - core clock, 0.8 ns
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``reg_clk``
     - in
     - 1
     -
     - register clock, 5.0 ns, asynchronous to ``clk``
   * - ``reg_rst_n``
     - in
     - 1
     - async
     - register-domain reset, active low
   * - ``in_valid``
     - in
     - 1
     - clk
     - input beat present
   * - ``in_ready``
     - out
     - 1
     - clk
     - input beat taken at this edge when ``in_valid`` is also high
   * - ``in_data``
     - in
     - 40
     - clk
     - left pixel [19:0], right pixel [39:20]; each Y [7:0], Cb [13:8], Cr [19:14]
   * - ``in_band_start``
     - in
     - 1
     - clk
     - first beat of a band
   * - ``in_frame_start``
     - in
     - 1
     - clk
     - first beat of a frame (with ``in_band_start``)
   * - ``out_valid``
     - out
     - 1
     - clk
     - output beat present
   * - ``out_ready``
     - in
     - 1
     - clk
     - output beat taken at this edge when ``out_valid`` is also high
   * - ``out_data``
     - out
     - 32
     - clk
     - stitched pixel [19:0], disparity [31:20] (8.4, 12'hFFF invalid)
   * - ``out_band_start``
     - out
     - 1
     - clk
     - first output beat of a band
   * - ``out_frame_start``
     - out
     - 1
     - clk
     - first output beat of a frame
   * - ``reg_req``
     - in
     - 1
     - reg_clk
     - register request, held until ``reg_ack``
   * - ``reg_write``
     - in
     - 1
     - reg_clk
     - 1 for a write
   * - ``reg_addr``
     - in
     - 12
     - reg_clk
     - byte address
   * - ``reg_wdata``
     - in
     - 32
     - reg_clk
     - write data
   * - ``reg_ack``
     - out
     - 1
     - reg_clk
     - one-cycle acknowledge; the transfer takes place in this cycle
   * - ``reg_rdata``
     - out
     - 32
     - reg_clk
     - read data, valid with ``reg_ack`` (0 for a write)
   * - ``scan_en``
     - in
     - 1
     - shift
     - scan shift enable; held at 0 in functional mode
   * - ``scan_in``
     - in
     - 16
     - shift
     - chain inputs
   * - ``scan_out``
     - out
     - 16
     - shift
     - chain outputs (test only)

Pixel streams
-------------

Both streams are valid/ready. A beat transfers at a rising edge of ``clk`` where
valid and ready are both high. ``in_ready`` does not depend on ``in_valid``,
and is high only in phase-0 cycles, so at most one input beat is taken in two
cycles. ``in_valid`` and ``in_data`` may change freely while ``in_ready`` is
low. Output beats leave the four-beat output buffer whenever ``out_ready`` is
high, so after back-pressure they can leave in consecutive cycles. Output data
and markers are held while ``out_valid`` is high and ``out_ready`` low.

A band is 256 x 8 Hc beats. Every input beat gives exactly one output beat, in
the same order. After a band's last input beat the block takes no input until
the band's last output beat is in the output buffer and the band's traceback has
ended. The flush takes LAT slots (spec.rst, Flush), 548 at D = 56. With
``out_ready`` high, the next band's first beat can be taken at most
LAT + 2 Hc + 16 slots after the band's last input beat. The last band of a frame
therefore leaves completely without further input.

Framing errors
~~~~~~~~~~~~~~

The block counts beats and does not obey the markers. Errors set sticky bits in
``STATUS``, which a commit with ``COMMIT.clear`` clears.

.. list-table::
   :header-rows: 1

   * - Case
     - Effect
   * - first beat of a band without ``in_band_start``
     - band error; the beat still starts the band
   * - ``in_band_start`` on any other beat
     - band error; the marker is ignored
   * - ``in_frame_start`` on a beat that is not a band's first
     - frame error; the marker is ignored
   * - a band after index 11, or the first band after reset, without ``in_frame_start``
     - frame error; the band gets index 0 and starts a frame
   * - ``in_frame_start`` without ``in_band_start`` on a band's first beat
     - band error; the frame marker is obeyed

Register port
-------------

The host raises ``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata``
stable, and holds them until it sees ``reg_ack``. The block raises ``reg_ack``
for one cycle, at least one cycle after it samples the request, and the transfer
takes place in that cycle. ``reg_ack`` may come from a register loaded at the
first edge that samples the request, so it is high at the earliest in the cycle
after that edge. A request still high in the cycle after ``reg_ack`` is a new
request. A read of ``COMMIT`` returns 0. Addresses are byte addresses; bits [1:0] are ignored. An
address not in the table reads 0 and ignores writes.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0xEB05_01xx
     - [7:0] SEARCH_RANGE, [15:8] version 1, [31:16] 0xEB05
   * - 0x004
     - ``STATUS``
     - RO
     - 0
     - [0] busy (commit open), [1] band error, [2] frame error, [3] band in progress, [7:4] band index, [31:16] frame count
   * - 0x008
     - ``COMMIT``
     - WO
     - 0
     - [0] go, [1] clear: with go, the errors are cleared when the commit arrives
   * - 0x010
     - ``P1``
     - RW
     - 8
     - [7:0] small disparity-change penalty
   * - 0x014
     - ``P2``
     - RW
     - 96
     - [7:0] large disparity-change penalty; a write above 231 stores 231
   * - 0x018
     - ``UNIQUENESS``
     - RW
     - 4
     - [5:0] uniqueness ratio in 1/16
   * - 0x01C
     - ``HEIGHT``
     - RW
     - 480
     - [8:0] band height in cell rows of 8 pixel rows; a write of 0 stores 1 and above 480 stores 480
   * - 0x020
     - ``FEATHER``
     - RW
     - 3
     - [2:0] log2 of the feather half-width in pixels
   * - 0x024
     - ``RAMP``
     - RW
     - 6
     - [2:0] log2 of the warp ramp length in pixels
   * - 0x028
     - ``GSHIFT``
     - RW
     - 2
     - [1:0] right shift of the disparity gradient in the seam cost
   * - 0x02C
     - ``GRAD_THRESHOLD``
     - RW
     - 255
     - [7:0] gradient above which P2 is halved for the pixel; bits [31:8] of a write are ignored

Reads of ``P1`` to ``GRAD_THRESHOLD`` return the shadow values, not the values
in force. A write keeps the field's bits and then clamps, so a ``HEIGHT`` write
of 0x200 stores 1 and a ``P2`` write of 0x1FF stores 231. ``GRAD_THRESHOLD`` has
no clamp, so a write of 0x1FF stores 255. ``STATUS.band`` is the index of the
last band started, and ``STATUS.frame_count`` counts the bands given index 0
since the last core reset; a commit with clear leaves it alone.

``GRAD_THRESHOLD`` was added by an ECO after the first sign-off, and ``ID`` did
not change with it. Software tells the two revisions apart by reading
``GRAD_THRESHOLD`` after a register-domain reset, before writing it. The
address reads 255 with the threshold and 0 in the earlier revision, where it
was reserved and ignored writes.

Commit
~~~~~~

A write of ``COMMIT`` with go set opens a commit: the register side raises its
request with the shadow values (``P1`` to ``GRAD_THRESHOLD``) and the clear bit
as payload. While a commit is open (``STATUS.busy``, request or synchronized
acknowledge high), writes to the
shadow registers and to ``COMMIT`` are ignored, so software polls ``STATUS.busy``
before it writes. The core takes the payload as its pending configuration and
raises the acknowledge; the register side then lowers the request and the core
its acknowledge. The pending configuration comes into force at the next band
start. Two commits before one band start: the later one wins.

A receiver acts on a request that is high while its own acknowledge is low,
including a request that was already high when its reset ended. The payload is
held for as long as the request is high, so a repeated capture after a reset
takes the same values.

``STATUS`` returns by the same handshake in the other direction: the core holds
a snapshot and raises its request, the register side takes it and acknowledges,
and the core takes a new snapshot once the acknowledge has fallen. ``STATUS``
is renewed about every six ``reg_clk`` cycles and is at most about ten
``reg_clk`` cycles old when a read returns it. Bit 0 is computed on the
register side.

Resets
------

Each reset is asserted asynchronously at its pin, passes a two-flop
synchronizer, and must be held low for at least four cycles of its clock. While a
domain's synchronized reset is asserted, every register of the domain takes its
reset value. The slot-gated registers of ``census``, ``agg_array``,
``disp_select``, ``warp_blend`` and ``seam_dp`` follow one cycle later, through
each unit's registered copy of the reset, which also holds their clock gates
open. They leave reset before the first slot.

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - ``rst_n`` alone
     - the core returns to its reset state: counters, pipeline, output buffer,
       stored-seam flags, errors and both configurations (pending and active)
       take their reset values, so the next bands run with the default settings
       until the next commit. ``in_ready`` and ``out_valid`` are low while the
       core is in reset and for two cycles after ``rst_n`` rises. A commit open at
       the reset completes when its request is still high afterwards; a status
       transfer is restarted. The shadow registers keep their values.
       ``STATUS`` keeps its last snapshot while the core is in reset and returns
       the reset state from about ten ``reg_clk`` cycles after ``rst_n`` rises.
   * - ``reg_rst_n`` alone
     - the shadow registers and ``STATUS`` take their reset values and
       ``reg_ack`` stays low from the third ``reg_clk`` edge after the pin falls
       until the reset ends. A commit already taken by the core stays in force,
       and so does one acknowledged in the first cycles of the reset (below);
       one not yet taken is dropped. The core is not disturbed. Until about
       ten ``reg_clk`` cycles after ``reg_rst_n`` rises, ``STATUS`` reads 0 or
       a snapshot that the core took before the rise.

At power-up both resets are low, and ``rst_n`` must stay low until ``reg_rst_n``
has been low for at least four ``reg_clk`` cycles. The register domain's reset
acts only after its synchronizer, and until then its commit request and payload
hold whatever they powered up with. The core takes a request that it finds high
when its own reset ends, so a core that left reset first could take such a
request as a commit of unknown settings. A gate-level run of the synthesized
netlist from a random start did so when the core reset ended after 10 ``clk``
cycles: its first band ran at a height of 19 cell rows instead of 480.

Because the reset passes the synchronizer, the edges below are counted from
the first edge of the domain's clock at which the synchronizer takes the low
pin (edge 1). The synchronized reset is asserted from edge 2, and the registers
take their reset values at edge 3.

.. list-table::
   :header-rows: 1

   * - Port
     - Last transfer after the pin falls
   * - pixel input and output
     - a beat can transfer at edges 1 and 2; ``in_ready`` and ``out_valid`` are
       low from edge 2 on
   * - register port
     - a request is sampled at edges 1 and 2 and acknowledged in the cycle that
       follows, so ``reg_ack`` can be high up to edge 3; no request is sampled
       from edge 3 on

An access that the register port acknowledges in the cycle after edge 2 has
been carried out: a read returns the value of that cycle, a shadow-register
write stands until the reset clears it at edge 3, and a ``COMMIT`` with go set
is taken by the core, unless the core is in reset too, and comes into force at
the next band start, also one that starts while ``reg_rst_n`` is still low.
From edge 3 until the reset ends no port samples a request or transfers.

A core reset that falls after the register side has seen the acknowledge of a
commit leaves that commit complete on the register side but returns the core to
the defaults, so software commits again after a core reset.

Two kinds of register keep their values through a reset, because the other
side may still be sampling them: the held payload of each handshake
(``commit_payload`` on the register side, ``status_payload`` in the core). After
a core reset the status sender waits 31 ``clk`` cycles before its first
snapshot, so that a register side that saw the previous request has dropped its
acknowledge. ``STATUS.band`` reads 0 after a core reset, and
``STATUS.band_in_progress`` is high from a band's first beat until its last
output beat is in the output buffer.

No port accepts a transfer while the logic behind it is in reset: ``in_ready``
is low during a core reset, and ``reg_ack`` is low during a register-domain
reset from edge 3 on, because the acknowledge before it belongs to an access
sampled before the reset was asserted. The first access after a reset ends is
handled normally.

Orders that are free or fixed
-----------------------------

* A register read and a status update in the same cycle: the read returns
  either the old or the new snapshot.
* A commit and a band start in the same core cycle: the commit is captured
  after the band start, so it applies from the following band.
* A ``COMMIT`` write and a band start: the core takes the payload within four
  ``clk`` cycles of the ``reg_clk`` edge at which ``reg_ack`` rises. A band whose
  first beat is taken after the host has seen ``reg_ack`` runs on the new
  settings. One that starts between the request and then runs wholly on the
  old or wholly on the new settings.
* Traceback writes and seam lookups share the seam store without conflict:
  lookups read in cycle A and the traceback writes in cycle B.
