Release 1.4 development: the clock misses and the abstract check of release 1.3
================================================================================

Release 1.3 left three misses on the top (``els_route_8``): ``core_clk``
skew 100.2 ps at SS against 100 ps, ``tx_clk`` insertion 300.1 ps against
the 300 ps release target, and the hand-off's abstract check, which failed
the top's views on ``scan_out[0]``, ``[3]``, ``[6]`` and ``[9]`` (14.8 ps at
SS against 11). We read the paths behind each on the release run's own
layouts and parasitics, mended the top's tree stage and the flat timing of
the target scripts, and built both levels again in the development checkout
(threads 8, build/ linked under /var/cache).

Abstract check: the flat side lost half of each boundary net
------------------------------------------------------------

The top's view and flat timing agreed on ``scan_out[1]`` but not on
``scan_out[0]``. We timed the path three ways at SS: flat, with the top's
netlist and the partition's Liberty view, and from the top's view alone.
The partition's view gave the same clock-to-output as the top's view, so
the top's view was right and the flat side was early:

.. list-table:: ``u_pair0`` ``scan_out[0]``, earliest clock to output at SS (ps)
   :header-rows: 1
   :widths: 46 18 18 18

   * - timing
     - load on the partition's output buffer
     - at the partition pin
     - at the port
   * - flat, as in release 1.3
     - 3.6 fF
     - 437.5
     - 490.8
   * - top netlist with the partition's view
     - 7.7 fF
     - 446.4
     - 504.7
   * - flat, boundary nets stitched
     - 7.4 fF
     - 446.5
     - 504.4

``report_net`` showed why: the net from the partition's output buffer to
the top's first buffer held 3.24 fF of wire, the partition's part less some
couplings, and none of the top's 1.39 fF. The partition's own part is 5.62
fF, since its buffer stands about 20 um from the pin. With the top's SPEF
read first and each partition copy's under its path, the timer keeps the
part on the driver's side of each net that crosses the edge; read the other
way round, it kept neither. ``scripts/stitch_spef.py`` now writes each such
net whole (2,804 nets, 5 s), and the flat sessions read it last and compare
40 of its nets with ``report_net`` before any timing. On the release 1.3
layouts and sign-off parasitics the abstract check then passes the top at SS
and FF, with every group within 8.1 ps at SS (the words' latest clock to
output, as before) and the scan outputs within 5.7 ps.

``core_clk`` skew
-----------------

The 100.2 ps did not come from the partitions, whose registers spread over
310 to 330 ps. Its earliest sinks were the SRAMs of links 0 and 1 (253.5
ps, 66 ps before the registers' mean) and its latest the registers of port
3's descriptor intake behind their clock gate (344 to 354 ps). The tree
stage hangs each SRAM on the tree about 40 ps before the registers' mean
and adds delay buffers only where the SRAM is more than 25 ps early; its
estimate put those two SRAMs 24 ps early, and extraction 14 ps earlier
still. We allowed 10 ps.

The first build put each delay buffer on the SRAM's clock pin, where a
``BUFx2`` driving the pin's 25 fF added 48 ps: four SRAMs went from 24 ps
early to up to 37 ps late, and the tree stage's hold repair took 945 more
cells. The second build puts the delay ahead of the SRAM's own clock
buffer, where a step is about 20 ps, and the four SRAMs land 5 ps early to
8 ps late of their target.

``tx_clk`` insertion
--------------------

The top delays each ``tx_clk`` until the words' hold in ``shift`` meets a
margin at the tree stage, since sign-off times the partitions by their views
and those know nothing of the words' gating. With 10 ps the stage added a
fifth ``BUFx4`` at 21.8 ps of hold. On the release run's layout, the top's
netlist with the partitions' FF views and the sign-off parasitics gave the
words 27.9 ps of hold in ``shift``, after the 10 ps of hold uncertainty, so
the tree stage's estimate reads 6 ps short there. The margin is now 5 ps:
four buffers stay, with 9.5 ps at the tree stage.

Builds
------

.. list-table:: Top builds on the flow's own extraction (``make clock-targets``, stitched boundary nets, SS)
   :header-rows: 1
   :widths: 28 14 14 14 14 16

   * - build
     - ``core_clk`` skew
     - ``tx_clk`` insertion
     - hold cells at the tree stage
     - hold share
     - flat setup SS / hold FF
   * - release 1.3 layouts (``els_dev13_1``)
     - 102.0 ps
     - 299.2 ps
     - 2,755
     - 3.97%
     - 
   * - delay on the SRAM pin (``els_dev14_1``, rejected)
     - 87.2 ps
     - 275.0 ps
     - 3,700
     - 
     - 
   * - delay ahead of the SRAM's clock buffer (``els_dev14_2``)
     - 86.4 ps
     - 275.0 ps
     - 3,539
     - 3.72%
     - +125.1 / +7.0 ps (flat)

   * - as above, words out of the tree stage's hold repair (``els_dev14_3``)
     - 85.1 ps
     - 274.9 ps
     - 2,765
     - 3.42%
     - +111.8 / +7.9 ps (flow)

The skew of the first two rows is read on the flow's extraction without
stitching; the last two have both. The partition did not change.

The clean-checkout run of ``22d1999`` repeated build 2 (same DEF digests)
and passed every clock target, but its hold-repair report failed the
medians target: 793 hold cells on the words, one or two a bit, had a
median functional hold slack of 212 ps. With four delay buffers the tree
stage's hold repair had padded the words in ``shift``, where the flow sees
them through the partitions' views. The route stage already keeps them out
of its hold rounds, since the ``tx_clk`` delay is sized for them; build 3
does the same at the tree stage. Its words keep 19.8 ps of hold in
``shift`` at FF (72.6 ps at SS) with the partitions' views, after the 10 ps
uncertainty, and its hold-repair report passes (largest median 39.2 ps, on
the flow's extraction). The release's figures come from the clean-checkout
run of ``791e450`` (runs/clean_checkout_run_1_4.rst).

What was not changed
--------------------

The partition's placed utilization stays at 63.03% against the floorplan
check's 60% within 3 points. Its placement repair adds 431 buffers, 207 of
them in the tree that drives ``scan_en`` to 8,128 scan enables, and 21 hold
cells. The outline is held by the top's floorplan, and we found no change to
the repair that we could justify for 0.03 points, so the row stays listed.
