els: a routing band over the SRAM groups and rows for the south port buffers
============================================================================

The top's first routed layout (els first route record) left 40 router
markers over link 4's node memory and 1,060 south-edge ports without a
buffer. This record covers the floorplan change that answers both and the top runs
that followed, all from a fresh synthesis, on the partitions of runs
``link_pair_route_5`` and, for the last, ``link_pair_route_6``.

Cause
-----

An SRAM blocks M1 to M4, and the partition below it blocks M1 to M6, so at
any x inside an SRAM group the only horizontal layer across the die was M6
over the SRAMs (about 750 tracks). We counted the nets whose pins lie on both
sides of a vertical line through each SRAM, on the placed netlist of the
unchanged floorplan:

.. list-table:: Nets across the middle SRAM groups, placed netlist
   :header-rows: 1
   :widths: 40 15 45

   * - line
     - nets
     - largest groups
   * - link 3's node memory (x = 173.4 um)
     - 597
     - refcount bank 0's pins and pipeline (95), descriptor and
       configuration buses
   * - link 4's node memory (x = 263.2 um)
     - 631
     - refcount bank 1's pins, which face link 4's memory across a closed
       gap (112), partition replies to ``cfg_rdata_q`` (64), ``cfg_wdata``
       (51), descriptor fields (86)
   * - middle channel (x = 218 um)
     - 951
     - no SRAM there; every layer is free

Each middle slot holds an SRAM whose pins face a neighbouring SRAM, so its
wires leave the group over that neighbour, and the descriptor and
configuration buses reach every link. No placement of the ten SRAMs in the
four notches avoids a middle slot.

Fix
---

* The partitions' notch is 12.96 um deep instead of 8.64, and each SRAM
  stands 4.32 um below the core's north edge. The band above each group has
  no cells and carries about 270 more horizontal tracks (M2, M4, M6). The
  partition's core drops from 6,671 to 6,515 um2 (61.3% at the floorplan).
* Six rows lie between the partitions and the south edge. Four of them,
  clear of the partitions' halo, hold a ``BUFx2`` under each ``tx_word``
  and ``tx_rst_n`` pin, and the ``tx_clk`` delay buffers next to each
  ``tx_clk`` port. Those buffers and their port nets are dont_touch.
* The notch columns and the band are closed to cells at the floorplan, not
  after placement.
* Soft keep-outs cover the south rows and the middle channel (below).
* Each pair's scan pins sit with its other north pins instead of the die's
  middle, and the tx chains' scan outputs take the SerDes words' 420 ps in
  ``func`` (constraints document).

The die is now 436.752 x 110.16 um (3.96:1) and the top's free area 20,082
um2, 51.1% used at the floorplan.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - run
     - change
     - result
   * - ``els_route_band_1``
     - band, four south rows (two of them under the halo), port buffers not
       held
     - repair sized 258 of the tx port buffers up, and the legalizer put
       them 70 um north above the partitions; their wires filled the
       channels, and global routing ended with 3,044 gcell edges short of
       tracks (2,062 of 2,247 congestion markers on those nets); setup -352.6
       ps after repair; stopped in detailed routing
   * - ``els_route_band_2``
     - six south rows, port buffers held
     - global routing without overflow, setup +17.2 ps after repair;
       detailed routing stopped after five rounds at 2,306 markers, 1,990
       of them where the middle channel meets the strip and 261 in the
       south rows under ``u_pair2``
   * - ``els_route_2``
     - soft keep-outs over the south rows and the middle channel
     - global routing without overflow, detailed routing with no marker in
       100 s; setup +106.3 ps and hold +7.6 ps (FF) on global routes;
       sign-off below
   * - ``els_route_3``
     - design repair on global routes; the partition's tx scan output
       budgeted for the top; the south ports' buffers held through every
       repair
     - no router marker; setup +6.8 ps and hold +7.7 ps on global routes;
       sign-off below

In ``els_route_band_2`` the placer had put 2,856 cells in the middle channel
(drop counters, configuration reply logic, some of link 4's queue) and part
of link 4's queue logic into the south rows. Logic there reaches the strip
only through the 11.7 um channel, since both partitions block every layer
below M7, and the channel's top ran out of tracks. The side channels held
about 1,900 cells each (mostly the refcount done queues) and routed clean,
so they stay open.

Sign-off
--------

The whole run on ``els_route_2`` (``signoff run signoff/els.toml -j 4``)
passed routing, DRC, LVS and the port buffers, and failed on three items:

.. code-block:: text

   FAIL  electrical   11 of 14 items passed
         fail slew/func/SS: 20 pins over; worst u_north_edge.pause_port[42]$_DFF_P_/SI 0.4444 ns (at most 0.32)
   FAIL  sdc          25 of 26 items passed
         fail output_delay/func: scan_out[11], scan_out[2], scan_out[5] and 1 more: [0, 0.42] ns ... (max at least 0.53)
   OPEN  macros       10 of 11 items passed

The slews were on scan nets restitched after the tree and on flops that
drive the side channels, with repair done only on the placement's
estimates. ``repair_design`` on global routes with a 10% margin cleared
them in a trial (the default buffers nets into the partitions too, about
7,700 buffers; a 20% margin cost 97 ps of setup). The tx chains' scan
outputs had been given 420 ps in ``func`` to absorb the 146 to 180 ps by
which the top delays ``tx_clk`` for hold in ``shift``, and the top's own
configuration holds every scan port to 530 ps. The budget went back to 530
ps, and the partition's ``scan_out[2]`` budget became 980 ps instead of 220
(constraints document), so that the path leaves the partition early.

That budget made the partition's placement miss setup, so its timing repair
ran for the first time. It rebuilt logic and left two inverters between a
flop and the next SI, on which the chain tracer of the tree stage stopped;
it now follows chains through inverters. At the top, placement repair
buffered 1,042 ``tx_word`` nets and the tree stage's repair removed port
buffers it judged idle, so the ports were driven from 5 to 50 um away and
the tx words missed setup by 116 ps on global routes. The south ports' nets
are now dont_touch from placement on, and every repair keeps port buffers.

The whole run on ``els_route_3`` (with ``--record``) passes every check
except ``macros:overlap``, which stays a ``tool:`` row:

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - mode
     - SS setup / hold
     - TT setup / hold
     - FF setup / hold
   * - func
     - +10.3 / +24.6 ps
     - +180.2 / +14.5 ps
     - +278.2 / +7.2 ps
   * - shift
     - +6218.5 / +24.6 ps
     - +6447.2 / +14.5 ps
     - +6568.8 / +7.2 ps

Not checked here
----------------

The crossing counts come from pin positions of the placed netlist, not from
routes. Which SRAM sits in which slot was not changed, and a layout with the
refcount banks next to each other was not tried. Flat timing on the
extracted netlists of ``els_route_3`` misses (README, open items), and the
setup margin of the top at SS is 10.3 ps, on the tx chains' scan outputs.
