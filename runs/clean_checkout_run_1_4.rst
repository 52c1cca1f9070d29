Clean-checkout run of make signoff (release 1.4)
================================================

Release 1.4 was built from committed files and signed off from a fresh
clone of commit ``791e450``, with build/ a link to a new, empty folder under
/var/cache, the locked files beside the clone (so that ``lock`` is judged),
the flow's thread count pinned at 8 and sign-off at ``-j 4``. ``make signoff
SIGNOFF_ARGS=--record`` started at 02:31 on 2026-12-23 (UTC) and ended with
exit status 0 at 04:01. While the top's sign-off ran, the clone moved to
commit ``d7d5f03``, which adds run records only, so that the hold-repair
report's run line names the development build whose DEF the run repeats.
``signoff run --release`` on the partition ran there too, beside the target
scripts, with nothing else of sign-off running whole.

An earlier clean-checkout run, of ``22d1999`` (runs ``link_pair_route_12``
and ``els_route_9``), built the same partition and the top of development
build ``els_dev14_2``. Its sign-off verdicts were those below, and every
target script passed (``core_clk`` skew 88.4 ps and ``tx_clk`` insertion
275.9 ps at SS), but its hold-repair report failed the medians target:

.. code-block:: text

   tx_clk0 functional        199     11.7   0.14%      0.0    11.7     212.4  func 11.7
   FAIL hold-repair medians els: largest median slack 212.4 ps (tx_clk3 functional), target 60 ps

These were 793 hold cells on the words, which the tree stage's hold repair
had added in ``shift`` once the ``tx_clk`` delay had one buffer fewer.
``make handoff`` stopped there. Commit ``791e450`` keeps the words and the
tx scan outputs out of that repair (runs/release_1_4_development.rst).

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS link_pair: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN els (not signed off): 28 passed; open: macros; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS link_pair: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The first two lines come from the whole runs with ``--record``
(``link_pair_route_13``, ``els_route_10``), the third from ``signoff run
--release`` on the partition (``link_pair_release_5``, 21.2 minutes).
``signoff run --release`` was not run on the top: a release allows nothing
open, so it would fail on the same tool row, as for every earlier release.
The top's one open item is the ``macros:overlap`` tool row, tried again
here with the same 10 overlaps. ``lock`` was judged at both levels and
passed. Both outline goals pass (7,167.1 of 7,168 um2 and 48,112.6 of
48,113 um2), and so does the top's line-rate goal (1000). Mutants: 28 of 30
and 20 of 20 in the partition, 29 of 30 and 20 of 20 at the top (the
survivor is the port-1 initial-count step of ``desc_intake``).

Layouts
-------

The routed DEFs equal those of development build 3 (``els_dev14_3``,
SHA-256 ``0fd0023b...``) and, for the partition, of release 1.3
(``e5a70120...``), built at the same thread count. The top's pins and
placement equal release 1.3's. The partition took 71 s to GDS and views
and the top 211 s; the partition's sign-off took 18.5 minutes (4.4 GB) and
the top's 41.1 minutes (11.2 GB).

Simulations and checks
----------------------

.. code-block:: text

   FOUR-STATE PASS: no unknown control output in 800 cycles after reset, 64 reads
   LATENCY PASS: pick to first word in staging 9 core cycles (limit 13), 8 cells
   12 of 12 runs passed
   FIFO-OCCUPANCY PASS: 8 FIFOs checked in each of 12 runs
   SCAN SHIFT PASS link_pair (6 s)
   SCAN SHIFT PASS els (19 s)
   words in shift: 7890 samples, PASS
   words in capture: 1056 bits against their registers, PASS
   PENDING utilization: 63.03% of 6515.4 um2, target 60% within 3 points, listed in signoff/pending as link_pair_placed_utilization at 63.03%
   ok   utilization: 53.58% of 20081.7 um2, target 54% within 5 points
   ok   chains: 8128 scan flops on 3 chains
   ok   chains: 11217 scan flops on 4 chains

The idle-word timing is the partition's and reads as in release 1.3 (words
idle 372.9 ps at SS and 206.3 ps at FF before the first shift edge). The
simulations took 3.1 minutes beside the top's sign-off.

Target scripts
--------------

Every flat session read the stitched nets across the partitions' edges
and compared 41 of them with the timer (``boundary SS: nets across the
partitions' edges stitched, 41 read back``).

.. code-block:: text

   PASS setup func SS: WNS 110.5 ps, TNS 0.0 ps, limit WNS >= 0.0 ps
   PASS hold func FF: WNS 7.3 ps, TNS 0.0 ps, limit WNS >= 0.0 ps
   PASS hold shift SS: WNS 24.7 ps, TNS 0.0 ps, limit WNS >= 0.0 ps
   PASS hold shift FF: WNS 6.2 ps, TNS 0.0 ps, limit WNS >= 0.0 ps
   PASS core_clk skew SS: 88.7 ps over 42515 sinks, limit 100 ps
   PASS core_clk skew FF: 50.0 ps over 42515 sinks, limit 100 ps
   PASS tx_clk0 insertion target SS: 275.9 ps latest, limit 300 ps
   PASS tx_clk0 insertion with OCV SS: 293.9 ps late with OCV, limit 350 ps
   PASS hold-repair share els: 3.42%, limit 8%
   PASS SLVT share els: 0.0% (0 of 57404 cells), limit 25%

The four ``tx_clk`` delays are 97.3 to 97.4 ps at SS and 56.5 to 56.6 ps at
FF (four buffers); the tx scan outputs keep +41.7 to +73.2 ps of hold in
``shift`` at FF, of which they need at most 14.8 ps of the delay. The
words' output slack in ``func`` is +591.6 ps (setup, SS) and +40.9 ps (hold,
FF) at the partition, +268.3 ps and +200.1 ps flat. The target scripts took
9.8 minutes with ``-j 3``.

Timed with the partitions' FF views and the sign-off parasitics, as
sign-off times the top, the words keep +17.6 ps of hold in ``shift`` (after
the 10 ps uncertainty) and +70.8 ps at SS; this was a session of its own
on the run's netlist, outside ``make signoff``.

Hand-off
--------

.. code-block:: text

   PASS hold-repair medians link_pair: largest median slack 30.0 ps (core_clk functional), target 60 ps
   PASS hold-repair medians els: largest median slack 37.2 ps (core_clk functional), target 60 ps
   PASS abstract link_pair SS: no port optimistic beyond the tolerance, 5 port edges pessimistic beyond it
   PASS abstract link_pair FF: no port optimistic beyond the tolerance, 8 port edges pessimistic beyond it
   PASS abstract els SS: no port optimistic beyond the tolerance, 0 port edges pessimistic beyond it
   PASS abstract els FF: no port optimistic beyond the tolerance, 0 port edges pessimistic beyond it
   build/handoff/els/MANIFEST.tsv: 14 files at d7d5f037837805ba736b0f23e9cfc03cafb636df-dirty

The top's scan outputs now agree with flat timing within 5.6 ps at SS,
where release 1.3 read 14.8 ps. Both manifests were written; they call the
commit dirty because ``--record`` had written runs/signoff.csv in the
clone. The hold-repair reports name ``link_pair_release_4`` (release 1.3's
partition run, the same DEF) and ``els_dev14_3``, the last routed rows of
runs/runs.csv at ``d7d5f03``. The hand-off took 19.3 minutes.

Not run
-------

``signoff run --release`` on the top, the mutant and fault cases of the
target scripts (``make flat-timing-case`` and the other ``-case``
targets), and ``make boundary-check-case`` were not part of this run; the
last was run on the development checkout, where it failed as it must.
