Clean-checkout run of make signoff (release 1.1)
================================================

Both levels were rebuilt from committed files and signed off in one run of
``make signoff SIGNOFF_ARGS=--record``: a fresh clone of commit ``9b58a7d``,
with build/ a link to a new, empty folder under /var/cache, the locked
files beside the clone (so that ``lock`` is judged), the flow's thread
count pinned at 8 and sign-off at ``-j 4``. The run started at 06:17 and
ended at 09:28 (UTC, 2026-12-21), with exit status 2 from the target step
(below). The sign-off runs are ``link_pair_route_9`` and
``els_route_6`` in runs/runs.csv; ``signoff run --release`` then ran on the
same build (``link_pair_release_2`` beside the top's sign-off,
``els_release_2`` after the run).

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS link_pair: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN els (not signed off): 28 passed; open: macros; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS link_pair: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF FAIL els (not signed off): 29 passed; failed: macros; not applicable: frozen, antenna, rebuilt, faults

The first two lines come from the whole run with ``--record``, the last two
from ``signoff run --release``. The top's one open item is the
``macros:overlap`` tool row, tried again here with the same 10 overlaps.
``lock`` was judged at both levels and passed (no locked file missing or
changed, no pending row off the locked list). Both outline goals
(``die_area_um2``) pass.

The routed DEFs of both levels are identical, byte for byte apart from the
header, to those of development build 8 (runs/release_1_1_development.rst),
so the flow figures of that build are this run's.

Time and memory
---------------

Each step's wall time and peak memory (largest process), from
build/signoff_steps. The top's layout ran beside the partition's sign-off,
and the simulations beside the top's. ``signoff run --release`` of the
partition and a CI run shared the machine during the top's sign-off, and
that of the top during the target scripts and the hand-off views.

.. list-table::
   :header-rows: 1

   * - step
     - wall time
     - peak memory
   * - partition, synthesis to GDS and views
     - 3.6 min
     - 1.5 GB
   * - partition sign-off
     - 40.9 min
     - 4.3 GB
   * - top, synthesis to GDS
     - 12.8 min
     - 3.1 GB
   * - top sign-off
     - 84.2 min
     - 10.0 GB
   * - simulations and floorplan checks
     - 3.7 min
     - 0.7 GB
   * - target scripts
     - 23.0 min (three at a time); exit 2, from the flat-timing miss
     - 4.0 GB
   * - hand-off views
     - 39.1 min
     - 2.5 GB
   * - ``signoff run --release``, partition
     - 38.6 min
     - 4.3 GB
   * - ``signoff run --release``, top
     - 81.5 min
     - 11.0 GB

The top's layout took 12.8 minutes against 5.7 in release 1.0: besides the
partition's sign-off, the development build's target scripts ran on the
machine at the time.

Figures against release 1.0
---------------------------

The release notes (doc/release_notes.rst) carry the table against release
1.0, and the README the targets from this run.

Target scripts and hand-off
---------------------------

On the layouts and sign-off parasitics of this run:

* ``make flat-timing``: ``func`` setup +119.8 ps (SS), hold +25.2 ps (SS)
  and +6.5 ps (FF); ``shift`` hold +25.1 ps (SS) and **-0.5 ps (FF)**, on
  ``u_pair2``'s FIFO read pointer bit 0 into its synchronizer's first stage
  (next: 1.1 ps, ``u_pair2``'s reset hand-over; 2.5 ps, ``u_pair1``). A
  listed miss (signoff/pending, ``els_flat_shift_hold_FF``); the target
  step of ``make signoff`` therefore ended with exit status 2, and the
  hand-off views were still made. With the flow's own extraction the same
  layout gave +5.3 ps (development build 8).
* ``make clock-targets``: every limit and release target met; ``tx_clk``
  insertion at SS 290.2 to 290.4 ps (target 300 ps), 309.5 ps at most with
  OCV (limit 350 ps), 171.5 ps at FF; ``core_clk`` insertion 313.4 ps (SS),
  skew 70.5 ps (SS).
* ``make tx-word-hold``: the words keep 81.6 ps (SS) and 30.5 ps (FF) of
  hold in ``shift`` with 121.5 and 70.6 ps of delay, so they need 39.9 and
  40.1 ps of it.
* ``make hold-share`` and the hold-repair report: 1.31% (partition) and
  3.06% (top) of the cell area, no group's median slack above 60 ps
  (largest 27.1 and 45.9 ps), seven cells of the partition's lagged pass.
* ``make level-figures``: SLVT 0% at both levels, channels 11.664 um, and
  the two listed starting-utilization misses, printed PENDING.
* Simulations: four-state, latency (9 core cycles), FIFO occupancy and the
  scan shift of both levels' routed netlists (every chain) passed, as did
  the floorplan checks.
* ``make handoff``: views of both levels; the abstract check passed both
  levels at SS and FF, with the partition's views pessimistic by up to
  18.4 ps (``core_rst_n``, SS).

The fault cases of the changed scripts were run in the development
checkout and failed as they must: ``make clock-targets-case`` (with its new
``tx_clk`` fault) on development build 7's layouts, ``make
flat-timing-case`` and ``make level-figures-case`` on development build 8's
(these layouts), and ``make handoff-hold-case`` on its fixed inputs.
