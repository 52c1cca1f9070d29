Clean-checkout run of make signoff (release 1.2)
================================================

Release 1.2 was rebuilt from committed files and signed off in one run of
``make signoff SIGNOFF_ARGS=--record``: a fresh clone of commit
``1e6e74a``, with build/ a link to a new, empty folder under /var/cache,
the locked files beside the clone (so that ``lock`` is judged), the flow's
thread count pinned at 8 and sign-off at ``-j 4``. The run started at
22:34 on 2026-12-21 and ended at 01:14 on 2026-12-22 (UTC) with exit status 0.
It built release 1.1.1 at both levels to GDS, then the partition's ECO,
its views and GDS, and the top's ECO; ran the sign-off command whole on
``link_pair_eco`` (run ``link_pair_eco_1`` in runs/runs.csv) and then on
``els_eco`` (``els_eco_1``); ran the simulations and floorplan checks, the
target scripts on the ECO'd layouts and ``make handoff`` from the ECO'd
databases. ``signoff run --release`` then ran on each ECO configuration,
one after the other, once the whole runs had ended
(``link_pair_eco_release_1``, then ``els_eco_release_1``), beside the
run's target scripts and hand-off views. The frozen configurations'
sign-off was not run again, since the frozen design's DEFs equal release
1.1.1's release run (below), whose verdicts stand.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS link_pair_eco: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN els_eco (not signed off): 29 passed; open: macros; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS link_pair_eco: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
   SIGNOFF FAIL els_eco (not signed off): 30 passed; failed: macros; not applicable: antenna, rebuilt, faults

The first two lines come from the whole runs with ``--record``, the last
two from ``signoff run --release``, which fails the top on the same item,
since a release allows nothing open. The top's one open item is the
``macros:overlap`` tool row, listed again under ``els_eco``, with the same
10 overlaps as on every earlier layout. ``lock`` and ``frozen`` were judged
at both levels and passed. Both outline goals (``die_area_um2``) pass, as
do the ECO's own goals: no start cell moved, resized or removed in the
partition, and nothing added, removed, resized, moved or rerouted at the
top::

   partition: cells_added=290 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=559
   top:       cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=0

The frozen design and the ECO repeat
------------------------------------

``make frozen-layouts`` ran in the top's layout step::

   LAYOUT DIGESTS PASS: 14 of 14 files equal runs/release_1_1_1_layouts.sha256

Every stage's DEF of both levels is byte for byte that of release 1.1.1's
release run (clean-checkout run of ``1be4c3e``). The partition's ECO'd DEF
equals the development build's (runs/release_1_2_development.rst) byte for
byte too, at the same thread count, and its abstract equals the frozen one,
which make checks after the stage.

An earlier attempt
------------------

A first clean-checkout run, of commit ``4bf8d3f``, was stopped 36 minutes
in, during the partition's sign-off, when a probe of the words' hold
script on the ECO'd layout crashed the timer (the script read a path's end
point after a report that frees it; exit 2). That script runs in the
targets step, so the run would have failed there. Commit ``1e6e74a`` mends
it and adds the words' output slack to the targets step, and this run
started again from a fresh clone. Up to its stop the first attempt's
partition had passed the same checks, and its ECO'd DEF was the same.

Simulations and the words in test
---------------------------------

.. code-block:: text

   SCAN SHIFT PASS link_pair_eco (11 s)
   SCAN SHIFT PASS els_eco (41 s)
   words as scan_en rises: 2 samples, PASS
   words in shift: 7840 samples, PASS
   words in capture: 1056 bits against their registers, PASS
   idle words at SS: words idle before the first shift edge by 866.0 ps
   idle words at FF: words idle before the first shift edge by 479.6 ps

The four-state, latency (9 core cycles) and FIFO occupancy checks passed,
as did the floorplan checks of both levels and the idle-word timing's fault
case.

Targets on the ECO'd layouts
----------------------------

.. code-block:: text

   PASS setup func SS: WNS 100.5 ps, TNS 0.0 ps, limit WNS >= 0.0 ps
   PASS hold func FF: WNS 7.0 ps, TNS 0.0 ps, limit WNS >= 0.0 ps
   PASS hold shift SS: WNS 18.8 ps, TNS 0.0 ps, limit WNS >= 0.0 ps
   PASS hold shift FF: WNS 7.0 ps, TNS 0.0 ps, limit WNS >= 0.0 ps
   PASS tx_clk0 insertion target SS: 289.9 ps latest, limit 300 ps
   PASS core_clk skew SS: 74.9 ps over 42078 sinks, limit 100 ps
   PASS hold-repair share link_pair_eco: 1.29%, limit 8%
   PASS hold-repair share els_eco: 3.94%, limit 8%
   PASS SLVT share els_eco: 0.0% (0 of 56315 cells), limit 25%

The words' hold script found the ECO in every copy (290 ``scan_idle``
cells each), no path to the words in ``shift``, and reported the tx scan
outputs against the ``tx_clk`` delay instead (FF)::

   pair    corner  buffers  chain out      delay       hold     needed     launch  output
   tx_clk0 FF            5       71.2       70.6       66.5        4.1      203.4  scan_out[2]
   tx_clk1 FF            5       71.1       70.4       92.4      -21.9      203.4  scan_out[5]
   tx_clk2 FF            5       71.2       70.6       96.6      -26.0      203.5  scan_out[8]
   tx_clk3 FF            5       71.1       70.4       64.0        6.4      203.4  scan_out[11]

The words' output slack in ``func`` (``make word-slack``; release 1.1.1
from its release run's sign-off parasitics, in the development checkout),
worst bit of each of the partition's words and of the top's first two:

.. code-block:: text

   scope      word      corner     setup       ECO  change      hold       ECO  change
   partition  tx_word0  SS         601.8     583.9   -17.9      74.1      93.0   +18.9
   partition  tx_word1  SS         615.8     591.4   -24.4      72.8      91.4   +18.6
   partition  tx_word0  FF         676.3     666.7    -9.6      34.5      45.1   +10.6
   partition  tx_word1  FF         683.1     669.8   -13.3      34.0      44.4   +10.4
   flat       tx_word0  SS         251.3     232.6   -18.7     358.3     378.2   +19.9
   flat       tx_word1  SS         287.9     264.5   -23.4     357.0     376.3   +19.3
   flat       tx_word0  FF         474.2     464.9    -9.3     200.3     211.6   +11.3
   flat       tx_word1  FF         492.6     480.4   -12.2     199.6     210.7   +11.1

Hand-off
--------

``make handoff TARGETS_ECO=1`` wrote both levels' views from the ECO'd
databases, 14 files and a manifest each. The partition's LEF equals
release 1.1.1's. The abstract check passed both levels at SS and FF (no
port optimistic beyond its tolerance), and the hold-repair report gave::

   PASS hold-repair share link_pair_eco: 1.29%, limit 8%
   PASS hold-repair medians link_pair_eco: largest median slack 25.8 ps (tx_clk functional), target 60 ps
   PASS hold-repair share els_eco: 3.94%, limit 8%
   PASS hold-repair medians els_eco: largest median slack 35.4 ps (input ports), target 60 ps

Its ``run`` line printed ``unrecorded``, since runs/runs.csv had no route
row for the ECO configurations. The manifests name the commit as
``1e6e74a...-dirty``: the run's ``--record`` had rewritten runs/signoff.csv
in the clone, the one changed file, committed afterwards.

Time and memory
---------------

Each step's wall time and peak memory (largest process), from
build/signoff_steps and the release runs' own timers. The top's layout ran
beside the partition's sign-off, the simulations beside the top's, and the
targets and hand-off beside the release runs. A CI run (22 of 22 steps
passed in 1,068 s) shared the machine during the top's sign-off.

.. list-table::
   :header-rows: 1

   * - step
     - wall time
     - peak memory
   * - partition, synthesis to GDS and views, and its ECO
     - 4.4 min
     - 1.5 GB
   * - partition sign-off
     - 34.2 min
     - 4.3 GB
   * - top, synthesis to GDS, its ECO and ``make frozen-layouts``
     - 9.0 min
     - 3.1 GB
   * - top sign-off
     - 70.6 min
     - 11.7 GB
   * - simulations and floorplan checks
     - 4.8 min
     - 0.7 GB
   * - target scripts
     - 17.1 min
     - 4.0 GB
   * - hand-off views
     - 34.0 min
     - 2.5 GB
   * - ``--release``, partition
     - 30.8 min
     - 4.3 GB
   * - ``--release``, top
     - 67.6 min
     - 11.3 GB

What was not run
----------------

The frozen configurations' sign-off (``signoff-link_pair``,
``signoff-els``) was not run on this build; their DEFs equal those that
release 1.1.1's run signed off. Release 1.0 was not rebuilt from its tag in
this session.
