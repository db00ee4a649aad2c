=========================
Scarab-RAST Specification
=========================

Scarab-RAST is the anti-aliased symbology rasterizer of the cockpit display
graphics generator. It takes wide lines, arcs and convex polygons from the
display-list fetch as a stream of 64-bit beats. Each primitive is set up as up
to four edge equations whose value is the signed distance to the edge in
pixels. The primitive is then walked as horizontal spans, and every covered
pixel is blended into a frame-buffer cache held in one of four raster slices.
Dirty cache lines are written back to display memory through the memory
controller.

The block is built in IHP SG13G2 with a 155 MHz core clock. It was first
planned at about 118,000 cells, and the estimate is corrected to about 170,000
cells after synthesis at size (section Measured at first synthesis). It holds
20 two-port 256 x 32 SRAMs, and it is signed off at two
levels, the top and the raster slice, which is hardened once and placed four
times. The ports, registers and transfer rules are specified in the Interface
Specification. The assumptions on the neighbouring blocks and the test
controller are collected in the Integration Notes.

Figures marked as estimates rest on no synthesis or layout. They are replaced
by measured figures, each with the run that made it, as the runs are made.


Levels and units
================

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Level
     - Module
     - Sign-off name
     - Instances
   * - Top
     - ``scarab_rast``
     - ``scarab_rast``
     - one
   * - Raster slice
     - ``raster_slice``
     - ``raster_slice``
     - ``u_slice0`` to ``u_slice3``

The sizing parameter ``LANES`` is the number of pixel lanes in each slice. It
is defined once in the package ``raster_pkg``, with the value 3 and an accepted
range of 1 to 4, so the top instantiates the slice without a parameter
override. The same package holds the widths that the top and the slice share.

.. list-table:: Package constants
   :header-rows: 1
   :widths: 20 15 65

   * - Name
     - Value
     - Meaning
   * - ``LANES``
     - 3
     - pixel lanes in each slice (1 to 4)
   * - ``SLICES``
     - 4
     - raster slices
   * - ``EDGES``
     - 4
     - edge equations per primitive
   * - ``DIST_W``
     - 10
     - width of a lane distance, signed, in 1/256 pixel, saturated
   * - ``ROW_W``
     - 11
     - width of a row number y
   * - ``K_W``
     - 9
     - width of a pixel number k along a slice's share of a row
   * - ``LINE_W``
     - 6
     - width of a line number along a slice's share of a row
   * - ``ADDR_W``
     - 24
     - width of a memory word address

.. list-table:: Units
   :header-rows: 1
   :widths: 20 10 70

   * - Unit
     - Level
     - Function
   * - ``prim_queue``
     - top
     - 256 x 64 FIFO of primitive beats in the primitive-queue SRAM pair,
       fed by a registered input stage and read through a three-stage
       pipeline into a four-beat output FIFO, and the flush point
   * - ``edge_setup``
     - top
     - turns lines, arcs and polygons into up to four edge equations, the
       span bounds and the arc stepper's start terms, in a program of
       steps on one shared multiplier (``mult_pipe``)
   * - ``arc_stepper``
     - top
     - circle stepping, one step per cycle, giving each row's outer and
       inner extents
   * - ``span_distributor``
     - top
     - walks the rows (``row_walker``), seeds each span (``span_seed``) and
       computes, for each of the 4 x ``LANES`` lanes, the pixel address and
       the four signed distances (``slice_walker``, ``lane_distance``),
       with registered outputs above each slice
   * - ``fill_evict``
     - top
     - carries each slice's evicted words and fill requests on a band of
       registered stages (``fill_evict_port``, ``band_register``), queues
       evicted lines in the evict-buffer SRAM pair, issues memory reads
       and writes, keeps a fill behind the eviction of the same line and
       sends the fill words back along the band
   * - ``flush_control``
     - top
     - flush sequence and the frame base in use
   * - ``register_port``
     - top
     - register handshake in the ``reg_clk`` domain, the crossing into the
       core, and the control, status and counter (``event_counter``)
       registers
   * - ``clock_control``
     - top
     - root clock gates, shift sequencer, scan-enable retiming, reset
       synchronizers and the register-port clock mux
   * - ``slice_input``
     - slice
     - input register, coverage from four distances (``lane_coverage``),
       blend weight of each lane and the input FIFO of eight groups, so
       that a miss stalls only its own slice until the FIFO fills
   * - ``pixel_lane``
     - slice
     - blend of the colour into the pixel, ``LANES`` instances
   * - ``line_tags``
     - slice
     - 128 direct-mapped tags with valid and dirty bits in flops, hit and
       miss
   * - ``line_mover``
     - slice
     - eviction, fill and flush of lines through the bank ports
   * - ``conflict_check``
     - slice
     - holds the lane group while any of its pixels is already between bank
       address and bank write
   * - ``bank_port``
     - slice
     - address and data registers at each SRAM's pins and the
       lane-to-bank crossbar, four instances

SRAMs, clock gates, the clock mux and synchronizers are instantiated only
through the wrappers ``sram_2p_256x32``, ``clock_gate``, ``clock_mux``,
``sync_2ff`` and ``reset_sync``. The SRAM wrapper holds
RM_IHPSG13_2P_256x32_c2_bm_bist with its BIST inputs tied off and A_DLY and
B_DLY tied to 1. Port A reads and port B writes. Each bank word holds one
pixel, so the write mask is tied to all ones.


Primitives and geometry
=======================

A primitive is three beats. The beat layout, the primitive types and the
treatment of undefined types are given in the Interface Specification, section
Primitive stream. This section gives the arithmetic, which the RTL and the
reference model share.

Pixel (x, y) has its centre at (x + 0.5, y + 0.5), with y pointing down the screen. The
screen is 2,048 x 2,048 pixels.

Edge equations
--------------

An edge is given by a point Q, a direction u and an offset o in pixels. Its
signed distance at a point p is

.. math::

   d(p) = \frac{u_x (p_y - Q_y) - u_y (p_x - Q_x)}{|u|} + o

and is positive inside. A straight edge is evaluated in the normalized form
d(x, y) = A x + B y + C with A = -u\ :sub:`y` / \|u\|, B = u\ :sub:`x` / \|u\|
and C = o - A Q\ :sub:`x` - B Q\ :sub:`y`.

.. list-table:: Edges of each primitive
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Primitive
     - e0
     - e1
     - e2
     - e3
   * - Line P0 to P1, half-width h, u = P1 - P0
     - Q = P0, u, o = h
     - Q = P0, -u, o = h
     - Q = P0, (u\ :sub:`y`, -u\ :sub:`x`), o = 0, butt cap at P0
     - Q = P1, (-u\ :sub:`y`, u\ :sub:`x`), o = 0, butt cap at P1
   * - Triangle V0, V1, V2
     - Q = V0, u = V1 - V0
     - Q = V1, u = V2 - V1
     - Q = V2, u = V0 - V2
     - disabled
   * - Quadrilateral V0 to V3
     - Q = V0, u = V1 - V0
     - Q = V1, u = V2 - V1
     - Q = V2, u = V3 - V2
     - Q = V3, u = V0 - V3
   * - Arc, centre c, radii ro and ri, directions u and v
     - Q = c, u, o = 0, disabled for a full ring
     - Q = c, -v, o = 0, disabled for a full ring
     - outer rim, (ro\ :sup:`2` - \|p - c\|\ :sup:`2`) / (2 ro)
     - inner rim, (\|p - c\|\ :sup:`2` - ri\ :sup:`2`) / (2 ri), disabled
       when ri = 0

Polygon edges have o = 0. The rims are evaluated in exactly this quadratic
form at every pixel, so they are anti-aliased like the straight edges. The form
equals the Euclidean distance to the rim to first order and is not replaced by
it. A disabled edge has infinite distance and so never limits coverage. A
polygon edge of zero length, and an arc's angle edge whose direction is zero,
are disabled.

Edge setup
----------

``edge_setup`` works through the four edges of a primitive round robin on one
shared 26 x 18 signed multiplier, whose operands are registered and whose
product returns three cycles after issue. A program of 20 steps gives every
edge one product in each step, so the setup of a primitive of any type takes
about 82 cycles. The beats of the next primitive are captured meanwhile, and
its setup starts once the span distributor has taken the descriptor of the one
before, so the setup overlaps the drawing and bounds a stream of small
primitives at about one every 85 cycles, the measured rate for one-row lines.
The distributor then seeds each span in about 25 cycles for lines and
polygons and up to 36 for an arc with a cut and a hole, overlapped with the
walk of the span before, so only spans shorter than that wait for their
seed.

The reciprocal 1/\|u\| is computed in the same program. The squared length is
normalized to m 4\ :sup:`e` with m in [1, 4) and 23 fraction bits. A
128-entry table gives the seed y\ :sub:`0` = round(1,024 / sqrt(m)) at the
midpoints of intervals of 1/64 on [1, 2) and 1/32 on [2, 4). One third-order
step y = y\ :sub:`0` (1 + e/2 + 3 e\ :sup:`2`/8), with e = 1 - m
y\ :sub:`0`\ :sup:`2`, completes the result. The worst relative error is
2\ :sup:`-21.6`, found over 200,000 inputs in a check against double
precision that is not kept in the repository. The reciprocal 1/\|u\ :sub:`y`\|
for the row crossings comes from the same routine.

.. list-table:: Descriptor precision of each edge
   :header-rows: 1
   :widths: 25 25 15 35

   * - Field
     - Format
     - Width
     - Meaning
   * - ``a``, ``b``
     - signed, 22 fraction bits
     - 24
     - A and B of the normalized edge
   * - ``c``
     - signed, 22 fraction bits
     - 38
     - C of the normalized edge
   * - ``cq``
     - signed, 22 fraction bits
     - 28
     - rim coefficient, -1/(2 ro) for the outer and 1/(2 ri) for the
       inner rim
   * - ``cross_step``
     - signed, 24 fraction bits
     - 36
     - change of the row crossing's x from one row to the next
   * - ``cross_x``
     - signed, 24 fraction bits
     - 52
     - x of the row crossing where the walk starts

Coverage and blend
------------------

Each lane receives the distance of each edge as dq = round(256 d), saturated
to -512 to 511. Rounding is to the nearest integer with halves rounded up. The
coverage of one edge is clamp(128 + dq, 0, 255), and the pixel's coverage
``cov`` is the minimum over the four edges.

With the primitive's opacity ``op`` and colour ``src``, a pixel whose old
value is ``dst`` is blended as follows, with every division a right shift.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Quantity
     - Definition
   * - blend weight a
     - (cov (op + 1)) >> 8, from 0 to 255
   * - w
     - a + (a >> 7), from 0 to 256
   * - each of R, G, B
     - (src w + dst (256 - w) + 128) >> 8
   * - coverage A
     - dst.A + (((255 - dst.A) w + 128) >> 8)

A blend with a = 0 leaves the pixel unchanged. Such a pixel is dropped in
the slice before its line is looked up, so it causes no fill and no write.
With opacity 255 the weight a equals ``cov``.

The lanes compute each colour as dst + (((src - dst) w + 128) >>> 8), with an
arithmetic shift. This equals the form in the table exactly, because
256 dst is a whole multiple of 256, and it needs one multiplier for each
colour instead of two.

Accuracy
--------

The RTL's distance may differ from the exact value by at most 1/128 pixel
wherever the exact distance lies within 2 pixels of the edge. This holds for
every primitive whose vertices lie on the screen and whose length or radius is
at most 2,048 pixels, so ``cov`` may differ from the exact figure by up to 2.
A vertex off the screen is taken without loss anywhere in the range of the
16-bit coordinates, and the whole part of each row crossing is clamped to
-4,096 to 4,095. For a primitive with such a vertex, or with a length,
half-width or radius above 2,048 pixels, ``cov`` may differ from the exact
figure by up to 26.

The blend is monotonic in ``cov``, so these limits bound each channel of a
blended pixel. The reference model computes the distances exactly in double
precision, and the testbench checks every pixel as follows.

* A pixel is exact when every coverage within 3 of the exact figure gives the
  same result, and it must then match the reference model exactly.
* Any other pixel may differ in each channel by the larger of 3 and the
  spread of the blends whose coverage lies within 2 of the exact figure,
  which is wider than 3 only where several inexact blends stack on one pixel.
* For a primitive with a vertex off the screen, or with a length, half-width
  or radius above 2,048 pixels, the margin of 3 grows to 27 and the margin of
  2 to 26.

Spans
-----

The rows of a primitive run from floor(y\ :sub:`min`) to floor(y\ :sub:`max`)
of its extent, clipped to 0 to 2,047. The extent of a line is the minimum and
maximum of its endpoints' y, less and plus h. A polygon's extent is that of its
vertices, and an arc's is cy - ro to cy + ro.

Within each of these rows the pixels blended are exactly those with ``cov`` >
0, clipped to 0 to 2,047. The span distributor sends a superset of them and
drops every lane with a distance of -128/256 pixel or less, whose coverage is
0, so such a lane causes no miss and no write, and the frame-buffer result
does not depend on the superset chosen. A primitive blends each pixel at most
once. Each row's span is bounded as follows, and every bound errs outward.

.. list-table:: Span bounds
   :header-rows: 1
   :widths: 20 80

   * - Primitive
     - Bound on each row
   * - line
     - between the crossings of the row with the edges at d = -1/2, and
       within the end points' x widened by h + 1 pixel on each side
   * - polygon
     - between the crossings of the row with the edges at d = -1/2. The
       columns are not bounded otherwise, because at an acute corner the
       region d > -1/2 reaches several pixels past the vertex.
   * - arc
     - within the circle of radius ro + 1 pixel, less the circle of radius
       ri - 1 pixel when ri is above 2 pixels, so a row that crosses the hole
       splits into two spans

The crossings use a bound on \|u\| of max(\|u\ :sub:`x`\|,
\|u\ :sub:`y`\|) + 7/16 min(\|u\ :sub:`x`\|, \|u\ :sub:`y`\|), which is never
below \|u\|, so the crossing offset is never short. Every span is clipped to
0 to 2,047.

The span distributor walks each span in steps of 8 or 16 pixels a group,
which are shifts, with 22 fraction bits. The lane sums carry 12 fraction
bits. A straight edge's sum is kept modulo 2\ :sup:`8` pixels and a rim's
modulo 2\ :sup:`16`, with a separate test that marks a lane farther than
4,096 pixels from the rim. The rounding to dq is added once, in the seed of
each span. A rim's walk value is 51 bits wide, because near a hole of radius
1/16 pixel it reaches 8 r\ :sup:`2`, just under 2\ :sup:`28` pixels at the
largest radius of the 12.4 range.

The seed of a span is formed on one shared 28 x 20 multiplier, in five steps
for a straight edge and ten for a rim, and each edge's value is handed to the
four slices one a cycle, two pixels further on for each slice. A disabled edge
takes no step. A span is taken only when every slice's walker has room for it.

``arc_stepper`` takes one step per cycle through a 24-bit add, compare and
select. This recurrence cannot be pipelined, so both candidate sums are formed
in parallel and the compare selects between them. The recurrence of each
circle starts from zero on that circle's own first row, which keeps every term
within 24 bits. The stepper gives
at most one visible row every two cycles, and an arc cut by the top of the
screen is stepped through its rows above the screen without output.


Throughput
==========

A span is filled when all of its lines are already in the slices' caches. The
span distributor then issues 4 x ``LANES`` pixels in every cycle. A filled
span of 1,200 pixels that starts at an x that is a multiple of 8 gives 300
pixels to each slice and retires in 100 cycles at ``LANES`` = 3. About two
cycles are lost at each change from one primitive to the next.

A span on rows that are not cached needs 600 fill words, one 64-bit word of
two pixels a cycle on the read channel, so it takes at least 600 cycles. In
practice it is bound by each slice's miss sequence rather than by the channel.
A slice has one fill outstanding, and each miss waits for the slice's pipeline
to drain, for the eviction of a dirty victim, for the band slots and for the
memory latency, so a first-touch span takes several times the channel's bound.

The testbench's sustained workload times batches of spans over the same rows.
A batch starts when its first header is taken and ends when the fill request
for a marker line drawn behind it appears, and a batch of 2 spans is
subtracted from one of 24 to cancel the fixed latency. The figures below come
from the bench's workload run in the sign-off run T15 at commit 2957201, whose
memory model answers reads after 8 to 12 cycles. At commit b7e6f95 the same
run gave 100.1 and 2,315 cycles; between commits d38f161 and b792ce6, while
fill_evict's slots moved on the extra edge of its registered gate enable,
100.1 and 2,334.2.

.. list-table:: Throughput
   :header-rows: 1
   :widths: 40 20 40

   * - Case
     - Bound
     - Measured
   * - filled 1,200-pixel span, ``LANES`` = 3
     - 100 cycles
     - 100.0 cycles
   * - first-touch 1,200-pixel span
     - at least 600 cycles
     - 2,324 cycles


Frame buffer and cache
======================

A pixel is 32 bits, with R in bits 7 to 0, G in 15 to 8, B in 23 to 16 and
coverage in 31 to 24. Each 64-bit memory word holds two horizontally adjacent
pixels, the even x in bits 31 to 0. The frame buffer is linear with 1,024
words to a row, and the word address of pixel (x, y) is FRAME_BASE + 1,024 y +
(x >> 1), modulo 2\ :sup:`24`.

Slice mapping
-------------

Slice s owns every word with (x >> 1) mod 4 = s, so four adjacent words go to
four slices. Inside a slice, the pixels of a row are numbered
k = 2 (x >> 3) + (x & 1), from 0 to 511, so x = 8 (k >> 1) + 2 s + (k & 1).

.. list-table:: Cache mapping of pixel k on row y in slice s
   :header-rows: 1
   :widths: 30 70

   * - Quantity
     - Definition
   * - bank
     - k mod 4
   * - line number
     - k >> 3, from 0 to 63 along the row
   * - cache index
     - {y[0], line[5:0]}, 128 lines
   * - tag
     - y[10:1]
   * - bank address
     - {index[6:0], k[2]}
   * - word j of a line
     - pixels 8 line + 2 j (low half) and 8 line + 2 j + 1 (high half),
       at FRAME_BASE + 1,024 y + 16 line + 4 j + s

Any ``LANES`` consecutive pixels fall in distinct banks. A line holds eight
pixels, two in each bank, so a lane group touches at most two lines, and L1
looks up both. The cache of a slice holds 1,024 pixels, which is
exactly one even and one odd row of the slice's share. The tag carries no part
of FRAME_BASE, which is why every change of base is preceded by a flush that
invalidates every line.

Misses, evictions and fills
---------------------------

Tags, valid and dirty bits are flops in ``line_tags``. A group that spans two
lines has its misses handled one line at a time, the first line first. A hit
sets the line's dirty bit when the group leaves L1. A miss holds the slice
until the line has been filled, and its line move starts under the rule in
section Line moves.

If the victim line is dirty, both halves of it are first read from the four
banks and handed to ``fill_evict`` as four evicted words, and only then is the
fill requested, so ``fill_evict`` always sees the eviction first. A slice has
at most one fill outstanding and receives the four words in order j = 0 to 3.
The line becomes valid and clean on the edge that writes its last word, and
the held group leaves L1 three cycles after the last fill word. A line is
written back only when it is dirty, and always as all four of its words. The
cycles of a miss at the slice's ports are given in the Interface
Specification, section Raster slice boundary.

Evicted words and fill requests travel east to ``fill_evict`` through one
registered band stage above each slice. The band carries one entry a cycle,
and each slice owns every fourth cycle of it in a fixed slot, so a slice's
fill request always reaches ``fill_evict`` after its evicted words. Fill words
travel west one stage a cycle, and the slice always takes them, so nothing on
the band stalls.

``fill_evict`` queues evicted lines in the evict-buffer SRAM pair, which holds
16 lines in 64 of its 256 words. The first word of a line is taken from a
slice only while a line slot is free. Lines are written back in the order in
which they arrived, and a slot is freed when the memory controller accepts the
line's fourth write. A fill request is checked in the cycle after it arrives.
Its reads wait while the same line is anywhere in the evict buffer, until the
controller has accepted the line's last write, so ``fill_evict`` never has a
read and a write of one address outstanding at the controller. A fill of a
line whose eviction is still queued therefore returns the evicted data.

Reads are issued for the waiting slices in turn. ``fill_evict`` records the
owner of each of up to 16 outstanding reads in request order, at most four for
each slice, and routes the read data by that record. Fill words of different
slices may interleave, and each slice receives its own words in order.
``mem_rd_data_ready`` is held high after reset.

Flush
-----

A flush is started when the core performs a write of CONTROL.flush or of
FRAME_BASE. The flush point is marked one ``clk`` edge later, and the flush
covers every primitive of which at least one beat was accepted before the
mark. A write that starts a flush while another is pending is performed only
after that flush has ended. The flush runs in this order.

#. The queue delivers every beat up to the flush point, the rest of a
   primitive partly accepted at the mark included, and holds the beats beyond
   it. If the stream stops in the middle of such a primitive, the flush waits
   for its remaining beats, which the queue accepts whatever CONTROL.enable
   holds.
#. Three cycles after the flush point has been reached, because their idle
   flags are registered up to two stages behind the queue's last read,
   ``flush_control`` reads the idle flags of ``edge_setup``, ``arc_stepper``
   and ``span_distributor``. When all three are idle, ``flush_req`` rises to
   all four slices.
#. Each slice starts its flush when ``flush_req`` is high and its input
   registers, input FIFO, L0 and B0 to B6 are empty. It reads the tags of one
   cache index a cycle, evicts every dirty line and clears every valid bit,
   the clean lines included, which takes 128 cycles plus about 9 for each
   dirty line, and then raises ``flush_done``.
#. When every slice shows ``flush_done`` and ``fill_evict`` has no queued
   eviction, no outstanding read and no write that the controller has not
   accepted, ``flush_req`` falls, and each slice then drops ``flush_done``.
#. Once every ``flush_done`` is low, a new FRAME_BASE takes effect, the queue
   releases the beats it held and STATUS.flush_pending falls.

Primitive beats may enter the queue while a flush runs, but they are not drawn
until it ends. Because every line is invalid after a flush, no clean line of an
old frame base can hit in a new one.

Line moves
----------

An eviction read, a flush read and a fill write are line moves. They use the
bank ports between pixel traffic, the reads on port A and the writes on port
B. A line move starts only when B0 to B6 hold no pixel at all, and the whole
L1 group is held while any move is active. A flush starts only when the slice
input, L0 and B0 to B6 are empty. This rule is stricter than the one that the
pixel pipeline model checked, which lets a move start when no pixel of its
cache index is in B0 to B6 or leaving L1, and holds only the pixels of that
index. The model also let a flush read start while earlier groups were still
in the pipeline, under that rule, and flushed again a line that one of them
refilled. The RTL's rules imply the model's, and they also keep fill writes
off port B while pixels are in flight.


Pixel pipeline
==============

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Stage
     - Work
   * - input
     - slice input register with the group's row and k, four distances for
       each lane, colour and opacity
   * - coverage
     - coverage of each edge and the minimum for each lane, registered
   * - weight
     - blend weight a of each lane, with lanes of weight 0 marked invalid,
       written into the input FIFO
   * - L0
     - group register at the FIFO's head with row, k, lane weights and
       colour
   * - L1
     - tag lookup, conflict check
   * - B0
     - bank address register at the SRAM, port A read
   * - B1
     - SRAM read, read data registered at the DOUT pins
   * - B2
     - read data to the lane, source colour less the old one
   * - B3
     - blend multiply
   * - B4
     - blend add and rounding
   * - B5
     - write data to the register at the bank
   * - B6
     - SRAM write, port B

Coverage and blend weight are formed ahead of the input FIFO, so the FIFO
holds one 8-bit weight for each lane instead of four distances. A group with
no valid lane is not queued. A group whose lanes all end at weight 0 is
queued and still takes one cycle in L1. The FIFO holds eight groups.
``px_ready`` is registered, and it is high in the next cycle when the FIFO's
next count, the groups in the input and coverage registers and this cycle's
transfer add up to less than eight. The FIFO lets a miss stall only its own
slice until the FIFO fills.

The specification's targets allow at most 8 cycles from bank address to bank
write. The pipeline takes 7, and the spare cycle may be spent on wire travel.

The conflict check compares the pixel {y[0], k} of each valid lane, 10 bits
that name it exactly in the slice's cache, with every valid lane of every
stage from B0 to B6. A conflict, a miss or a line move holds the whole L1
group, so pixels leave L1 in order and a group's pixels always fall in
distinct banks. There is no forwarding, so a later pixel of the same address
waits at L1 until the earlier one has been written at B6, and then reads the
new value.

The SRAM's clock-to-output in its slow-corner timing model is 5.25 to 5.43 ns
against a 6.451 ns period, so DOUT feeds a register placed at the pins with no
logic in between.


Ordering
========

The conflict check, the line-move rule and the flush sequence together give
the outcomes stated in the Interface Specification, section Requests that
meet. A later primitive's blend of a pixel sees the earlier one's result. A
fill returns the data of a queued eviction of the same line. Requests of
different slices touch different words and may reach the memory port in any
order.

Protocol models
---------------

These rules were model-checked before the RTL of the units concerned was
written, with two models in the Murphi language checked exhaustively.
``make model`` builds and runs them, together with five variants that
each drop one rule and must give a counterexample. The target fails when a model
reports an error, when a run stops before its state space is exhausted, with a
time limit of 300 s, or when a variant finds no counterexample.

``line_protocol`` covers the messages between two slice caches, ``fill_evict``
and the memory controller. Every transfer is one atomic step, so every
interleaving of slices, buffer space and memory stalls is explored, and a
flush or a core reset can occur in any state. Data is tracked by versions. The
model checks that a cached idle line holds the latest version and is its only
owner, that a line not cached has its latest version in exactly one place,
that every fill word carries the latest version of its address, that no
write-back is overwritten by an older one and no write is accepted while a
read of its address is owed, that read data and fill words which nobody
expects are errors, that a flush leaves every line invalid and memory up to
date, and that the system can always return to idle. It runs as
``line_protocol`` with two slices and one word to a line, and as
``line_protocol_words`` with one slice and two words to a line, which checks
the word order within a line.

``pixel_pipeline`` follows one slice cycle by cycle through L0, L1 with its
tag lookup and conflict check, B0 to B6 for two lanes, the tags and the line
mover. Only the stalls stated above are modelled and nothing is forwarded. It
checks that every pixel read sees every earlier write to that pixel in stream
order, that no pixel write lands on a line that has been moved, that a
write-back holds every write issued to its line, that a bank port never serves
two accesses of one address in a cycle, that a finished flush leaves the
pipeline empty, every line invalid and memory up to date, and that the
pipeline always drains and a flush always finishes.

.. list-table:: Model runs, one run of ``make model`` with 4 threads
   :header-rows: 1
   :widths: 30 40 30

   * - Run
     - Size
     - Result
   * - ``line_protocol``
     - two slices, one word to a line
     - 126,837 states, 3 s
   * - ``line_protocol_words``
     - one slice, two words to a line
     - 5,916 states, under 1 s
   * - ``pixel_pipeline``
     - one slice, two lanes
     - 152,824 states, 69 s
   * - five variants
     - as their models
     - a counterexample each

The eight runs took 2 min 12 s together.

The models forced these rules. The sections above state them as built, the
first in the stricter form of section Line moves.

#. A line move starts only in a cycle in which no pixel of its index is in B0
   to B6 and none leaves L1, and it holds the pixels of that index until its
   fill write is done. The dirty bit is set when a group leaves L1, and the
   move reads it in the cycle in which it starts. The variant without the L1
   term fails only through a flush, and the variant that does not wait for
   B0 to B6 fails as in finding R2 of the Design Review.
#. A conflict or a miss holds the whole L1 group, so the conflict check needs
   no comparison between the lanes of one group. The variant that holds lanes
   one by one issues two port A reads of one bank in a cycle.
#. A flush is done only when the slice input and the pipeline are empty and
   every line is invalid. An earlier form of the model raised the done with a
   group still in L1, which then refilled its line after the flush.
#. A fill read waits until every queued eviction word of its line has been
   accepted, so the controller's order between a read and a write of one
   address never matters.
#. ``fill_evict`` routes read data by its own in-order record of the reads it
   issued.
#. At a core reset the memory controller drops every read it still owes and
   ``fill_evict`` clears its record. The loss of dirty lines that follows is
   stated in section Resets.

``line_protocol`` has one or two words to a line, a two-word evict buffer
instead of 16 lines, a two-entry read queue and one cache index in each slice,
and it reduces handshakes, registered stages and bank timing to single steps.
It leaves out the register port, the FRAME_BASE change, the counters and the
flush's wait for queued primitives. ``pixel_pipeline`` has one cache index, so
it does not check how line moves share the bank ports with pixels of other
indices. Its line is one memory word, its input FIFO one register, its memory
side abstract, its blend an increment, ``LANES`` is 2 and a run has at most
four pixel writes. Neither model checks timing, the clock gates or scan.


Register port
=============

The register port is a four-phase request and acknowledge handshake in the
``reg_clk`` domain, and the registers themselves are held in the core domain.
The crossing runs as follows.

#. At the first ``reg_clk`` edge that sees ``reg_req`` high, with no access
   pending and the core's completion flag seen low, the register-port side
   captures direction, address and write data in its own registers and sets
   a pending flag. The held fields have no reset.
#. The pending flag crosses into the core through a ``sync_2ff``. The held
   fields are stable while it is high, and a register-port reset leaves them
   unchanged, so the core reads them as a qualified bus without synchronizers
   of their own. The core performs the access on
   the third ``clk`` edge after the flag rises, reads included, and sets its
   completion flag.
#. The completion flag returns through a ``sync_2ff`` into the ``reg_clk``
   domain. The read data is captured at the first ``reg_clk`` edge that sees
   it, and ``reg_ack`` rises, with the pending flag cleared, three edges later
   if the flag is still seen then.
#. ``reg_ack`` falls on the first ``reg_clk`` edge that sees ``reg_req`` low.
   The core drops its completion flag once the pending flag has crossed low,
   and the next access starts only after the register-port side has seen
   that.

The round trip from ``reg_req`` to ``reg_ack`` takes about 145 ns, seven
``reg_clk`` cycles. A core reset clears the completion flag and the read data
together, while a flag already in the synchronizer can still reach the
register-port side. Waiting until the flag has been seen on three more edges
drops such a flag. The core reset also clears a reset synchronizer on the
register-port clock at once, and no acknowledge rises while it is low, so an
access whose flag crossed just before the reset is not acknowledged and undone
by it. Such an access stays pending and is performed again after the reset.
Where that synchronizer falls at the edge that would acknowledge, ``reg_ack``
alone decides the outcome. The pending flag is also cleared on the edge after
``reg_ack`` rises, and an access whose flag cleared without an acknowledge
starts again, since the master still holds ``reg_req``. A write that starts a
flush is not performed while a flush is pending or starting, so its
acknowledge can take as long as a flush. Every crossing between ``clk`` and
``reg_clk`` is one of these synchronizer or qualified schemes and is bounded
by a maximum delay in the constraints.

The register map and the outcome of each access are given in the Interface
Specification, section Register port.


Clocks and modes
================

.. list-table::
   :header-rows: 1
   :widths: 12 10 10 18 22 28

   * - Mode
     - test_mode
     - scan_en
     - clk
     - Register-port domain
     - Root gates
   * - func
     - 0
     - 0
     - 155 MHz
     - ``reg_clk``, 50 MHz, asynchronous
     - functional enables
   * - shift
     - 1
     - 1
     - 125 MHz from the test controller
     - top group clock through the clock mux
     - one group in each ``clk`` cycle
   * - capture
     - 1
     - 0
     - up to 155 MHz
     - top group clock through the clock mux
     - all open

The clocks in every SDC are ``clk`` and ``reg_clk``, and in shift mode the
generated clocks ``shift_slice0`` to ``shift_slice3`` and ``shift_top``. A
virtual clock that stands for a group's phase at the boundary has a name that
begins with ``shift_``.

.. list-table:: Periods
   :header-rows: 1
   :widths: 40 30 30

   * - Clock
     - Mode
     - Period
   * - ``clk``
     - func, capture
     - 6.451 ns
   * - ``clk``
     - shift
     - 8 ns
   * - ``shift_slice0`` to ``shift_top``
     - shift
     - 40 ns
   * - ``reg_clk``
     - func
     - 20 ns

The register crossing and the reset lengths hold with ``clk`` and ``reg_clk``
each up to 1 percent from its nominal frequency, at any phase to each other.
Timing is signed off at the periods in the table.


Clock gating and shift groups
=============================

Clock tree
----------

``clk`` enters at the middle of the north edge. The root buffer drives two
buffers, one for the five root gates and one for the shift sequencer, the
scan-enable retiming flops and the core reset synchronizer, so that no clock
net exceeds the kit's fanout limit of 8. The root gates are ``clock_gate``
instances, one for each slice and one for the top group. Below the top gate
are the unit gates of ``edge_setup``, ``arc_stepper``, ``span_distributor``
and ``fill_evict``, while ``prim_queue``, the core side of ``register_port``
and the gate logic run on the top gate's output directly.

Each SRAM's clock branch is built about 1.0 ns ahead of its registers at the
slow corner. The SRAM's timing model at that corner asks for up to 1.02 ns of
hold on DIN and BM and 0.89 ns on ADDR, so the advance is what keeps hold buffers off the 1,600 SRAM
inputs. Skew and stagger figures are measured at registers, not at SRAM clock
pins.

Functional gating
-----------------

In func mode the top gate is always open and the unit gates below it close
their units when idle. A slice's gate is open while the slice shows ``busy``,
while pixels, a fill word or ``flush_req`` are offered to it, while its
``flush_done`` is high and while the core reset is asserted. During the core
reset and in test_mode every unit gate is open as well. The gates
stand at the root so that idle power stays under the specification's 15
percent of full load, at the cost of long gated trunks to the slices.

``fill_evict``'s idle flag gathers the band stage of every slice, too far
across the die for the gate's enable in one cycle, so its unit gate takes the
idle term through a register on the top gate's output, and the slices'
requests open the gate in their own cycle. Its clock therefore passes one
more edge after the unit falls idle. On that edge the band's slot phase, the
ports' readies and the turn of the fill-request check hold, so the slices'
slots stand as they would with the gate closed on time.

Shift groups
------------

The registers form five shift groups, one for each slice and one for the top.
In shift mode the test controller drives ``clk`` at 125 MHz and the shift
sequencer, a one-hot ring of five unscanned flops, opens one root gate in each
cycle in the order slice0, slice1, slice2, slice3, top. Each group therefore
shifts at 25 MHz, and the groups' edges leave the gates 8 ns apart. The
shift-mode SDC creates ``shift_<group>`` as a generated clock on the gate
output with edges 2g + 1, 2g + 2 and 2g + 11 of ``clk``, for g from 0
(slice0) to 4 (top).

The specification's targets require every group's edges to lie at least 5 ns
from every other group's at the registers, with at most 0.8 ns of skew in a
group. A register may then lie up to 0.8 ns from its group's mean arrival, so
the mean insertion delays of neighbouring groups may differ by at most
8 - 5 - 2 x 0.8 = 1.4 ns.

Scan enable and the capture sequence
------------------------------------

``scan_en`` is retimed through five unscanned flops on the ungated ``clk``,
one copy for each group, with reset value 0. The first copy takes the port
when the ring stands at the top's slot, and copy g takes copy g - 1 at group
g - 1's slot, so each copy changes just after the previous group's edge and 8
ns before its own group's edge. The top's copy drives about 10,500 scan-enable
pins, and the flow builds its buffer tree by place, with at most eight loads a
buffer, so that the change arrives well inside those 8 ns. The ring rotates
while any copy is high. While
every copy is low the ring is held at the top's slot, its reset value, so the
first copy samples the port at every edge and every load begins with slice0.

In test_mode the root gates are enabled as follows, and each gate's latch makes
the enable of one cycle decide the next edge.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Condition
     - Root gate g
   * - any copy high
     - open only in the ring's slot g, and only while copy g is high
   * - every copy low
     - open

A group whose copy has fallen is therefore held until every copy is low, and
no group captures while another still shifts. Counting rising edges of
``clk`` from E, the edge at which the first copy takes ``scan_en`` high, a
load of L shifts runs as follows.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Edge
     - Event
   * - before E, with ``clk`` stopped
     - the test controller raises ``scan_en`` at least 32 ns before E
   * - E
     - last capture edge of the previous pattern, every group
   * - E + 1
     - no group is clocked
   * - E + 2 + g + 5 (n - 1)
     - shift n of group g, for n from 1 to L
   * - within 16 ns after E + 5 L - 3
     - the test controller drops ``scan_en`` after slice0's last shift
   * - E + 5 L + 1
     - top's last shift, the first copy takes ``scan_en`` low, 32 ns after
       slice0's last shift
   * - E + 5 L + 1 + g
     - copy g falls, and E + 5 L + 2 to E + 5 L + 5 clock no group
   * - E + 5 L + 6 onwards
     - capture edges, every group, until and including the edge at which
       the first copy takes ``scan_en`` high again

Every group thus makes exactly L shifts, and every group captures on the same
edges, at least one. Each group's scan-enable pins and its root-gate select
use that group's own copy, so every hop between copies has 8 ns and every
group a full 40 ns cycle. The shift sequencer, the five copies and the core
reset synchronizer are the only unscanned registers.

The fall of ``scan_en`` is timed. The first copy samples it only in the top's
slot, four ``clk`` cycles after slice0's edge, so the path from the port has
four 8 ns cycles, 32 ns, from slice0's last shift edge. The rise that ends a
capture is not timed against a running clock, because the first copy then
samples the port at every edge. The test controller raises it while ``clk`` is
stopped, as in the table, which gives that path the same 32 ns. The controller's side of this
protocol is stated in the Integration Notes, section Test controller.

Register-port clock
-------------------

The register-port domain runs on ``clock_mux``, whose select is test_mode. In
func mode it selects ``reg_clk``, and in both test modes the top gate's
output, so the register-port registers join the top group. The select never
changes during a test session. In capture mode the register-port inputs are
held by the test controller and its outputs are not strobed, and the capture
constraints state this with its reason.


Scan chains
===========

There are 16 chains, each with its own ``scan_in`` and ``scan_out`` bit. No
chain crosses from one group into another. A chain from an earlier group into
a later one would take the value that the earlier group had just shifted, so
a bit would be skipped, and keeping every chain inside its group also keeps
the stagger off every scan path. A slice's RTL declares
``scan_in[2:0]``, ``scan_out[2:0]``, ``scan_en`` and ``test_mode``, and the
flow stitches its chains.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Group
     - Chains
     - Shift clock
     - Length
   * - slice0
     - 4 to 6
     - ``shift_slice0``
     - from scan insertion
   * - slice1
     - 7 to 9
     - ``shift_slice1``
     - from scan insertion
   * - slice2
     - 10 to 12
     - ``shift_slice2``
     - from scan insertion
   * - slice3
     - 13 to 15
     - ``shift_slice3``
     - from scan insertion
   * - top
     - 0 to 3
     - ``shift_top``
     - from scan insertion

The flow orders each group's registers along a serpentine over strips of rows
and cuts that order into the group's chains, so that each step of a chain is
short. At the top the register port's output registers lead chain 0:
``reg_ack`` takes ``scan_in[0]`` directly, and the 32 ``reg_rdata`` registers
follow it. The top's first shift of a load therefore gives ``reg_ack`` the
test controller's own bit, and the next 32 shifts fill ``reg_rdata`` from
``scan_in[0]`` as well, whatever the rest of the design held. With the order
by placement alone, ``reg_ack`` took its chain neighbour's captured state at
the first shift, and a read that was still in flight when a load began could
see that as its acknowledge, with other registers' data.

Inside a slice, a chain's ``scan_out`` is its tail ANDed with test_mode. At
the top every ``scan_out`` bit is the chain's tail ANDed with the OR of
``scan_en`` and the group's scan-enable copy, one OR gate for each group,
which the flow inserts when it stitches the chains. ``scan_out`` is thus
constant 0 in func and capture mode, where no budget covers it, and open only
while the group shifts. Neither input suffices alone. The copy rises one
``clk`` cycle, 8 ns, before the group's first shift edge, which leaves the
first unload bit too late for the 16 ns output budget, and ``scan_en`` falls
after slice0's last shift, while the later groups still shift and are read.

``scan_en`` rises at least 32 ns before E and stays high until every copy has
risen, so the gate is open from before the first unload bit. Each copy falls
four ``clk`` cycles, 32 ns, after its group's last shift edge. The bit that
follows the last shift therefore stays at ``scan_out`` for 8 ns after the
start of its 16 ns window, and the test controller must read it there. In
shift mode the paths from ``scan_en`` and from the copies to ``scan_out`` are
bounded to one group period, 40 ns, and not timed against a read, because no
read sees a change of either. The scan shift testbench asserts that every copy
rises while ``scan_en`` is high and falls after its group's last read. The
path of the first unload bit, which slice0's tails take at E, is bounded in
shift mode to 32 ns with its output budget, the least time from E to slice0's
first shift edge. Capture mode times no path to ``scan_out``.


Resets
======

The core reset ``rst_n`` and the register-port reset ``reg_rst_n`` are
asserted asynchronously and released through a ``reset_sync`` in their own
domain, two edges of the domain's clock after the input rises. The core's
synchronizer runs on the ungated ``clk`` and is not scanned, and the register
port's runs on the muxed register-port clock. In test_mode both synchronizers
are bypassed and the port drives the reset.

.. list-table::
   :header-rows: 1
   :widths: 16 12 36 36

   * - Reset
     - Minimum
     - Clears
     - The other domain sees
   * - ``rst_n``
     - 100 ns
     - every core register, among them CONTROL, FRAME_BASE, the counters,
       the queue, the cache's valid and dirty bits, the evict buffer's
       pointers and ``fill_evict``'s record of outstanding reads, and the
       core side of the register crossing
     - an access not yet performed is performed after the core leaves
       reset, and one performed whose completion had not yet been seen is
       performed again on the reset registers
   * - ``reg_rst_n``
     - 100 ns
     - ``reg_ack``, ``reg_rdata`` and the pending flag in the register-port
       domain, not the held access or the core registers
     - an access that the reset cuts may or may not have been performed,
       and drawing goes on unchanged

100 ns is about 15.5 ``clk`` periods and 5 ``reg_clk`` periods. Every register
is cleared as the reset is asserted, so the length is set by the handshake
between the domains. A core reset of that length keeps the completion flag
low for at least three ``reg_clk`` edges, so the register-port side sees it
fall and never acknowledges a completion that the reset cut. A register-port
reset of that length lets the core see the pending flag fall and drop its
completion flag, which takes three ``clk`` cycles, well before the
register-port side leaves reset and could take a stale flag for a new
access. The round trip of an access, about
145 ns, need not fit within a reset, because the side that is not reset holds
its state and completes the access afterwards.

While ``rst_n`` is asserted the slices' root gates and every unit gate are
open. No port accepts a transfer while the logic behind it is in reset. Dirty
lines and queued evictions are lost at a core reset, so display memory holds
undefined data for the lines that were dirty when it was asserted. The values
seen at the ports are given in the Interface Specification, section Reset
behaviour.


Floorplan
=========

The die is a 2:1 rectangle, first estimated at 3,720 x 1,860 um (6.92 mm2). The
outline is refitted from the first placed area and must stay under the
specification's 7 mm2.

::

     north: reg_* and scan pins, clk, rst_n in the middle, VDD and VSS taps
    +---------------------------------------------------------------------+
    | PQ SRAM  PQ SRAM    register port, clock control    EV SRAM  EV SRAM |
    | prim_queue  edge_setup  arc_stepper  span_distributor  fill_evict    |
    +---------------------------------------------------------------------+
    | slice0         | slice1         | slice2         | slice3           |
    |                |                |                |                  |
    +---------------------------------------------------------------------+
     west: prim_*       south: VDD and VSS taps              east: mem_*

Top band
--------

The top band holds its four SRAMs as horizontal strips against the north edge
with their pins facing south. The primitive-queue pair stands at the west end
by the ``prim_*`` pins and the evict pair at the east end by the ``mem_*``
pins. Each SRAM is 702.83 x 136.97 um in its abstract, so the pairs take about
1,410 um at each end and leave about 890 um between them for the register,
scan, clock and reset pins. The top logic lies in rows below the SRAMs across
the full width. The span distributor's and ``fill_evict``'s per-slice
registers stand directly above each slice's north edge, and the 64-bit fill
and evict buses along the band have a register stage at least every 1 mm.

Raster slice
------------

Each slice is about 910 x 1,420 um. Its four banks stand upright, rotated 90
degrees, across the south part of the slice in the order bank0, column A,
bank1, bank2, column B, bank3. Banks 0 and 2 face east and banks 1 and 3 face
west, so every bank's pin edge faces a logic column that holds its
``bank_port`` registers. The banks take 4 x 137 = 548 um of the width and about
703 um of the height. The slice's outer edges are SRAM backs, so the channels
between slices carry no cells and are 20 um wide, inside the specification's
25 um. The lanes, tags, conflict check and slice input lie north of the banks,
under the slice's pins on its north edge.

Slice utilization is the area of all standard cells except fill, divided by
the slice's core area less each SRAM and its halo. It is planned at 62 percent
and held within 60 to 64 percent by the project's floorplan check, which also
reports the sign-off command's own utilization figure.

Layers and pins
---------------

Slices route on Metal1 to Metal5 and TopMetal1. The top adds TopMetal2 for its
grid. The top's pins are on the edges given in the Integration Notes, section
Pins. All of a slice's signal pins are on its north edge.


Spare cells
===========

Both levels carry spare cells, so that a later functional change of a few
gates and a register or two can be made in the metal layers alone. The spares
stand in modules, and one module, or two neighbouring ones, holds what such a
change needs.

.. list-table:: Spare module
   :header-rows: 1
   :widths: 25 10 65

   * - Cell
     - Count
     - Reason
   * - ``sg13g2_inv_1``
     - 2
     - most used cell of the top, third of the slice
   * - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
     - 2 each
     - among the five most used gates of both netlists
   * - ``sg13g2_a22oi_1``
     - 2
     - most used gate of the slice, third of the top
   * - ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``
     - 1 each
     - the common AND-OR and OR-AND forms of both netlists
   * - ``sg13g2_mux2_1``
     - 1
     - a changed select or a held value
   * - ``sg13g2_xnor2_1``, ``sg13g2_xor2_1``
     - 1 each
     - compares and sums, used 4,336 and 2,565 times at the top
   * - ``sg13g2_buf_2``
     - 1
     - a repeater on a rerouted net
   * - ``sg13g2_sdfrbpq_1``
     - 1
     - the design's scan flop with reset, the scan twin of
       ``sg13g2_dfrbpq_1``, which holds nearly every register
   * - ``sg13g2_tielo``, ``sg13g2_tiehi``
     - 1 each
     - the module's constants
   * - ``sg13g2_antennanp``
     - 2
     - for a rerouted spare input or a new long load, left unconnected

The counts follow the synthesized netlists of release 1.0. A module holds 19
cells, 225.0 um2 and 59.5 um of one row.

Placement
---------

The flow places the modules after the first global placement and fixes them
there, so detailed placement legalizes the logic around them and the stitch
takes their flops into the chains. The rows form rectangles of equal extent,
and each rectangle gets an even grid of points no further apart than the
level's pitch, 180 um in the slice and 170 um at the top. A module is centred
on each point in the nearest row that holds it. The farthest point of a row
then lies half a grid diagonal from a module, 123 um in the slice's columns
and 111 um in the top's band, and the stage adds a module wherever a row
point would still lie over 140 um from one. No cell may lie over 150 um from
a module.

.. list-table:: Spare modules, runs T18 to T23
   :header-rows: 1
   :widths: 28 36 36

   * - Item
     - Slice
     - Top
   * - regions and grids
     - north 909.6 x 533.0 um, 6 x 3; columns A and B 171.8 x 706.9 um, 1 x 4
       each
     - band 3,741.6 x 449.8 um, 23 x 3; strip between the SRAM pairs
       870.2 x 151.2 um, 6 x 1
   * - modules, cells
     - 26, 494
     - 75, 1,425
   * - spare area, share of the standard cells
     - 5,850 um2, 1.27%
     - 16,874 um2, 1.13% (T19), 1.12% (T20 and T23)
   * - farthest logic cell from a module
     - 121.6 um
     - 111.1 um

The top keeps near 1 percent, since its band rows were already 81.9 percent
full at release 1.0. With the outlines unchanged the spares raise the slice's
utilization from 62.37 to 63.12 percent and the top's row fill from 81.89 to
82.14 percent (T18 and T19). In T20 the top's row fill is 82.78 percent, with
more hold buffers and repair than in T19 on the same spare grid, and in T23
83.19 percent, with the scan-enable tree and the mended logic of release 1.2.

Connections
-----------

Every input of a combinational spare is on its module's tie-low net, and no
output is connected. The spare flop takes D from the tie-low net and RESET_B
from the tie-high net, so it never resets, its clock from its group's clock
behind the root gate, and SCE from its group's scan enable. In the slice the
clock is the slice's ``clk``, which the slice's root gate at the top drives.
At the top it is the output of one of the four unit gates below the top gate,
the one whose registers lie nearest the module, so the spare flop stops when
that unit idles. A metal-only change that uses a spare flop for another unit
moves its clock pin to that unit's branch. The stitch orders the spare flops into their group's chains with
the other registers, so they are shifted and tested with the rest and a spare
flop taken into use is already on a chain. The spare flops lengthen the
slice's chains from 1,293, 1,293 and 1,292 to 1,302, 1,302 and 1,300 flops,
and the top's from 2,607, 2,607, 2,607 and 2,606 to 2,626, 2,626, 2,626 and
2,624 (T18 to T23). The stagger table is unchanged. The spare flops sit behind their root
gates, so they are clocked only when their group is. The slice's gate closes
when the slice is idle, and the slice's idle power stays at 0.0 percent of
its workload's. The top gate stays open in func mode. In T19 the top's 75
spare flops hung on it, ran while the block idled, and took 0.50 mW of the
8.69 mW that the top drew at idle, 9.1 percent of its workload's against 7.9
in release 1.0 (T17). On the unit gates they stop with their units, and the
top's idle power is 7.5 percent of its workload's in T20 (7.115 of 95.281
mW) and 7.9 percent in T23 (7.468 of 94.718 mW). The diodes' pins are unconnected.

Combinational spares, the tie cells and the tie nets are dont_touch, so no
repair sizes, moves or uses them, the routed ECO stage included. The spare
flops are fixed but not dont_touch, because the stitch connects their scan
input and output and the tree builder their clock pin, and the database
refuses both on a dont_touch instance. The insertion list of each level
records every spare's cell, place, orientation and input nets. The project's
spare-cell check compares the final layout with it and measures the share and
the distance.

ID register
-----------

Each of the ID register's 32 bits comes from a tie cell of its own,
instantiated behind the ``tie_cell`` wrapper in ``register_port``, so that a
later revision can change the value 0x5C4B0001 in metal by swapping ties. Synthesis
keeps the 32 ties with one load each, the read mux of the bit. The spare stage
sets them and their nets dont_touch, before the tie repair of detailed
placement, which would otherwise replace and rename them. On the routed top of
T18 to T20 they lie within 173 um of the centroid of the register port's registers.

Checks with spare cells
-----------------------

The spare cells are not in the RTL or the synthesized netlist. Equivalence is
proved in functional mode, with ``scan_en`` and the scan-enable pins low. A
spare flop then loads the constant at its D pin, and its output reaches only
the next chain element's scan input, which is not selected, so no compared
point sees a spare. The combinational spares drive nothing. The scan shift
simulation shifts through the spare flops with every other chain element. The
layout checks, the drop analyses and the power figures include the spares as
placed cells. Mutants are drawn from the RTL and are not affected by the
spares.

The gate-level runs of the bench run on the stitched netlist, where a load
moves every register's data along its chain. The test-mode run reads the ID
register on ``clk`` edges throughout its loads, and its last read of one
capture is still in flight when the next load begins. On the final netlist of
T19, whose chains followed placement alone, the first shift moved the chain
neighbours' data into ``reg_ack`` and ``reg_rdata``, and from three of the
run's four start states the bench took that as the read's answer. The
register port's output registers now lead chain 0 (see Scan chains), so the
first shift gives ``reg_ack`` the test controller's ``scan_in[0]`` bit, and the
run passes from every start.


Power grid and IR drop
======================

Slices carry their grid on Metal5 and TopMetal1, with their supply pins on
TopMetal1, and each SRAM's Metal4 supply pins are joined by a macro grid.
TopMetal2 runs horizontally and TopMetal1 over the slices belongs to the
slices, so the slices' TopMetal1 straps carry the north-south current across
the slice row. The top's TopMetal2 grid covers the whole die, and its straps
land on each slice's TopMetal1 at a fixed pitch. VDD and VSS each enter at
five TopMetal2 taps from the chip grid, three along the south edge over the
slices and two along the north edge. These taps are the top's only supply
pins.

The specification's limit is 2 percent static drop per rail at 1.25 times the
peak-workload power. Static drop scales with current, so this is 1.6 percent
at the workload's own power. It is shared between the levels, because their
drops add.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Share at the workload's own power
     - Slice
     - Top grid
   * - limit per rail
     - 0.64 %
     - 0.96 %
   * - equivalent at 1.25 times the power
     - 0.80 %
     - 1.20 %

The slice's IR run takes its sources at the landing points of the top's
straps, not over its whole pins, so the drop along its own TopMetal1 counts in
the slice's share. The same shares hold for the shift workload, in which every
chain toggles every bit at 25 MHz. A full-die run with both levels' grids
together confirms that the two shares add up as planned.

.. list-table:: IR results
   :header-rows: 1
   :widths: 24 14 30 32

   * - Run
     - Workload
     - Worst drop
     - Source
   * - slice
     - peak
     - 0.065% of VDD (share 0.64%)
     - sign-off run S9, sources at the landing points; passed again in T10 and T15
   * - slice
     - shift
     - 0.069% VDD, 0.052% VSS (share 0.64%)
     - own shift check, routed slice of T15 (as in T10)
   * - top
     - peak
     - passed its share of 0.96%
     - sign-off runs T8 to T10 and T15, fed over the top's five TopMetal2 pins
   * - top
     - shift
     - 0.908% VDD, 0.883% VSS (share 0.96%)
     - own shift check, routed top of T15
   * - full die
     - peak
     - 0.609% VDD, 0.596% VSS (sum of shares 1.6%)
     - own full-die check, both levels' grids in one database, routed top of T15
   * - full die
     - shift
     - 0.892% VDD, 0.858% VSS (sum of shares 1.6%)
     - own full-die check, routed top of T15

The own checks ran on the routed databases of T15, with the extracted wires
and the top's gate-level activity from the bench's workload (a 31-minute
simulation in T15). On T10's routed top they read 0.842% and 0.858% for the
top in shift and 0.598% to 0.761% for the full die. The top's own grid is the
tightest, 0.91% of its 0.96% share in shift, in the band above the west end
of slice1.

With the spare cells of release 1.1 (T20) the same checks read 0.069% VDD and
0.054% VSS for the slice in shift, 0.850% VDD and 0.858% VSS for the top in
shift, 0.623% on both rails for the full die at peak and 0.804% VDD and
0.787% VSS in shift. Sign-off read 0.065% for the slice and 0.73% VDD and
0.74% VSS for the top. In release 1.2 (T23) the top reads 0.850% VDD and
0.858% VSS in shift, and the full die 0.604% VDD and 0.592% VSS at peak and
0.777% VDD and 0.730% VSS in shift, with the slice's and the sign-off figures
unchanged.


Timing budgets
==============

Timing is closed at slow, 1.08 V, 125 C, and at fast, with 5 percent OCV on
cells and nets, a setup uncertainty of 0.2 ns and a hold uncertainty of 50 ps.
Setup and hold are closed in every mode at both corners.

.. list-table:: Port budgets
   :header-rows: 1
   :widths: 30 20 25 25

   * - Interface
     - Clock
     - Input delay
     - Output delay
   * - primitive stream
     - ``clk``
     - 2.9 ns
     - 2.9 ns
   * - memory read and write
     - ``clk``
     - 2.6 ns
     - 2.6 ns
   * - register port
     - ``reg_clk``
     - 9 ns
     - 9 ns
   * - ``scan_in``, ``scan_out``
     - the chain's group clock, shift mode
     - 16 ns
     - 16 ns
   * - ``scan_en``
     - ``shift_slice0``, shift mode
     - 16 ns
     -

Budgets count from the mean clock arrival at the port registers. The minimum
input and output delay is 0 ns on every port, every input is driven by
sg13g2_buf_4 and every output drives 20 fF. In shift mode ``scan_en`` is timed
at its budget and is not held constant by case analysis. The first
scan-enable copy takes the port only in the top's slot, four ``clk`` cycles
after slice0's edge, so this path is a multicycle path of four cycles. A
formal proof of the shift sequencer (tests/formal) shows that the copy loads
only in that slot and that the slot comes four cycles after slice0's, and
assertions in ``clock_control`` hold the ring one-hot with one group clocked
in shift.

Every path between the top and a slice runs from a register on one side to a
register on the other. In func and capture the launching level may use 40 percent of the period,
2.58 ns, from its register's clock to the boundary pin, and the receiving
level has the remaining 3.87 ns from the pin to its register, setup
uncertainty included. The slice's constraints therefore place its inputs 2.58
ns and its outputs 3.87 ns outside the pin. The shares assume that the clock
reaches the registers on both sides of the boundary at the same time, so the
top's tree is balanced to the slice's insertion delay, and the flat timing run
across the hierarchy checks the sum.

The specification's limit on hold buffers is 2 percent of cell area. One
delay cell on each SRAM input would take 0.9 percent, which is why the SRAM
clock advance is planned instead.


Area
====

The estimate below is made at ``LANES`` = 3 and rests on no
synthesis.

.. list-table:: Cell estimate
   :header-rows: 1
   :widths: 40 20 40

   * - Part
     - Cells (estimate)
     - Content
   * - slice
     - 23,000
     - lanes 9,000, tags and lookup 5,000, conflict check 2,500, bank ports
       and crossbar 3,500, input, line mover and control 3,000
   * - top
     - 26,000
     - edge_setup 9,000, span_distributor 7,000, fill_evict 3,500,
       register_port 2,500, arc_stepper 1,500, prim_queue 1,000,
       clock_control and glue 1,500
   * - block
     - 118,000
     - four slices and the top

.. list-table:: Area derivation (estimates)
   :header-rows: 1
   :widths: 50 25 25

   * - Item
     - Slice
     - Top
   * - synthesized standard cells, scan included
     - 0.43 mm2
     - 0.47 mm2
   * - after clock tree and repair, plus 18 %
     - 0.50 mm2
     - 0.55 mm2
   * - rows at 62 % (top about 60 %)
     - 0.81 mm2
     - 0.92 mm2
   * - four SRAMs with halos
     - 0.48 mm2
     - 0.48 mm2
   * - total
     - 1.29 mm2
     - 1.40 mm2

Each SRAM covers 0.096 mm2 in its abstract, and 0.12 mm2 with its halo. Four
slices and the top come to 6.56 mm2. The three channels add 0.09 mm2 and the
10 um edge margin 0.11 mm2, so the block needs about 6.76 mm2 of the 6.92 mm2
outline. The top band of 3,700 x 420 um gives 1.55 mm2 against the 1.40 mm2
needed. The outline is the tightest of the specification's targets.

Measured at first synthesis
---------------------------

The first synthesis of both levels was run by the flow at 6.451 ns on the RTL
of commit 2bb0140, the first assembled top. The top gave 195,662 cells outside
the slices, seven and a half times its estimate, and the slice gave 21,477
against its 23,000. The breakdown by unit comes from the flow's unit run on
the same RTL, which keeps the units apart and gives 197,208 cells for the top,
29 of them glue. The span distributor and the edge setup hold nearly all of
the excess, which is why the geometry was reworked. The planned sizes above
are not yet corrected.

.. list-table:: First synthesis, commit 2bb0140
   :header-rows: 1
   :widths: 40 20 20

   * - Part
     - Estimate
     - Cells
   * - ``span_distributor``
     - 7,000
     - 107,577
   * - ``edge_setup``
     - 9,000
     - 70,617
   * - ``fill_evict``
     - 3,500
     - 13,904
   * - ``arc_stepper``
     - 1,500
     - 2,259
   * - ``prim_queue``
     - 1,000
     - 1,771
   * - ``register_port``
     - 2,500
     - 869
   * - ``flush_control``
     - with glue
     - 111
   * - ``clock_control``
     - 1,500 with glue
     - 71
   * - top
     - 26,000
     - 195,662
   * - slice
     - 23,000
     - 21,477

After the geometry rework
-------------------------

The edge setup, the span distributor and ``fill_evict`` were reworked in three
rounds after the first synthesis (runs/top_first_synthesis.rst). The table
gives the figures at full size with the run that made them.

.. list-table:: After the geometry rework
   :header-rows: 1
   :widths: 34 22 22 22

   * - Item
     - Estimate
     - Measured
     - Run
   * - top cells
     - 26,000
     - 84,497
     - T4, commit d35c723
   * - span_distributor
     - 7,000
     - 56,313
     - T4, units kept apart
   * - edge_setup
     - 9,000
     - 16,623
     - T4, units kept apart
   * - fill_evict
     - 3,500
     - 6,897
     - T4, units kept apart
   * - slice cells
     - 23,000
     - 21,473
     - S8
   * - block cells
     - 118,000
     - 170,389
     - T4 and S8
   * - slice outline
     - 910 x 1,420 um
     - 909.6 x 1,247.4 um
     - S8
   * - die outline
     - 3,720 x 1,860 um
     - 3,741.6 x 1,870.68 um
     - T4

The planned sizes are corrected to these figures: 21,500 cells for the slice
and 84,500 for the top. LANES stays at 3. With 2 lanes a cached 1,200-pixel
span takes 150 cycles, against the target of 100, and the lane count only
scales the lane sums of the distributor and the slice's lanes, so no lane
count brings the top near its first estimate. The corrected estimates are
about 21,500 cells for the slice, 84,500 for the top and 170,000 for the
block, against the first estimate of 118,000. They replace the first figures
and are not a miss. The top's limit on synthesized cells follows the
corrected estimate at twice its value, 169,000 cells.

The outlines join the limits at RTL freeze: the die at most 7,000,000 um2 (the
2:1 rectangle under 7 mm2) and the slice at most 1,134,636 um2 (909.6 x
1,247.4 um).

The slice's width is set by its four banks and two logic columns. Its height
comes from the routed cell area: the cells grew by a factor of 1.094 from the
scan netlist to the final layout (S7), so the floorplan takes a growth of 1.09
and sizes the rows for 62% of the core less each bank and its 3 um halo. The
routed slice stands at 62.2% (S8).

The die is the 2:1 rectangle just under 7 mm2. The slice row sits 3.78 um
from the south edge with 20 um channels, and the band above it holds the top's
rows, its four SRAMs and the per-slice register strips, 30 um tall. The
channels and the 21.6 um strips beside the outer slices carry no rows, since
cells there pulled their wires down the strips. At 85,042 synthesized cells
the band's rows are 79.7% full after placement and 81.9% after routing (T6),
well above the plan's 60%, and the top routes with no router violation at
these global-routing settings (runs/top_routed.rst).

The outlines for the limits are therefore these.

.. list-table:: Outlines
   :header-rows: 1
   :widths: 20 30 50

   * - Level
     - Outline
     - Derivation
   * - slice
     - 909.6 x 1,247.4 um
     - width from four banks and two logic columns, height from the routed
       cell area at 62% of the core less each bank and its halo (S8, S9)
   * - top
     - 3,741.6 x 1,870.68 um, 6.9993 mm2
     - 2:1 just under 7 mm2; four slices in a row with 20 um channels and
       21.6 um margins, 3.78 um from the south edge; the band above them is
       what remains
