Clean-checkout run of make signoff (release 1.1.1)
==================================================

Both levels were rebuilt from committed files and signed off in one run of
``make signoff SIGNOFF_ARGS=--record``: a fresh clone of commit
``1be4c3e``, with build/ a link to a new, empty folder under /var/cache,
the locked files beside the clone (so that ``lock`` is judged), the flow's
thread count pinned at 8 and sign-off at ``-j 4``. The run started at
12:04 and ended at 14:42 (UTC, 2026-12-21) with exit status 2, from the
hand-off step (below); every sign-off, simulation and target step had
passed. The sign-off runs are ``link_pair_route_10`` and ``els_route_7`` in
runs/runs.csv; ``signoff run --release`` then ran on the same build, one
level after the other, once the whole runs' sign-off had ended
(``link_pair_release_3``, then ``els_release_3``), beside the run's target
scripts and hand-off views, and the top's also beside the second hand-off
try and a rebuild of release 1.1 (below).

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS link_pair: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN els (not signed off): 28 passed; open: macros; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS link_pair: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF FAIL els (not signed off): 29 passed; failed: macros; not applicable: frozen, antenna, rebuilt, faults

The first two lines come from the whole run with ``--record``, the last two
from ``signoff run --release``, which fails the top on the same item,
since a release allows nothing open. The top's one open item is the
``macros:overlap`` tool row, tried again here with the same 10 overlaps.
``lock`` was judged at both levels and passed. Both outline goals
(``die_area_um2``) pass.

The routed layouts could not be compared byte for byte with development
build B's (runs/release_1_1_1_development.rst), whose files went with the
machine that a stop replaced; the sign-off figures of both levels and
every flat-timing figure equal that build's to the 0.1 ps, and the flow's
lag lines are the same (below).

An earlier attempt
------------------

A first clean-checkout run, of commit ``fad1725`` (the same flow; the
commit after it adds the development record only), reached the top's
sign-off: the partition gave SIGNOFF PASS with 27 checks in its whole run
and 28 with ``--release``, and both levels' routed DEFs were identical to
development build B's apart from the header. A machine stop ended it
during the top's sign-off, together with a CI run beside it; nothing of it
counts for the release, and this run started again from a fresh clone.

Time and memory
---------------

Each step's wall time and peak memory (largest process), from
build/signoff_steps and the release runs' own timers. The top's layout ran
beside the partition's sign-off, and the simulations beside the top's; a
CI run (below) shared the machine during the partition's sign-off.

.. list-table::
   :header-rows: 1

   * - step
     - wall time
     - peak memory
   * - partition, synthesis to GDS and views
     - 2.7 min
     - 1.5 GB
   * - partition sign-off
     - 30.6 min
     - 4.3 GB
   * - top, synthesis to GDS
     - 5.9 min
     - 3.1 GB
   * - top sign-off
     - 62.2 min
     - 10.9 GB
   * - simulations and floorplan checks
     - 3.0 min
     - 0.7 GB
   * - target scripts
     - 27.2 min (three at a time)
     - 4.0 GB
   * - hand-off views
     - 34.7 min, exit 2 (the hold-repair report); again at ``1de508c``:
       45.1 min, exit 0
     - 2.5 GB
   * - ``signoff run --release``, partition
     - 43.7 min
     - 4.3 GB
   * - ``signoff run --release``, top
     - 85.2 min
     - 10.8 GB

The flow's lag lines
--------------------

The top's final report gives, for each partition, the hold lag in
``shift``: ``core_clk``'s late arrival at the partition's pins less
``tx_clk``'s early one. All lie within the partition's 55 ps:

.. code-block:: text

   context lag final shift_SS u_pair0: core_clk 127.1 ps, tx_clk 122.8 ps, lag -4.3 ps, hold lag 20.5 ps (core_clk late 136.2 less tx_clk early 115.7), within the partition's 55 ps
   context lag final shift_SS u_pair2: core_clk 129.1 ps, tx_clk 122.9 ps, lag -6.2 ps, hold lag 22.6 ps (core_clk late 138.4 less tx_clk early 115.8), within the partition's 55 ps
   context lag final shift_FF u_pair2: core_clk 82.2 ps, tx_clk 71.4 ps, lag -10.8 ps, hold lag 20.5 ps (core_clk late 87.9 less tx_clk early 67.4), within the partition's 55 ps
   context lag final shift_FF u_pair3: core_clk 76.9 ps, tx_clk 71.3 ps, lag -5.7 ps, hold lag 15.0 ps (core_clk late 82.3 less tx_clk early 67.3), within the partition's 55 ps

The hold lags run from 15.0 to 20.5 ps at FF and 16.1 to 22.6 ps at SS
over the four partitions. The partition's lagged pass padded 9 ends with
18 cells at the tree stage and none at the route stage.

Target scripts and hand-off
---------------------------

On the layouts and sign-off parasitics of this run:

* ``make flat-timing``: every check passes. ``func``: setup +101.1 ps
  (SS), +328.0 ps (FF); hold +26.7 ps (SS), +7.0 ps (FF). ``shift``: hold
  +18.7 ps (SS), +7.0 ps (FF); setup +6,341.3 ps (SS), +6,624.5 ps (FF).
  The three worst hold paths at FF in both modes are the top's own
  (done-queue and release-queue entries into another entry's scan input);
  no path inside a partition is among them, so release 1.1's miss, a FIFO
  read pointer into its synchronizer in ``u_pair2``, now keeps at least
  7.5 ps.
* ``make clock-targets``: every limit and release target met; ``tx_clk``
  insertion at SS 289.7 to 289.8 ps (target 300 ps), 308.9 ps at most with
  OCV (limit 350 ps), 170.7 ps at FF; ``tx_clk`` skew 2.3 ps (SS), 2.5 ps
  (FF); ``core_clk`` insertion 307.7 ps (SS) and 189.4 ps (FF), skew 74.9
  ps (SS) and 50.5 ps (FF).
* ``make tx-word-hold``: the words keep 86.7 to 86.9 ps (SS) and 33.3 ps
  (FF) of hold in ``shift`` with 121.2 to 121.6 and 70.4 to 70.6 ps of
  delay, so they need 34.7 and 37.3 ps of it.
* ``make hold-share``: 1.30% (partition) and 3.94% (top) of the cell area,
  limit 8%.
* ``make level-figures``: SLVT 0% at both levels, channels 11.664 um, and
  the two listed starting-utilization misses, printed PENDING.
* Simulations: four-state, latency (9 core cycles), FIFO occupancy (8
  FIFOs in each of 12 runs) and the scan shift of both levels' routed
  netlists (every chain) passed, as did the floorplan checks.
* ``make handoff``: the first try stopped with exit 2 when the hold-repair
  report read the partition's route log. After the flow's ``context
  latency:`` line the partition's lagged pass found no end missing hold,
  and the layout tool said so instead of counting inserted cells, which the
  report's reader did not take as zero. The views written before it (the
  partition's netlist, SPEF and Liberty) stood; the rest were not made.
  The reader was fixed in commit ``1de508c`` (tools/repair_log.py, the
  report script, its fault cases and a CI step; no flow, constraint or
  RTL file changes), the clone was checked out at that commit, and ``make
  handoff`` ran again there and passed: views of both levels with their
  manifests; the abstract check passed both levels at SS and FF, with the
  partition's views pessimistic by up to 16.2 ps (``core_rst_n``, SS) and
  11.7 ps (configuration controls); the hold-repair report gave 1.30% and
  3.94% (runs/hold_repair_report.rst), no group's median slack above 35.5
  ps. No layout or sign-off step ran again.

CI
--

A CI run of commit ``1be4c3e`` in a fresh clone with an empty HOME
(``env HOME= bash .ci/run``) passed 17 of 17 steps in 664 s, beside the
partition's sign-off of this run. A second, of commit ``1de508c`` (with the
hold-repair report's fault cases as an 18th step), passed 18 of 18 in 761
s.

Release 1.1 rebuilt for comparison
----------------------------------

To find where the top's extra hold cells arise, release 1.1 was built again
from its tag (commit ``0508eb4``) in a folder of its own: the partition to
GDS and views, then the top to its final stage, threads at 8, no sign-off
run (``els_v11_rebuild`` in runs/runs.csv). Its top came out with the same
3,195 hold cells as release 1.1's clean-checkout run and a final-report
setup slack of +120.6 ps at SS. Its tree stage added 2,604 hold cells and
its route stage 589 (19, 459 and 111 in three repairs); this release's top
added 2,748 and 1,705 (1,558 and 147); the final stages added 2 and 10.
The route stage's first hold repair makes most of the difference
(runs/hold_repair_report.rst).

