.. ===========================================================================
.. interface.rst : ports, protocols and registers of efg
.. ===========================================================================

=========================================
Exposure Frame Generator (efg): Interface
=========================================

1. Design
=========

The block has four functional interfaces. The bitmap stream (``bm_``) enters
on the west edge, and the mirror formatter port (``mf_``) leaves on the east
edge. The step strobe (``step_``) and the APB slave (``apb_``) enter on the
north edge. Every interface except APB is synchronous to ``core_clk``, and
APB runs on ``apb_pclk``, which is asynchronous to it. Every output comes
from a flip-flop, and no input reaches an output without passing through a
flip-flop.

Budgets count from the mean clock arrival at the port registers. Every
input is driven by an sg13g2_buf_4 in the timing analysis, and every output
carries a 15 fF load. Setup uncertainty is 0.26 ns and hold uncertainty
0.05 ns on both clocks.

2. Ports
========

2.1 Port list
-------------

The ports are given in the following table. A reset value is given for every
output. Inputs have none. A budget is the external input or output delay in
``func`` mode.

================  ===  ====  ==========  ===============  ==================
Port              Dir  Bits  Clock       Reset value      Budget (ns)
================  ===  ====  ==========  ===============  ==================
core_clk          in   1     --          --               8.695 period
core_rst_n        in   1     async       --               asynchronous
apb_pclk          in   1     --          --               20.0 period
apb_presetn       in   1     async       --               asynchronous
apb_psel          in   1     apb_pclk    --               10.0 in
apb_penable       in   1     apb_pclk    --               10.0 in
apb_pwrite        in   1     apb_pclk    --               10.0 in
apb_paddr         in   12    apb_pclk    --               10.0 in
apb_pwdata        in   32    apb_pclk    --               10.0 in
apb_pstrb         in   4     apb_pclk    --               10.0 in
apb_prdata        out  32    apb_pclk    0                10.0 out
apb_pready        out  1     apb_pclk    0                10.0 out
apb_pslverr       out  1     apb_pclk    0                10.0 out
bm_tdata          in   32    core_clk    --               3.9 in
bm_tvalid         in   1     core_clk    --               3.9 in
bm_tlast          in   1     core_clk    --               3.9 in
bm_tuser          in   1     core_clk    --               3.9 in
bm_tready         out  1     core_clk    0                3.9 out
step_strobe       in   1     core_clk    --               3.5 in
step_index        in   16    core_clk    --               3.5 in
mf_ready          in   1     core_clk    --               5.65 in
mf_valid          out  1     core_clk    0                5.65 out
mf_states         out  8     core_clk    0                5.65 out
mf_row_end        out  1     core_clk    0                5.65 out
mf_band_end       out  1     core_clk    0                5.65 out
test_mode         in   1     static      --               case analysis
scan_en           in   1     core_clk    --               16.0 in (shift)
scan_in           in   8     core_clk    --               16.0 in (shift)
scan_out          out  8     core_clk    last chain flop  16.0 out (shift)
================  ===  ====  ==========  ===============  ==================

``mf_states``, ``mf_row_end`` and ``mf_band_end`` are payload and are valid
only while ``mf_valid`` is high. ``test_mode`` is held at 0 in ``func`` and
at 1 in ``shift``.

2.2 Budgets
-----------

The time left inside the block at each interface is given in the following
table. It is the clock period less the external delay, before the setup
uncertainty is taken off.

==============================  =====  ========  ========  ==============
Interface                       Edge   Clock     External  Left inside
==============================  =====  ========  ========  ==============
Mirror formatter (65%)          East   core_clk  5.65 ns   3.045 ns
Bitmap stream (45%)             West   core_clk  3.9 ns    4.795 ns
Step strobe and index (40%)     North  core_clk  3.5 ns    5.195 ns
APB                             North  apb_pclk  10.0 ns   10.0 ns
Scan in ``shift`` (40%)         South  scan      16.0 ns   24.0 ns
==============================  =====  ========  ========  ==============

``mf_ready`` drives only the FIFO pop and the output register enable,
because 3.045 ns is too short for anything more.

3. Clocks and resets
====================

3.1 Clocks
----------

The clocks are given in the following table. In ``shift`` both clock ports
carry the 25 MHz scan clock.

===========  ==========  ==========  ========================
Clock        ``func``    ``shift``   Relation
===========  ==========  ==========  ========================
core_clk     8.695 ns    40 ns       main
apb_pclk     20 ns       40 ns       asynchronous to core_clk
===========  ==========  ==========  ========================

3.2 Resets
----------

``core_rst_n`` and ``apb_presetn`` are active low. Each is asserted
asynchronously and released through a two-flop reset synchronizer in its
own domain. Each must be held low for at least 100 ns, which is five
``apb_pclk`` cycles and more than eleven ``core_clk`` cycles in ``func``.
The two resets can be asserted and released in any order and at any time
relative to each other. In ``test_mode`` the synchronizers are bypassed.

No port accepts a transfer while the logic behind it is in reset. The state
of each port during and just after a reset is given in the following table.
"Release" is the first ``core_clk`` or ``apb_pclk`` edge at which the
domain's synchronized reset is inactive (the third edge of that clock after
the reset port rises).

==============  ===========================  ===============================
Port            While in reset               After release
==============  ===========================  ===============================
bm_tready       low (core reset)             high from the release edge, so
                                             a beat can be taken at the next
                                             edge
mf_valid        low (core reset)             low until the first word of a
                                             band
step_strobe     ignored (core reset)         a strobe sampled at release is
                                             accepted
APB, APB side   apb_pready and apb_pslverr   first access served normally
registers       low (APB reset)
APB, core-side  PSLVERR while the core is    PSLVERR for up to three further
accesses        in reset                     ``apb_pclk`` cycles, until the
                                             APB side sees the release
==============  ===========================  ===============================

A core reset alone clears the band, the held strobe, the writer, the write
buffer, ``rows_done``, the record and coordinate queues, the FIFO, the set
state and the sticky status. Line buffer and tile store contents are kept,
but set 0 becomes the active set and set 1 the open set whatever they were
before. A set must therefore be loaded and committed before the first
strobe after any core reset. An APB reset alone clears the APB registers
and the APB side of the crossing, and the core keeps running.

4. Bitmap stream
================

4.1 Transfers
-------------

The bitmap stream is AXI4-Stream without TKEEP, TSTRB, TID or TDEST. A beat
is transferred at a rising ``core_clk`` edge at which ``bm_tvalid`` and
``bm_tready`` are both high. The source must hold ``bm_tdata``,
``bm_tlast`` and ``bm_tuser`` stable while ``bm_tvalid`` is high and the
beat has not been transferred. ``bm_tready`` comes from a flip-flop and does
not depend on ``bm_tvalid`` in the same cycle.

The beat format is given in the following table.

==============  ============================================================
Signal          Meaning
==============  ============================================================
bm_tdata        pixel ``8b + i`` of the row at bits ``4i+3 : 4i`` (beat
                ``b``, 0 to 255)
bm_tlast        high on beat 255 of every row
bm_tuser        high on beat 0 of row 0 of a bitmap
==============  ============================================================

4.2 Rows and flow control
-------------------------

Rows are numbered from 0 in arrival order. A bitmap has at most 65,535
rows. After a core reset the first beat is beat 0 of row 0 whether or not
``bm_tuser`` is high. The writer counts beats itself. A ``bm_tlast`` that
disagrees with the count sets ``FRAME_ERR``, and the count is kept.

``bm_tready`` falls when a beat of row ``y`` with ``y >= base + 32`` reaches
the input register, where ``base`` is the base row of the active band or,
with no band active, of the last band (0 after a reset or a bitmap start).
It rises again after a band start has moved ``base`` far enough. A beat with
``bm_tuser`` high waits in the input register until no band is active, no
strobe is held or registered, and the write buffer is empty. It then
restarts the row count, ``base`` and ``rows_done`` at 0. A partial row in
progress is dropped. The first strobe of a new bitmap must follow its bitmap
start, which ROWS_DONE shows by restarting at 0. An earlier strobe starts a
band of the old bitmap.

Every bitmap row that a band reads must arrive. A lane whose rows have not
arrived is carried, so a band that reads a row beyond the end of the bitmap
waits, and a later bitmap start waits with it. Only a core reset clears
that state.

5. Step strobe
==============

``step_strobe`` and ``step_index`` are sampled at every rising ``core_clk``
edge. Each edge at which ``step_strobe`` is high counts as one strobe, so the
strobe must be high for exactly one cycle. ``step_index`` is the base row
``B`` of the band.

A strobe is registered for one cycle. In the next cycle its band starts if no
band is active and the first two tile records of the active set are ready.
Otherwise the strobe is held with its index. The hold is one deep. A strobe
that finds it full is dropped and sets ``OVERRUN``.

From the edge that samples the strobe to the first edge with ``mf_valid``
high is at most 15 cycles when the block is idle, its records are ready and
the rows are resident.

6. Mirror formatter port
========================

A word is transferred at a rising ``core_clk`` edge at which ``mf_valid`` and
``mf_ready`` are both high. Once ``mf_valid`` is high it stays high, with
``mf_states``, ``mf_row_end`` and ``mf_band_end`` unchanged, until the word
is transferred. ``mf_ready`` can change in any cycle. The port can deliver a
word every cycle.

Words leave in mirror order. Word ``j`` (0 to 239) of band row ``r`` carries
mirrors ``8j`` to ``8j+7`` of the row, mirror ``8j+i`` on
``mf_states[i]`` (1 is on). ``mf_row_end`` is high with word 239 of every
row, and ``mf_band_end`` is high together with it on row 23.

Issue stops when fewer than six of the 16 FIFO entries are free. In the
late-change revision it resumes only when eight are free. That changes only
the cycles in which words appear while ``mf_ready`` is low, never their
order or contents.

7. APB slave
============

7.1 Transfers
-------------

The slave follows APB with ``apb_pstrb`` and without PPROT. An access has a
setup phase (``apb_psel`` high, ``apb_penable`` low) and an access phase
(both high) that lasts until ``apb_pready`` is high. The master must hold the
address, write flag and write data stable through both phases.
``apb_pstrb`` is ignored, every write stores a whole word, and an access
whose ``apb_paddr[1:0]`` are not 0 is unmapped.

Only STATUS accesses, TILE_HI and COMMIT writes and ROWS_DONE reads (the
core-side accesses) are carried to the core domain and back through a
request and acknowledge crossing. Every other access, unmapped ones
included, completes with no wait state, with ``apb_pready`` high in the
first cycle of the access phase. A core-side access completes after 6 or 7
wait states at the ``func`` frequencies, depending on the phase of the two
clocks, or after 7 or 8 when its setup phase is sampled at the release of
the APB reset. Software must not rely on the count. ``apb_pslverr`` and
``apb_prdata`` are valid only in the cycle in which ``apb_pready`` is high.
A write that ends with PSLVERR changes nothing.

7.2 Register map
----------------

The registers are given in the following table. An address not in the
table ends with PSLVERR. A write to a read-only register is ignored, and a
read of a write-only register returns 0. Both end without error.

======  ===========  ======  ====  ============  ==========================
Offset  Name         Access  Side  Reset         Cleared by
======  ===========  ======  ====  ============  ==========================
0x000   ID           R       APB   0x0EF6_0008   constant
0x004   STATUS       R/W1C   core  0x0000_0000   core_rst_n
0x008   TILE_ADDR    R/W     APB   0x0000_0000   apb_presetn
0x00C   TILE_LO      R/W     APB   0x0000_0000   apb_presetn
0x010   TILE_HI      W       core  --            --
0x014   COMMIT       W       core  --            --
0x018   ROWS_DONE    R       core  0x0000_0000   core_rst_n, bitmap start
======  ===========  ======  ====  ============  ==========================

The fields are given in the following table. Bits not listed read as 0 and
ignore writes.

===========  =======  ===============  ====================================
Register     Bits     Field            Meaning
===========  =======  ===============  ====================================
ID           31:16    BLOCK            0x0EF6
ID           15:0     LANES            8
STATUS       0        BAND_ACTIVE      a band is active
STATUS       1        STROBE_HELD      a strobe is held
STATUS       2        ACTIVE_SET       set read by the displacement unit
STATUS       3        COMMIT_PENDING   the open set is committed and not
                                       yet active
STATUS       4        CLAMP_X          sticky, an X coordinate was clamped
STATUS       5        CLAMP_Y          sticky, a Y coordinate was clamped
STATUS       6        OVERRUN          sticky, a strobe was dropped
STATUS       7        FRAME_ERR        sticky, ``bm_tlast`` disagreed with
                                       the beat count
TILE_ADDR    8:0      ADDR             word address in the open set
TILE_LO      31:0     LO               bits 31:0 of the next tile word
TILE_HI      31:0     HI               bits 63:32, see below
COMMIT       0        COMMIT           1 commits the open set
ROWS_DONE    15:0     ROWS             complete rows of the bitmap
===========  =======  ===============  ====================================

Writing 1 to a sticky STATUS bit clears it. Writes to bits 0 to 3 are
ignored. CLAMP_X and CLAMP_Y are set by a coordinate outside its clamp range
(the specification, section 2.3) when the displacement unit computes it,
before its mirror issues. OVERRUN is set at the edge that drops the strobe,
and FRAME_ERR at the edge at which the beat leaves the input register.

7.3 Loading a tile set
----------------------

A tile set is loaded into the open set one 64-bit word at a time. Software
writes TILE_ADDR once, then TILE_LO and TILE_HI for each word. The TILE_HI
write stores ``{TILE_HI, TILE_LO}`` at TILE_ADDR and increments TILE_ADDR.
A TILE_HI write ends with PSLVERR, stores nothing and leaves TILE_ADDR
unchanged while a commit is pending, when TILE_ADDR is 360 or more, or while
the core is in reset.

A COMMIT write marks the open set as committed. The core then refills its
record queue from that set, at once when no band is active or at band end
otherwise. The committed set becomes active at the first band start after
the refill has fetched its first two records, five cycles after the refill
starts. The old active set then becomes the open set, and
``COMMIT_PENDING`` clears.

8. Requests that meet
=====================

The outcome where two requests can meet on one address or resource is given
in the following table. "Order free" means that either outcome is correct
and the testbench must accept both.

================================  ==========================================
Case                              Outcome
================================  ==========================================
Line-buffer write and window      The write waits for a cycle with no issue
read on one macro                 or with its row bank outside the window.
                                  With four words buffered the write takes
                                  the macro and lanes that need it are
                                  carried. A macro never sees a read and a
                                  write in one cycle.
Read of the row just written      A lane that needs row ``y`` issues only
                                  after the grant of the row's last word,
                                  so its read reaches the macro a cycle
                                  after that write and returns new data.
Read of a row not yet resident    The lane is carried until ``rows_done``
                                  passes the row.
Writer row at ``base + 32``       The beat waits in the input register until
                                  a band start moves ``base``.
Strobe during a band              Held one deep. A strobe that finds the
                                  hold full is dropped and sets OVERRUN.
Strobe in the cycle the held      The new strobe takes the hold and is not
strobe starts its band            an overrun.
Strobe near band end              The refill at band end makes the next band
                                  start five cycles after the end at the
                                  earliest.
Strobe during a refill            The band start waits for the first two
                                  records, at most five cycles.
Bitmap start during a band or     The ``bm_tuser`` beat waits until the band
with a strobe held                has ended and no strobe is held.
Bitmap start and a registered     The strobe goes first. The bitmap start
strobe in one cycle               waits.
TILE_HI write while a commit is   PSLVERR, nothing stored, TILE_ADDR
pending                           unchanged.
TILE_HI write and set swap at     Cannot meet, because TILE_HI writes are
band start                        refused from the commit to the swap.
COMMIT during a band              Refill at band end, active at the next
                                  band start.
COMMIT and band start in one      The band starts with the old set. The
core cycle                        refill starts at that band's end.
COMMIT and band end in one core   The refill at band end reads the committed
cycle                             set.
COMMIT while a commit is pending  Ignored, ends without error.
STATUS clear and a sticky event   The bit stays set.
in one core cycle
ROWS_DONE or STATUS read and an   Order free. The value is sampled in the
update                            core cycle that takes the request.
Two APB accesses                  Cannot meet, because APB carries one
                                  access at a time.
Core reset during a core-side     The access ends with PSLVERR, or without
APB access                        error when the core finished it before the
                                  reset. Whether a TILE_HI word was stored
                                  is order free.
APB reset during a core-side      The access is abandoned. A request the
APB access                        core has not taken is dropped, and one it
                                  has taken is finished. TILE_ADDR clears.
Access in the first cycle after   ``bm_tready`` is high from the release
the core reset                    edge, so a beat can be taken at the next
                                  edge. A strobe sampled at release is
                                  accepted and its band starts when the
                                  refill at release has its first records.
Access in the first cycle after   Served normally.
the APB reset
Both resets together              Each domain clears as for its own reset,
                                  and no crossing transfer is left to
                                  finish. The releases can come in either
                                  order.
================================  ==========================================
