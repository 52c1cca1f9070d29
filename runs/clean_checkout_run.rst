Clean-checkout run of make signoff (release 1.0)
================================================

Both levels were rebuilt from committed files and signed off in one run of
``make signoff``: a fresh clone of commit ``97fe773``, with build/ a link to
a new, empty folder under /var/cache, the flow's thread count pinned at 8
and sign-off at ``-j 4`` with ``--record``. The run started at 21:42 and the
top's sign-off ended at 23:54 (UTC, 2026-12-20). The sign-off runs are
``link_pair_route_8`` and ``els_route_5`` in runs/runs.csv.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS link_pair: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN els (not signed off): 28 passed; open: macros; not applicable: frozen, antenna, rebuilt, faults, record

The top's one open item is the ``macros:overlap`` tool row. Both outline
goals (``die_area_um2``) pass. The partition's ``lock`` was N/A because the
clone had no locked limits beside it when that run started; they were put in
place before the top's run, whose ``lock`` passed, and the release runs
compare them at both levels.

Time and memory
---------------

Each step's wall time and peak memory (largest process), from
build/signoff_steps and the stages' own time files. The top's layout ran
beside the partition's sign-off, and the simulations beside the top's. A CI
run and a trial build of the top shared the machine during the top's
sign-off, which took 82 minutes against 67 for ``els_route_4``.

.. list-table::
   :header-rows: 1

   * - step
     - wall time
     - peak memory
   * - partition, synthesis to GDS and views
     - 2.8 min
     - 1.5 GB
   * - partition sign-off
     - 40.1 min
     - 4.3 GB
   * - top, synthesis to GDS
     - 5.7 min
     - 3.1 GB
   * - top sign-off
     - 81.7 min
     - 10.3 GB
   * - simulations and floorplan checks
     - 4.0 min
     - 0.7 GB
   * - target scripts
     - 18.1 min (three at a time)
     - 4.1 GB
   * - hand-off views
     - 44.4 min
     - 2.6 GB

The longest layout stages were the top's tree (108 s, 2.4 GB) and route
(104 s, 3.1 GB), and the partition's tree (55 s) and route (43 s).

Against the earlier runs
------------------------

The routed DEFs of both levels are byte for byte the same as those of
``link_pair_route_7`` and ``els_route_4``, and so are the flows' final
reports. Every layout figure of sign-off is unchanged: setup +53.1 ps and
hold +6.4 ps in the partition, setup +56.7 ps and hold +7.5 ps at the top,
IR drop 0.37% and 0.90%, 21,315 and 58,832 placed cells. Four recorded
figures moved, all from the testbench, whose SerDes clocks of pairs 0 and 3
now run at +100 and -100 ppm, the ends of the tolerance (they were at +95
and -95):

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - now
   * - ``bench_multicast_rate_permille`` (both levels)
     - 896
     - 756
   * - ``bench_paused_queue_other_links_permille`` (both levels)
     - 656
     - 655
   * - partition power (``test=workload``)
     - 7.2417 mW
     - 7.2421 mW
   * - top power (``test=workload``)
     - 90.527 mW
     - 90.531 mW

The multicast figure depends strongly on where its short window falls. Over
seeds 1 to 5 of ``test=rates`` it ranges from 756 to 900 per mille
(specification, Sustained rates). The mutant verdicts are the same as before:
28 of 30 and 20 of 20 in the partition, 29 of 30 and 19 of 20 at the top,
with the same four survivors.

Target scripts
--------------

Every target script passed, and both starting utilizations printed as the
misses listed in signoff/pending:

.. code-block:: text

   PASS setup func SS: WNS 57.8 ps, TNS 0.0 ps, limit WNS >= 0.0 ps
   PASS hold func FF: WNS 6.4 ps, TNS 0.0 ps, limit WNS >= 0.0 ps
   PASS hold shift FF: WNS 6.4 ps, TNS 0.0 ps, limit WNS >= 0.0 ps
   PASS core_clk insertion SS: 329.3 ps latest, 251.3 ps earliest (354.4 ps late, 234.5 ps early with OCV), limit 590 ps
   PASS core_clk skew SS: 78.1 ps over 42078 sinks, limit 100 ps
   PASS tx_clk0 insertion SS: 340.0 ps latest, 336.5 ps earliest (362.0 ps late, 315.0 ps early with OCV), limit 350 ps
   PASS tx_clk0 insertion FF: 200.6 ps latest, 196.4 ps earliest (213.0 ps late, 184.4 ps early with OCV), limit 350 ps
   PASS hold-repair share link_pair: 2.75%, limit 8%
   PASS hold-repair share els: 5.11%, limit 8%
   PENDING utilization link_pair: 61.3% (...), target 60% within 0.26 points, listed in signoff/pending as link_pair_starting_utilization
   PENDING utilization els: 51.1% (...), target 54% within 0.16 points, listed in signoff/pending as els_starting_utilization
   PASS SLVT share els: 0.0% (0 of 58832 cells), limit 25%
   PASS channel u_pair1 to u_pair2: 11.664 um, limit 12 um
   FOUR-STATE PASS: no unknown control output in 800 cycles after reset, 64 reads
   LATENCY PASS: pick to first word in staging 9 core cycles (limit 13), 8 cells
   FIFO-OCCUPANCY PASS: 8 FIFOs checked in each of 12 runs
   SCAN SHIFT PASS link_pair (16 s)

The scan shift passed all 16 chains of the routed netlists, and the
floorplan checks of both levels passed. ``make tx-word-hold`` gave the
figures of the run record on the tx_clk delay unchanged.

Hand-off
--------

``make handoff`` wrote 14 views and reports for each level (GDS, LEF,
Liberty at SS, TT and FF, two netlists, SPEF of SS, TT and FF, two SDCs and
the two reports), each listed in its level's manifest. The manifests give the commit as
``97fe773-dirty``, because the clone's runs/signoff.csv had been rewritten
by ``--record`` and its layout pictures made again by the picture target
before the manifests were written; neither is an input of a view. The
reports:

.. code-block:: text

   PASS abstract link_pair SS: no port optimistic beyond the tolerance, 8 port edges pessimistic beyond it
   PASS abstract link_pair FF: no port optimistic beyond the tolerance, 10 port edges pessimistic beyond it
   PASS abstract els SS: no port optimistic beyond the tolerance, 0 port edges pessimistic beyond it
   PASS abstract els FF: no port optimistic beyond the tolerance, 0 port edges pessimistic beyond it
   PASS hold-repair share link_pair: 2.75%, limit 8%
   PASS hold-repair share els: 5.11%, limit 8%

Their figures equal those of the run records on the abstract check and on
hold repair by consumer, which were made on the layouts of
``link_pair_route_7`` and ``els_route_4``. The hand-off took 44 minutes,
most of it the hold report's ten timing sessions one after another.

Not run here: the CI steps (CI ran separately on commit ``8cf4d2f``), and
the Murphi models.
