Spot-depth unwrapper: interface
===============================

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Side
     - Clock
   * - ``pix_clk``
     - in
     - 1
     - southwest corner
     -
   * - ``pix_rst_n``
     - in
     - 1
     - southwest corner
     - asynchronous assertion
   * - ``pixel_valid``
     - in
     - 1
     - north
     - pix_clk
   * - ``pixel_ready``
     - out
     - 1
     - north
     - pix_clk
   * - ``pixel_data``
     - in
     - 96
     - north
     - pix_clk
   * - ``pixel_line_start``, ``pixel_line_end``, ``pixel_frame_start``
     - in
     - 1 each
     - north
     - pix_clk
   * - ``pixel_subframe``
     - in
     - 2
     - north
     - pix_clk
   * - ``depth_valid``
     - out
     - 1
     - east
     - pix_clk
   * - ``depth_ready``
     - in
     - 1
     - east
     - pix_clk
   * - ``depth_data``
     - out
     - 32
     - east
     - pix_clk
   * - ``depth_frame_start``, ``depth_row_end``
     - out
     - 1 each
     - east
     - pix_clk
   * - ``hclk``, ``hresetn``
     - in
     - 1 each
     - south
     - ``hresetn`` released synchronously to hclk
   * - ``HSEL``, ``HADDR[11:0]``, ``HTRANS[1:0]``, ``HWRITE``,
       ``HSIZE[2:0]``, ``HWDATA[31:0]``, ``HREADY``
     - in
     -
     - south
     - hclk
   * - ``HRDATA[31:0]``, ``HREADYOUT``, ``HRESP``, ``irq``
     - out
     -
     - south
     - hclk
   * - ``test_mode``, ``scan_en``, ``scan_in[7:0]``
     - in
     -
     - west
     - both
   * - ``scan_out[7:0]``
     - out
     -
     - west
     - both

AHB-Lite slave
--------------

The slave takes an address phase when ``HSEL``, ``HREADY`` and ``HTRANS[1]``
are high. Only 32-bit accesses are accepted (``HSIZE`` = 2). An OKAY response
has no wait states, and read data is valid in the first data-phase cycle. An
ERROR takes the two-cycle AHB-Lite response: ``HREADYOUT`` low with ``HRESP``
high, then both high. Outside its own data phase the slave drives
``HREADYOUT`` high and ``HRESP`` low. A rejected write changes nothing, and an
ERROR read returns zero. The slave answers ERROR to:

- an access with ``HSIZE`` other than 2;
- an address outside the map below;
- a write of a configuration register while the shadow set is locked;
- a write of COMMIT while the shadow set is locked, whatever its data.

Every ERROR is decided from the address phase alone, so OKAY responses never
need a wait state. CTRL.ENABLE can be written at any time.

The shadow set is locked from an accepted commit until the commit completes,
and after ``hresetn`` until the acknowledge from the pix_clk side reads low.
Writes to read-only registers are ignored with OKAY. Undefined bits read 0.

Registers
---------

Addresses are byte offsets. Configuration registers are shadow registers: a
write takes effect at the commit (doc section Configuration commit of the
specification). Reads return the shadow value as written, before clamping.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Fields
     - Reset
   * - 0x000
     - ID
     - RO
     - [31:0] 0x44505501
     - 0x44505501
   * - 0x004
     - CTRL
     - RW
     - [0] ENABLE
     - 0
   * - 0x008
     - STATUS
     - RO
     - [0] COMMIT_BUSY, [1] SUSPECT, [2] IDLE, [3] HYP_VALID, [4] RESET_WAIT
     - 0x10
   * - 0x00C
     - IRQ_STATUS
     - W1C
     - [0] FRAME, [1] LOST, [2] MARKER, [3] COMMIT
     - 0
   * - 0x010
     - IRQ_ENABLE
     - RW
     - [3:0], same bits
     - 0
   * - 0x014
     - FRAME_COUNT
     - RO
     - [15:0] frames sent
     - 0
   * - 0x018
     - LOST_ROWS
     - RO
     - [15:0] rows lost
     - 0
   * - 0x01C
     - MARKER_ERRORS
     - RO
     - [15:0] marker errors
     - 0
   * - 0x020
     - COMMIT_COUNT
     - RO
     - [15:0] commits completed
     - 0
   * - 0x024
     - COMMIT
     - RW
     - [0] write 1 to commit the shadow set, reads 1 while a commit is in
       flight
     - 0
   * - 0x040
     - GRID_ORIGIN
     - shadow
     - [9:0] origin_x, [25:16] origin_y
     - x 4, y 3
   * - 0x044
     - GRID_PITCH
     - shadow
     - [4:0] pitch_x, [12:8] pitch_y
     - x 16, y 24
   * - 0x048
     - AMP_THRESHOLD
     - shadow
     - [7:0]
     - 8
   * - 0x04C
     - VOTE
     - shadow
     - [11:0] T, [19:16] w_h, [23:20] w_r, [27:24] w_l
     - T 256, w_h 2, w_r 1, w_l 2
   * - 0x050, 0x054, 0x058
     - RANGE0, RANGE1, RANGE2
     - shadow
     - [15:0]
     - 1500, 1875, 2500
   * - 0x05C
     - TABLE_SIZE
     - shadow
     - [4:0], values over 16 act as 16
     - 0
   * - 0x080 + 4 (4f + t)
     - TAP (f 0 to 2, t 0 to 3)
     - shadow
     - [11:0] offset, [25:16] gain
     - offset 0, gain 256
   * - 0x0C0 + 4e
     - WRAP (e 0 to 15)
     - shadow
     - [3:0] n0, [7:4] n1, [11:8] n2
     - 0

Status bits: COMMIT_BUSY is high from an accepted COMMIT until the request and
acknowledge are both low again. SUSPECT, IDLE (ingest waiting with the pipeline
disabled, and every result sent) and HYP_VALID come from the latest snapshot.
Only a frame start ends a frame, so after the last frame of a run a commit
completes at the sensor's next frame start, and STATUS.IDLE reads 0 until
then. Software restarts the sensor before it waits for COMMIT_BUSY.

RESET_WAIT is high after ``hresetn`` until the acknowledge reads low. A read
returns RESET_WAIT and COMMIT_BUSY as they are in its data phase, so
RESET_WAIT reads 1 in at least the first two hclk cycles after ``hresetn``,
and a write issued after it reads 0 is accepted. Until the first snapshot
after ``hresetn`` arrives, STATUS reads its reset value 0x10.

``irq`` is high while any bit of IRQ_STATUS AND IRQ_ENABLE is set.

Conflicts and ordering
----------------------

Requests can meet on the SRAM ports inside the pipeline, in the register
slave, and at the two resets. The tables below give the outcome wherever two
requests can meet on one address or resource, or say that the order is free. Rows marked (RTL) describe what the RTL does where the
specification is silent. They are listed again at the end of this section as
points for verification.

Memory ports
^^^^^^^^^^^^

None of these conflicts is visible at the ports. A clash on a memory port
would show only as a result that differs from the reference model, so the
partial-sum rule is also asserted in the RTL.

.. list-table::
   :header-rows: 1
   :widths: 18 32 50

   * - Resource
     - Requests that can meet
     - Outcome
   * - partial sums, port 0 and port 1
     - a segment write and a read of the same word
     - Never in the clock of the write or the clock before it. A word is
       read two clocks before its write, and the same word comes back one
       line later. When lines of one or two transfers bring a word back
       within two clocks, the word is taken from the write path instead of
       being read (RTL). The assertion ``no_read_on_pending_write`` checks this.
   * - partial sums, port 1
     - segment reads and drain reads
     - Segment reads go first. The drain reads only in clocks with no segment
       read and while no segment write to its bank is pending. The drained
       bank never takes segments, because a row that would open in an
       undrained bank is lost.
   * - partial sums, valid bits
     - the clear at a row's window line 0 and writes of the bank's earlier
       row
     - Never together. A row opens only in a drained bank, and a row lost at
       a subframe end drops its queued and unwritten words (RTL).
   * - phasor list, port 0
     - f0 write, f1 read and merge write, f2 read
     - One spot at a time. The next spot is accepted only once the merge
       write of the previous one has been issued and the lattice has taken
       the previous f2 word (RTL).
   * - phasor list, same spot
     - f1 read, merge and write against the f2 read
     - Rows reach the list in order f0, f1, f2, so the f2 read of a spot
       always follows its f1 write. The f0 write of the next frame follows
       the f2 read in the same way.
   * - candidate ring, port 0
     - vote reads and lattice writes
     - Four-slot schedule. The lattice writes in slot 0, and the vote reads
       rows r - 1, r and r + 1 in slots 1, 2 and 3.
   * - candidate ring, same slot
     - a lattice write into a row that the vote may read
     - Never. The lattice writes a row only when it is at most six rows ahead
       of the row being voted. The vote starts row r only once row r + 1 is
       complete in the ring (row 31 needs only itself).
   * - hypotheses, port 0
     - the read for the spot being scored and refine writes
     - The read is in slot 1 and refine writes in slots 2, 3 and 0, so they
       never share a clock (RTL).
   * - hypotheses, same word
     - the read of spot s and the writes of s and of its word neighbour
     - The read of s comes before the refine write of s. The neighbour writes
       its half by byte mask and leaves the half of s unchanged.

Register slave
^^^^^^^^^^^^^^

An access is decided in its address phase, and a write takes effect at the
end of its data phase. A read returns the state after any write in the
concurrent data phase (RTL), so a write followed at once by a read of the
same register returns the new value.

.. list-table::
   :header-rows: 1
   :widths: 40 12 48

   * - Case
     - Response
     - Effect
   * - configuration write while the shadow set is locked
     - ERROR
     - nothing written
   * - COMMIT, any data, while locked
     - ERROR
     - no second commit
   * - COMMIT with bit 0 clear while unlocked
     - OKAY
     - no commit (RTL)
   * - CTRL, IRQ_ENABLE or IRQ_STATUS write while locked
     - OKAY
     - written as usual
   * - access with ``HADDR[1:0]`` not 0
     - ERROR
     - treated as an unmapped address (RTL)
   * - read of any register while locked
     - OKAY
     - configuration registers return the shadow values as written
   * - accepted COMMIT, then a configuration write or COMMIT in the next
       transfer
     - ERROR
     - the lock counts from the COMMIT's data phase
   * - configuration write, then COMMIT in the next transfer
     - OKAY, OKAY
     - the written value is part of the commit
   * - STATUS or COMMIT read in the data phase of an accepted COMMIT
     - OKAY
     - COMMIT_BUSY reads 1
   * - IRQ_STATUS write of 1 to a bit in the cycle that a new snapshot sets
       the same bit
     - OKAY
     - the set wins, the bit stays 1 and ``irq`` stays high if enabled (RTL)
   * - counter or status read with its address phase in the cycle of a
       snapshot edge
     - OKAY
     - the read returns the previous snapshot (RTL)
   * - reads of two counters in turn
     - OKAY, OKAY
     - each read returns a whole value of one snapshot, but the two may come
       from different snapshots (RTL)
   * - CTRL.ENABLE written low and high again between two frame starts
     - OKAY
     - no effect unless a frame start falls between them, because the
       pix_clk side acts on the level only at a frame start
   * - CTRL.ENABLE written within a few pix_clk cycles of a frame start
     - OKAY
     - the order is free. The synchronized level decides whether that frame
       start is taken or the ingest waits for the next one.
   * - COMMIT accepted within a few pix_clk cycles of a frame start
     - OKAY
     - the order is free. The front-end copy is taken at that frame start or
       at the next, and either way every frame runs with one configuration.

A snapshot updates FRAME_COUNT, LOST_ROWS, MARKER_ERRORS, COMMIT_COUNT,
SUSPECT, IDLE and HYP_VALID together, at one hclk edge. A read whose address
phase follows that edge sees the new values and any interrupt bit that the
snapshot sets. ``irq`` rises at the edge that ends that address phase.

Resets
^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Event
     - Pixel and depth ports
     - AHB port and registers
   * - ``pix_rst_n`` asserted
     - ``pixel_ready`` and ``depth_valid`` fall with the assertion. A result
       offered and not yet taken is withdrawn. The frame in progress and
       every result of it not yet sent are lost.
     - Transfers continue. Counter and status reads return the last
       snapshot taken before the reset (RTL). A COMMIT accepted now stays
       busy until the pix_clk side is out of reset.
   * - ``pix_rst_n`` released
     - ``pixel_ready`` rises on the first edge after the synchronizer
       releases. Every transfer is dropped until a frame start arrives with
       CTRL.ENABLE high. Hypotheses are not valid until a full frame has been
       scored.
     - The first snapshot shows the counters at 0 and sets no interrupt bit.
       A commit still pending is copied at once, before a frame that starts
       in the first cycle that ``pixel_ready`` is high, both parts together
       (RTL).
   * - commit in flight at ``pix_rst_n``
     - The active set returns to its reset values.
     - If the back-end copy had not been taken, the pix_clk side takes the
       copy again after release and the commit completes. If it had, the
       commit completes, and the active set keeps its reset values, takes
       the copy again, or takes the front-end part alone and is marked
       suspect (RTL). Software commits again after a pix_clk reset.
   * - ``hresetn`` asserted
     - Processing continues with the active set. ``pixel_ready`` stays high.
       CTRL.ENABLE is 0 from now on, so the frame in progress is finished
       and sent whole, and the ingest waits at the next frame start (RTL).
     - ``HREADYOUT`` high, ``HRESP`` low, ``HRDATA`` 0 and ``irq`` low at
       once. A write in its data phase is lost. Shadow set, CTRL,
       IRQ_ENABLE, IRQ_STATUS and the status registers are cleared.
   * - commit in flight at ``hresetn``
     - If the pix_clk side sees the reset before the front-end copy, nothing
       is copied and the active set is unchanged. A copy taken before the
       pix_clk side sees the reset takes the reset values. Between the
       copies, the back-end copy is cancelled and the configuration is marked
       suspect (confidence 0). Within 4 cycles after the back-end copy, it is
       marked suspect. After the acknowledge, no effect. A cancelled copy
       that changed the grid also makes the hypotheses invalid (RTL).
     - COMMIT_BUSY clears. STATUS.SUSPECT shows the mark from the next
       snapshot.
   * - ``hresetn`` released
     - No change.
     - The slave takes an address phase in the first cycle. Reads, and
       writes other than configuration and COMMIT, get OKAY. Configuration
       writes and COMMIT get ERROR in at least the first three hclk cycles
       after ``hresetn``, until the acknowledge reads low (RTL). A read
       returns RESET_WAIT and COMMIT_BUSY as they are in its data phase, so
       RESET_WAIT reads 1 in at least the first two cycles, and a write
       issued after it reads 0 is accepted. The first snapshot only sets the
       baseline.

Points for verification
^^^^^^^^^^^^^^^^^^^^^^^

The RTL does the following where the specification does not say.

- Partial sums. A word brought back within two clocks by lines of one or two
  transfers is taken from the write path, not read.
- Partial sums. A row lost at a subframe end drops its queued and unwritten
  words.
- Phasor list. A spot is accepted only after the previous spot's accesses
  are issued and its f2 word has been taken.
- Hypotheses. Reads use slot 1 and refine writes slots 2, 3 and 0.
- Register slave. A read returns the state after a write in the concurrent
  data phase.
- Register slave. COMMIT with bit 0 clear is accepted and does nothing.
- Register slave. A W1C write and a new interrupt bit in one cycle leave the
  bit set.
- Register slave. A read in the cycle of a snapshot returns the previous
  snapshot, and reads of different registers may span two snapshots.
- Register slave. Configuration writes and COMMIT get ERROR in at least the
  first three hclk cycles after ``hresetn``, until the acknowledge reads low.
  A read returns RESET_WAIT as it is in its data phase, so a write issued
  after RESET_WAIT reads 0 is accepted.
- Register slave. An unaligned address (``HADDR[1:0]`` not 0) gets ERROR
  like an unmapped one.
- ``pix_rst_n``. The hclk side keeps the last snapshot during the reset, and
  a commit pending at the release is taken at once, before a frame that
  starts in the first cycle. A commit whose back-end copy was taken before
  the reset completes, and the active set keeps its reset values, takes the
  copy again, or takes the front-end part alone and is marked suspect.
- ``hresetn``. CTRL.ENABLE returns to 0, so the pixel side stops at the next
  frame start.
- ``hresetn``. A back-end copy cancelled after a front-end copy that changed
  the grid clears the hypothesis-valid flag.
