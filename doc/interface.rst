===================================
Scarab-RAST Interface Specification
===================================

Scarab-RAST takes primitives as a stream of 64-bit beats, reads and writes
display memory through separate 64-bit read and write channels, and is
controlled through a request and acknowledge register port. The primitive
stream and the memory channels are synchronous to ``clk``. The register port
is synchronous to ``reg_clk``, which is asynchronous to ``clk``. The scan ports
are used only in test_mode and follow the protocol in the Integration Notes,
section Test controller.

Every output except ``scan_out`` is driven directly by a register, and each
``scan_out`` bit is its chain's last register ANDed with the OR of ``scan_en``
and its group's scan-enable copy, so it is 0 in func and capture mode
(Integration Notes, section Groups and chains). Inside a raster slice the
chain's last register is ANDed with test_mode. Every synchronous input is
sampled on the rising edge of its clock.


Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 28 8 8 12 44

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - core clock, 155 MHz in func mode
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``prim_valid``
     - in
     - 1
     - ``clk``
     - primitive beat offered
   * - ``prim_ready``
     - out
     - 1
     - ``clk``
     - primitive beat taken
   * - ``prim_data``
     - in
     - 64
     - ``clk``
     - primitive beat
   * - ``mem_rd_req_valid``
     - out
     - 1
     - ``clk``
     - read request offered
   * - ``mem_rd_req_ready``
     - in
     - 1
     - ``clk``
     - read request taken
   * - ``mem_rd_req_addr``
     - out
     - 24
     - ``clk``
     - word address of the read
   * - ``mem_rd_data_valid``
     - in
     - 1
     - ``clk``
     - read data offered
   * - ``mem_rd_data_ready``
     - out
     - 1
     - ``clk``
     - read data taken
   * - ``mem_rd_data``
     - in
     - 64
     - ``clk``
     - read data
   * - ``mem_wr_valid``
     - out
     - 1
     - ``clk``
     - write offered
   * - ``mem_wr_ready``
     - in
     - 1
     - ``clk``
     - write taken
   * - ``mem_wr_addr``
     - out
     - 24
     - ``clk``
     - word address of the write
   * - ``mem_wr_data``
     - out
     - 64
     - ``clk``
     - write data
   * - ``reg_clk``
     - in
     - 1
     -
     - register-port clock, 50 MHz
   * - ``reg_rst_n``
     - in
     - 1
     - async
     - register-port reset, active low
   * - ``reg_req``
     - in
     - 1
     - ``reg_clk``
     - access request
   * - ``reg_ack``
     - out
     - 1
     - ``reg_clk``
     - access acknowledge
   * - ``reg_write``
     - in
     - 1
     - ``reg_clk``
     - 1 for a write, 0 for a read
   * - ``reg_addr``
     - in
     - 8
     - ``reg_clk``
     - byte address of the register
   * - ``reg_wdata``
     - in
     - 32
     - ``reg_clk``
     - write data
   * - ``reg_rdata``
     - out
     - 32
     - ``reg_clk``
     - read data
   * - ``test_mode``
     - in
     - 1
     - static
     - 1 in scan shift and capture
   * - ``scan_en``
     - in
     - 1
     - ``clk``
     - shift enable
   * - ``scan_in``
     - in
     - 16
     - group clocks
     - chain inputs
   * - ``scan_out``
     - out
     - 16
     - group clocks
     - chain outputs, 0 in func and capture mode


Transfer rules
==============

The primitive stream and the three memory channels use valid and ready. A
transfer takes place on a rising edge of ``clk`` at which valid and ready are
both high. The sender never makes valid depend on ready in the same cycle,
and once it has raised valid it holds valid and the data unchanged until the
transfer. The receiver may raise and drop ready at any time. The block keeps
these rules on its outputs and relies on them on its inputs.


Primitive stream
================

Every primitive is exactly three beats, sent in order. The first beat after
the core leaves reset is a header. Coordinates are 16-bit two's complement
with 4 fractional bits, radii and the half-width are unsigned with 4
fractional bits, and the arc directions are signed integers of which only the
direction matters.

.. list-table:: Beat 0, header
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - 3:0
     - type, 1 wide line, 2 arc, 3 triangle, 4 convex quadrilateral
   * - 4
     - full_ring, 1 drops both angle limits of an arc, ignored for other types
   * - 7:5
     - ignored
   * - 15:8
     - opacity, 0 to 255
   * - 23:16
     - R
   * - 31:24
     - G
   * - 39:32
     - B
   * - 63:40
     - ignored

.. list-table:: Beats 1 and 2
   :header-rows: 1
   :widths: 16 8 19 19 19 19

   * - Type
     - Beat
     - 15:0
     - 31:16
     - 47:32
     - 63:48
   * - line
     - 1
     - x0
     - y0
     - x1
     - y1
   * - line
     - 2
     - half-width h, above 0
     - ignored
     - ignored
     - ignored
   * - triangle
     - 1
     - x0
     - y0
     - x1
     - y1
   * - triangle
     - 2
     - x2
     - y2
     - ignored
     - ignored
   * - quadrilateral
     - 1
     - x0
     - y0
     - x1
     - y1
   * - quadrilateral
     - 2
     - x2
     - y2
     - x3
     - y3
   * - arc
     - 1
     - cx
     - cy
     - outer radius ro
     - inner radius ri, 0 for no hole
   * - arc
     - 2
     - start direction ux
     - uy
     - end direction vx
     - vy

A primitive with type 0 or 5 to 15 is consumed and draws nothing. Polygon
vertices must be given so that cross(V1 - V0, V2 - V0) > 0 with y pointing
down, which is clockwise on the screen. A polygon with cross(V1 - V0, V2 - V0)
<= 0, a line of zero length or with h = 0, and an arc with ro = 0 draw
nothing. A polygon edge of zero length, and an arc's start or end direction of
zero, disable that edge only.

An arc covers the annulus ri <= \|p - c\| <= ro within the half-planes
cross(u, p - c) >= 0 and cross(v, p - c) <= 0, so it sweeps at most 180
degrees. A larger arc must be sent as two primitives, or as a full ring with
full_ring set, which drops the half-planes. The block does not check the
sweep, and for any u and v it draws the region defined here. The edges,
coverage, blend and the pixels that a primitive draws are defined in the
Specification, section Primitives and geometry.

``prim_ready`` is registered. It is high in a cycle when, at the edge before,
CONTROL.enable was 1 or the next beat was the second or third of a primitive,
and the queue's SRAM pair was to hold at most 254 beats after that edge, so
the beat that may be transferred in the same cycle always finds room. It is
low while the core is in reset. A primitive is accepted when its third beat
has been transferred. Accepted primitives are drawn in order. The queue holds
a beat in its input stage, 256 in the SRAM pair and four in its read pipeline
and output FIFO, so the queue takes 260 beats while nothing leaves it, and a
beat reaches the edge setup five cycles after it is transferred. Beats may be
accepted while a flush runs.


Memory port
===========

Addresses are 24-bit word addresses of 64-bit words. Each read request asks
for one word and each write carries one word. The frame buffer layout is given
in the Specification, section Frame buffer and cache.

The block reads and writes whole cache lines. A line of slice s on row y with
line number n is the four words at FRAME_BASE + 1,024 y + 16 n + 4 j + s, for
j from 0 to 3. A fill issues four read requests, one for each word of the
line. A write-back writes each of the four words once. Only lines into which a
pixel has been written are written back, and no other word is ever written.

Read data returns in the order of the requests, one data transfer for each
request. ``mem_rd_data_ready`` is held high from the end of a core reset, but
the controller must still hold each read data word until it is taken. The
block has at most 16 reads outstanding, at most four for each slice, and the
controller may take any number of cycles to return data. Evicted lines are
written back in the order in which they were evicted, each line's four words
one after another, in the order j = 0 to 3.

The block offers a read of an address only after the edge on which the
controller took the last write of that address that the block had queued, so
a read and a write of one address are never taken on the same edge. The
controller in turn serves a read after every write to the same address that it
has already taken. Apart from this rule, reads and writes of different
addresses, and requests on behalf of different slices, may appear in any
order.


Register port
=============

Handshake
---------

An access is a four-phase handshake.

#. The master sets ``reg_write``, ``reg_addr`` and ``reg_wdata`` and raises
   ``reg_req``. It holds all four unchanged while ``reg_req`` is high.
#. The block raises ``reg_ack``. A write has taken effect in the core by then,
   and for a read ``reg_rdata`` is valid while ``reg_ack`` is high.
#. The master drops ``reg_req``.
#. The block drops ``reg_ack``. The master raises the next request only after
   it has seen ``reg_ack`` low.

The request crosses into the core domain and the completion back, so
``reg_ack`` rises about 145 ns, seven ``reg_clk`` cycles, after ``reg_req``,
and falls on the first ``reg_clk`` edge that sees ``reg_req`` low. The cycles
of the crossing are given in the Specification, section Register port. A
master must not rely on a fixed number of cycles, because a write that starts
a flush waits for an earlier flush and a reset can repeat an access. A read
returns the register's value at some core cycle between the rise of
``reg_req`` and the rise of ``reg_ack``. While ``reg_ack`` is low the value of
``reg_rdata`` has no meaning.

Registers
---------

Addresses are byte addresses of 32-bit registers. Any other value of
``reg_addr`` reads 0 and ignores writes. A write to a read-only register is
acknowledged and has no effect. Bits not listed read 0.

.. list-table::
   :header-rows: 1
   :widths: 10 16 10 64

   * - Address
     - Name
     - Access
     - Fields
   * - 0x00
     - CONTROL
     - RW
     - [0] enable, reset 0. The first beat of a primitive is accepted only
       while it is 1, and its second and third beats whatever it holds.
       [1] flush, writing 1 starts a flush, reads 0. Every write sets enable
       from bit 0.
   * - 0x04
     - FRAME_BASE
     - RW
     - [23:0] word address of pixel (0, 0), reset 0. A write starts a flush,
       and the new value applies once the flush ends. Reads return the value
       last written, also while the flush runs.
   * - 0x08
     - STATUS
     - RO
     - [0] busy, [1] flush_pending, [2] queue_empty
   * - 0x0C
     - PRIM_COUNT
     - RO
     - primitives drawn since reset, 32 bits, wraps
   * - 0x10
     - PIXEL_COUNT
     - RO
     - pixels sent to the slices with coverage above 0 since reset, 32 bits,
       wraps
   * - 0x14
     - MISS_COUNT
     - RO
     - line fills requested since reset, 32 bits, wraps
   * - 0x18
     - ID
     - RO
     - 0x5C4B0001

Bits that the table does not name read as 0, and writes to them are ignored,
so ``reg_wdata[31:24]`` is never read.

Writing 0 to CONTROL.enable stops the acceptance of beats at the next first
beat of a primitive. Primitives already accepted are still drawn, and the
remaining beats of a primitive partly transferred are still accepted, after
which it is drawn.

STATUS.busy is 1 while the queue holds a beat, the edge setup, the arc stepper
or the span distributor holds a primitive or part of one, a slice shows
``busy``, ``fill_evict`` has a queued eviction, an outstanding read or an
untaken write, or a flush is pending. Note that busy at 0 does not mean that
memory holds the drawn pixels, because dirty lines stay in the slices until
they are evicted or flushed. STATUS.flush_pending is 1 from the second ``clk``
edge after the core performs a flush command until the flush has ended, so a
read that follows the command's acknowledge sees it. STATUS.queue_empty is 1
while the queue holds no beat.

PRIM_COUNT counts every primitive of a defined type, 1 to 4, once its last
span has been sent to the slices, so its pixels may still be in the slices. A
primitive of a defined type that draws nothing is counted as well, and one of
an undefined type is not. PIXEL_COUNT counts lanes sent with coverage above 0,
including those that are dropped later because their blend weight is 0.
MISS_COUNT counts every fill request of every slice, up to four in a cycle. A
pixel whose blend weight is 0 is dropped before its line is looked up and
requests no fill. The counters are cleared only by ``rst_n``.

Flush
-----

A flush is started by writing 1 to CONTROL.flush or by writing FRAME_BASE.
Its flush point is marked one ``clk`` edge after the core performs the write,
and the flush covers every primitive of which at least one beat was
transferred before the mark. Every primitive whose first beat was transferred
before ``reg_req`` rose is covered, and none whose first beat was transferred
after ``reg_ack`` rose. A primitive begun in between may fall on either side.
If the stream stops in the middle of a covered primitive, the flush waits for
its remaining beats, which are accepted whatever CONTROL.enable holds.

When STATUS.flush_pending reads 0 after a command has been acknowledged, every
pixel drawn by a covered primitive has been written to memory and taken by
the controller, and every cache line is invalid. A flush command is performed
only once any flush before it has ended, so the acknowledge of such a write
can take as long as a flush. The sequence inside the block is given in the
Specification, section Flush.


Reset behaviour
===============

Each reset is asserted asynchronously and released through a two-flop
synchronizer in its own domain, so the logic leaves reset on the second edge
of its clock after the reset input rises, and its registers first change on
the third. Each reset must be held low for at least its minimum length. The
lengths, their reasons and the reset structure are given in the Specification,
section Resets.

.. list-table:: Outputs while the logic behind them is in reset
   :header-rows: 1
   :widths: 30 20 50

   * - Output
     - Value
     - Reset
   * - ``prim_ready``
     - 0
     - ``rst_n``, and after it until CONTROL.enable is written 1
   * - ``mem_rd_req_valid``
     - 0
     - ``rst_n``
   * - ``mem_rd_data_ready``
     - 0
     - ``rst_n``, then held at 1
   * - ``mem_wr_valid``
     - 0
     - ``rst_n``
   * - ``reg_ack``
     - 0
     - ``reg_rst_n``. It does not rise while ``rst_n`` is low: the register
       port sees the core reset at once through a reset synchronizer of its
       own.
   * - ``reg_rdata``
     - 0
     - ``reg_rst_n``

Address and data outputs have no meaning while their valid is low. No port
accepts a transfer while the logic behind it is in reset.

A core reset clears every core register, among them CONTROL, FRAME_BASE and
the counters, and discards the queue, every primitive being drawn, every
cached line with its dirty data, every queued eviction and the record of
outstanding reads. The neighbours on the primitive stream and the memory port
belong to the core reset domain and drop their pending transfers while
``rst_n`` is low, so no beat or read data owed from before the reset arrives
after it. Memory then holds what the controller took before the reset, and
the data of every line that was dirty when the reset was asserted is
undefined, because its write-back may have been cut part way.

The register port sees a core reset as an access that waits. An access that
the core had not yet performed is performed after the core leaves reset. An
access that the core had performed, but that was not acknowledged before the
core reset was asserted, is performed again after the reset, on the reset
registers. A write of CONTROL or FRAME_BASE can therefore take
effect after a core reset that interrupted its handshake.

A register-port reset leaves every core register, the counters and the drawing
unchanged. An access that it cuts is not acknowledged and may or may not have
been performed. If the master still holds ``reg_req`` when the reset ends, a
new access starts and completes normally.

A request raised in the first cycle after a reset ends, or raised during the
reset and held, waits for the synchronizer to release the logic and then
completes normally. With both resets asserted together, each domain leaves
reset on its own, and an access completes once both are out of reset. In
test_mode the synchronizers are bypassed and each reset input acts directly.


Requests that meet
==================

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - the same pixel in two primitives
     - The later primitive's blend reads the earlier one's result. The final
       value is that of blending the primitives in the order they were
       accepted.
   * - the same pixel twice in one primitive
     - Cannot occur, because a primitive blends each pixel at most once.
   * - a fill of a line whose eviction is still queued or not yet taken
     - The reads of the line are offered only after the controller has
       taken the line's last write, and the fill returns the evicted data.
   * - a flush against primitives before and after it
     - The flush waits until every primitive it covers, as stated in section
       Flush, has been drawn, then writes back every dirty line and
       invalidates every line. Later primitives are drawn only after it has
       ended.
   * - a flush command while a flush is pending
     - The core performs the command only after the pending flush has
       ended. It then starts a flush of its own and is acknowledged.
   * - FRAME_BASE written during drawing
     - A primitive covered by the write's flush is drawn at the old base,
       and every later one at the new base, so a primitive begun between the
       rise of ``reg_req`` and the rise of ``reg_ack`` is drawn wholly at one
       of the two. Each is written back at its own base.
   * - a register access during a core reset
     - Performed after the core leaves reset, again if its completion was
       cut by the reset. Only an access whose completion had already been
       seen can be acknowledged during the reset.
   * - a register access during a register-port reset
     - Not acknowledged. A write already performed by the core stands.
   * - a memory read after a write of the same address
     - The block offers the read only after the edge on which the write was
       taken, and the controller returns the written data.
   * - memory requests of different slices
     - Any order. Slices never share a word.
   * - reads and writes of different addresses
     - Any order.
   * - a counter read while drawing
     - The value at some core cycle between ``reg_req`` rising and
       ``reg_ack`` rising.


Raster slice boundary
=====================

The raster slice is hardened once and placed four times, and its ports are the
boundary of its own abstract and timing views. Every slice output is driven by
a register, and the top registers every signal it sends to a slice. The
valid/ready pairs follow section Transfer rules on the slice's clock, except
the fill words, whose rule is given below.

.. list-table::
   :header-rows: 1
   :widths: 30 8 16 46

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - the slice's gated clock from its root gate
   * - ``rst_n``
     - in
     - 1
     - core reset, already synchronized
   * - ``test_mode``
     - in
     - 1
     - test mode
   * - ``scan_en``
     - in
     - 1
     - this group's retimed scan-enable copy
   * - ``scan_in``, ``scan_out``
     - in, out
     - 3
     - the slice's three chains
   * - ``px_valid``, ``px_ready``
     - in, out
     - 1
     - pixel group offered and taken
   * - ``px_y``
     - in
     - ``ROW_W``
     - row of the group
   * - ``px_k``
     - in
     - ``K_W``
     - k of lane 0, lane j has k + j on the same row
   * - ``px_lane_valid``
     - in
     - ``LANES``
     - lanes with coverage above 0
   * - ``px_dist``
     - in
     - ``LANES`` x ``EDGES`` x ``DIST_W``
     - lane j, edge e at bit (j ``EDGES`` + e) ``DIST_W``
   * - ``px_color``
     - in
     - 24
     - {B, G, R}
   * - ``px_opacity``
     - in
     - 8
     - opacity
   * - ``fill_req_valid``, ``fill_req_ready``
     - out, in
     - 1
     - fill request offered and taken
   * - ``fill_req_y``, ``fill_req_line``
     - out
     - ``ROW_W``, ``LINE_W``
     - row and line number of the fill
   * - ``fill_valid``, ``fill_ready``
     - in, out
     - 1
     - fill word offered and taken
   * - ``fill_data``
     - in
     - 64
     - fill word, words j = 0 to 3 in order
   * - ``evict_valid``, ``evict_ready``
     - out, in
     - 1
     - evicted word offered and taken
   * - ``evict_y``, ``evict_line``, ``evict_word``
     - out
     - ``ROW_W``, ``LINE_W``, 2
     - row, line number and word j of the evicted word
   * - ``evict_data``
     - out
     - 64
     - evicted word, words j = 0 to 3 in order
   * - ``flush_req``
     - in
     - 1
     - level, held until ``flush_done`` is seen
   * - ``flush_done``
     - out
     - 1
     - every dirty line handed over and every line invalid, held while
       ``flush_req`` is high
   * - ``busy``
     - out
     - 1
     - the slice holds work or has just sent its last output

Lanes beyond the end of a span, or with coverage 0, have their
``px_lane_valid`` bit at 0. ``px_ready`` is registered and is high while the
slice's input FIFO of eight groups has room for every group that may still
arrive, as stated in the Specification, section Pixel pipeline.

A slice has at most one fill outstanding. Its line move starts only when no
pixel is between bank address and bank write. With a clean or invalid victim,
``fill_req_valid`` rises in the cycle after the move starts. With a dirty
victim the slice reads the line from its banks and offers its four words on
the evict channel, each as soon as the one before has been taken, and
``fill_req_valid`` rises in the cycle after
the last of them has been taken, 12 cycles after the move starts when
``evict_ready`` is high throughout. The top makes ``fill_req_ready`` and
``evict_ready`` high in one cycle of every four, the slice's slot on the band.

``fill_ready`` is high from the cycle after the fill request has been taken
until the fourth fill word arrives. The top offers each fill word for one cycle
only, and the slice always takes it, which an assertion in ``fill_evict``
checks.

The slice starts a flush when ``flush_req`` is high and its pipeline is
empty, and a group that arrives during a flush waits until the flush has
ended. The conditions, order and length of a flush are given in the
Specification, section Flush. ``flush_done`` rises on the edge after the
last evicted word has been taken and falls on the first edge at which
``flush_req`` is low.

``busy`` is a register. It is high in the cycle after any of the following
holds, so it rises in the cycle after a pixel transfer and falls one cycle
after the last activity:

* the input registers or the input FIFO hold a group, or L0 is valid,
* B0 to B6 hold a pixel,
* a line move is active, an evicted word is offered, a fill word is being
  written or ``flush_done`` is high,
* a pixel group is transferred in this cycle,
* ``flush_req`` is high.

The top keeps the slice's root gate open while ``busy`` is high, while it
offers pixels or a fill word to the slice, while ``flush_req`` or the slice's
``flush_done`` is high and while the core is in reset.
