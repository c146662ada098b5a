Synthesis
=========

``eboli_seam`` is synthesized flat at the SS corner of ASAP7 by ``make synth``,
which writes ``build/syn/eboli_seam.v`` with its reports. ``make count`` counts
the netlist and ``make equiv`` proves it equal to the RTL. The tools, their
settings and the job of the equivalence check are described in
``tools/README.rst``. Figures name their run in ``runs.csv`` (rows S1 to S6).
The present netlist is that of S6, at ``SEARCH_RANGE`` 56, whose SHA-256 starts
with ``5a2f01d94c8a``.

Result
------

.. list-table::
   :header-rows: 1

   * - Figure (S6)
     - Value
   * - cells, macros excluded (as in every S row)
     - 84,784
   * - macros
     - 37 (16 + 3 D/8)
   * - registers
     - 19,504
   * - clock gates
     - 50
   * - LVT, RVT, SLVT share of cells
     - 42.8%, 57.2%, 0%
   * - cell area
     - 12,870.5 um2
   * - macro area
     - 24,423.0 um2
   * - estimated worst setup slack at 800 ps
     - +19 ps
   * - equivalence with the RTL
     - proved, 50 s on 4 threads

The estimate includes wires, port buffers and the buffer trees that layout
will build. Its worst path runs in the left path of the aggregation array
(``left_s_p2`` to ``g_left[2].value``). At 800 ps the clock is met with LVT and
RVT cells, so SLVT cells are not offered. 179 register bits that nothing reads
are removed, among them ``cen_grad`` (carried for a later revision),
``tail_tag`` of ``warp_blend`` (96 bits) and ``chain`` of the last aggregation
tile (24 bits). All other registers keep their RTL names.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Cells
     - Registers
     - Cell area (um2)
     - Slack (ps)
   * - S2
     - D = 64, working tree
     - 96,125
     - 21,131
     - 14,357
     - -66
   * - S3
     - as S2
     - 96,946
     - 21,131
     - 14,509
     - +20
   * - S4
     - D = 64, working tree
     - 97,283
     - 21,131
     - 14,520
     - +19
   * - S5
     - D = 64, later working tree
     - 93,824
     - 21,127
     - 14,189
     - +16
   * - S6
     - D = 56, committed
     - 84,784
     - 19,504
     - 12,871
     - +19

S1 brought the flow up with stand-in modules for the seven units that were not
written yet. Its netlist describes no design and its figures are not kept.

Clock tree in the estimate
--------------------------

S2 used the default layout estimate and missed 800 ps by 66 ps on a port path,
from the core reset synchronizer to ``out_valid``. By default, synthesis counts
port delays from the clock source, so each output loses the depth of the
estimated clock tree (193 ps here) and each input gains it. The SDC instead
counts port budgets from the mean clock arrival at the registers, as sign-off
does. S3 leaves the tree depth out of the estimate, which puts the port paths
on the same footing as in sign-off. The clock was then met with 20 ps to spare,
for 0.9% more cells and 1.1% more cell area, and the worst path moved inside
the disparity selection. The default also hides input paths behind the tree
depth that inputs gain: on a netlist of the S2 settings the timer showed
``in_valid`` to the frame counter 60 ps short with ideal clocks, while the
estimate called it met. In S6 the worst path from ``in_valid`` has 190 ps to
spare with ideal clocks.

Equivalence
-----------

The reference is the RTL as read, with ``scan_out`` removed from it and from a
copy of the netlist. The check holds ``scan_en`` at 0 and pairs no registers
by force.

.. list-table::
   :header-rows: 1

   * - Run
     - Job
     - Result
     - Time
   * - S4
     - no reset
     - no answer
     - 17.6 min
   * - S4
     - resets held, no clock ticks
     - proved
     - 53 s
   * - S4
     - as above, x of the reference held to a value
     - no answer, stopped
     - 30 min
   * - S5
     - resets held for six rounds of both clocks
     - proved
     - 63 s
   * - S5, one AND2 made OR2 inside the datapath
     - resets held, no clock ticks
     - no answer at the budget
     - 60 min
   * - as above
     - resets held for six rounds of both clocks
     - no answer, stopped
     - 15 min
   * - S5, the inverter before ``out_data[3]`` made a buffer
     - as above
     - not equal
     - 6.3 min
   * - S6
     - as above
     - proved
     - 50 s

The x values of the reference come from reads that can pass the end of an
array (``queue`` in ``frame_buffer``, ``window_left`` and ``right_taps`` in
``warp_blend``, ``store_rdata`` in ``seam_dp``), so the check lets an x match
either value. The faulty copy of the datapath gate was not found within the
budget of one hour. The check then ends without an answer, which fails
``make equiv`` as a difference does, but it says less.

Constraints
-----------

Both SDC files were read by OpenSTA on the S6 netlist, with and without
``clock_tree_built`` set. ``check_setup`` is clean in all four cases. Three
findings of earlier runs were fixed.

.. list-table::
   :header-rows: 1

   * - Finding
     - Cause
     - Fix
   * - ``rst_n`` and ``reg_rst_n`` have no input delay, and the first
       synchronizer stages are unconstrained endpoints (functional mode)
     - the resets were bounded by ``set_max_delay`` alone
     - a zero input delay on their own clock, with the bound and the hold
       false path kept
   * - 10,831 unconstrained endpoints in shift mode
     - the timer passes no edge through a clock gate whose test enable is held
       at 1
     - a generated clock ``clk_gated`` on the gate outputs, in the crossing
       exceptions beside ``clk``
   * - ``in_ready`` loaded with 4 fF in shift mode, where every port takes
       5 fF
     - the functional load was copied
     - 5 fF in ``shift.sdc``

``make early`` on the placed layout (``build/pnr/place.def``, made from the S6
netlist) passes the sdc, constrained and exceptions checks, with
14 exceptions and every crossing bounded at 0.8 ns. On the synthesized netlist
alone the two functional false paths on the scan ports match no path, because
the chains are stitched only after placement, and the exceptions check fails
there (seen on an earlier netlist at D = 64). The scan ports carry a zero delay in functional
mode, since sign-off asks every port for one, and the false paths leave them
untimed there.

The shift-mode budgets put ``scan_in[15]`` and ``scan_out[15]`` on
``reg_clk`` and the other chains on ``clk``. This holds while the register
domain gets exactly one chain, the last, as the stitching of ``flow/`` gives it
today.

Not checked
-----------

The timing of the netlist before layout was read only for the constraint
checks: its slack holds unbuffered nets of high fan-out and ideal clocks, and
means nothing. Glitches and crossings are not part of the equivalence check
(its control rule is off). The scan outputs are compared by no check here.
