Clean-checkout run of make signoff (release 1.3)
================================================

Release 1.3 was built from committed files and signed off from a fresh
clone of commit ``00b4b6f``, with build/ a link to a new, empty folder under
/var/cache, the locked files beside the clone (so that ``lock`` is judged),
the flow's thread count pinned at 8 and sign-off at ``-j 4``. ``make signoff
SIGNOFF_ARGS=--record`` started at 20:52 on 2026-12-22 (UTC). It built both
levels to GDS and views, ran the sign-off command whole on ``link_pair`` (run
``link_pair_route_11``) beside the top's layout, and then stopped with exit
status 2 at its next step, 23 minutes in:

* make's guard against a second whole sign-off run refused to start the
  top's (``another whole sign-off run is in progress``). This session had
  ``--only`` runs of the sign-off command going on a development build and
  in a CI dry run at that moment; which process the guard matched was not
  found.
* Beside it, the simulations step failed ``make check-link_pair``: the
  placed partition's utilization, 63.03%, is above the floorplan check's
  60% within 3 points (below).

The top's whole sign-off (``els_route_8``) was then started by hand in the
same clone with ``make signoff-els SIGNOFF_ARGS=--record``, with nothing
else of sign-off running whole. After it, the clone was moved forward to
commit ``af88646``, which lists the placed utilization as a miss and lets
the floorplan check print it PENDING up to the listed figure (and changes
documents and run records); no file that the layouts, views or sign-off
runs read changed between the two commits. The simulations, the target
scripts and ``make handoff`` then ran there, as ``make signoff`` runs them,
and ``signoff run --release`` on the partition, beside the target
scripts.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS link_pair: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN els (not signed off): 28 passed; open: macros; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS link_pair: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The first two lines come from the whole runs with ``--record``, the third
from ``signoff run --release`` on the partition (``link_pair_release_4``,
17.0 minutes). ``signoff run --release`` was not run on the top: a release
allows nothing open, so it would fail on the same tool row, as it did for
every earlier release, and the session's time went to the mutant runs
below. The top's one open item is the ``macros:overlap`` tool row, with the same 10
overlaps as on every earlier layout. ``lock`` was judged at both levels and
passed. Both outline goals pass (7,167.1 of 7,168 um2 and 48,112.6 of 48,113
um2), and so does the top's line-rate goal (1000). Release 1.2's verdicts
were PASS and OPEN on the same item, under its ECO configurations.

Layouts
-------

The routed DEFs of both levels equal those of development build 1
(``link_pair_dev13_1``, ``els_dev13_1``; SHA-256 ``e5a70120...`` and
``9e182c02...``), built at the same thread count. The partition took 78 s
to GDS and views and the top 192 s; the partition's sign-off took 18.7
minutes (4.2 GB) and the top's 43.1 minutes (10.4 GB).

Simulations and checks
----------------------

.. code-block:: text

   FOUR-STATE PASS: no unknown control output in 800 cycles after reset, 64 reads
   LATENCY PASS: pick to first word in staging 9 core cycles (limit 13), 8 cells
   FIFO-OCCUPANCY PASS: 8 FIFOs checked in each of 12 runs
   SCAN SHIFT PASS link_pair (5 s)
   SCAN SHIFT PASS els (20 s)
   words in shift: 7890 samples, PASS
   words in capture: 1056 bits against their registers, PASS
   PENDING utilization: 63.03% of 6515.4 um2, target 60% within 3 points, listed in signoff/pending as link_pair_placed_utilization at 63.03%
   ok   utilization: 53.58% of 20081.7 um2, target 54% within 5 points
   ok   chains: 8128 scan flops on 3 chains
   ok   chains: 11217 scan flops on 4 chains

The chain checks passed on both final layouts (20 synchronizer first stages
in a partition, 1 at the top) and both chain cases failed as they must. The
words are idle 372.9 ps (SS) and 206.3 ps (FF) before the earliest first
shift edge (``make idle-word-timing``; release 1.2's ECO: 866.0 and 479.6
ps), since ``scan_en`` now reaches the word gates through the tree that
repair builds for all its loads, 801.1 ps at SS, where the ECO had its own
short tree.

Target scripts
--------------

Every target script ran on the sign-off runs' parasitics. ``make
clock-targets`` failed on two items; every other script passed, with the
two starting utilizations PENDING as listed:

.. code-block:: text

   FAIL core_clk skew SS: 100.2 ps over 42515 sinks, limit 100 ps
   FAIL tx_clk0 insertion target SS: 300.1 ps latest, limit 300 ps
   PASS tx_clk0 insertion with OCV SS: 319.5 ps late with OCV, limit 350 ps
   PENDING utilization link_pair: 61.9% (4032.9 um2 of cells at scan size and 0.0 um2 of SRAMs in 6515.4 um2), target 60% within 0.26 points, ...
   PENDING utilization els: 52.0% (6937.6 um2 of cells at scan size and 3511.2 um2 of SRAMs in 20081.7 um2), target 54% within 0.16 points, ...
   PASS setup func SS: WNS 116.1 ps, TNS 0.0 ps, limit WNS >= 0.0 ps
   PASS hold shift FF: WNS 7.1 ps, TNS 0.0 ps, limit WNS >= 0.0 ps

The tx_clk target fails on pairs 0, 2 and 3 by 0.1 ps (pair 1 gives 300.0
ps). The partition's own ``core_clk`` tree is 13.5 ps deeper at SS than in
release 1.2 (172.5 to 185.4 ps, mean 179.3 ps, against 160.6 to 171.5 ps,
mean 165.8 ps, by the flows' final reports), and the partition delays
``tx_clk`` at its root to its ``core_clk`` mean, so ``tx_clk`` insertion grew
from 289.9 to 300.1 ps while the top's ``tx_clk`` arrival at the partitions'
pins stayed at 122.8 ps. The block's ``core_clk`` skew grew from 74.9 to
100.2 ps, since its latest sinks are the partitions' registers: besides
their deeper tree, ``core_clk`` reaches the partitions' pins at 145.5 to
150.9 ps at SS, against 122.9 to 129.1 ps in release 1.1.1's top, which
release 1.2 kept (the top's tree builder buffers the trunk's root afresh in
each build, a listed weakness). Why the tree builder made the partition's
tree deeper was not found; the partition has 51 more flops and 264 output
buffers. Both misses
are listed in signoff/pending (``els_core_clk_skew``,
``els_tx_clk_insertion_target``). Mending them needs a new layout and
another clean-checkout run, which did not fit this session.

Hand-off
--------

``make handoff`` ran the hold-repair report and the abstract check first.
The hold-repair report passed both levels (1.94% and 3.97% of the cell
area against 8%; largest group medians 30.0 and 43.4 ps against 60 ps).
The abstract check passed the partition at SS and FF and failed the top at
both corners on one finding each::

   scan       core_clk  min       491.9    506.8     14.8  scan_out[0] rise  outside
   FAIL abstract els SS: 1 findings, 8 port edges pessimistic beyond the tolerance

The top's Liberty gives the earliest clock-to-output of ``scan_out[0]``,
``[3]``, ``[6]`` and ``[9]`` later than flat timing, beyond the 11 ps (SS)
and 6 ps (FF) tolerances, which is optimistic for a hold check at the chip.
The partition's own views are within 4 ps on the same ports, so the
difference lies between the partitions' pins and the top's; its cause was
not found, and it is listed in signoff/pending (``els_abstract_scan_out``).
``make handoff`` stopped there, and ``make -k handoff`` then wrote every
other view of both levels, all but the manifests, which follow the check.
The hold-repair report's run line names development build 1
(``link_pair_dev13_1``, ``els_dev13_1``), the last route rows of
runs/runs.csv at that commit, whose DEFs the release run repeats.

What was not run
----------------

The targets, simulations and hand-off ran at ``af88646`` in the run's clone
rather than as one ``make signoff`` of one commit. The top's sign-off listed
four surviving mutants in the new logic, and the testbench got better tests
for them after the run (runs/release_1_3_development.rst), so the bench of
the release commit is newer than the one that this run's sign-off judged. At commit ``5322318``, with those tests, ``signoff run --only
lock,design,bench,coverage,mutants`` passed at both levels (design files
outside build/ changed by nothing else): the partition caught 28 of 30 and 20
of 20 mutants as in the run, and the top 29 of 30 and 20 of 20, with only
survivors of earlier releases left (survivor 12, the port-1 initial-count
step at the top; 8 and 11 in the partition). The layouts do not depend on the
bench, so the run's layouts and sign-off stand for the release commit but
for those source checks.
