.. ---------------------------------------------------------------------------
.. specification.rst  Whewellite-RTC block specification
.. ---------------------------------------------------------------------------

================================
Whewellite-RTC Specification
================================

1 Design
========

Whewellite-RTC compensates liquid-crystal response time for one eye of a VR
display processor. A frame of up to 2048 x 2048 pixels arrives in render space
as two 24-bit RGB pixels per pixel clock, with no backpressure. For every
pixel and colour the block finds the panel's present state, looks up the drive
that moves the panel from that state to the target value, and sends the
overdriven frame on in the same format at a constant delay. The panel state of
the last frame is kept in system memory, compressed to 8 bits per pixel, and
is read and rewritten every frame over AXI4.

The block is one flat level, ``whewellite_rtc``, hardened once and placed twice
on the processor. The kit is ASAP7. The core runs at 1.0 GHz and processes one
pixel per core cycle. The only design parameter is ``BLOCK_PIXELS`` (L), the
length of a compressed state block. L is 8, 16 or 32. The delivered layout is
built with the value that section 11 gives.

The interfaces, the register map and the ordering rules are given in the
interface specification (Whewellite-RTC Interface Specification). This
document gives the function, the arithmetic, the clocking and the physical
plan.

2 Data flow
===========

The data flow below is followed by every pixel.

1. Pixel input registers the pair, counts pairs and lines, and writes the pair
   with its marks into the ingress FIFO (pixel clock).
2. The core reads the pair and splits it into two pixels, even x first.
3. The sampler steps the frame's affine pose delta to the pixel's position in
   last frame's state, and names the four state neighbours and their weights.
4. The state window returns the 128-bit words that hold those neighbours.
5. The state decoder expands the four neighbours from their DPCM blocks, and
   the state blend mixes them bilinearly.
6. The tables return, per colour, the grid cell addressed by state and target.
7. The interpolator forms drive and next state at both strobe phases and
   blends them by the row's backlight phase.
8. The drive goes to the egress FIFO as half of an output pair. The next state
   goes to the encoder, which compresses it and writes it to memory.
9. Pixel output reads the pair at exactly the output delay and drives the port.

The state fetcher reads last frame's state rows into the window ahead of the
sampler. The ring node holds the configuration and writes the tables.

3 Pixel format and frame timing
===============================

3.1 Pixel format
----------------

A pixel is 24 bits. Colour c occupies bits [8c+7:8c]: c = 0 is blue, c = 1 is
green and c = 2 is red. A pixel port word is 48 bits. Bits [23:0] hold the
pixel at even x and bits [47:24] the pixel at x + 1.

3.2 Input frame
---------------

A frame starts at a rising edge of ``fs_vsync_in``, as sampled by the pixel
clock. A level held high across the end of a reset is not a rising edge. The
frame then carries H lines. A line is a run of exactly W/2 pixel clocks
with ``pixin_de`` high. W and H are the configured width and height. The
source must keep the timing below. Its figures are in pixel clocks except
where stated.

.. table:: Input timing rules

   ================================================  ==========================================
   Rule                                              Minimum
   ================================================  ==========================================
   ``pixin_de`` low between lines                    4
   vsync rise to the first ``pixin_de`` of a frame   64, and at least T_prefetch (section 6.5)
   last pair of a frame to the next vsync rise       OUT_DELAY + 32
   ``fs_vsync_in`` high                              1
   ================================================  ==========================================

A frame is accepted only if its vsync rise finds no processed pair in the
output delay line (section 8.3). A vsync rise at any other time is ignored and
sets STATUS.SYNC_ERROR. The pairs of a frame that was not accepted, and pairs
outside any frame, are not processed. Their output slots carry zero data.

3.3 Output and the constant delay
---------------------------------

``pixout_de`` is ``pixin_de`` delayed by exactly D pixel clocks, and
``fs_vsync_out`` is ``fs_vsync_in`` delayed by exactly D pixel clocks. D is
the register OUT_DELAY. While ``pixout_de`` is high, ``pixout_data`` carries
the processed pair of the input pair that arrived D clocks earlier, or zero
for a pair that was not processed. A processed pair that has not reached the
egress FIFO by its slot leaves as zero, sets STATUS.EGRESS_UNDERFLOW, and is
discarded when it arrives, so later pairs keep their slots. A pair lost to an
ingress overflow leaves as zero, and so does every later pair of its frame.
While ``pixout_de`` is low, ``pixout_data`` is zero. After a pixel or core
reset ends, both outputs are low for D clocks and then follow the inputs.

A new D takes effect between frames (section 8.3). When D grows, both outputs
stay low for the difference, so that no slot leaves twice.

D must lie between 32 and 127. The lower bound covers the longest path of a
pair through the block with a stall allowance. In pixel clocks (p) and core
cycles (c):

.. table:: Latency of one pair

   =======================================  ==========
   Step                                     Latency
   =======================================  ==========
   input registers and ingress write        3 p
   write pointer synchronizer               3 c
   ingress read, macro and output register  3 c
   pipeline to the egress write             24 c
   egress write and pointer synchronizer    2 c + 3 p
   egress read and output register          4 p
   =======================================  ==========

That is 10 p + 32 c, or 21 clocks at 297 MHz and 26 at the 500 MHz pixel clock
of the throughput test. D = 32 leaves at least 6 clocks for stalls. The upper
bound keeps the pairs in flight, at most D, within the two FIFOs of 64 pairs
each, and is far below the requirement of two lines.

4 Core pipeline
===============

4.1 Issue and stalls
--------------------

The core issues one pixel per cycle at most. Every stage carries a valid bit.
A pixel is issued when all of these hold:

- the ingress FIFO holds its pair,
- the egress FIFO has room for every pair in flight after it, and
- the window holds both rows that the sampler names for it (section 6).

Only the front of the pipeline, the ingress read and the sampler, waits. The
stages behind the window read never stall, so the pipeline drains to the egress
FIFO and the encoder whenever the ingress FIFO is empty. The state fetcher can
also hold the issue for one cycle when its buffer would otherwise overflow.

4.2 Frame start in the core
---------------------------

The pixel domain counts the frames that it accepts, and every pair that it
writes into the ingress FIFO carries the count of its own frame n, which is
n + 1, modulo 16. The first pair written of each frame
also carries a first mark, whether or not pairs ahead of it were lost. A frame
that lost every pair leaves no pair and no mark. The pixel domain also sends
each accepted frame start to the core through a toggle synchronizer. The core
counts these starts in the same way, which tells it the count of the newest
accepted frame, so that it can begin that frame and load its rows before its
first pair arrives. Every pair written into the ingress FIFO is a processed
pair (section 8.3), including a pair that will leave as zero, so its write
pointer reaches the core at least D - 2 pixel clocks before the next frame
start does, however long the pair then waits in the FIFO.

A pair with a first mark belongs to the frame in progress only if that frame
has taken no pair with a first mark and has the same count. Any other pair
with a first mark begins a frame of its own. Every pair without one belongs to
the frame of the pair before it. The frame of a pair is decided by these
marks and counts alone, not by a count of pairs, lines or frame starts, so a
frame is never joined to another when pairs or whole frames are lost.

The core begins a frame once every pair of the previous frame that reached the
core has reached the egress FIFO and 40 core cycles have passed since the last
of them left the pipeline, in which the encoder hands on its last block. The
frame begun is the frame of the first-marked pair at the head of the ingress
FIFO or, with the FIFO empty and an accepted frame not yet begun, the newest
accepted frame. After an output underflow this can
be later than the frame start. Frames whose counts lie between the previous
frame and the one begun lost every pair. Each of them takes its frame number
n and writes no state. A block that the frame's last pixels leave incomplete, as
after a lost last pair, is discarded by the encoder at the frame start. The
core then copies the frame's configuration from the pixel domain. The pixel
domain changes the copied fields only at a point between frames at which the
core has begun every accepted frame (section 8.3), so the copy is the set
that the frame was accepted with. The core then decides whether the
frame reads state (section 4.3), clears the window, and loads the window rows
of line 0 (section 6.5). Frame numbers n count from 0 after a core or pixel
reset, and every accepted frame advances n, whether ENABLE is set or not.

Pairs after a lost pair in the same frame leave as zero (section 3.3). Their
columns and lines are counted from the pairs that reached the core, so that
the sampler and the state fetcher count the same lines. The column count is
in pairs, and a count that passes 1023 continues from 512, because only a line
end may start a line. Such a frame still writes its state beats, at most
W x H / 16 of them, into its own buffer. No frame reads them.

The counts wrap at 16. When 16 accepted frames wait to begin, the core can no
longer tell how far ahead the next frame lies. Every frame that it then begins
from the head of the FIFO uses its targets. The count is known again at the
first frame start that arrives after the last pair taken and finds the FIFO
empty and the pipeline drained. The core begins that newest frame then, with
its targets, and never at another time, so the frame in progress is not begun
again. Each frame keeps the number n of its own count.

4.3 State validity
------------------

Frame n reads state from memory only if all of these hold, and otherwise uses
each pixel's own target value as its state:

- ENABLE is 1 for frame n and for frame n - 1,
- frame n - 1 was accepted and all its H lines were processed, not cut short,
- frames n and n - 1 have the same W, H, STATE_BASE0 and STATE_BASE1,
- no state beat of frame n - 1 was dropped (section 7.4), and no write
  response of frame n - 1 was an error, and no pair of frame n - 1 was lost to
  an ingress overflow,
- frame n was not begun while 16 accepted frames waited to begin, nor at the
  first frame start after that (section 4.2).

After a reset, frame 0 uses the target. Frame n reads the buffer at
STATE_BASE[n mod 2] and writes the buffer at STATE_BASE[(n + 1) mod 2]. A
frame with ENABLE = 0 writes no state and issues no AXI request, and passes
every pixel through unchanged (drive = target) at the same delay.

5 Sampler
=========

5.1 Position
------------

Positions are signed two's-complement numbers of 28 bits with 14 fraction bits
(unit 2^-14 pixel). The pose delta is U0, V0 (28 bits) and A, B, C, D (20-bit
signed steps, also with 14 fraction bits). For output pixel (x, y):

.. code-block:: none

   u(x, y) = U0 + A*x + B*y      (mod 2^28)
   v(x, y) = V0 + C*x + D*y      (mod 2^28)

The hardware forms them with accumulators: a line start value advanced by B
and D per line, and a pixel value advanced by A and C per pixel. The identity
pose is U0 = V0 = 0, A = D = 0x04000, B = C = 0.

5.2 Window base row
-------------------

Each line y has a base row, taken at the middle of the line:

.. code-block:: none

   vmid(y) = V0 + C*(W/2) + D*y  (mod 2^28)
   base(y) = clamp(vmid(y) >>> 14, 0, H-1)
   lo(y)   = max(0, base(y) - 3)
   hi(y)   = min(H-1, base(y) + 3)

The rows lo(y) to hi(y), at most seven, form R(y), the rows that line y may
read. A pose that moves sample rows further than three rows from base(y)
within one line is clamped to R(y). This is a stated limit of the block. A
pure vertical shift of any size is followed exactly, because base(y) moves with
it.

5.3 Neighbours and weights
--------------------------

With xi = u >>> 14 and yi = v >>> 14 (arithmetic shifts):

.. code-block:: none

   if xi < 0:            x0 = 0;    x1 = 0;    wx = 0
   elif xi >= W-1:       x0 = W-1;  x1 = W-1;  wx = 0
   else:                 x0 = xi;   x1 = xi+1; wx = u[13:10]

   if yi < lo(y):        y0 = lo;   y1 = lo;   wy = 0
   elif yi >= hi(y):     y0 = hi;   y1 = hi;   wy = 0
   else:                 y0 = yi;   y1 = yi+1; wy = v[13:10]

The weights wx and wy are 4-bit, 0 to 15.

5.4 State blend
---------------

With s(x, r) the decoded state of colour c at pixel x of state row r
(section 7), each colour of the blended state is:

.. code-block:: none

   S = ( s(x0,y0)*(16-wx)*(16-wy) + s(x1,y0)*wx*(16-wy)
       + s(x0,y1)*(16-wx)*wy      + s(x1,y1)*wx*wy + 128 ) >> 8

When the frame reads no state, S is the pixel's target value.

6 State window and fetcher
==========================

6.1 Window organisation
-----------------------

The window holds eight state rows of up to 2048 pixels at 8 bits, in four
single-port banks of 256 x 128 bits. A 128-bit word holds 16 pixels. Row r is
held in slot r mod 8. Word w (pixels 16w to 16w + 15) of row r is in:

.. code-block:: none

   bank    = { r[0], w[0] }
   address = { r[2:1], w[6:1] }

The words w and w + 1 of rows r and r + 1 are therefore in four different
banks and are read in one cycle.

6.2 Reads
---------

For each pixel the window reads, in rows y0 and y1, the words that hold x0
and x1 and the words that the decoder needs for them. For L = 8 and L = 16
these are the words w = x0 / 16 and w + 1. For L = 32 a block spans two words.
A pixel in the second half of a block also needs the block's first word,
w - 1, which lies in the same bank as w + 1, so such a pixel takes a second
read cycle and holds the issue for one cycle. A bank is read only when the word
it must deliver changes. Otherwise the registered word of the earlier read is
used.

6.3 Row availability
--------------------

A row is available once all its words are written. The sampler holds a pixel
until rows y0 and y1 are available. All slots are cleared at each frame start.

6.4 Fetch order
---------------

Row r of the state buffer starts at byte address STATE_BASE + r*W and is
W/16 beats long. The fetcher reads rows in INCR bursts of 16-byte beats
(ARSIZE = 4), each at most 16 beats and never crossing a 4 KB boundary, with
ARID = 0. At most 16 bursts are outstanding. While the sampler works on line
y, the fetcher loads every row of R(y + 1) that the window lacks into slot
r mod 8 as soon as that slot holds no row of R(y), the lowest row whose slot is
free first, so a row whose slot still holds a row of R(y) does not hold back
the rows above it. When the last pixel of line y has read the window, the
slots of rows outside R(y + 1) are released.

When base(y + 1) = base(y) + 1, exactly one new row is loaded a whole line
ahead, and no line waits for a row as long as the read latency meets the
bound below. A pose whose base row moves by more than one row per line, or
backwards by more than one, can make a line wait.

6.5 Frame start and latency bounds
----------------------------------

At a frame start that reads state, the fetcher first waits until every write
response of the previous frame has returned, and then loads R(0). The first
input pair must follow the vsync rise by at least:

.. code-block:: none

   T_prefetch = t_B + k * t_R + (W/2 + 200) ns

where t_B is the longest write-response latency (from the handshake of the last
W beat to BVALID) and t_R the longest read latency (from the AR handshake to
the last beat of the burst). With at most 16 bursts outstanding, each group
of 16 bursts of R(0) returns one read latency after the group before, so
k = ceil(N/16), where N, the number of bursts of R(0), is at most
7 * (ceil(W/256) + 1). At W = 2048, N is at most 63 and k = 4.

During a frame, a line never waits for the window if

.. code-block:: none

   t_R <= T_line - (W/16 + 100) ns

where T_line is the period of an input line. At W = 2048, 120 Hz and the
shortest blanking, T_line is 3.46 us and t_R may reach about 3.2 us.

6.6 Read data and errors
------------------------

RREADY falls only when the fetch buffer is close to full, early enough for the
skid buffer to take the beats in flight. A beat with RRESP other than OKAY is
written to the window as delivered and sets STATUS.AXI_READ_ERROR.

7 DPCM state format
===================

7.1 Block layout
----------------

State is stored at 8 bits per pixel in blocks of L pixels (8L bits). Block b
of row r occupies bytes STATE_BASE + r*W + b*L onwards. Block bit i is bit
(i mod 8) of byte i/8, and byte j of a beat is ``wdata[8j+7:8j]``. The code
width K depends on L.

.. table:: Block layout

   ===================  ============================  ====  ====  ====
   Field                Bits                          L=8   L=16  L=32
   ===================  ============================  ====  ====  ====
   Code width K                                       1     2     2
   Anchor pixel         [23:0]                        24    24    24
   Shift s_c            [24+3c+2 : 24+3c]             9     9     9
   Code of pixel k, c   33 + K*(3*(k-1) + c), K bits  21    90    186
   Unused, zero         rest                          10    5     37
   ===================  ============================  ====  ====  ====

Pixel k runs from 1 to L - 1. The anchor is pixel 0, stored raw, with colour c
in bits [8c+7:8c].

7.2 Dequantization and decoding
-------------------------------

A code value q (K bits, unsigned) with shift s stands for the step

.. code-block:: none

   step(q, s) = (2*q + 1 - 2^K) * 2^s

which is -1 or +1 times 2^s for K = 1, and -3, -1, +1 or +3 times 2^s for K = 2.
Pixel k of a block is decoded, per colour, as

.. code-block:: none

   r(0) = anchor
   r(k) = clamp(r(k-1) + step(q(k), s), 0, 255)

7.3 Composition of clamped adds
-------------------------------

A clamped add f(x) = clamp(x + o, lo, hi) with lo <= hi composes with
g(x) = clamp(x + o', lo', hi') into one clamped add:

.. code-block:: none

   g(f(x)) = clamp(x + o + o', clamp(lo + o', lo', hi'), clamp(hi + o', lo', hi'))

Each step is clamp(x + step, 0, 255). The decoder therefore forms r(k) from
the anchor with a tree of log2(L) levels instead of a chain of k adds. Over
inputs 0 to 255 an offset o beyond plus or minus 256 behaves as plus or minus
256, so each composed offset is saturated to that range and held in 10 bits.
The sum o + o' is formed at 11 bits before it is saturated. The reference model checks the rule
on every input of one colour.

7.4 Encoder
-----------

The encoder receives the next state N(x) of each pixel of a line and encodes
each block of L pixels per colour. The shift is chosen from the block's own
values:

.. code-block:: none

   m   = max over k = 1..L-1 of |N(k) - N(k-1)|
   s   = smallest s in 0..7 with (2^K - 1) * 2^s >= m, else 7

Then the closed loop runs at one pixel per cycle:

.. code-block:: none

   r(0) = N(0)                                  (the anchor)
   e    = N(k) - r(k-1)
   q(k) = clamp(floor((e + 2^K * 2^s) / 2^(s+1)), 0, 2^K - 1)
   r(k) = clamp(r(k-1) + step(q(k), s), 0, 255)

The loop (subtract, shift to quantize and back, add, clamp) closes in one core
cycle. The encoder buffers one block to choose the shifts while the loop runs
on the one before. W must be a multiple of L and of 16, so every line ends on
a whole block and a whole beat. The line's last beat is written when the
line's last pixel has been encoded.

The encoder writes one 16-byte beat per 16 pixels through a write buffer of
four beats. A beat that finds the buffer full is dropped, together with every
later beat of the frame. STATUS.STATE_DROPPED is set and the next frame uses
its target as state. The pixels are never held back for the write path.

8 Clocks, modes and resets
==========================

8.1 Clocks
----------

The table below gives the clocks. Each source port carries the clock's name.

.. table:: Clocks

   ==========  ==========  ===========  ==========================================
   Clock       Frequency   Period (ns)  Registers
   ==========  ==========  ===========  ==========================================
   core_clk    1000 MHz    1.000        AXI, fetcher, window, sampler, decoder,
                                        tables, interpolator, encoder, FIFO core
                                        sides
   pix_120     297 MHz     3.367        pixel domain in 120 Hz mode
   pix_90      222.75 MHz  4.4893       pixel domain in 90 Hz mode
   ring_clk    50 MHz      20.0         ring node and register file
   scan_clk    100 MHz     10.0         every register, in shift mode only
   ==========  ==========  ===========  ==========================================

A speed grade of the same RTL and footprint runs core_clk at 1050 MHz
(0.952 ns). Its setup uncertainty is 29 ps, and its crossing and reset
bounds are one core period of that grade. The AXI budgets stay at 0.65 ns,
and every other clock and budget is as above.

Each of core_clk, pix_120, pix_90 and ring_clk passes a test clock mux that
selects scan_clk when ``scan_mode`` is 1. The two pixel branches then meet in
one glitch-free mux whose enables are synchronized on the falling edge of each
source with cross-coupled enables, so its output never has a phase shorter
than half a period of the faster clock (1.684 ns). The mux output drives the
single pixel tree. In scan_mode the mux passes the 120 Hz branch, which then
carries scan_clk, whatever its select holds.

From release 1.5 each source samples the select in one register of its own
and tells the other source through one busy register that its enable is set
or on its way. A source enables only while the other is not busy, and its
second enable stage holds off while the other is busy, so the two enables
are never high together, also when a joint ring and pixel reset turns the
select back in the middle of a switch. The busy crossings must arrive within
500 ps, well inside the 1.122 ns between the two refresh periods. Such a
reset returns the mux to 120 Hz after the new source has passed at most two
whole periods. From an unknown state the mux settles within four pix_90
periods of the reset once both clocks run, inside the minimum reset length.

8.2 Refresh switch
------------------

The mux select is a pixel-domain register. It loads the committed REFRESH_90
bit only while the pixel domain is between frames, that is after the last
output pixel of a frame has left, so a ring write in mid-frame never moves the
clock. The switch takes at most 4 periods of each clock. The source must keep
``pixin_de`` low and send no vsync until 32 periods of the new clock after the
last output pixel, which the rule of section 3.2 already ensures.

8.3 Between frames
------------------

The pixel domain is between frames when no accepted frame is arriving and no
processed pair remains in the output delay line. An accepted frame is
arriving from the edge that registers its vsync rise until the edge that
registers its last pair (pair W/2 - 1 of line H - 1), or until the next
accepted vsync cuts it short. The pixel domain takes a pending committed
configuration (interface specification, COMMIT) in two parts. REFRESH_90 and
OUT_DELAY, which it alone uses, are taken at the first point between frames,
so a refresh switch always falls in the blank (section 8.2). The other
fields, which the core copies and of which the pixel domain uses W and H, are
taken only while the pixel domain is between frames and the core has begun
every frame that it has accepted. The core returns the count of the last
frame begun as a Gray count that steps by one (section 10), and the pixel
domain compares it with its own count of accepted frames. The set is
acknowledged to the ring domain when its second part is taken.

The core normally begins each frame at its frame start, long before the frame
has left, so both parts are taken together in the blank after the frame. When
the core begins a frame late, behind an output underflow, the second part
waits for the first point between frames after the core has begun every
accepted frame, which can be one or more frames later. Each frame therefore
keeps, in both domains, the fields held when it was accepted. While 16 or more
accepted frames wait, the two counts tell nothing, and a flag from the core
holds the second part off until the core begins the newest frame at a frame
start (section 4.2). With video stopped behind such a wait, the set stays
pending until a new frame has been accepted and begun, and is taken in the
blank after that frame. The pixel domain
accepts a vsync only while no processed pair remains in the output delay line.
A frame that is still arriving then ends short: STATUS.SYNC_ERROR is set, the
new frame keeps the configuration that the pixel domain holds, and it uses its
target as state.

8.4 Modes
---------

Three modes are timed.

.. table:: Modes

   ========  =======================================  ===================================
   Mode      Case analysis                            Clocks defined
   ========  =======================================  ===================================
   func120   scan_mode 0, scan_en 0, mux passes 120   core_clk, pix_120, pix_90, ring_clk
   func90    scan_mode 0, scan_en 0, mux passes 90    core_clk, pix_120, pix_90, ring_clk
   shift     scan_mode 1, scan_en 1                   scan_clk
   ========  =======================================  ===================================

8.5 Resets
----------

Each domain has an active-low reset input: ``rst_core_n``, ``rst_pix_n`` and
``rst_ring_n``. Assertion is asynchronous. Each input passes a two-stage
synchronizer in every domain that shares a crossing with its own, and the
synchronized resets act synchronously. The synchronizer clears at once but
holds its output until the next rising edge of the domain's clock, so no
register or clock gate enable sees the fall between two edges. The domain's
registers take their reset values at the second rising edge after the input
falls, and from that edge its ports are idle. A reset ends, in a domain, at
the second rising edge of that domain's clock after the input rises.
scan_mode bypasses the synchronizers.

From release 1.6 the AXI request VALID outputs are also gated by
``rst_core_n`` itself, so each is low within one core period less the
650 ps AXI output delay of the fall (350 ps, and 302 ps in the speed grade),
as a master with asynchronously cleared VALID registers would be. The path
is bounded by the reset ports' maximum delay, never a false path. The
interconnect shares the reset as its ARESETn, so it is in reset when the cut
arrives. At its first edge after the fall it can still see VALID high, or a
pulse shorter than the bound where a VALID register rises at that edge, and
from its second edge it sees VALID low. The ring and pixel outputs keep their
cut at the second clock edge, and the ring input ignores bytes from that
edge, because their receivers do not share the reset. Cut at an arbitrary
time, ring_out_valid would fall inside the next node's 10 ns input window,
whose accept drives a clock gate's enable and two registers, so a byte could
be taken and not forwarded, or the latch could go metastable. The next node
can be the other eye's instance, reset alone. The pixel outputs to the late
warp are alike. In shift mode the resets are held high, so the gate passes
VALID. In a capture cycle with ``rst_core_n`` low the pins fall at once
rather than at the second edge.

.. table:: Effect of each reset

   ===========  ===============================================================
   Reset        Effect
   ===========  ===============================================================
   rst_core_n   Core and pixel pipelines, both FIFOs (both pointer ends), the
                frame in progress, the AXI master (it is the port's ARESETn),
                and the core and pixel ends of every crossing with the ring.
   rst_pix_n    Pixel and core pipelines, both FIFOs, the frame in progress,
                and the pixel and core ends of every crossing with the ring.
                The AXI master is not reset: it completes every write in its
                buffer and discards the data of every read issued before the
                reset. The next frame's first read waits until no read or
                write is outstanding.
   rst_ring_n   The register file returns to its defaults. A table word in
                flight is either written whole or lost. The core and pixel
                domains keep the configuration that they hold and run on
                it until the next COMMIT is taken.
   ===========  ===============================================================

A reset of one domain alone keeps the pixel domain's configuration and the
refresh select, so the pixel clock does not change. Both return to their
defaults only while ``rst_ring_n`` is low together with ``rst_pix_n`` or
``rst_core_n``, as at power-up. After a core or pixel reset, processing
restarts with the next accepted frame.
A COMMIT pending when such a reset starts is taken after it ends, at the next
point between frames, and a set already taken may be sent and taken again
with the same content, BUSY.COMMIT_PENDING reading 1 until then. A ring
reset sends no configuration. A COMMIT that the
pixel domain has not taken when a ring reset starts is abandoned with the
register file, one held over from an earlier core or pixel reset included,
although the pixel domain may still take it at its first edge after the fall.
A core or pixel reset alone after a ring reset leaves the domains on the set
that they hold. The register file then reads its defaults, and the next
COMMIT takes the whole shadow set, so every shadow register must be written
again before it. Resets that overlap at the inputs by less than 1 ns, or are
apart by less than 1 ns, may be taken either as together or as alone. Table
contents are never reset.

Each reset input must stay low for at least 60 ns, three periods of ring_clk,
the slowest clock that every reset reaches. The ring domain clears its end of
each crossing at its second edge after the input falls, up to 41 ns after the
fall with the 1 ns allowed from the port to the synchronizer, and the other
end leaves reset two of its own edges after the input rises. The 60 ns keep
the cleared end visible to the other end before it leaves reset, and every
domain sees its reset for at least two of its own edges.

9 Tables and interpolation
==========================

9.1 Table word
--------------

Each colour has a table of 256 words of 128 bits, the cells of a 17 x 17 grid
over state and target. The word at address {i, j} holds cell (i, j). Byte
b = 8*phase + 4*quantity + corner, where quantity 0 is drive and 1 is next
state, and the corners are:

.. table:: Table corners

   ======  ===============
   Corner  Grid point
   ======  ===============
   0       (i, j)
   1       (i, j + 1)
   2       (i + 1, j)
   3       (i + 1, j + 1)
   ======  ===============

9.2 Interpolation
-----------------

Per colour, with state S and target T, i = S[7:4], j = T[7:4], ws = S[3:0]
and wt = T[3:0]. For each quantity and phase, with corner bytes c0 to c3:

.. code-block:: none

   val = ( c0*(16-ws)*(16-wt) + c1*(16-ws)*wt
         + c2*ws*(16-wt)      + c3*ws*wt + 128 ) >> 8

The two phases are then blended by the row's backlight phase p(y):

.. code-block:: none

   out = ( val0*(256-p) + val1*p + 128 ) >> 8

Drive is the output pixel. Next state goes to the encoder. When ENABLE is 0
the output pixel is the target.

9.3 Backlight phase
-------------------

.. code-block:: none

   p(y) = ( SCHED_BASE + ((y * SCHED_SLOPE) >> 8) ) mod 256

SCHED_BASE is 8 bits and SCHED_SLOPE is 16 bits, unsigned, in rows of 1/256.

9.4 Table writes
----------------

A ring write of a table word is applied in the first core cycle in which the
pipeline does not read that colour's table. A write during active video
therefore changes the cells for later pixels of the same frame.

10 Crossings
============

Every crossing uses one of the schemes below. Data-path delay on each is
bounded at one core period (1.0 ns, and 0.952 ns in the speed grade). From
ECO 4 on, the busy crossings of the glitch-free mux are bounded at 500 ps
instead (section 8.1).

.. table:: Crossings

   ===============  ==============  =============================  =====================================
   From             To              Signals                        Scheme
   ===============  ==============  =============================  =====================================
   pixel            core            ingress write pointer,         7-bit Gray, registered, two-stage
                                    egress read pointer            synchronizer
   core             pixel           ingress read pointer,          the same
                                    egress write pointer
   pixel            core            accepted frame start           toggle and synchronizer
   pixel            core            frame configuration, but for   held from between frames until the
                                    REFRESH_90 and OUT_DELAY       frame has begun in the core and has
                                                                   left, copied when the core begins it
   core             pixel           count of the last frame        4-bit Gray, registered, stepping by
                                    begun                          one, two-stage synchronizer
   core             pixel           16 frames waiting              level and synchronizer
   ring             pixel           committed configuration        held until acknowledged, with a
                                                                   synchronized request toggle
   pixel            ring            configuration acknowledge      toggle and synchronizer
   ring             core            table word                     held, request toggle, acknowledge
   core, pixel      ring            status events                  toggle and synchronizer per event
   reset inputs     each domain     rst_*_n                        reset synchronizer
   ===============  ==============  =============================  =====================================

11 Physical plan
================

11.1 Memories
-------------

The block holds nine SRAMs, each behind a wrapper that registers its inputs
and its read data. Only a typical timing view exists, so timing derates them
by 10%. Clock to output is 218 ps; setup and hold are 50 ps.

.. table:: Memories

   ============================  ==================  ============  ======================
   Instance                      Macro               Words x bits  Contents
   ============================  ==================  ============  ======================
   u_ingress.u_ram               fakeregfile_64x64   64 x 64       input pairs and marks
   u_egress.u_ram                fakeregfile_64x64   64 x 64       output pairs and marks
   u_window.u_bank0 to u_bank3   fakeram_256x128     256 x 128     state window
   u_tables.u_red, u_green,      fakeram_256x128     256 x 128     table cells
   u_blue
   ============================  ==================  ============  ======================

A FIFO macro writes one cycle after its request register, so each Gray
pointer counts a write or a read only from the edge at which the macro
performs it.

From release 1.3 each macro clock pin, and each port clock of a FIFO macro,
passes a clock gate enabled by the registered request that the macro samples
(ce_in, wen_in or ren_in), so the macro is clocked only in cycles with an
access. A macro acts on an edge only when that enable is high, so its
accesses are unchanged. In shift mode scan_en opens the gates.

11.2 Floorplan
--------------

The macros take 10,300 um2. At 48,000 cells and 54% utilization the core is
about 27,000 um2, 201 x 134 um with the long side north. The outline is fixed
at RTL freeze from the measured area. The frozen core is 226.80 x 151.20 um,
and run S3 placed 53.9% of it.

The seven 256 x 128 macros stand in one row flush with the south core edge,
unrotated or mirrored about the vertical axis so that their pins face 16 um
channels in pairs. The window banks are west of centre and the table banks
east of centre. A 50 um logic band runs along the north edge with the AXI port
registers against their pins. The ingress FIFO stands at the west edge above
the macro row with its pins facing east, and the egress FIFO at the east edge
with its pins facing west. Macros block M1 to M4 only. Signals use M1 to M7,
and M8 and M9 carry the top's grid.

11.3 Clock trees
----------------

core_clk enters at the north centre. Its tree includes the SRAM clock pins,
through their clock gates from release 1.3,
with at most 80 ps of skew and 350 ps of insertion at SS. pix_120 and pix_90
enter at the south centre. One pixel tree leaves the glitch-free mux and
branches west to the ingress FIFO and the pixel input registers and east to
the egress FIFO and the output registers, with at most 80 ps of skew and
420 ps of insertion in both refresh modes.

11.4 Power
----------

The grid has M1 and M2 rails, straps on M5, M6 and M7, and the top grid on M8
and M9. M5 straps cross every macro to join its M4 supply pins. Static IR drop
is at most 2% per rail at TT, with 2.5 mW for each 256 x 128 macro and 0.8 mW
for each 64 x 64 macro.

11.5 Size
---------

The planned size is 48,000 placed cells. BLOCK_PIXELS sets the decoder's size
most. The first synthesis counts the cells per unit, and BLOCK_PIXELS is then
set within 8 to 32 to come nearest the planned size. The first placements gave
37,040 cells at L = 8 (run P1) and 48,455 at L = 16 (run P2), taps aside, so
BLOCK_PIXELS is 16.

11.6 Spare cells
----------------

From release 1.6 both layouts hold spare cells, so that a later fix can be
made in metal and vias alone. They are about 1% of the final cells, 669 of
51,968 placed cells other than fill and taps. They stand in clusters, each a
fixed mix of cells in one or more pieces. A piece is one row of cells two
sites apart, with its own tie cells, in the free span of a row nearest to
the cluster's anchor. A free span holds no standing cell and no standing
wire or via on M1 or M2, so no standing wire moves when the spares are
placed and their ties routed. Every input of a spare is tied low, but for
the set and reset of the reset flop, which are tied high. Every output is
open. Each spare is marked dont_touch.

The mixes are given below. The library has no two-input mux cell, so AO22x1
with a spare inverter serves as one.

.. table:: Spare mixes

   =======  ======  =================================================================
   Kind     Cells   Masters
   =======  ======  =================================================================
   full     17      INVx1, INVx4, BUFx2, BUFx4, NAND2x1, NOR2x1, AND2x2, OR2x2,
                    AOI21x1, OAI21x1, XOR2xp5, AO22x1 (RVT), SDFHx1 and
                    DFFASRHQNx1 (LVT), TIEHIx1, two TIELOx1, in two pieces
   channel  23      the cells of a full cluster in eight pieces of one or two cells,
                    each with a TIELOx1
   axi      21      a full cluster with two more BUFx4 and two more AND2x2 in SLVT
   route    4       two BUFx4 and one AND2x2 in SLVT, and a TIELOx1
   =======  ======  =================================================================

The clusters below are placed. A grid covers the standard-cell area so that
every register lies within 25 um of a cluster: seven columns in two rows
across the north band, two points in each 16 um channel of the macro row,
and three in each of two columns of the centre gap. The channels have only
short free spans beside the macro pins, so their clusters and one in the
centre gap come in pieces of one or two cells. Further clusters stand beside
the AXI handshake pins, the pixel input and output pins, the ring, frame sync
and reset pins, the pixel clock mux, where ECO 1 and ECO 4 landed, the reset
synchronizers, where ECO 2 landed, and the FIFO macro clock gates, where
ECO 3 landed. Route clusters of SLVT buffers stand about 45 um apart on the
way from the rst_core_n pin north through the centre gap to the AXI VALID
ports, so that a cut of VALID by the raw reset can be made in metal within
the 302 ps of the speed grade (section 8.5).

.. table:: Spare clusters

   ===============  ========  ======  ============================================================
   Clusters         Kind      Count   Anchor
   ===============  ========  ======  ============================================================
   grid_01-14       full      14      north band, x from 17.3 to 211.7 um, y 102.0 and 135.5
   grid_15-20       channel   6       channels at x 26.9, 76.3 and 204.2 um, y 21.0 and 63.0
   grid_21-26       full      6       centre gap at x 116.5 and 147.3 um, y 15, 43 and 71,
                                      grid_22 as a channel cluster
   axi_read         axi       1       AR and R handshake pins
   axi_write        axi       1       AW, W and B handshake pins
   pixel_in         full      1       pixin pins
   pixel_out        full      1       pixout pins
   ring             full      1       ring, frame sync and reset pins
   pixel_mux        full      1       glitch-free mux registers
   reset_sync       full      1       reset synchronizer registers
   fifo_in          full      1       ingress FIFO macro clock gates
   fifo_out         full      1       egress FIFO macro clock gates
   route_01-06      route     6       x 141 um at y 6, 48, 92 and 134, then y 146 at x 100 and 62
   ===============  ========  ======  ============================================================

On both layouts every register lies within 25 um of a cluster's centroid.
The farthest is 23.8 um away on the 1.0 GHz layout and 24.1 um on the speed
grade's (make spare-check). Every cluster's centroid lies within 25 um of its
anchor. The pin anchors lie on the die edge, beyond the FIFO macros at the
west and east edges, so those clusters stand up to 22 um inside.

11.7 Compact derivative
-----------------------

From release 1.7 a compact derivative holds the block's function on at most
80% of release 1.0's die, 28,755 um2 of 35,944 um2. Its RTL is the hand-off
RTL of section 11.8, synthesized afresh at 1.0 GHz and laid out afresh with
the 1.0 GHz constraints, so scan, clock gating, modes, crossings, the mux
hand-over, the macro clock gates and the VALID cut at a reset are those of
the full-size layouts. Every target of the 1.0 GHz grade applies, with the die goal
in place of release 1.0's outline. The 54% utilization rule fixed release
1.0's outline, which both grades keep. The compact's outline is set by its
die goal instead, at about 69% placed utilization of cells, taps, spares and
macros, and its floorplan check holds that figure.

The core is written as a fixed size on the floorplan's grid of 0.432 um
across and 2.16 um up, because a utilization is rounded up to that grid and
a 1.5:1 core of 27,280 um2 so entered becomes a 29,295 um2 die. The
floorplan stops on a die over the goal. The macro row needs 181.04 um with
its 16 um channels, and the logic band above the 84 um macros must be at
least 45 um high, so three 1.5:1 cores fit. They are compared below from
the measured areas and the geometry of the macro row.

.. table:: Candidate outlines

   =======  ===============  =========  ==========  ==========  ===========  =======================
   Outline  Core (um)        Die (um2)  Logic band  Centre gap  Core centre  Window banks' east edge
                                        (um)        (um)        (um)         against the core centre
   =======  ===============  =========  ==========  ==========  ===========  =======================
   a        200.88 x 133.92  28,367     49.92       35.84       102.60       1.56 um west
   b        197.64 x 131.76  27,483     47.76       32.60       100.98       0.06 um east
   c        194.40 x 129.60  26,613     45.60       29.36       99.36        1.68 um east
   =======  ===============  =========  ==========  ==========  ===========  =======================

The window banks fill their pairs from the west core edge, so their east
edge stands at 101.04 um on every outline. The floorplan puts the window
banks west of the core centre and the table banks east of it, with the
clock cluster and the pixel clock pins in the gap between them, and only
outline a keeps that order. The cells take 7,812 um2 at synthesis, counted
at their scan twins' size, and the macros 10,300 um2. On outline a the
cells, taps and spares fill 49.6% of the rows' free area at placement and
51.4% in the final layout, where cells and macros take 70.0% of the core.
The routing demand at the macro pins, the 512-bit window reads and the
384-bit table words, leaves by the 16 um channels, which are the same on
every outline. Each outline was placed and routed globally by the flow
(make DERIVATIVE=compact outline-study). Outline a routed with 19 gcell edges
over the router's adjusted capacity, all in the channels of the window
banks and all with free tracks, and met setup by 27.5 ps at global route.
Outline b routed with 3 such edges and the same slack but breaks the order
of the macro row, and outline c stops at the placement of its spare cells,
which find no free span near the pixel output pins. Outline a is the compact's outline.

Against release 1.0's floorplan the following moved, each because the core
is 25.92 um narrower and 17.28 um lower. The macro row keeps its order,
orientations and channels, flush with the south and west core edges, so the
window banks and the ingress FIFO stand where they stood. The table banks
and the egress FIFO move west with the east edge, and the centre gap narrows
from 61.76 to 35.84 um. The logic band narrows from 67.20 to 49.92 um. The
pins keep their sides and order. core_clk enters at the north centre and the
pixel clocks at the south centre of the gap, so these entry points move with
the centres. The power grid keeps its structure, with the top's straps on M8
and M9 at the 21.6 um pitch from the same offset, so it has fewer straps.

The pixel mux is designed in from the annotated slew table of release 1.6.
The driver of each gate's enable is placed with the clock cluster, because
placement had pulled it 35 um north towards its other input, scan_mode's
wide net, where its wire slowed the enable to 63 ps at SS against the
clock's 24 ps. It takes the master of that gate's clock driver, NAND2x2 in
SLVT (NOR2x2 for the 90 Hz enable, which is a NOR). Four free sites are left
on each side of the gates, their enable drivers and the combine cell, so
that a later ECO can size one of them up in place (make mux-sites). On the final
netlist with sign-off's parasitics the annotated switch runs give a
shortest phase of 1.6839 ns at SS and 1.6835 ns at FF (run S24), short of
the 1.684 ns limit. In release 1.7's layout of ECO 6's RTL (run S19) they
were 1.6836 ns at SS and 1.6840 ns at FF, where the clock path's own
distortion was +0.37 ps by the timer with the enables held, so the
shortfall lies in the clock cells' own balance.

The spare cells follow section 11.6 with the compact's own plan: 605
spares, 1.14% of 53,042 final cells other than fill and taps, in 33
clusters. Seven columns in two rows cover the logic band, two points each of
the three 16 um channels and four points the centre gap, and further
clusters stand at the AXI handshake pins, the pixel and ring pins, the
reset synchronizers, the FIFO macro clock gates and the clock cluster. The
VALID cut is in the RTL, so the route clusters are not needed. The spares
are placed with the standard cells before the clock tree, each piece in the
free span nearest its anchor, fixed, tied and marked dont_touch, and the
spare flops stay off the scan chains. Every register lies within 25 um of a
cluster, the farthest 21.6 um away.


11.8 Full-size layouts
----------------------

From release 1.8 the hand-off RTL is release 1.0's RTL with every patch of
the ECOs applied in order, then the port fixes of release 1.8 (sections
3.3, 4.3 and 8.5), the frame numbers of release 1.9 (section 4.2) and the
configuration hold of release 1.10 (section 8.3). It is laid out afresh at
1.0 GHz and, with the speed
grade's constraints, at 1.05 GHz, by the same stage scripts as release 1.0,
and on the compact outline of section 11.7. The two full-size layouts keep
release 1.0's outline, macro sites and power grid, and take every pin from
release 1.0's floorplan, so the block stands in the same spot of the top with
the same pins as every earlier release. The pixel mux, its enable drivers in
the clock cluster and their free sites follow section 11.7.

The spare cells follow section 11.6 with the clusters of ECO 5's plan but
for the route clusters, which the VALID cut in the RTL makes unnecessary.
The pixel mux's cluster is anchored in the centre gap above the macro row,
where the clock tree stage moves the clock cluster. The spares are placed
before the clock tree as in section 11.7. Their counts are given below.

.. table:: Spare cells by layout

   ============  ======  ========  ============  ===========================
   Layout        Spares  Clusters  Final cells   Farthest register (um)
   ============  ======  ========  ============  ===========================
   1.0 GHz       645     35        52,422        23.3
   1.05 GHz      645     35        52,306        23.8
   Compact       605     33        53,042        22.1
   ============  ======  ========  ============  ===========================

The scan_en and scan_mode trees are held constant by case analysis in every
mode, so the flow's timer gives them no slew after placement, which builds
them by load and fanout. Sign-off checks their slews all the same, and on
the first full-size layouts found 30 pins at 0.338 ns and 23 at 0.359 ns
against the 0.32 ns limit, each behind an INVx1 of the tree. The last layout
stage therefore repairs both trees with their case analysis taken off, and
then sets it again.

The routed repairs of the three layouts aim at 40 ps of setup margin and
6 ps of hold margin, against the 10 ps and 4 ps of release 1.0's flow. The
sign-off timer reads the hold at the SRAM address pins about 2.4 ps below
the flow's, and the AXI READY paths would otherwise keep whatever slack
placement gives them once they clear 10 ps. The two full-size layouts aim at
8 ps of hold, because sign-off read their AXI WREADY and SRAM write-enable
hold 3 to 3.6 ps below the flow's.

At 1.05 GHz the reset bound of 302 ps draws the setup repair into the reset
input nets, which then met logic with no port buffer, so those nets are kept
once the port buffers are placed. The last stage's hold repair there keeps
the setup slack that routing left, up to the routed margin, and the last
stage repairs setup up to that margin even where nothing misses, because
its hold repair had taken the AXI ARREADY path from +16 to +4 ps.

The glitch-free mux's combine cell, a NAND2xp67, always drives one BUFx4
delay buffer ahead of the pixel tree. The tree balance for scan shift adds
such buffers only where the pixel tree arrives early, and where it added
none the combine cell drove the tree's BUFx16f root, whose load made its
rise about 2 ps slower against its fall and shortened the high phase by as
much.
