.. ===========================================================================
.. specification.rst : exposure frame generator specification
.. ===========================================================================

=====================================
Exposure Frame Generator (efg)
=====================================

1. Design
=========

The exposure frame generator turns a 4-bit gray-scale bitmap into mirror
states for one band of 24 mirror rows of 1,920 mirrors at each scan step.
The head controller carries four such blocks. Each block is one flat level
in IHP SG13G2 with ten RM_IHPSG13_1P_512x64_c2_bm_bist SRAMs, clocked at
115 MHz (8.695 ns) at the slow corner (1.08 V, 125 C).

Bitmap pixels enter on the west edge over AXI4-Stream and are written to a
line buffer of eight SRAMs. A displacement unit computes the displaced
bitmap coordinate of each mirror from affine tile coefficients held in two
further SRAMs. An issue controller reads the line buffer for a group of
``LANES`` mirrors each cycle. Each lane weights a 2x2 pixel neighborhood
bilinearly and thresholds the result. The states leave on the east edge
through a 16-entry FIFO. An APB slave on the north edge loads tile sets.

The lane count is a parameter, accepted from 8 to 16 where it divides
1,920. It is 8 in this implementation, the value whose first synthesis
came nearest the planned 31,000 cells (27,363 cells at 8 lanes, 35,853 at
10 and 40,405 at 12). A row then takes 240 cycles without conflicts.
Those counts come from a generic synthesis. The flow's synthesis, which
maps for delay, gives 40,818 cells at 8 lanes without its buffers (5,462
flip-flops), and scan, the clock tree, repair, hold cells and antenna
diodes bring the routed block to about 58,000 instances without fill. This
is the corrected planned size at 8 lanes, which the as-built count is
measured against.

1.1 Parameters
--------------

The fixed sizes are given in the following table.

============================  ======  =====================================
Name                          Value   Meaning
============================  ======  =====================================
``LANES``                     8       mirrors decided per cycle
``MIRRORS``                   1920    mirrors per row
``BAND_ROWS``                 24      mirror rows per band
``WORDS``                     240     output words per row (1920 / LANES)
``BITMAP_COLUMNS``            2048    pixels per bitmap row
``RESIDENT_ROWS``             32      bitmap rows held in the line buffer
``TILE_WIDTH``, ``HEIGHT``    32, 8   mirrors per tile
``TILES``                     180     tiles per set (60 x 3)
``FIFO_DEPTH``                16      output words
============================  ======  =====================================

2. Data formats
===============

2.1 Bitmap
----------

A bitmap row holds 2,048 pixels of 4 bits. One AXI4-Stream beat carries 8
pixels: pixel ``x`` of the row lies in beat ``x / 8`` at ``bm_tdata`` bits
``4(x mod 8)+3 : 4(x mod 8)``. A row is exactly 256 beats. Rows of a bitmap
are numbered from 0 in arrival order, and a bitmap has at most 65,535 rows.
``bm_tuser`` marks the first beat of a bitmap (row 0, beat 0). ``bm_tlast``
marks beat 255 of each row. A beat count that disagrees with ``bm_tlast``
sets the sticky status bit ``FRAME_ERR``; the writer follows its own beat
count.

2.2 Tile record
---------------

A tile covers 32 mirrors of a row by 8 rows. Tile ``t`` of a set is stored
as two 64-bit words at set addresses ``2t`` (X terms) and ``2t+1`` (Y
terms). The fields are given in the following table. X0 and Y0 are signed
with 4 fraction bits (Q12.4). The slopes are signed with 12 fraction bits
(Q4.12).

=====  ========  =======  ===============================================
Word   Bits      Field    Meaning
=====  ========  =======  ===============================================
2t     63:48     X0       X of mirror (u=0, v=0), pixels, Q12.4
2t     47:32     Ax       X change per mirror along the row, Q4.12
2t     31:16     Bx       X change per mirror row, Q4.12
2t     15:12     --       ignored
2t     11:0      THR      threshold of the tile's mirrors
2t+1   63:48     Y0       Y of mirror (0, 0) relative to base row, Q12.4
2t+1   47:32     Ay       Y change per mirror along the row, Q4.12
2t+1   31:16     By       Y change per mirror row, Q4.12
2t+1   15:0      --       ignored
=====  ========  =======  ===============================================

2.3 Mirror coordinate
---------------------

Mirror ``c`` (0 to 1919) of band row ``r`` (0 to 23) lies in tile
``t = 60 (r / 8) + c / 32`` at ``u = c mod 32`` and ``v = r mod 8``. With
all terms as signed integers in units of 1/4096 pixel:

.. code-block:: text

   xs = X0 * 256 + Ax * u + Bx * v
   ys = Y0 * 256 + Ay * u + By * v
   xq = xs >>> 8          (arithmetic shift, so floor, in 1/16 pixel)
   yq = ys >>> 8

The base row ``B`` of the band is added to Y (section 4.2). The coordinates
are clamped as whole values, fraction included:

.. code-block:: text

   xq_c = min(max(xq, 0), 2047 * 16)
   yq_c = min(max(yq, 0),   31 * 16)      (relative to B)

An ``xq`` outside 0 to 32,752 sets the sticky status bit ``CLAMP_X``, and a
``yq`` outside 0 to 496 sets ``CLAMP_Y``. A coordinate at a limit does not
set its bit. The neighborhood of the mirror is then:

.. code-block:: text

   x0 = xq_c >> 4       fx = xq_c mod 16
   x1 = x0 + 1, or x0 when x0 = 2047
   y0 = yq_c >> 4       fy = yq_c mod 16      (relative row, 0 to 31)
   y1 = y0 + 1, or y0 when y0 = 31

At an upper limit the fraction is zero, and the edge pixel is its own second
neighbor. The band therefore reads only bitmap rows ``B`` to ``B+31`` and
columns 0 to 2047.

2.4 Mirror state
----------------

With pixels ``p00`` at (x0, y0), ``p10`` at (x1, y0), ``p01`` at (x0, y1)
and ``p11`` at (x1, y1):

.. code-block:: text

   value = p00 (16-fx)(16-fy) + p10 fx (16-fy) + p01 (16-fx) fy + p11 fx fy
   state = value >= THR

``value`` lies in 0 to 3,840 and is exact. A threshold of 0 turns every
mirror on, and one above 3,840 turns every mirror off.

2.5 Output word
---------------

Word ``j`` (0 to 239) of a row carries mirrors ``8j`` to ``8j+7``, mirror
``8j+i`` on ``mf_states[i]``. ``mf_row_end`` is high with word 239 of every
row, and ``mf_band_end`` with word 239 of row 23. Words leave in mirror
order, row by row.

3. Memories
===========

3.1 Line buffer
---------------

The line buffer holds 32 bitmap rows in eight macros, four row banks of two
column banks. Bitmap row ``y`` lies in row slot ``s = y mod 32``. Pixel
``x`` lies in word ``w = x / 16``, pixel ``x mod 16`` at bits
``4(x mod 16)+3 : 4(x mod 16)``. The mapping is given in the following
table.

=================  ===============================
Item               Value
=================  ===============================
Row bank           ``s mod 4``
Row in bank        ``s / 4`` (0 to 7)
Column bank        ``w mod 2``
Word in bank       ``w / 2`` (0 to 63)
SRAM address       ``{s / 4, w / 2}`` (9 bits)
Instance           ``bank_r<row bank>_c<column bank>``
=================  ===============================

Two beats form one SRAM word, the first beat in bits 31:0. Each macro does
one operation a cycle, a read or a write.

3.2 Tile store
--------------

Two macros hold the two tile sets, ``set0`` and ``set1``, 360 of 512 words
each. At any time one set is active (read by the displacement unit) and the
other is open (written from APB). Section 6.3 gives the commit.

3.3 Macro pins
--------------

Every macro is wrapped in ``efg_sram_512x64``. ``A_DLY`` is tied high and
every BIST input low. ``A_BM`` is all ones on a write. The macro enable is
held low while ``scan_en`` is high. The macro captures address, data and
enables at the rising clock edge and drives read data in the same cycle.

4. Operation
============

4.1 Bitmap writer
-----------------

The writer accepts a beat when ``bm_tvalid`` and ``bm_tready`` are both
high. ``bm_tready`` comes from a flip-flop. Beats pass through a one-beat
input register, then a half-word register, and complete words enter a
write buffer of four words. A beat that completes a word moves on only when
the registered buffer count is below four; a grant in the same cycle does
not make room. ``bm_tready`` is high after an edge when the input register
is empty, or when its beat can move on at the next edge, judged from the
registers after the edge. The writer therefore takes one beat a cycle.

A beat of row ``y`` moves on from the input register only when
``y < base + 32``, where ``base`` is the base row of the active band or,
with no band active, of the last one (0 after reset or a bitmap start).
This keeps the writer from overwriting a row slot that the band can still
read.

A beat with ``bm_tuser`` high starts a bitmap. It waits in the input
register until no band is active, no strobe is registered or held, and the
write buffer is empty. It then restarts the row count at 0, sets ``base``
and ``rows_done`` to 0, and is taken as beat 0 of row 0. A half word or a
partial row in progress is dropped.

``rows_done`` counts the complete rows of the bitmap. It becomes ``y + 1``
at the edge that grants the write of word 127 of row ``y``. Row ``y`` is
resident once ``rows_done > y``. Within one bitmap ``step_index`` must not
decrease from band to band, because rows below ``base`` may already be
overwritten. This is a rule for the motion controller, and the block does
not check it.

4.2 Bands
---------

A band starts when a step strobe is accepted. ``step_strobe`` is sampled
with ``step_index`` on the rising edge of ``core_clk``. The band's base row
is ``B = step_index``. The strobe is registered (one cycle). In the next
cycle the band starts if no band is active and the first records are ready
(section 4.3). Otherwise the strobe is held, one deep, with its index. A
strobe that finds the hold full is dropped and sets the sticky bit
``OVERRUN``. A held strobe starts its band in the first cycle that the same
conditions hold, and goes before a newly registered strobe, which then
moves into the hold. ``base`` takes ``B`` at band start.

A band whose rows never arrive waits for them. Only the rows, or a core
reset, end the wait.

The band ends in the cycle that issues the last lane of row 23. The next
band can start one cycle later, once the first records of its set are
ready.

4.3 Displacement unit
---------------------

The record fetcher reads the active set in band order (row 0 tiles 0 to 59,
row 1 tiles 0 to 59, ... row 8 tiles 60 to 119, ...) two words per tile, one
read per cycle, into a record queue of four records. A refill of the queue
starts at band end, at a commit that reaches the core domain, and at reset
release. It first discards what is queued. The refill starts at the edge ``R``
that ends the band's last issue cycle, registers the commit, or releases
the reset. Reads go out in cycles ``R`` to ``R+3``, the first two records
are ready after edge ``R+5``, and a band can start at edge ``R+6`` at the
earliest. With the queue sizes here the fetcher keeps ahead of the
coordinate generator for the whole band.

The coordinate generator computes one block of 8 coordinates per cycle,
block ``J = 240 r + j`` holding mirrors ``8j`` to ``8j+7`` of band row
``r``, from the current and the next record, so a block that straddles a
tile seam costs no cycle. It takes two cycles. Block ``J`` of a band that
starts at edge ``S`` (the edge that sets the band active) is available to
the issue controller after edge ``S + 3 + J``. The coordinate queue holds
four blocks, which is enough for the generator never to hold the issue
controller back after the start.

4.4 Issue decision
------------------

The issue controller holds the group state: band row ``r``, group start
``g`` (the first mirror not yet issued in the row) and the coordinates of
lanes ``i = 0`` to 7 for mirrors ``g + i``. A lane is valid when
``g + i <= 1919``; groups never cross a row end. The group state is loaded
one cycle after the blocks it needs are available, so the first group of a
band issues in the cycle after edge ``S + 4``.

Each cycle the decision (stage D0) uses only registered state:

1. Window. The word anchor is ``a = x0(lane 0) / 16``. The window's first
   relative row is ``w0 = y0(lane 0) - 1`` when lane 0's tile has
   ``Ay < 0``, else ``y0(lane 0)``, bounded to 0 to 29. The window is rows
   ``w0`` to ``w0+2`` and words ``a`` and ``a+1``. It covers three row
   banks and both column banks. With ``a = 127`` the second word is read
   at word-in-bank 0 and never used.
2. Write request. The head of the write buffer targets one macro. The
   write is forced when the buffer holds four words.
3. Fit. A valid lane fits when ``x0 / 16`` and ``x1 / 16`` lie in
   ``{a, a+1}``, ``y0`` and ``y1`` lie in ``w0`` to ``w0+2``, row
   ``B + y1`` is resident, and, with a forced write, none of its macros
   (row banks of ``y0`` and ``y1`` times column banks of ``x0`` and
   ``x1``) is the write's macro.
4. Stop. Issue stops when fewer than six FIFO entries are free, from the
   registered FIFO count alone (``efg_issue_stop``).
5. Issue. ``k`` is the number of leading lanes that fit, counted from lane
   0 up to the first lane that does not fit or is not valid, or 0 when
   stopped, when no band is active or when the group state is not loaded.
   Lanes 0 to ``k-1`` are issued.
6. Next group. ``g`` advances by ``k``. At 1920 the row advances and ``g``
   returns to 0. Issuing the last lane of row 23 ends the band.
7. Write grant. A pending write is granted when it is forced, when
   ``k = 0``, or when its row bank is the one outside the window. A
   granted write takes its macro in this cycle's access.

The registers at the end of D0 are the next group state, the window's
macro addresses and read enables (none when ``k = 0``, else the six window
macros less a macro taken by the write), the write grant and the lane
descriptors of the issued lanes. The group state for start ``g`` is loaded
at edge ``n`` when ``n >= S + 4 + J``, where ``J`` is the block of its last
valid lane.

4.5 Pipeline
------------

The pipeline is counted in cycles from the decision, as in the following
table.

=====  ==========================================  =======================
Cycle  Stage                                       Registers at its end
=====  ==========================================  =======================
D0     Issue decision                              Group state, addresses
D1     Address and enable distribution             SRAM input (the macro)
D2     SRAM access                                 Read register at macro
D3     Row rotation and lane select                2x2 pixels per lane
D4     Bilinear products and sum                   Value per lane
D5     Threshold and packing                       FIFO entry
=====  ==========================================  =======================

A write granted in D0 reaches its macro at the end of D1, like a read. A
word whose last mirror is issued in D0 is pushed into the FIFO at the end
of D5. Because 8 divides 1,920 and groups never cross a row end, one issue
completes at most one word. With at most six words issued or in flight
when the decision sees six free entries, the FIFO cannot overflow.

4.6 Output FIFO
---------------

The FIFO holds 16 words, counting the output register that drives ``mf_``.
A word pushed at an edge is in the count from that edge and reaches the
output register one edge later at the earliest. The output register takes
the next word at the edge that pops the current one (``mf_valid`` and
``mf_ready`` high), so the FIFO can deliver a word every cycle.
``mf_ready`` drives only the pop and the output register enable.

4.7 Latency
-----------

From the edge that samples ``step_strobe`` high to the first edge with
``mf_valid`` high is 12 cycles when the block is idle, its records are
ready and the rows are resident: strobe register 1, band start 1,
coordinates 2, group load 1, D0 to D5 6, FIFO output 1, counted as edges.
The limit is 15.

5. Clocks, modes and resets
===========================

5.1 Clocks
----------

The clocks are given in the following table.

===========  ===========  ============  ============  ==================
Clock        Port         func          shift         Relation
===========  ===========  ============  ============  ==================
core_clk     core_clk     8.695 ns      40 ns         main
apb_pclk     apb_pclk     20 ns         40 ns         asynchronous
===========  ===========  ============  ============  ==================

5.2 Resets
----------

``core_rst_n`` resets the core domain and ``apb_presetn`` the APB domain.
Each is asserted asynchronously and released through a two-flop reset
synchronizer in its own domain. Each domain also receives the other
domain's reset as a level through a two-flop synchronizer, and that level
clears the crossing state synchronously, one cycle before any request or
acknowledge can change. Payload registers of the crossing are not reset.

A reset of one domain alone does the following.

* ``core_rst_n`` alone: the band, the held strobe, the writer, the write
  buffer, ``rows_done``, the record and coordinate queues, the FIFO, the
  set state (active set 0, nothing committed) and the sticky status clear.
  Line buffer and tile store contents are kept, except that a reset
  asserted in the cycle of a write can corrupt the word being written. ``bm_tready`` and
  ``mf_valid`` are low and strobes are ignored while the reset is asserted
  and until the synchronizer releases it. An APB access that needs the
  core domain ends with PSLVERR while the core is in reset.
* ``apb_presetn`` alone: the APB registers and the APB side of the
  crossing clear. A request that the core has not yet taken is dropped.
  The core finishes an access that it has taken, and its acknowledge is
  ignored. The core keeps running.

The minimum assertion of each reset is 100 ns, five ``apb_pclk`` cycles and
more than eleven ``core_clk`` cycles. This covers the two-flop synchronizer
in each domain, the other domain's level synchronizer and a crossing
transfer in progress, which is at most four cycles of either clock.

In ``test_mode`` the reset synchronizers are bypassed, so that the reset
ports control every flip-flop. The tester holds ``core_rst_n`` and
``apb_presetn`` high for the whole of a scan shift, so the shift mode's
constraints hold both at 1 and the reset ports are not timed in shift.

6. Interfaces
=============

6.1 Ports
---------

The ports are given in the following table.

==================  ====  =====  ==========  ==================================
Port                Dir   Bits   Clock       Use
==================  ====  =====  ==========  ==================================
core_clk            in    1      --          core clock
core_rst_n          in    1      async       core reset, active low
apb_pclk            in    1      --          APB clock
apb_presetn         in    1      async       APB reset, active low
apb_psel            in    1      apb_pclk    APB select
apb_penable         in    1      apb_pclk    APB enable
apb_pwrite          in    1      apb_pclk    APB write
apb_paddr           in    12     apb_pclk    APB byte address
apb_pwdata          in    32     apb_pclk    APB write data
apb_pstrb           in    4      apb_pclk    APB byte strobes
apb_prdata          out   32     apb_pclk    APB read data
apb_pready          out   1      apb_pclk    APB ready
apb_pslverr         out   1      apb_pclk    APB error
bm_tdata            in    32     core_clk    8 pixels
bm_tvalid           in    1      core_clk    beat valid
bm_tready           out   1      core_clk    beat accepted
bm_tlast            in    1      core_clk    last beat of a row
bm_tuser            in    1      core_clk    first beat of a bitmap
step_strobe         in    1      core_clk    step strobe, one cycle
step_index          in    16     core_clk    base row of the band
mf_valid            out   1      core_clk    word valid
mf_ready            in    1      core_clk    word taken
mf_states           out   8      core_clk    mirror states
mf_row_end          out   1      core_clk    last word of a row
mf_band_end         out   1      core_clk    last word of the band
test_mode           in    1      static      test mode
scan_en             in    1      core_clk    scan shift enable
scan_in             in    8      core_clk    scan chain inputs
scan_out            out   8      core_clk    scan chain outputs
==================  ====  =====  ==========  ==================================

All ``mf_`` outputs, ``bm_tready`` and the APB outputs come from flip-flops.

6.2 APB registers
-----------------

The registers are 32 bits wide at word addresses. Accesses that need the
core domain are carried there and back, which adds wait states (the
interface document, section 7.1). ``apb_pstrb`` is ignored (whole words
only). An unmapped address ends with PSLVERR. The registers are given in
the following table.

======  ===========  ======  ====  ===================================================
Offset  Name         Access  Side  Fields
======  ===========  ======  ====  ===================================================
0x000   ID           R       APB   0x0EF6_0008 (block code, LANES)
0x004   STATUS       R/W1C   core  [0] BAND_ACTIVE, [1] STROBE_HELD, [2] ACTIVE_SET,
                                   [3] COMMIT_PENDING, [4] CLAMP_X, [5] CLAMP_Y,
                                   [6] OVERRUN, [7] FRAME_ERR; bits 4 to 7 sticky,
                                   cleared by writing 1
0x008   TILE_ADDR    R/W     APB   [8:0] word address in the open set (0 to 359)
0x00C   TILE_LO      R/W     APB   bits 31:0 of the tile word
0x010   TILE_HI      W       core  bits 63:32; the write stores {TILE_HI, TILE_LO} at
                                   TILE_ADDR of the open set and increments TILE_ADDR
0x014   COMMIT       W       core  writing bit 0 as 1 commits the open set
0x018   ROWS_DONE    R       core  [15:0] rows_done
======  ===========  ======  ====  ===================================================

A TILE_HI write ends with PSLVERR, and stores nothing, while a commit is
pending, when TILE_ADDR is 360 or more, or while the core domain is in
reset.

6.3 Tile set commit
-------------------

A COMMIT write marks the open set as committed. From then on TILE_HI writes
end with PSLVERR. A COMMIT write while a commit is pending is ignored and
ends without error. The commit starts a refill of the record queue from the
committed set (section 4.3) when no band is active, or at band end
otherwise. The committed set becomes active at the first band start after
that refill has fetched its first two records, and the old active set then
becomes the open set. A strobe that arrives during the refill waits for it,
which adds at most five cycles to its latency. This is the one case in
which a strobe without a line-buffer conflict can take more than 12 cycles
(at most 17). It is a conflict on the record queue, and software avoids it
by committing at least 100 ns before the strobe. STATUS shows the active set
and whether a commit is pending.

7. Requests that meet
=====================

The outcome where two requests meet on one address or resource is given in
the following table.

=================================  ===========================================
Case                               Outcome
=================================  ===========================================
Line-buffer write and window read  Write waits for a cycle with no issue or
on one macro                       with its row bank outside the window;
                                   when the write buffer is full the write
                                   takes the macro and lanes that need it
                                   are carried
Read of a row not yet resident     Lane is carried until ``rows_done``
                                   passes the row
Writer row at ``base + 32``        Beat waits in the input register until a
                                   band start moves ``base``
Strobe during a band               Held one deep; a second one is dropped and
                                   sets OVERRUN
Bitmap start during a band         Beat waits until the band has ended and no
                                   strobe is held
TILE_HI write after COMMIT         PSLVERR, nothing stored
COMMIT during a band               Refill at band end, active at the next
                                   band start
Strobe during a refill             Band start waits for the first records
Access in the first cycle after    Core reset: bm_tready is high from the
a reset ends                       release edge, so a beat can be taken at
                                   the next edge, and a strobe sampled at
                                   release is accepted. APB reset: the
                                   first access is served normally
=================================  ===========================================

8. Late change
==============

The stop rule of section 4.4 becomes: stop when fewer than six entries are
free, or when stopped in the last cycle and fewer than eight are free. The
stop is still computed combinationally from the registered FIFO count, and
one new flip-flop holds the stopped state.

9. Sustained workload
=====================

In a scan the base row advances by one bitmap row per step, so one new
bitmap row arrives per band. The sustained workload stresses that case
harder. It loads rows 0 to 27, starts a band at base row 0 with tiles
that slope by 1/51 to 1/43 row per mirror in both directions across 60
distinct tiles per row, and streams rows 28 to 31 at one beat a cycle
while the band runs. The band must take at most 10% more cycles than
24 x 240.
