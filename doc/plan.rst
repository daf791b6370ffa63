Spot-depth unwrapper: specification
====================================

The ``dpu`` block sits between the column readout and the CSI-2 transmitter of a
dot-illumination iToF sensor. It takes phase-tap pixels, integrates them over a
64 x 32 grid of illumination spots, converts each spot to phase and amplitude
for three modulation frequencies, unwraps the three phases into candidate
depths, and picks one depth per spot by a vote over the neighbouring spots and
the previous frame. One depth word per spot leaves on a valid/ready link.

The block is one flat level with top module ``dpu``. It runs on two clocks:
``pix_clk`` (81.6 MHz) for the pixel pipeline and ``hclk`` (50 MHz) for the
AHB-Lite register slave.

Data flow
---------

A frame is three subframes (f0, f1, f2), one per modulation frequency, with no
blanking between frames. A subframe is up to 768 lines of 1,024 pixels. The
readout sends two pixels per clock, so a full line is 512 transfers followed by
32 idle cycles (544 cycles, 150 k lines/s at 81.6 MHz). The block never counts
lines or pixels against a fixed size. It follows the markers, so short lines
and short subframes are legal.

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
     - Rate
   * - ``ingest``
     - valid/ready link, marker checks, pixel and line position
     - 1 pair per clock, never stalls
   * - ``tap_correct``
     - per subframe and tap: offset, gain, saturation; I and Q per pixel
     - 8 taps per clock, pipelined
   * - ``spot_window``
     - grid mapping, 3-pixel segment sums of I and Q
     - 1 pair per clock
   * - ``psum_ctrl``
     - read-modify-write of the window sums, row completion, drain, loss
     - up to 1 word per clock per port
   * - ``cordic``
     - vectoring CORDIC: phase and amplitude
     - 1 spot per 18 clocks
   * - ``phasor_ctrl``
     - phasor list: write in f0, merge in f1, read in f2
     - 1 spot per 18 clocks
   * - ``lattice``
     - candidate depths from the wrap-count table, keep the K best
     - 2 table entries per clock
   * - ``vote``
     - neighbourhood scoring, refine, hypothesis update, output
     - 4 clocks per spot scoring, 1 spot per clock refine
   * - ``ahb_regs``, ``cfg_sync``
     - register slave, commit and status crossings
     -

K, the number of candidates kept per spot, is 3. It was set from the first
synthesis, which gave 34,895 cells at K = 3 and 38,220 at K = 4 against the
planned 35,000 (run record Trial synthesis and K). The candidate record stays
64 bits, slot i in bits [16i+15:16i], and slot 3 is always empty (0xFFFF). The
RTL takes K = 3 or 4 as a parameter of the top.

Pixel input
-----------

A transfer happens on a rising edge of ``pix_clk`` with ``pixel_valid`` and
``pixel_ready`` both high. ``pixel_data`` holds pixel 0 (the even column) in
bits [47:0] and pixel 1 in [95:48]. Within a pixel, tap t (0 to 3) is in bits
[12t+11:12t], unsigned.

``pixel_line_start`` marks the first transfer of a line and
``pixel_line_end`` the last (both can be on one transfer).
``pixel_frame_start`` marks the first transfer of a frame and is only valid
together with ``pixel_line_start``. ``pixel_subframe`` gives the subframe of
the line and is sampled on the ``pixel_line_start`` transfer, and
``pixel_subframe`` 3 is taken as 2. The pair index counts transfers from 0 at
the line start, so the pixel columns of pair p are 2p and 2p+1. The line index
y counts lines from 0 at the start of a subframe.

``pixel_ready`` comes from a flop that the pix_clk reset clears. It is low
while ``pix_rst_n`` is asserted and while the reset synchronizer holds the
domain in reset, rises on the first clock edge after the synchronizer
releases, and stays high until the next reset. Pixels that the block does not
use are accepted and dropped.

Frame and subframe tracking
^^^^^^^^^^^^^^^^^^^^^^^^^^^

After reset, and while CTRL.ENABLE is low, the ingest waits for a frame start.
Every transfer is dropped until a transfer with ``pixel_frame_start`` and
``pixel_line_start`` arrives while the pipeline is enabled. That transfer starts
frame processing at f0.

Inside a frame the current subframe ends in three ways:

- a frame start: the frame in progress ends, and a new frame begins at f0;
- a line start whose ``pixel_subframe`` is higher than the current subframe:
  the block moves on to that subframe;
- a frame start while CTRL.ENABLE is low: the frame in progress ends, and the
  ingest waits again.

When a subframe ends, every spot row of it that is not complete is closed as
lost. When the markers skip a subframe (f0 straight to f2, or a frame start
during f0 or f1), every skipped subframe is passed on whole as 32 lost rows, in
order. A frame therefore always gives 96 rows to the back end and exactly 2,048
results, whatever the markers do.

Marker errors
^^^^^^^^^^^^^

Each of these events adds one to MARKER_ERRORS. While the ingest waits for a
frame start, only the frame start that ends the wait can count.

.. list-table::
   :header-rows: 1

   * - Event
     - Handling
   * - line start while a line is open (line end missing)
     - the open line ends, the new one starts
   * - transfer with no line open and no line start
     - transfer dropped
   * - 513th and later transfers of a line
     - dropped, counted once per line, also in a dropped line
   * - frame start without line start
     - the marker is ignored, the transfer is handled as if it had none
   * - frame start with ``pixel_subframe`` other than 0
     - the line is taken as f0 and counted, also on the frame start that
       ends the wait
   * - line start with ``pixel_subframe`` lower than the current subframe
       and no frame start
     - the line is dropped, and so is every later line until a frame start
       or a higher subframe. Each later line with a lower subframe counts
       again.

Two errors on consecutive lines, or on consecutive transfers, count two.

Tap correction
--------------

The active configuration holds, for each subframe f (0 to 2) and tap t
(0 to 3), an offset o (12 bits, unsigned) and a gain g (10 bits, unsigned,
8 fractional bits, so 256 is unity). For each pixel in subframe f::

    d_t = raw_t - o[f][t]                   13-bit signed
    c_t = sat13((d_t * g[f][t]) >>> 8)      arithmetic shift, floor
    I   = c_0 - c_2                          14-bit signed
    Q   = c_1 - c_3

``sat13`` clamps to [-4096, 4095].

Spot grid and window sums
-------------------------

The grid has 64 columns and 32 rows. Spot (c, r) has a window of 3 x 3 pixels
whose top-left pixel is (origin_x + c * pitch_x, origin_y + r * pitch_y).
Window line k (0 to 2) of row r is line origin_y + r * pitch_y + k of the
subframe.

The grid is clamped when the commit copies it into the active set:

- pitch_x to [8, 16] and pitch_y to [6, 24];
- then origin_x to at most 1,021 - 63 * pitch_x and origin_y to at most
  765 - 31 * pitch_y.

The shadow registers keep the values as written. The windows therefore never
overlap, and the whole grid fits a 1,024 x 768 subframe.

For each window line, the three pixels of each spot are summed into a segment
sum of I and one of Q (16 bits signed). The window sums over the three lines
are 18 bits signed and cannot overflow. A segment falls into two pairs for
either parity of the window's first column. It counts only when both pairs
are received, so a line that ends inside a segment, or after fewer than 512
transfers, drops that segment and every later one. Rows never reached by a
subframe's lines are not complete.

Partial sums
^^^^^^^^^^^^

The partial-sum memory (one 256 x 32 macro) holds two banks, chosen by the row
parity r mod 2. Each bank has an I word and a Q word per column::

    address = {r[0], c[5:0], q}      q = 0 for I, 1 for Q

A word holds its 18-bit sum sign-extended to 32 bits. Port 1 reads and port 0
writes, both in every clock when needed. In a segment (two pair clocks) the I
word is read in the first clock and the Q word in the second, and each is
written back two clocks after its read. With pitch_x of 8 pixels or more the
next spot's reads come at least four clocks later, and a word is next touched
one line later, so no bypass is needed. The testbench asserts that no port-1
read meets a pending write to the same address.

On window line 0 the segment sum is written without a read. A valid bit per
word of each bank (128 in all) is cleared when window line 0 of a row begins in
that bank and set by each write. A read of a word whose valid bit is clear,
by a later window line or by the drain, gives zero instead of the memory's
content, so a column that a short line never reached counts as an empty
window and no unwritten word is ever used.

Row completion, drain and loss
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

A row is complete when its window line 2 ends (a line end, or a line start that
closes it as a marker error), also when that line start ends the subframe or
the frame. A complete row is drained from its bank: the drain reads the 128
words through port 1 in the clocks that no segment uses, and hands each spot's
I and Q to the CORDIC in column order.

A row is lost when:

- its subframe ends before the row is complete, or
- its window line 0 begins while its bank still holds an earlier row that has
  not been fully drained. The earlier row keeps its bank and is drained
  normally; the new row's sums are not written.

A lost row still goes to the back end, in its place in row order, as 64 spots
marked lost. LOST_ROWS counts one per lost row, skipped subframes included.

Rows reach the back end strictly in order: f0 rows 0 to 31, f1 rows 0 to 31,
f2 rows 0 to 31, then the next frame.

CORDIC
------

The CORDIC takes a spot's 18-bit window sums I and Q and computes phase and
amplitude in 16 iterations, one per clock (18 clocks a spot in all). All
values are two's complement, ``>>>`` is an arithmetic shift (floor) and z
wraps modulo 2^16::

    if I < 0:  x = -I, y = -Q, z = 0x8000
    else:      x =  I, y =  Q, z = 0
    for i in 0 .. 15:
        if y >= 0:  x, y, z = x + (y >>> i), y - (x >>> i), z + ATAN[i]
        else:       x, y, z = x - (y >>> i), y + (x >>> i), z - ATAN[i]
    phase = z                        16 bits, fraction of a turn
    amp   = min(255, x >>> 8)        8 bits

x and y need 21 bits. ATAN[i] = round(atan(2^-i) * 65536 / (2 pi)):
8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1, 0.

A lost spot is not computed. It passes with phase 0 and amplitude 0, one
spot per clock.

Phasor list
-----------

The phasor list (four 512 x 32 macros) holds one word per spot::

    [31:24] amp     [23:12] phase1     [11:0] phase0

Spot s = 64 r + c is in macro r / 8 at address s mod 512. Only port 0 is used.
The 12-bit phases are the top bits of the CORDIC phase (phase[15:4]).

.. list-table::
   :header-rows: 1

   * - Subframe
     - Normal spot
     - Lost spot
   * - f0
     - write {amp0, 0, phase0}
     - write {0, 0, 0}
   * - f1
     - read, then write {min(amp, amp1), phase1, phase0}
     - write 0 into the amplitude byte alone (byte mask)
   * - f2
     - read, pass the word with amp2 and phase2 to the lattice
     - read nothing, pass the spot to the lattice as lost

Lattice
-------

For each f2 spot the lattice forms candidate depths from the wrap-count table.
The table has TABLE_SIZE entries (0 to 16), entry e holding wrap counts
n0, n1, n2 (4 bits each). The ranges R0, R1, R2 (16 bits) are the unambiguous
ranges of the three frequencies in depth LSBs, so the depth unit follows them.
With phi0, phi1 from the phasor list and phi2 = phase2[15:4], for each entry::

    D_k     = n_k * R_k + ((phi_k * R_k) >> 12)        k = 0, 1, 2   (20 bits)
    residual = max(D_0, D_1, D_2) - min(D_0, D_1, D_2)
    depth    = min(0xFFFE, (D_0 + D_1 + 2 * D_2) >> 2)

The lattice keeps the K entries with the lowest residual, in order of residual,
the lower entry index first on ties. Slot i of the record is the candidate of
rank i. Slots beyond the table size hold 0xFFFF (empty).

The record is wholly empty (every slot 0xFFFF) when the spot is lost, when its
amplitude min(amp, amp2) is 0, or when that amplitude is below AMP_THRESHOLD.
A spot with a full table takes about 18 clocks and an empty or lost spot 8,
so a lost f2 row passes the lattice in 512 clocks.

Amplitude 0 gives an empty record whatever the threshold, because a row lost
in f0 or f1 leaves amplitude 0 and no valid phase in the phasor list.

Candidate ring
^^^^^^^^^^^^^^

The candidate rows (two 512 x 32 macros) form a ring of 8 spot rows. Row r of
a frame is in ring slot r mod 8, column c at address 64 (r mod 8) + c. Macro 0
holds slots 0 and 1 of the record and macro 1 slots 2 and 3. Only port 0 is
used: the vote reads in three clocks of every four, and the lattice writes in
the fourth.

The vote of row r needs rows r - 1, r and r + 1. The lattice may write a row
only if it is at most six rows ahead of the row being voted, counted across
frame boundaries, so a slot is never overwritten while the vote may read it.

Vote
----

For candidate i of spot s, with the 8 neighbouring spots n::

    term(n)  = min over non-empty candidates d of n of min(|c_i - d|, T)
             = T when n is outside the grid or has no candidate
    score_i  = sum of term(n) over the 8 neighbours
             + w_h * min(|c_i - h_s|, T)     when the hypotheses are valid
                                              and h_s is not empty
             + w_r * i

Then, in raster order::

    final_i = score_i + w_l * min(|c_i - d_left|, T)
    winner  = argmin of final_i over non-empty i (lower i on ties)

d_left is the winning depth of the spot to the left. There is no left term in
column 0, or when the left spot has no candidate. Confidence is the runner-up's
final score minus the winner's, saturated to 16 bits, or T when the spot has
one candidate. T is 12 bits, w_h, w_r and w_l 4 bits. Scores need 17 bits and
final scores 18.

The refine closes in one clock because the scorer precomputes, for each
candidate j of the left spot, the winner and confidence that follow if j wins.
An empty slot j of the left spot, and every slot in column 0, gets no left
term, so its pair is the pick without one. The loop register then only
selects one of these.

A spot with no candidate is sent with depth 0 and confidence 0, writes an
empty hypothesis (0xFFFF), and counts as outside the grid for its neighbours.
While the configuration is marked suspect, every result that enters the
output buffer (two results deep) gets confidence 0.

Hypotheses
^^^^^^^^^^

The hypotheses (two 512 x 32 macros) hold the previous frame's winning depth
of each spot, two spots a word: spot s is in macro s[10], address s[9:1],
bits [15:0] for even s and [31:16] for odd s, written by byte mask.

A commit that changes the active (clamped) R0 to R2, origin or pitch clears
the valid flag when its back-end part is copied. An ``hresetn`` that cancels
the back-end copy of a commit that changed the origin or pitch clears it as
well. The hypotheses are valid once the vote has scored one complete frame
that began after ``pix_rst_n`` and after the last such clear. The flag is
sampled when the vote starts a frame and holds for that frame.

Output
^^^^^^

.. list-table::
   :header-rows: 1

   * - Signal
     - Meaning
   * - ``depth_data[15:0]``
     - depth in LSBs of the programmed ranges, 0 for no candidate
   * - ``depth_data[31:16]``
     - confidence
   * - ``depth_frame_start``
     - first result of a frame (row 0, column 0)
   * - ``depth_row_end``
     - last result of a row (column 63)

Results leave in raster order. ``depth_valid`` stays high with stable data
until ``depth_ready`` takes the result.

Backpressure
^^^^^^^^^^^^

``depth_ready`` low stalls the output, then the refine, the scorer, the
lattice (once the ring is full), the CORDIC and the drain. The ingest never
stalls, so a long stall ends in lost rows as defined above.

At the narrowest grid with full lines (pitch_y 6, one row every 3,264 clocks)
a stall of 6 row periods (19,584 clocks) is absorbed without loss wherever it
starts. When the vote is on row v, the ring holds rows up to v + 6, the
lattice and the CORDIC hold row v + 7, and row v + 8 fills the other bank, so
row v + 9 is the first to be lost. A stall of 7 row periods that starts as the
first result of row v leaves therefore loses exactly one row, v + 9 in the
order rows reach the back end, counting on into the next frame's f0. This
holds while row v + 7 is an f2 row (v at most 24). For a later v the ring can
take every remaining f2 row, f0 rows do not pass the lattice, and nothing is
held.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - func
     - shift, capture
   * - pix_clk
     - ``pix_clk``
     - 12.25 ns
     - 50 ns
   * - hclk
     - ``hclk``
     - 20 ns, asynchronous to pix_clk
     - 50 ns

The modes are func (``test_mode`` 0, ``scan_en`` 0), shift (1, 1) and capture
(1, 0).

Resets
^^^^^^

``pix_rst_n`` is asserted asynchronously and released through a two-flop
synchronizer, bypassed in test mode. A pix_clk reset alone clears the
pipeline, counters, the active configuration (to reset values until the next
commit), the hypothesis-valid flag and the suspect mark. It drops
``pixel_ready`` and ``depth_valid``. SRAM contents are kept, and never read
before they are rewritten.

``hresetn`` follows the AHB-Lite rule: it is asserted asynchronously and
released synchronously to ``hclk`` by the system's reset controller. It resets
the hclk registers directly, with no synchronizer delay, so the slave takes an
address phase in the first cycle after release. The release is timed as
recovery and removal against hclk. An hclk reset alone clears the shadow
registers, CTRL, the interrupt state and any commit in flight. The pix_clk side
keeps its active configuration and finishes the frame in progress. Because
CTRL.ENABLE reads 0 after the reset, the ingest then waits for a frame start
until software enables it again.

Configuration commit
^^^^^^^^^^^^^^^^^^^^

Software writes the shadow registers and then writes 1 to COMMIT. The hclk side raises
a request level and locks the shadow set: until the commit completes, writes
to configuration registers and a second COMMIT get an ERROR response.

The pix_clk side synchronizes the request and copies in two parts, because the
back end finishes a frame after the ingest has started the next:

1. The front-end part (tap offsets and gains, grid) is copied when the ingest
   accepts the next frame start, or at once while the ingest waits for one.
   This copy arms the back-end copy for that frame.
2. The back-end part (ranges, wrap-count table and size, threshold, T and
   weights) is copied once every result of the frames started before it has
   left the block, at once if there are none. The lattice does not start the
   f2 rows of that frame until then.

So every frame is processed wholly with one configuration. After both copies
the pix_clk side raises the acknowledge level, the hclk side drops the request,
and the pix_clk side drops the acknowledge (four-phase). COMMIT_COUNT counts
commits at their back-end copy.

The pix_clk side also synchronizes an hclk-in-reset flag. If the flag rises
after the front-end copy and before the back-end copy, the back-end copy is
cancelled. If it rises at any time from the front-end copy until 4 cycles after
the back-end copy, the configuration is marked suspect: results leave with
confidence 0, and STATUS.SUSPECT is set, until the next commit completes. Coming
out of reset the hclk side waits for the acknowledge to read low before it
accepts a COMMIT or a configuration write (both get ERROR until then).

Status
^^^^^^

Status moves to hclk only as snapshots, by a request and acknowledge of the same
kind. The counters (frames sent, rows lost, marker errors, commits done, 16
bits each, wrapping) and the status levels are copied into a snapshot register
on the pix_clk side, and from it into the hclk registers. An interrupt status
bit rises when its counter differs from the previous snapshot. The first
snapshot after either domain leaves reset only sets the baseline, so no reset
alone raises an interrupt. Events are counted, not merged, and no event
crosses as a toggle.

Crossings
^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Signal
     - From, to
     - Scheme
   * - commit request
     - hclk to pix_clk
     - two-flop synchronizer
   * - shadow configuration
     - hclk to pix_clk
     - held while the request is high, copied under the synchronized request
   * - commit acknowledge
     - pix_clk to hclk
     - two-flop synchronizer
   * - snapshot request, acknowledge
     - both ways
     - two-flop synchronizers
   * - snapshot data
     - pix_clk to hclk
     - held while the acknowledge is high, copied under it
   * - CTRL.ENABLE
     - hclk to pix_clk
     - two-flop synchronizer
   * - hclk-in-reset flag (``hresetn``)
     - to pix_clk
     - two-flop synchronizer
   * - ``pix_rst_n``
     - to pix_clk
     - reset synchronizer

In func each crossing has a set_max_delay of at most 12 ns with a false hold
path, because the mission clocks are asynchronous. In shift and capture both
clocks take the same tester edge, so the crossings are timed as ordinary
paths, hold included.

Clock gating and scan
^^^^^^^^^^^^^^^^^^^^^

Register groups with a shared enable (shadow and active configuration, CORDIC,
lattice, scorer state) are clocked through a clock gate built on
``sky130_fd_sc_hd__sdlclkp``, whose test enable is ``scan_en``. Every
flip-flop is a scan flop. There are 8 chains, 6 on pix_clk and 2 on hclk.
The chains of one clock are balanced within 10 %. No chain mixes clocks, and no chain ends on a
synchronizer's first stage. Scan is inserted by the flow; the RTL declares the
scan ports and drives ``scan_out`` low.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Memory
     - Macro
     - Count
     - Contents
     - Ports
   * - partial sums
     - sky130_sram_1kbyte_1rw1r_32x256_8
     - 1
     - 2 banks x 64 columns x {I, Q}
     - port 1 reads, port 0 writes
   * - phasor list
     - sky130_sram_2kbyte_1rw1r_32x512_8
     - 4
     - 2,048 x {amp, phase1, phase0}
     - port 0
   * - candidate rows
     - sky130_sram_2kbyte_1rw1r_32x512_8
     - 2
     - ring of 8 rows x 64 records of 64 bits
     - port 0
   * - hypotheses
     - sky130_sram_2kbyte_1rw1r_32x512_8
     - 2
     - 2,048 x 16 bits
     - port 0

Every macro sits behind a wrapper that ties its unused port (chip select high,
address and clock low). The macros give read data after the falling edge, so
the wrapper registers it on the next rising edge: data read in cycle n is
available in cycle n + 2.

Floorplan
---------

The block is a 5:2 rectangle with the eight 32 x 512 macros in two rows
across its middle. Pixels enter on the north edge, the front end and the
partial-sum macro work in the north band, the back end runs west to east
along the spine between the macro rows, and results leave on the east edge at
the height of the spine. Positions in this section are in um from the lower
left corner of the core. The die adds a margin of 10 um on each side,
rounded up to the site and row grid (10.12 um in x, 10.88 um in y).

Outline
^^^^^^^

Utilization is the area of the standard cells (taps, clock tree and repair
cells included, fill and decap excluded) plus the macros, over the core area,
as OpenROAD reports it. The macros alone take 2.467 mm2, so at 42 % the core
is (A_cells + 2.467 mm2) / 0.42. We plan with about 0.47 mm2 of standard
cells, which gives 6.99 mm2 and, at 5:2, a core of 4,180 x 1,672 um. Counted
on the standard cells alone over the free area, 42 % would give a core of
about 3.6 mm2, in which the nine macros cannot stand side by side at 5:2 with
room for channels and pins.

The standard-cell area is to be measured at RTL freeze, and the outline is
fixed from it then.

The strip outline keeps the height and 7/8 of the width, so the same cells
and macros fill 42 % / (7/8) = 48 % of it. The ceded strip is 522.5 um wide,
full height, and holds no macro.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
     - Derivation
   * - 32 x 512 macro
     - 683.10 x 416.54 um, 0.2845 mm2
     - kit LEF, eight of them
   * - 32 x 256 macro
     - 479.78 x 397.50 um, 0.1907 mm2
     - kit LEF, one
   * - all macros
     - 2.467 mm2
     - 8 x 0.2845 + 0.1907
   * - standard cells
     - to be measured at RTL freeze
     - planned at about 0.47 mm2
   * - base core
     - 4,180 x 1,672 um, 6.99 mm2
     - (0.47 + 2.467) / 0.42 at 5:2
   * - base core on the grid
     - 4,180.02 x 1,672.80 um
     - 9,087 sites of 0.46 um, 615 rows of 2.72 um
   * - base die
     - 4,200.26 x 1,694.56 um
     - core plus margins
   * - strip core
     - 3,657.5 x 1,672 um, 6.12 mm2
     - 7/8 of the base width, 48 %
   * - strip core on the grid
     - 3,657.92 x 1,672.80 um
     - 7,952 sites
   * - strip die
     - 3,678.16 x 1,694.56 um
     - core plus margins
   * - ceded strip
     - 522.5 um x full height
     - 4,180 / 8
   * - macro share of the core
     - 35.3 % base, 40.3 % strip
     - 2.467 mm2 over the core

Macro rows
^^^^^^^^^^

The eight 32 x 512 macros stand in two rows of four. In orientation R0 a
macro has its port-0 pins on the bottom edge and the lower left, so row N is
upright and row S is mirrored (MX), and every port-0 edge faces the spine.
Port 1 of these macros is tied off and needs only short stubs into the gaps.

.. list-table::
   :header-rows: 1

   * - Row
     - Instances (west to east)
     - Orientation
     - y (bottom to top)
   * - N
     - ``u_phasor_ram0`` to ``u_phasor_ram3``
     - R0
     - 650.08 to 1,066.62
   * - S
     - ``u_cand_ram0``, ``u_cand_ram1``, ``u_hyp_ram0``, ``u_hyp_ram1``
     - MX
     - 21.76 to 438.30
   * - north band
     - ``u_psum_ram``
     - R0
     - 1,172.32 to 1,569.82

- Both rows start at x 599.84 and keep gaps of 55.20 um, so the last macro
  ends at x 3,497.84, 160 um clear of the strip.
- The spine between the rows is 211.78 um high. It holds the phasor list
  control, the lattice, the ring and hypothesis control, the vote and the
  output stage, in data-flow order from west to east.
- Each macro is placed on the site and row grid. Its top edge is set 0.8 um
  above a multiple of 6.9 um in die coordinates, as near as the rows allow,
  because that position routes clean in this kit.

The partial-sum macro sits in the west half of the north band at x 1,000.04,
with about 105 um of logic between it and row N and 103 um above it. Both of
its ports are in use, so it gets logic on all four sides. The ingest, the tap
correction, the spot window and the CORDIC are placed around it.

No unit is fenced. The pins and the macros draw each unit to its place. The
AHB slave, the reset synchronizer and the pix_clk side of the crossings go to
the southwest, in the 600 um west of the macro rows, near their pins. Section
Clock tree gives the reach from the clock root that placement must keep.

Keep-outs
^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Keep-out
     - Extent
     - Reason
   * - gaps between neighbouring macros of a row
     - 55.20 um x macro height, soft
     - they carry the port-1 tie-offs and take no logic, only repair buffers
   * - macro halo
     - 2 um all round
     - taps and the power grid stay off the macro edge
   * - macro box and halo, widened to whole 6.9 um gcells
     - rows cut
     - a gcell that a macro edge crosses has no routing capacity across that edge
   * - row pieces narrower than 14 um
     - removed
     - a piece that narrow gets no tap
   * - strip, base outline only
     - x 3,657.46 to 20 um short of the core edge, full height, hard, rows cut off
     - no logic in the ceded area
   * - east port column, base outline only
     - the last 20 um of the core, full height
     - only the east ports' buffers

Taps are placed every 14 um. In the base outline the rows end at the strip
edge, apart from a 20 um column at the east core edge that holds the east
ports' buffers beside their pins. A port net that crosses the strip would
carry internal nodes in the extracted parasitics under a bus-bit name,
which the timer cannot read back, so the wires across the strip run between
the logic and those buffers instead.

Pins
^^^^

Each side's pins are spread evenly between two positions in the order of the
pin-order file, which the floorplan script reads and which ships with the
block. Positions are snapped to the routing tracks of the pin layer. A port
missing from the file, or a name in it that is no port, stops the floorplan.
Pin shapes are twice the layer's minimum width and 2 um long.

.. list-table::
   :header-rows: 1

   * - Side
     - Layer
     - From, to
     - Ports
     - Pins
     - Pitch
   * - north
     - met2
     - x 200 to 1,220
     - pixel input, markers first, then ``pixel_data[0]`` to ``[95]``
     - 103
     - 10 um
   * - east
     - met3
     - y 456.7 to 623.3
     - depth output, controls first, then ``depth_data[0]`` to ``[31]``
     - 36
     - 4.76 um
   * - south
     - met2
     - x 15 to 35
     - ``pix_clk``, ``pix_rst_n``
     - 2
     - 20 um
   * - south
     - met2
     - x 100 to 600
     - ``hclk``, ``hresetn``, AHB-Lite slave, ``irq``
     - 89
     - 5.68 um
   * - west
     - met3
     - y 150 to 660
     - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - 18
     - 30 um

- The pixel pins lie over the logic that takes them, the ingest, the tap
  correction and the spot window in the west part of the north band. Spread
  over x 100 to 3,560, as first planned, the pins pulled the input registers
  out to x 2,128, runs from pin to register reached 1.9 mm, and one of them
  broke the antenna rule (route-4). At a 10 um pitch each pin has 21 met2
  tracks, so the readout's wires and the router have room. The top level
  brings the readout's outputs to this span.
- The pixel pins end at x 1,220 and the south and west pins are far from the
  strip, so the north, south and west pins keep their coordinates in the strip
  outline.
- The depth pins lie within the spine (y 438.3 to 650.1), centred at
  y 540.0, 4.2 um south of the spine's centre, and keep their order and
  spacing on the strip outline's east edge.
- The pixel input registers sit beside the spot window, below the pins.

Clock tree
----------

``pix_clk`` enters at the southwest corner, beside the clock generator, and
must reach every sink within 3.8 ns with at most 0.7 ns of skew, macros
included, at every corner. These figures match the readout's launch tree.
A clkbuf_16 trunk costs about 0.5 ns/mm at ss, 100 C, 1.60 V, so a stock tree
from the corner to the east end of the spine would leave no margin.

Placement keeps all pix_clk sinks within about 4.1 mm (Manhattan) of the
root. The north-band logic stays in the band's west half, the spine logic
west of x 3,510, and no pix_clk sink goes into the strip.

Structure
^^^^^^^^^

- The trunk is a repeated tree of clkbuf_16 stages placed by a script, not
  by clock_tree_synthesis. It is grown from the pin one sink at a time,
  farthest first, with at most 1,100 um of wire a stage, along the channels
  beside the macros. The pin drives root buffers beside it, nine in both
  outlines.
- The trunk ends in taps. Each region of the table below is cut in two at
  its median until a tap serves at most 250 registers within 700 um (450 um
  in the strip outline). A tap is a clkbuf_16 at the centre of its registers.
- A clock gate whose registers number more than 150 or spread over more than
  400 um is cloned, one clone for each part, beside its registers, and each
  clone joins the trunk as a tap does.
- Leaf trees are built by clock_tree_synthesis on each tap net. Each macro
  clock pin gets a leaf buffer of its own beside it, fed like the registers'
  leaves of its region. The partial-sum macro has both clock pins in use, the
  32 x 512 macros only ``clk0``.
- Every leaf that arrives early of the latest leaf gets delay cells ahead of
  its driver, so the tree is balanced on the latest leaf.
- The pixel input registers and the depth output registers share one tap
  depth, so that they sit within sign-off's 0.5 ns of the mean arrival. We aim
  at 0.35 ns.

.. list-table::
   :header-rows: 1

   * - Tap region
     - Sinks
   * - north band, west half
     - ingest, tap correction, spot window, partial-sum control and macro,
       CORDIC
   * - spine, west
     - phasor list control and the row N macros
   * - spine, east
     - lattice, ring and hypothesis control, vote, output stage, row S
       macros
   * - southwest
     - reset synchronizer, pix_clk side of the crossings

.. list-table::
   :header-rows: 1

   * - Budget
     - Value
   * - root and trunk, pin to tap
     - 2.0 ns at most
   * - tap to leaf, clock gate included
     - 1.3 ns at most
   * - insertion delay, all sinks
     - 3.8 ns at most
   * - skew, all sinks including the macros
     - 0.7 ns at most
   * - port registers from the mean arrival
     - 0.5 ns at most, aimed at 0.35 ns

The trunks as built take up to 2.29 ns (base) and 2.39 ns (strip) from the
pin to their latest taps at the tree stage, over the trunk budget, since a
clkbuf_16 stage on 1,100 um of met3 takes about 0.6 ns at ss. The leaves of
those taps take 1.2 to 1.3 ns, which keeps the insertion delay within its
limit at the tree stage.

The trunk is timed on its placed form before the leaves are built. Insertion
delay and skew over all pix_clk sinks are measured by a project script at
every corner, because sign-off counts only registers and the target includes
the macros.

Clock routing
^^^^^^^^^^^^^

The tree is balanced on estimated wires, so the routed trunk must follow its
estimate. In a full route of every net at once, the router's overflow passes
laid trunk nets in the spine up to 2.3 times their pins' box, partly on met1
and met2. The clock nets that drive no register (trunk, tap, tree and balance
nets) are therefore routed first and alone, on met3 and met4. Each of their
routes on those layers keeps one track of its own along its path while the
other nets are routed, and the routes are held from then on. The cells on
held nets are fixed through the repair that follows the global route. The
leaf nets, which drive the register and macro clock pins, are routed with the
other nets.

hclk and clock gates
^^^^^^^^^^^^^^^^^^^^

``hclk`` enters on the south edge at x 100. Its sinks are the AHB slave, its
shadow and status registers and its two synchronizers. The flow moves them,
with the logic that feeds them, into a box of 570 x 430 um at the southwest
corner of the core after global placement, beside the AHB pins. Each hclk
gate goes to the centre of its registers and is cloned for every 75 of them.
Each gate drives a root buffer of its own, and the root a leaf for every 20
or fewer of the gate's registers within 100 um. The loads of the pin's net go
behind clkbuf_16 buffers beside the pin, three or fewer to each. ``hclk`` has
no insertion target, and its port registers are held to the same 0.5 ns from
the mean arrival at sign-off.

``hresetn`` is an AHB-Lite input with the bus's 9 ns budget. Its pix_clk
synchronizer is bounded at 12 ns, and the bound counts from the mean hclk
arrival, so the mean hclk arrival, the path to the first stage and its setup
must fit in 3 ns at ss. Both stages of that synchronizer are placed beside the
pin, and the first takes the reset through a delay cell of its own on the
port net. The port net's other load, the buffer ahead of the reset tree, also
sits beside the pin. The delay cell is chosen for hold in capture mode, where
the same path is timed at ff from pix_clk's mean arrival.

Each clock gate is a ``sky130_fd_sc_hd__sdlclkp`` behind the clock-gate
wrapper, with ``scan_en`` as its test enable. The gated groups are the shadow
set and the status registers on hclk, and the front-end copy, back-end copy,
snapshot, phasor port, CORDIC, lattice and scorer stages on pix_clk. A pix_clk
gate and each of its clones is a trunk endpoint in its own right, with no tap
ahead of it, and heads a leaf tree whose delay, the gate's included, counts
within the 1.3 ns leaf budget. A single lattice or scorer gate spanned the spine, which gave a
tree of 2.2 ns and 328 ps of clock-pin slew at tt (route-4), hence the
clones. After the tree is built, the constraints are read again with
propagated clocks.

Power grid
----------

The grid is built by the floorplan script on the core and covers the whole
die. The straps carry VDD and VSS alternately, and the grid is
shared with the chip top, which meets it on met5.

.. list-table::
   :header-rows: 1

   * - Layer
     - Use
     - Width
     - Pitch
     - First strap
   * - met1
     - rails along the rows
     - 0.48 um
     - 2.72 um
     - follows the rows
   * - met4
     - vertical straps to the die edge
     - 1.6 um
     - 27.14 um
     - x 13.57
   * - met5
     - horizontal straps to the die edge, the block's supply pins
     - 1.6 um
     - 27.2 um
     - y 13.6

- The pitch is per net, so VDD and VSS straps are 13.57 um apart on met4 and
  13.6 um apart on met5. The lowest met5 strap is VSS.
- met1 connects to met4, and met4 to met5, wherever they cross.
- The macros have a grid of their own, with a 2 um halo, that joins the met4 sides of
  the macro's supply ring to the met5 straps passing over it. The core met4
  straps stop at the halo.
- Signals and clocks use met1 to met4 only, so met5 carries nothing but the
  grid.

IR drop
^^^^^^^

Static IR drop must stay within 3 % per rail, with each SRAM counted at 4 mW
and the standard cells at the activity of the sustained workload run. For the
analysis the top feeds the block only at both ends of each met5 strap, at
the block's west and east edges. A top grid that meets the block only at its
boundary is the worst case the chip can give us, and with all points of
the straps fed, the drop would be far under 0.1 % and the check could not
fail. The block keeps the whole 3 % because it is the only level built here.
In the strip outline the east feed points move to the strip outline's
east edge.

The drop has not been analysed yet.

Scan
----

The RTL declares ``test_mode``, ``scan_en``, ``scan_in[7:0]`` and
``scan_out[7:0]``, drives ``scan_out`` low and contains no scan logic. The
flow builds the chains of section Clock gating and scan in two steps:

1. At the floorplan, each flop is replaced by its scan twin under the same
   name, with ``SCE`` on ``scan_en`` and its scan data input left open.
2. After global placement, the chains are stitched by location. The
   stitching drops the RTL's constant drivers of ``scan_out``, and the
   scan-inserted netlist is written at this point. The strip outline starts
   from that netlist.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Ports
   * - 0 to 5
     - pix_clk
     - ``scan_in[0]`` to ``[5]``, ``scan_out[0]`` to ``[5]``
   * - 6, 7
     - hclk
     - ``scan_in[6]``, ``[7]``, ``scan_out[6]``, ``[7]``

- Each flop is assigned to the clock port reached from its clock pin through
  buffers, inverters and clock gates. A flop reached from neither clock stops
  the flow, and no chain mixes clocks.
- The flops of one clock are ordered in a serpentine through horizontal bands
  across the core and cut into chains of equal length. Chains of one clock
  therefore differ by a few flops at most, well within the 10 % balance.
  The hclk chains are shorter than the pix_clk chains because hclk has fewer
  flops, and the pix_clk chains set the shift time.
- A synchronizer's first stage is stitched together with its second stage,
  so no chain ends on a first stage. The stitching stops if a first stage
  feeds more than one flop or if its two stages are on different clocks.

In both test modes ``test_mode`` is 1. It bypasses the pix_clk reset
synchronizer, so the tester drives the pix_clk resets from ``pix_rst_n``.
``hresetn`` has no synchronizer and comes from its pin in all modes. The
clock gates are open in shift through ``scan_en`` and follow their
enables in capture.

Timing budgets
--------------

All port budgets count from the mean clock arrival at the block's registers.
The inputs are driven by a ``sky130_fd_sc_hd__buf_2`` (the clocks by a
``clkbuf_8``) and each output drives 20 fF. Setup uncertainty is 0.4 ns and
hold uncertainty 0.05 ns in all modes, with 5 % OCV on cells and nets and
10 % on the macros, whose only Liberty view is typical.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Outside (func)
     - Inside, less 0.4 ns uncertainty
   * - pixel inputs
     - pix_clk
     - 4.9 ns in
     - 6.9 ns, pin to first flop
   * - ``pixel_ready``
     - pix_clk
     - 4.9 ns out
     - 6.9 ns, flop to pin
   * - depth outputs
     - pix_clk
     - 5.5 ns out
     - 6.3 ns, flop to pin
   * - ``depth_ready``
     - pix_clk
     - 5.5 ns in
     - 6.3 ns, pin to flop
   * - AHB inputs
     - hclk
     - 9 ns in
     - 10.6 ns
   * - ``hresetn``
     - hclk
     - 9 ns in
     - 10.6 ns to the hclk registers, 3 ns to the pix_clk synchronizer
   * - AHB outputs, ``irq``
     - hclk
     - 10 ns out
     - 9.6 ns
   * - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - both
     - 40 % of the period
     - 60 % of the period, less uncertainty

In shift and capture all ports have 40 % of the 50 ns period. Hold is
checked with zero outside delay on all ports.

Ports
^^^^^

- Pixel input. The 6.9 ns from pin to first flop (12.25 - 4.9 - 0.4) is
  enough for about 3 mm of buffered wire, so the input registers sit beside
  the spot window and not at the pins. A port register clocked early by d
  loses d from this window, which is why the port registers are held near
  the mean arrival.
- Depth output. The output registers sit at the east end of the spine. The
  6.3 ns (12.25 - 5.5 - 0.4) covers their clock-to-output and up to about
  2 mm of buffered wire through the strip. ``depth_ready`` only moves results
  between the two output entries, so its path is short.
- AHB. ``HRDATA``, ``HREADYOUT``, ``HRESP`` and ``irq`` come straight from
  flops because of the 10 ns output budget. ``hresetn`` is budgeted like the
  bus inputs, and its release is timed as recovery and removal.

Crossings and resets
^^^^^^^^^^^^^^^^^^^^

The paths between the two clocks end at the endpoints below. In func the
12 ns bound of section Crossings is set on each as a ``set_max_delay`` that
ignores clock latency, with a false hold path.

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Reason
   * - hclk registers
     - first stage of the pix_clk synchronizers
     - the first stage may resolve either way, so only its delay is bounded
   * - shadow set
     - active configuration
     - the shadow set is held while the request is high and is copied no
       sooner than two pix_clk cycles after it rises
   * - pix_clk registers
     - first stage of the hclk synchronizers
     - as for the pix_clk synchronizers
   * - pix_clk snapshot
     - hclk status registers
     - the snapshot is held while the acknowledge is high and copied under it
   * - ``pix_rst_n`` (func)
     - reset synchronizer
     - asserted asynchronously, released through two flops

12 ns is less than one pix_clk period, so a bounded data path settles before
the synchronized qualifier, which takes at least two destination cycles,
lets it be copied. In shift and capture these paths have no exception. In
capture the copies and the synchronizer sources are enabled from scan state
and take the same tester edge, so a short path would capture a value that the
test patterns do not predict. The pix_clk tree is the longer of the two
at ss, so the flow pads the paths from hclk for hold. The flow constraints
time hold on them with the mission clocks, whose edges coincide at 0, except
from ``hresetn`` into its synchronizer, which the test modes time from
pix_clk. The reset synchronizer is bypassed in test mode, and ``pix_rst_n`` is
timed as an input with the 40 % budget. The flow constraints
also leave the test controls untimed between the two clocks, since they are
static while either clock runs at speed.

SRAM read
^^^^^^^^^

The macros drive read data after the falling edge, 0.38 to 0.53 ns after it
in the typical view, so the wrapper register takes it on the next rising edge
and no logic sees it before. That leaves about half a cycle
(6.125 - 0.58 - 0.4 = 5.1 ns, with the 10 % derate) for the wire from the
macro's data pins to the register, the register's setup and any skew between
the macro's clock pin and the register's. These figures rest on the typical
view and are estimates. The add of the partial-sum update happens a cycle
later, from the registered word. Addresses, write data and masks have a full
cycle to the macro pins. Their slew is held to the cells' 1.5 ns instead of
the 0.04 ns that the macro views ask for, which no cell can meet at the slow
corner.

Placed timing at ss, with scan flops, clock gates, OCV and uncertainty, must
be within 5 % of the period (-0.6 ns) before routing is attempted.
