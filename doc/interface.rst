.. ---------------------------------------------------------------------------
.. interface.rst  Whewellite-RTC ports, registers and ordering rules
.. ---------------------------------------------------------------------------

==========================================
Whewellite-RTC Interface Specification
==========================================

1 Ports
=======

Every port is a scalar or a packed vector. The table lists them by interface.

.. table:: Ports

   ==================  ====  =====  ===========  ================================================
   Port                Dir   Width  Clock        Function
   ==================  ====  =====  ===========  ================================================
   core_clk            in    1      (clock)      core clock, 1000 MHz
   pix_120             in    1      (clock)      pixel clock for 120 Hz, 297 MHz
   pix_90              in    1      (clock)      pixel clock for 90 Hz, 222.75 MHz
   ring_clk            in    1      (clock)      ring clock, 50 MHz
   scan_clk            in    1      (clock)      scan shift clock, 100 MHz
   rst_core_n          in    1      async        core reset, also the AXI port's ARESETn
   rst_pix_n           in    1      async        pixel reset
   rst_ring_n          in    1      async        ring reset
   axi_arid            out   4      core_clk     always 0
   axi_araddr          out   32     core_clk     burst address
   axi_arlen           out   8      core_clk     beats minus one, at most 15
   axi_arsize          out   3      core_clk     always 4 (16 bytes)
   axi_arburst         out   2      core_clk     always 1 (INCR)
   axi_arvalid         out   1      core_clk
   axi_arready         in    1      core_clk
   axi_rid             in    4      core_clk     not used
   axi_rdata           in    128    core_clk
   axi_rresp           in    2      core_clk     other than 0 sets AXI_READ_ERROR
   axi_rlast           in    1      core_clk
   axi_rvalid          in    1      core_clk
   axi_rready          out   1      core_clk
   axi_awid            out   4      core_clk     always 0
   axi_awaddr          out   32     core_clk     beat address, 16-byte aligned
   axi_awlen           out   8      core_clk     always 0 (one beat)
   axi_awsize          out   3      core_clk     always 4
   axi_awburst         out   2      core_clk     always 1 (INCR)
   axi_awvalid         out   1      core_clk
   axi_awready         in    1      core_clk
   axi_wdata           out   128    core_clk
   axi_wstrb           out   16     core_clk     always all ones
   axi_wlast           out   1      core_clk     always 1
   axi_wvalid          out   1      core_clk
   axi_wready          in    1      core_clk
   axi_bid             in    4      core_clk     not used
   axi_bresp           in    2      core_clk     other than 0 sets AXI_WRITE_ERROR
   axi_bvalid          in    1      core_clk
   axi_bready          out   1      core_clk
   pixin_de            in    1      pixel        input data enable
   pixin_data          in    48     pixel        two input pixels
   pixout_de           out   1      pixel        output data enable, pixin_de delayed by D
   pixout_data         out   48     pixel        two output pixels, zero while pixout_de is low
   fs_vsync_in         in    1      pixel        frame sync, rising edge starts a frame
   fs_vsync_out        out   1      pixel        fs_vsync_in delayed by D
   ring_in_valid       in    1      ring_clk     ring byte valid
   ring_in_data        in    8      ring_clk     ring byte
   ring_out_valid      out   1      ring_clk
   ring_out_data       out   8      ring_clk
   scan_mode           in    1      static       test mode: scan clock and reset bypass
   scan_en             in    1      scan_clk     scan shift enable
   scan_in             in    16     scan_clk     chain inputs
   scan_out            out   16     scan_clk     chain outputs
   ==================  ====  =====  ===========  ================================================

"Pixel" is pix_120 in 120 Hz mode and pix_90 in 90 Hz mode, through the
glitch-free mux. Port timing is given in the table below, from the mean clock
arrival at the port registers. Every port is driven by BUFx4_ASAP7_75t_R and
loaded with 5 fF.

.. table:: Port timing

   ================  ============  ========================  =========
   Ports             Side          Budget                    Clock
   ================  ============  ========================  =========
   axi_*             north         in and out 0.65 ns        core_clk
   pixin_*           west          input 45% of period       pixel
   pixout_*          east          output 40% of period      pixel
   fs_*              south         in and out 50%            pixel
   ring_in_*         south         input 50%                 ring_clk
   ring_out_*        south         output 50%                ring_clk
   rst_*_n           south         1 ns to the synchronizer
   scan_*            south         in and out 50%            scan_clk
   ================  ============  ========================  =========

AR and R pins lie on the north-west half and AW, W and B on the north-east
half, in bit order.

2 AXI4 master
=============

2.1 Reads
---------

Reads fetch state rows as described in the specification (State window and
fetcher). Bursts are INCR of 16-byte beats, 1 to 16 beats, never crossing a
4 KB boundary, all with ID 0. Responses are expected in order. At most 16
bursts are outstanding.

2.2 Writes
----------

Each state beat is one single-beat write (AWLEN = 0) to a 16-byte-aligned
address, with all strobes set. AWVALID and WVALID of a beat rise in the same
cycle, and each falls after its own handshake. BREADY is high whenever the
core is out of reset.

2.3 Request channels
--------------------

AR, AW and W use forward register slices: the output registers load whenever
the raw READY input is high or VALID is low. VALID never falls before its
handshake, and the payload does not change while VALID waits. Every other AXI
output comes straight from a register, and every input goes straight into one.
``rst_core_n`` is the port's ARESETn. The VALID registers clear at the second
rising edge of core_clk after it falls and stay low until the reset ends
(specification, Resets), so the interconnect must keep its side of the port
in reset at least that long, which the minimum reset length ensures.

From release 1.6 ARVALID, AWVALID and WVALID are also gated by ``rst_core_n``
itself, so each pin is low within 350 ps of the fall at the block's pin
(302 ps in the speed grade) and stays low until the reset ends. The
interconnect samples the pins 650 ps before each core edge, so it sees VALID
low from its second edge after the fall. At its first edge after the fall it
can still see VALID high, or a pulse shorter than the bound where a VALID
register rises at that edge, and it must take no transfer at that edge. The
other AXI outputs keep their registered values until the second rising edge.
Up to release 1.5 the three pins were low only from the second rising edge
after the fall.

2.4 Errors
----------

A read beat with RRESP other than OKAY is used as delivered and sets
STATUS.AXI_READ_ERROR. A write response other than OKAY sets
STATUS.AXI_WRITE_ERROR and makes the next frame use its target as state.

3 Register ring
===============

3.1 Packets
-----------

The ring carries packets of bytes. A packet is a run of cycles with
``ring_in_valid`` high, and packets are separated by at least one idle cycle.

.. table:: Packet bytes

   ======  ========  =============================================================================
   Byte    Name      Content
   ======  ========  =============================================================================
   0       HOP       hop count
   1       CMD       bit 7 DONE, bits [1:0]: 1 write, 2 read, other bits passed unchanged
   2       ADDR_HI   register address [15:8]
   3       ADDR_LO   register address [7:0]
   4 ..    DATA      one or more data bytes, for addresses ADDR, ADDR + 1, ... modulo 2^16
   ======  ========  =============================================================================

Every node forwards every byte one ring_clk cycle later. A node forwards a
HOP other than 0 as HOP - 1, and HOP = 0 unchanged. A node that receives
HOP = 0 with DONE clear executes the packet: it forwards it with DONE set,
writes each data byte to its register (write), or replaces each data byte with
the register's value (read). A packet whose CMD bits [1:0] are 0 or 3 is
executed without effect. It leaves with DONE set and its data unchanged, and
sets no STATUS bit. A packet with DONE set is never executed, and since an
executed packet carries HOP = 0, it passes every later node unchanged. The
two instances on the processor therefore need no strap.

The CMD byte has left the node before the address arrives, so an access to no
register, or a write to a read-only register, is reported in STATUS.RING_ERROR
instead of the packet. Each data byte is handled on its own: a byte for a
register is written or read as usual, a write to no register or to a read-only
register changes nothing, and a read of no register returns 0x00.

3.2 Reset and packet boundaries
-------------------------------

The ring domain is in reset from the second rising edge of ring_clk after
``rst_ring_n`` falls (specification, Resets). While it is in reset,
``ring_out_valid`` is low and input bytes are ignored. A packet that is in progress when a reset ends is ignored whole,
and the node waits for ``ring_in_valid`` to fall before it takes a new packet.
A packet whose first byte arrives in the first cycle after the reset ends is
accepted. The reset ends at the second rising edge of ring_clk after
``rst_ring_n`` rises.

4 Registers
===========

4.1 Register map
----------------

Registers are bytes. Multi-byte registers are little-endian, and bits beyond a
field's width read as 0. "Shadow" registers take effect only through COMMIT
(section 4.3).

.. table:: Register map

   ===============  ==============  ======  ===========  =======================================
   Address          Name            Access  Reset        Content
   ===============  ==============  ======  ===========  =======================================
   0x0000           ID              R       0x57         block identifier
   0x0001           VERSION         R       0x01
   0x0002           STATUS          R/W1C   0x00         sticky event flags (section 4.2)
   0x0003           BUSY            R       0x00         bit 0 COMMIT_PENDING, bit 1 TABLE_BUSY,
                                                         1 from a table launch until its word is
                                                         written into the table and the core's
                                                         acknowledge has reached the ring domain
   0x0004           COMMIT          W       (none)       any write requests a commit
   0x0010           CONTROL         RW sh.  0x00         bit 0 ENABLE, bit 1 REFRESH_90
   0x0011           OUT_DELAY       RW sh.  64           output delay D in pixel clocks, 32..127
   0x0012..0x0013   WIDTH           RW sh.  2048         W, 12 bits, multiple of 16 and of L
   0x0014..0x0015   HEIGHT          RW sh.  2048         H, 12 bits, 8..2048
   0x0016           BLOCK           R       L            BLOCK_PIXELS
   0x0018..0x001B   U0              RW sh.  0            28-bit signed, 14 fraction bits
   0x001C..0x001F   V0              RW sh.  0            28-bit signed, 14 fraction bits
   0x0020..0x0022   A               RW sh.  0x04000      20-bit signed, 14 fraction bits
   0x0024..0x0026   B               RW sh.  0            20-bit signed
   0x0028..0x002A   C               RW sh.  0            20-bit signed
   0x002C..0x002E   D               RW sh.  0x04000      20-bit signed
   0x0030           SCHED_BASE      RW sh.  0            backlight phase at row 0
   0x0032..0x0033   SCHED_SLOPE     RW sh.  0            phase step per row, in 1/256
   0x0040..0x0043   STATE_BASE0     RW sh.  0x00000000   state buffer 0, bits [3:0] read 0
   0x0044..0x0047   STATE_BASE1     RW sh.  0x00400000   state buffer 1, bits [3:0] read 0
   0x0100           TABLE_SELECT    RW      0            2 bits, colour: 0 blue, 1 green, 2 red
   0x0101           TABLE_ADDR      RW      0            table word address {i, j}
   0x0110..0x011F   TABLE_DATA      RW      0            staged table word, byte 0 first
   ===============  ==============  ======  ===========  =======================================

A write to TABLE_DATA byte 15 (0x011F) launches the write of the staged word
to table TABLE_SELECT at TABLE_ADDR and then increments TABLE_ADDR (modulo
256), also when the launch is dropped. COMMIT reads as 0x00. OUT_DELAY holds
7 bits. A colour table is therefore loaded by 256 packets of 16 data bytes
starting at 0x0110. TABLE_SELECT = 3 selects no table, and its launches are
dropped. Values outside the stated ranges of OUT_DELAY, WIDTH and HEIGHT are
not supported.

4.2 Status
----------

.. table:: STATUS bits

   ===  =================  ===============================================================
   Bit  Name               Set when
   ===  =================  ===============================================================
   0    AXI_READ_ERROR     a read beat has RRESP other than OKAY
   1    AXI_WRITE_ERROR    a write response has BRESP other than OKAY
   2    STATE_DROPPED      a state beat found the write buffer full
   3    INGRESS_OVERFLOW   an input pair found the ingress FIFO full
   4    EGRESS_UNDERFLOW   an output slot found its pair missing
   5    SYNC_ERROR         a vsync rise came while the pixel domain was not between frames
   6    TABLE_OVERRUN      a table word was launched while the previous one was in flight
   7    RING_ERROR         a packet addressed no register, or wrote a read-only register
   ===  =================  ===============================================================

Writing 1 to a bit clears it. An event and a clearing write in the same cycle
leave the bit set. Bits 0 to 2 are set at most 65 core cycles plus 3 ring
clocks after the AXI handshake of the error response or the drop of the beat,
and bits 3 to 5 at most 33 pixel clocks plus 3 ring clocks after the pixel
clock edge at which the pair or vsync enters the input registers or the slot
enters the output registers. Events that the core or pixel domain report while
the ring domain is in reset are lost.

4.3 COMMIT
----------

The shadow registers are written freely. A write to COMMIT requests that the
whole shadow set takes effect. If no earlier set is pending, the ring domain
copies the shadow set into the committed set at once and sends it to the pixel
domain. Otherwise the request waits, and the copy is made when the earlier set
has been acknowledged, with the shadow values of that moment. BUSY.COMMIT_PENDING
is 1 from the request until the pixel domain has acknowledged.

The pixel domain takes a pending set in two parts (specification, section
Between frames). REFRESH_90 and OUT_DELAY, which the pixel domain alone uses,
are taken at the first point between frames. Every other field is taken at the
first point between frames at which the core has begun every frame that the
pixel domain has accepted, and fewer than 16 accepted frames wait. That is the
same point unless the core begins a frame late, when the frame before it is
still in the core (specification, section Frame start in the core). The set is
acknowledged when its second part is taken. The core copies the pixel domain's
fields when it begins a frame.

With no earlier set pending and the pixel domain between frames, the pixel
domain takes the first part at most 2 ring clocks plus 3 pixel clocks after the
ring clock edge that takes the COMMIT data byte. It takes the second part in
the same bound if every accepted frame was begun in the core at least 3 pixel
clocks plus 16 core clocks before, and fewer than 16 frames wait.

The first part therefore takes effect in the pixel domain at the first accepted
frame that starts after it is taken. The second part takes effect as a whole,
in both domains, at the first accepted frame that starts after the pixel
domain has taken it, and a frame keeps the fields held when it was accepted,
however late the core begins it. A warp is never torn, and a change of W and H
reaches both domains in the same frame.

5 Ordering rules
================

Where two requests can meet on one address or resource, the outcome is given
below.

.. table:: Outcomes of meeting requests

   ======================================  ==================================================================
   Case                                    Outcome
   ======================================  ==================================================================
   window read and fetch write in one      The read goes first. The fetch write waits in the fetch buffer and
   bank in one cycle                       is applied in a later cycle; the issue is held for one cycle only
                                           when the buffer would overflow. A row is read only once it is
                                           complete, so a read never meets a write of the same row.
   table write and pipeline read of the    The read goes first. The write is applied in the first cycle in
   same colour's table                     which the pipeline does not read that table. Pixels that read the
                                           word before that cycle use the old word, later pixels the new one.
                                           The order within a frame is therefore free, and each pixel sees
                                           either the whole old or the whole new word.
   COMMIT and an accepted frame start      A part of a set taken by the pixel domain before the vsync rise
                                           applies to that frame in both domains. A part that arrives later
                                           waits for the next point at which it may be taken (section 4.3).
                                           Where the core begins a frame late while the pixel domain is
                                           between frames, the second part is taken from 2 pixel clocks to 3
                                           pixel clocks plus 16 core clocks after that begin, which the ports
                                           do not show, so a frame whose vsync rise falls in that window may
                                           have either set. The pixel domain alone decides.
   second COMMIT while a set is pending    Deferred until the first set is acknowledged (section 4.3).
   REFRESH_90 write and the switch         The write changes the shadow only. The clock switches only when a
                                           committed set is taken between frames.
   first state read of frame n and the     The first read waits until every write response of frame n - 1 has
   write responses of frame n - 1          returned.
   table launch while a table word is in   The new launch is dropped and STATUS.TABLE_OVERRUN is set.
   flight
   ring access during a core or pixel      Register reads and writes work. A table word launched from the
   reset                                   second rising edge of ring_clk after the reset input falls until
                                           the reset ends in the ring domain is lost and sets no
                                           STATUS.TABLE_OVERRUN. One launched earlier, or in flight when the
                                           reset starts, is either written whole or lost. A COMMIT waits and
                                           is taken after the reset, between frames.
   ring access during a ring reset         From the second rising edge of ring_clk after rst_ring_n falls until the
                                           reset ends, no byte is accepted or forwarded.
   COMMIT and a ring reset                 A set that the pixel domain has not taken when the reset starts is
                                           abandoned. The domains keep the set that they hold. Where only the
                                           first part had been taken, they keep the new REFRESH_90 and
                                           OUT_DELAY with the other fields of the set before.
   STATUS event and clearing write in      The bit stays set.
   one cycle
   AXI error responses                     Section 2.4.
   pixel reset with AXI transfers open     Accepted writes complete, read data of reads issued before the
                                           reset is discarded, and no new read is issued until none is
                                           outstanding. An error response to a discarded read sets no flag if
                                           it arrives while rst_pix_n is low and sets STATUS.AXI_READ_ERROR
                                           if it arrives after the reset has ended in the ring domain. In
                                           between it may do either.
   ======================================  ==================================================================

6 Scan
======

Full scan uses 16 chains from ``scan_in[i]`` to ``scan_out[i]``, none
crossing a domain, allotted by register count: chains 0 to 12 on core_clk,
13 and 14 on the pixel clock and 15 on ring_clk. The scan flops have only an inverted output, so the polarity
of each chain is given with the netlist. The reset synchronizers and the
glitch-free mux's flops are not on the chains. In shift mode (``scan_mode`` = 1,
``scan_en`` = 1) every register is clocked by scan_clk.
