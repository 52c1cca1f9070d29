Timing at placement: link_pair and els
======================================

Both levels are now timed at the end of their placement stage at the slow
corner (SS, 0.63 V, 100 C), with scan flops swapped in and stitched, the
instantiated clock gates, 5% OCV derates, 35 ps of setup uncertainty and
ideal clocks. The top is timed with the placed partition's slow timing view.
The placement stage now does what a production flow does there:

#. wire estimates: signal wires from M3 and M4, clock wires on M5, where the
   tree will be routed (19 ohm/um against the kit's 51),
#. global placement, scan stitching by location and an incremental pass,
#. ``repair_design`` for slew, load and fanout, which builds the buffer trees
   of the flush, reset and read-data enable nets and of ``scan_en`` (case
   analysis holds ``scan_en`` in mission mode, so it is lifted for that
   step),
#. ``repair_timing`` with SLVT barred while setup fails, then again with SLVT
   allowed while it still fails,
#. detailed placement and the report.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - link_pair
     - els
   * - setup WNS / TNS
     - +203.7 ps / 0
     - +34.2 ps / 0
   * - hold WNS (ideal clocks)
     - -10.3 ps
     - -12.6 ps
   * - cells (taps left out)
     - 18,165
     - 42,356
   * - SLVT cells
     - 0 (0%)
     - 0 (0%)
   * - buffers from design repair
     - 429 in 95 nets
     - 2,363 in 841 nets
   * - utilization with taps
     - 59.1%
     - 56.6%

Neither level needed timing repair, so neither uses SLVT. The hold misses are
the registers behind input ports (minimum delay 0 against 10 ps of hold
uncertainty) and are left for hold repair after the clock tree.

Synthesis for a share of the period
-----------------------------------

Synthesis built the 32-bit ``CELLS_SENT`` increments as carry chains, because
at the full period it had time to spare and traded it for area. Once placed
and buffered they were the partition's worst paths. Synthesis now builds for
85% of the period, which costs 2.7 um2 in the partition:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - partition
     - full period
     - 85% of the period
   * - WNS after design repair
     - +13.9 ps
     - +204.4 ps
   * - WNS at the end of placement
     - +75.9 ps (after timing repair)
     - +203.7 ps (no repair needed)
   * - cells at the end of placement
     - 18,318
     - 18,165

A first version repaired timing on every run. On the top it found no failing
path but still sized up 5,595 cells on paths with slack, for 223 um2 (3%) and
+225.6 ps. The repair now runs only while setup fails.

Worst paths
-----------

Partition, the ``CELLS_SENT`` counter of class 1 on link 1, as built from
the RTL's 32-bit increment::

  Startpoint: u_registers.g_link[1].g_counter[1].count[0]$_SDFFE_PP0P_
  Endpoint:   u_registers.g_link[1].g_counter[1].count[31]$_SDFFE_PP0P_
  22 gates: 10 OR2, 6 OR3, 2 OR4, NOR2, NAND2, XOR2, AO21 (all LVT)
  908.2 ps arrival, +203.7 ps slack

The carry is still a chain of OR gates over groups of two to four bits, with
slack to spare. Of the 40 worst endpoints, 32 are these counters. The pick
loop ends next: the head cache's counts (the pop of a picked entry) at
+231.6 ps, the request port at +245.2 ps and a scheduler's round-robin
credit at +255.6 ps.

Top, the descriptor intake::

  Startpoint: gen_link[1].u_queues.accept[0]$_DFF_P_
  Endpoint:   u_desc_intake.gen_port[2].target[7]$_DFFE_PP_
  13 gates and 2 buffers: AND3, OA21 x3, OA211 x2, OR5, OR4, INV x2, AO21,
  AO32, AO332, with fanouts of 21 to 26 in the middle
  1,082.5 ps arrival, +34.2 ps slack

This path is in the RTL's structure. In one cycle each descriptor port's
target choice reads the queue acceptance of all eight links (node limits and
reserve), and the result fans out to every port. The same logic was the
worst path in every top run of this work (also to
``u_north_edge.gen_port[0].u_skid.fill[1]``, 15 gates, +56.9 ps and +225.6
ps). With the clock tree and routed wires still to come, it is the top's
first candidate for a pipeline stage or for a copy of ``accept`` per port.

Not checked
-----------

Clocks are ideal, parasitics are placement estimates, and the partition's
view is from its placed database, so the top's figures are estimates. The
shift mode, the fast corner and hold repair were not run.
