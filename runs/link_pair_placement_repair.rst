link_pair: narrow repair at placement and hold against the top's tx_clk lag
===========================================================================

Two misses of the first full pass had their cause in the partition's flow:
CI's floorplan check failed the placed partition on utilization (63.1%
against 60% within 3 points), and flat timing of the top (run
``els_route_3``) missed hold in ``shift`` by 6.6 ps (FF) on three paths
inside ``u_pair3``. Both were mended in the partition's flow, and the top was
built again on the new partition (run ``els_route_4``).

Utilization at placement
------------------------

One end failed setup at placement, the tx chain's ``scan_out[2]``, 9.8 ps
short of its 980 ps budget in ``func``. Timing repair then sized cells across
the whole partition, most on paths that met::

    Iter | Removed | Resized | Inserted | ... |  Area  |   WNS   | Worst
       0 |       0 |       0 |        0 | ... |  +0.0% |  -9.768 | scan_out[2]
     30f |     246 |    1315 |      428 | ... |  +1.2% |  43.934 | scan_out[2]

Placement now repairs the failing paths alone first, and the full repair runs
only where that leaves setup failing. On this partition one cell was resized.

Hold in shift at the top
------------------------

In ``shift`` one clock drives both of a partition's clock pins. The top
delays ``tx_clk`` for the SerDes words' output hold, so at the partition's
pins ``tx_clk`` lags ``core_clk`` by more than the partition's own trees
allow for. We compared the three failing paths in flat timing with the same
paths in the partition alone:

.. list-table:: Launch (core_clk) and capture (tx_clk) clock arrival, shift
   :header-rows: 1

   * - corner
     - partition alone
     - flat, ``u_pair3``
     - lag added by the top
   * - FF
     - 89.1 / 105.1 ps
     - 168.3 / 209.4 ps
     - 25 ps
   * - SS
     - 147.6 / 178.2 ps
     - 273.1 / 357.8 ps
     - 54 ps

The tree and route stages now repair hold twice: as before, then with 60 ps
of source latency on ``tx_clk`` in ``shift``, early and late alike, so that
only paths from ``core_clk`` registers into ``tx_clk`` registers are padded.
A first try with late latency alone also padded every path between
``tx_clk`` registers, because the early and late arrivals then differ by
60 ps on the common clock path (1,116 hold buffers at the tree stage). The
sign-off constraints are unchanged.

Results
-------

.. list-table:: Partition, before and after
   :header-rows: 1

   * - figure
     - ``link_pair_route_6``
     - ``link_pair_route_7``
   * - utilization after placement (floorplan check)
     - 63.1%
     - 62.3%
   * - cells resized by repair at placement
     - 1,315
     - 1
   * - sign-off setup slack (SS)
     - +55.8 ps
     - +53.1 ps
   * - sign-off hold slack (FF)
     - +6.8 ps
     - +6.4 ps
   * - hold-repair cells, flow's figure
     - 1.65%
     - 2.75%
   * - cell area
     - 4,279.3 um2
     - 4,324.3 um2
   * - sign-off verdict
     - PASS
     - PASS

``link_pair_route_7`` is the build of commit ``7466a59``: 5 minutes from
synthesis to views on 8 threads, and a whole sign-off run with ``-j 4`` and
``--record`` in about 35 minutes. CI (``make ci``) in a fresh clone of that commit
with an empty HOME passed all 13 steps, ``floorplan_link_pair`` among them.
The padding costs 35 ps more than the top needs at FF, where the lag is
25 ps, since one latency serves both corners.

The first whole sign-off run of the partition overlapped edits to the
testbench in the work tree, so it was run again on the testbench of commit
``086cf2e``: SIGNOFF PASS again, with the same recorded figures.

The top on the new partition
----------------------------

Run ``els_route_4`` built the top again from its floorplan on the views of
``link_pair_route_7``, with the top's flow unchanged (6 minutes on 8
threads, no router marker). Its whole sign-off run (``-j 4``, ``--record``,
67 minutes and 11.1 GB) passes 28 checks and leaves only the ``macros``
overlap row open, as before. A first sign-off run of this layout was
stopped after its bench check failed ``test=core_reset``: the testbench was
being edited in the work tree while that run compiled it. The run that
counts compiled the testbench of commit ``086cf2e``.

.. list-table:: Top, before and after
   :header-rows: 1

   * - figure
     - ``els_route_3``
     - ``els_route_4``
   * - sign-off setup slack (SS)
     - +10.3 ps
     - +56.7 ps
   * - sign-off hold slack (FF)
     - +7.2 ps
     - +7.5 ps
   * - flat timing, hold in ``shift`` (FF / SS)
     - -6.6 / -3.3 ps
     - +6.4 / +29.7 ps
   * - flat timing, setup in ``func`` (SS)
     - +13.2 ps
     - +57.8 ps
   * - ``tx_clk`` insertion (SS)
     - 336.7 ps
     - 340.0 ps
   * - hold cells, top
     - 5.22%
     - 5.11%
   * - top cells placed
     - 58,105
     - 58,832

The top's worst setup path is still a tx chain's scan output (``u_pair1``'s
``scan_out[2]`` to ``scan_out[5]``, func SS), now with 56.7 ps to spare. We
did not trace which part of that path became faster. Flat timing (``make flat-timing``) and
the clock targets ran on the extracted layouts of the first sign-off run of
``els_route_4``, which are the same layout and parasitics.
