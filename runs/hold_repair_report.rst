Hold repair by consumer
=======================

Release 1.1.1's report comes first, then release 1.1's. The rest of this
record is release 1.0's: the hold-repair cells (``hold<N>``) of both signed layouts were split
by the consumer they serve, from the layouts, netlists and SPEF of the
sign-off runs ``link_pair_route_7`` and ``els_route_4``, through
``make handoff-hold``, which writes ``hold_repair.rpt`` into each level's
hand-off folder. The share is still judged per level against the 8% limit,
and both levels pass, unchanged at 2.75% and 5.11%.

Release 1.1.1
-------------

``make handoff-hold`` on the layouts of release 1.1.1's clean-checkout run
(``link_pair_route_10``, ``els_route_7``), with sign-off's parasitics and
the clock gates held open in ``shift``, run again in the same clone at
commit ``1de508c`` after the first try stopped on the partition's route log
(runs/clean_checkout_run_1_1_1.rst). The lag line now carries ``core_clk``
55 ps after ``tx_clk``, the partition's new setting. The report's ``run``
line names the development builds ``link_pair_dev111_B`` and
``els_dev111_B``, the last route rows of runs/runs.csv when it ran; the
layouts it read are the release run's.

.. list-table:: ``link_pair_route_10``, 4,240.1 um2 of standard cells
   :header-rows: 1

   * - consumer
     - cells
     - um2
     - share
     - corner
     - median slack
   * - SRAM inputs
     - 0
     - 0.0
     - 0.00%
     - -
     - -
   * - ``shift``, ``core_clk`` lag
     - 18
     - 1.5
     - 0.04%
     - FF
     - 19.4 ps
   * - scan shift
     - 245
     - 14.4
     - 0.34%
     - FF
     - 18.0 ps
   * - input ports
     - 376
     - 34.7
     - 0.82%
     - FF
     - 16.6 ps
   * - ``tx_clk`` functional
     - 73
     - 4.3
     - 0.10%
     - FF
     - 25.8 ps
   * - total
     - 712
     - 55.0
     - 1.30%
     -
     -

.. list-table:: ``els_route_7``, 8,232.5 um2 of standard cells (top only)
   :header-rows: 1

   * - consumer
     - cells
     - um2
     - share
     - corner
     - median slack
   * - SRAM inputs
     - 152
     - 11.0
     - 0.13%
     - FF
     - 26.2 ps
   * - scan shift
     - 305
     - 18.9
     - 0.23%
     - FF
     - 23.2 ps
   * - input ports
     - 3,777
     - 280.7
     - 3.41%
     - FF
     - 35.5 ps
   * - ``core_clk`` functional
     - 229
     - 13.5
     - 0.16%
     - FF
     - 33.0 ps
   * - total
     - 4,463
     - 324.1
     - 3.94%
     -
     -

All 18 cells of the lag line were added by the lagged pass at the tree
stage (none at the route stage), on the paths from the FIFO read pointers'
Gray registers (``tx_clk``) into the first stages of their synchronizers
(``core_clk``), eight ends, and from the reset hand-over register
``u_reset_sync.flush_hold`` into the first stage of
``u_reset_sync.u_serdes_sync`` (``core_clk``), one end.
With the 55 ps lag they keep 16.0 to 22.8 ps at FF; in the partition's
``shift`` session without the lag, 71.0 to 77.8 ps (the report's session
files). The top as built gives a hold lag of 15.0 to 20.5 ps at FF, so in
the assembled design these cells pad for about 35 ps more lag than this
build has: the cost of a setting that allows for the top's tree changing
between builds (runs/release_1_1_1_development.rst). Flat timing passes
with +7.0 ps in ``shift`` at FF, and no partition path is among its worst.

At the top the input ports' group grew from 2,581 cells (212.3 um2) in
release 1.1 to 3,777 (280.7 um2), and its median slack from 21.0 to 35.5
ps at FF, binding in ``shift``; the top's flow is release 1.1's. The top's
tree stage added 2,748 hold cells and its route stage 1,705 (the stage
logs). Release 1.1 was built again from its tag on this machine (partition
and top to the top's final stage, threads at 8, in a folder of its own; no
sign-off run): its top came out with the same 3,195 hold cells as its
release, 2,604 from the tree stage and 589 from the route stage. The growth
is therefore mostly at the route stage, whose first hold repair, on the
flow's estimate before detailed routing, found 22 ends and added 1,558
cells, against 19 and 8 ends and 478 cells in release 1.1. That estimate
reads the top's clock tree 20 to 27 ps (FF) later than extraction does, so
cells sized there keep more slack at sign-off. Why this build put more
ends within the repair's margin was not found. The SRAM inputs' group grew
from 89 to 152 cells. No group's median exceeds the 60 ps target, and the
share stays below release 1.0's 5.11%.

Release 1.1
-----------

``make handoff-hold`` on the layouts of release 1.1's clean-checkout run
(``link_pair_route_9``, ``els_route_6``), with sign-off's parasitics and
the clock gates held open in ``shift``. The lag line now carries
``core_clk`` 15 ps after ``tx_clk``, and median slack is taken at each
cell's sizing corner.

.. list-table:: ``link_pair_route_9``, 4,240.6 um2 of standard cells
   :header-rows: 1

   * - consumer
     - cells
     - um2
     - share
     - corner
     - median slack
   * - SRAM inputs
     - 0
     - 0.0
     - 0.00%
     - -
     - -
   * - ``shift``, ``core_clk`` lag
     - 7
     - 0.4
     - 0.01%
     - FF
     - 20.2 ps
   * - scan shift
     - 246
     - 14.5
     - 0.34%
     - FF
     - 18.2 ps
   * - input ports
     - 377
     - 34.8
     - 0.82%
     - FF
     - 17.0 ps
   * - ``tx_clk`` functional
     - 100
     - 5.8
     - 0.14%
     - FF
     - 27.1 ps
   * - total
     - 730
     - 55.5
     - 1.31%
     -
     -

.. list-table:: ``els_route_6``, 8,220.1 um2 of standard cells (top only)
   :header-rows: 1

   * - consumer
     - cells
     - um2
     - share
     - corner
     - median slack
   * - SRAM inputs
     - 89
     - 5.4
     - 0.07%
     - FF
     - 20.4 ps
   * - scan shift
     - 364
     - 22.9
     - 0.28%
     - FF
     - 22.8 ps
   * - input ports
     - 2,581
     - 212.3
     - 2.58%
     - FF
     - 21.0 ps
   * - ``core_clk`` functional
     - 145
     - 9.0
     - 0.11%
     - FF
     - 40.6 ps
   * - ``tx_clk0`` to ``tx_clk3`` functional
     - 16
     - 1.6
     - 0.02%
     - FF
     - 45.2 to 45.9 ps
   * - total
     - 3,195
     - 251.3
     - 3.06%
     -
     -

All seven cells of the lag line were added by the lagged pass (four at the
tree stage, three at the route stage), and each stands on a path from a
FIFO read pointer's Gray register (``tx_clk``) into the first stage of its
synchronizer (``core_clk``), which the lag makes tighter; with the lag they
keep 18.2 to 24.6 ps at FF, without it 33.2 to 39.7 ps (development build 8,
the same layout, the flow's parasitics). Against release 1.0's 739 cells on
the lag line and 1,946 on the words' paths at the top, these are the only
ones left. No group's median slack exceeds the 60 ps target (largest 45.9
ps at the top, 27.1 ps in the partition).

Correction (release 1.1)
------------------------

This record says below that 691 of the partition's lagged cells serve no
path that sign-off times. That was wrong. They stand on paths from the
FIFO entry registers, which are clocked through clock gates, into the
``tx_word`` registers. In ``shift`` the clock gates' SE pins are held at 1,
and the plain sta that this report used then passes no clock through the
gates, so it saw only the ``tx_clk`` paths through these cells. Sign-off and
the layout tool time the entry registers (run record on timer correlation).
The cells were sized for the 60 ps lag of the partition's settings. Release
1.1's report holds the gates open in ``shift``, turns the lag round and
gives its own figures (release notes of 1.1).

How a cell is assigned
----------------------

For every hold cell we trace the worst hold path through it, pin by pin
along the least hold slack, in ``func`` and ``shift`` at SS and at FF, one
corner a session. The partition's ``shift`` is timed a third time with the
60 ps source latency on ``tx_clk`` that its hold repair applies. The top is
timed flat, with each partition copy's own netlist and parasitics. A
register's clock domain is the clock port behind its clock pin. The mode and
corner with the least slack through the cell are the ones that sized it, and
modes within 0.5 ps of each other are all named.

Each cell is counted once, by the first rule that fits:

#. the path ends at an SRAM pin,
#. the lagged repair added the cell, or with the lag its path runs from a
   ``core_clk`` register into a ``tx_clk`` register,
#. the path ends at a scan input or a scan output port, or starts at a scan
   input port,
#. the path starts at an input port,
#. otherwise it goes by the clock of the register at its end.

The timing rule alone does not find the lagged repair's cells, so we also
take their provenance from the partition's stage layouts. The repair numbers
its cells in rising order within a session, and the lagged pass is the last
of each stage. Its cells are therefore the highest-numbered new cells of the
stage, as many as the stage log counts after the flow's ``context latency``
line (578 at the tree stage, 161 at the route stage). The report stops if the
last stage's hold cells differ from those of the signed layout.

Partition
---------

.. list-table:: ``link_pair_route_7``, 4,324.3 um2 of standard cells
   :header-rows: 1

   * - consumer
     - cells
     - um2
     - share
     - corner
     - median slack
   * - SRAM inputs
     - 0
     - 0.0
     - 0.00%
     - -
     - -
   * - input ports
     - 477
     - 40.7
     - 0.94%
     - FF
     - 25.2 ps
   * - scan shift
     - 269
     - 15.8
     - 0.37%
     - FF
     - 19.5 ps
   * - ``shift``, ``tx_clk`` lag
     - 739
     - 60.7
     - 1.40%
     - FF
     - 180.3 ps
   * - ``core_clk`` functional
     - 3
     - 0.2
     - 0.00%
     - FF
     - 31.6 ps
   * - ``tx_clk`` functional
     - 24
     - 1.4
     - 0.03%
     - FF
     - 49.4 ps
   * - total
     - 1,512
     - 118.7
     - 2.75%
     -
     -

Of the 739 cells on the lag line, 27 lie on paths from the write pointers'
Gray registers into the first synchronizer stages. These are the paths that
the lag was added for, and they keep about 20 ps with it. Another 21 sit on
configuration inputs, reset synchronizers and scan paths. The other 691
cells (57.2 um2)
were added by the lagged repair in front of the ``tx_word`` registers of the
FIFOs. Their worst paths run between ``tx_clk`` registers, where the lag
cancels, and keep 160 to 220 ps of hold slack at FF. When the tree stage
added them, the repair reported up to -48.6 ps at ``tx_word[2]`` with the
lag. The sign-off timing does not reproduce that figure, and we have not
found why.

Top
---

.. list-table:: ``els_route_4``, 8,396.0 um2 of standard cells (top only)
   :header-rows: 1

   * - consumer
     - cells
     - um2
     - share
     - corner
     - median slack
   * - SRAM inputs
     - 128
     - 7.7
     - 0.09%
     - FF
     - 22.9 ps
   * - input ports
     - 3,449
     - 261.2
     - 3.11%
     - FF
     - 25.6 ps
   * - scan shift
     - 354
     - 22.0
     - 0.26%
     - FF
     - 23.5 ps
   * - ``shift``, ``tx_clk`` lag
     - 0
     - 0.0
     - 0.00%
     - -
     - -
   * - ``core_clk`` functional
     - 159
     - 9.8
     - 0.12%
     - FF
     - 54.0 ps
   * - ``tx_clk0`` to ``tx_clk3`` functional
     - 1,946
     - 128.6
     - 1.53%
     - FF
     - 98 ps
   * - total
     - 6,036
     - 429.3
     - 5.11%
     -
     -

Every cell at both levels was sized at FF. The top's ``tx_clk`` cells
(about 490 per pair) pad the paths from the partitions' ``tx_clk`` registers
to the ``tx_word`` ports. They bind only in ``shift``, where every one keeps
more than 60 ps of hold slack. Most input-port cells are behind ``rd_data``
(2,771) and the descriptor ports (542).

Against the budget
------------------

The specification budgets the top's hold repair at about 200 um2, 8% of an
estimated 2,500 um2, shared by the SRAM inputs (80 to 133 um2), the input
ports (50 to 95 um2) and scan shift (about 100 um2). The top as built holds
8,396 um2 of standard cells, so its 8% is 672 um2, and it uses 429 um2.

* SRAM inputs take 7.7 um2, a tenth of the estimate, as expected with the
  SRAM clocks about 40 ps ahead of the registers that feed them.
* Scan shift takes 22 um2 instead of about 100, as expected with the chains
  stitched in leaf order.
* Input ports take 261 um2, three to five times the estimate. Every one of
  these cells ends at a register of the top beside its port, and their
  median slack of 25.6 ps says they are needed. The early clock planned for
  those registers does not cover a minimum input delay of 0.
* The ``tx_word`` paths in ``shift`` take 129 um2 and have no line in the
  budget. With more than 60 ps left on each, the top's delay on each
  ``tx_clk`` would likely hold them without these cells.

At the partition, which has no budget by consumer, the lag line is the
largest (1.40%), and nearly all of it is the surplus on the ``tx_word``
paths described above.

What was run
------------

``make -j4 handoff-hold TOP_SIGNOFF=`` pointing at the copy of the top's
sign-off run: per level, one ``openroad`` session for the cell areas and
``sta`` sessions with 4 threads (six for the partition, about a minute
each, and four flat ones for the top, 5 to 10 minutes each). Both sign-off
runs extract SS and FF with one set of RC rules, so the corners differ in
their cell libraries only. The SRAM has a typical model only. No layout was
rebuilt and no sign-off check was run. ``make hold-share`` keeps its own
breakdown by net topology, which counts the SRAM and scan cells
differently.

The clean-checkout run of release 1.0 (``link_pair_route_8`` and
``els_route_5``, the same layouts) wrote the same report, figure for figure.
