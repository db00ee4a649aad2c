===========
Release 1.1
===========

Release 1.1 adds spare cells at both levels for a later metal-only change,
gives each bit of the ID register a tie cell of its own, and writes the
hand-off SDC and SPEF views so that a chip team's timer reads them as they
are. The function is unchanged. Run T18 tried the spare stage on both levels
and found one routed setup miss at the top, and run T19 is the release.

T18: spare cells on both levels
===============================

T18 ran the flow on both levels with the spare-cell stage of commit 3d920c6
and the ID ties of commit 185d7ef, then the sign-off command whole on each
level, the project's equivalence jobs, scan shift simulations, timing checks,
spare-cell check and hand-off SDC check. The slice passed everything at once
(SIGNOFF PASS, 30 checks). Its share of spares is 1.27% and its utilization
63.12%.

At the top the first spare grid, at a pitch of 190 um, gave 65 modules and
1.02% of the standard-cell area at insertion, which would have fallen under
1% once the tree and repair had grown the cells, so the pitch went to 170 um
(75 modules, 1.13% on the final layout). The routed top then read, in the
flow's ECO stage::

  eco before: setup 0.058 ns, hold 0.061 ns, slew violations 0, capacitance violations 0
  eco after: setup -0.003 ns, hold 0.061 ns, slew violations 0, capacitance violations 0

The routed database had no violation, only less than the stage's 0.1 ns
margin, and the repair round made it worse. The worst path after it ran from
``u_fill_evict.u_owner.valid[0]`` to the fill-request ready of slice 0's band
port, through a 0.544 pF net across the band. Release 1.0's routed top read
+0.124 ns in the flow, on a path of the span distributor, and its ECO stage
only mended two slew misses. The spares moved the placement, and with it the
worst paths of the band.

The ECO stage now runs up to two rounds, and keeps the routed database if the
repair leaves a violation that the routed database did not have. On T18's
database the second round mended the path::

  eco round 1: setup -0.003 ns, hold 0.061 ns, slew violations 0, capacitance violations 0
  eco round 2: setup 0.065 ns, hold 0.061 ns, slew violations 0, capacitance violations 0

.. list-table:: T18 against release 1.0 (T17), flow and own checks
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.0 (T17)
     - T18
   * - slice utilization, cells
     - 62.37%, 26,278
     - 63.12%, 26,916
   * - top row fill, cells
     - 81.89%, 99,668
     - 82.14%, 100,424
   * - top worst setup, flow
     - +0.124 ns
     - +0.065 ns
   * - slice chains
     - 1,293, 1,293, 1,292
     - 1,302, 1,302, 1,300
   * - top chains 0 to 3
     - 2,607, 2,607, 2,607, 2,606
     - 2,626, 2,626, 2,626, 2,624
   * - hold buffers, slice and top
     - 0.43%, 0.49%
     - 0.42%, 0.49%
   * - skew in the top group at slow
     - 0.176 ns at most
     - 0.209 ns
   * - closest stagger
     - 7.779 ns
     - 7.766 ns

The spare-cell check passed on both final layouts (slice 1.27%, farthest
logic cell 121.6 um from a module; top 1.13%, 111.1 um, 32 ID ties with one
load each within 173 um of the register port's registers). The equivalence
jobs passed in 7 s and 17 s, the scan shift simulation passed through all 16
chains, and every own timing check passed. The hand-off SDC check passed at
both levels in every mode and corner.
