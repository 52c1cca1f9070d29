Release 1.3 development: seven faults of release 1.2 mended in a new layout
===========================================================================

Release 1.2 was shown to fail at the ports of ``els`` in six ways, and its
top's scan stitching had a pattern that matched nothing. Five of the faults
lie in the RTL of both levels, so release 1.3 is a new layout of both levels
from the mended RTL, with the word gating of release 1.2 written into
``rtl/link_pair.v`` and its bench checks into the testbench. The ECO flow of
release 1.2 stays in the tree and runs at its commit (``1e6e74a``, tag
``v1.2``). These runs were made in one development checkout (build/ linked
to a folder under /var/cache), threads pinned at 8 for layout and 4 for
sign-off. Each mend was made and shown on a copy of the checkout, and the
"release 1.2" verdicts below come from the same bench run with ``-r`` on
the RTL of commit ``d89b55b`` (release 1.2's RTL with its word gating).

The faults and their tests
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 8 40 26 26

   * - fault
     - cause and mend
     - release 1.2
     - release 1.3
   * - done events starved (F1)
     - ``refcount`` issued a done event only while no intake event waited
       at any port. Intake and done events now take turns when both are
       ready, the pairs take turns among ready done events, and a port
       queues a multicast cell's copies only once its initial count has
       issued, which keeps each decrement behind its count. The Murphi
       models take the new order; the variant that queues copies before
       the count fails ("DEC of a zero count" after 3 steps)
     - ``test=pause`` floods: 0 per mille on every backlogged link in
       every window from the second on
     - lowest link 622 (dropped unicast), 418 (paused multicast), 547
       (multicast dropped everywhere) per mille
   * - head feed late (F2)
     - ``link_queues`` shared the refill's head-read cycle with enqueues
       and a round-robin over six queues. The cycle after a pop is now a
       head-read cycle and the popped queue's refill goes first
     - ``test=priority``: 3 class-5 picks while class 0 had a cell
       (``head_feed_class0_skipped_picks 3``); alone, 4 and 12 over both
       phases
     - 0 and 0
   * - configuration unit held by a SerDes reset (F3)
     - ``pair_registers`` acknowledged a reply only outside the reset.
       During the reset it now takes the reply at once into the link's
       slot, a spare register of the pair, or nowhere, so no port waits
     - ``test=tx_reset``: the six cells for link 2 not sent within 300
       cycles, the reply on link 6 waiting 200 cycles
     - six cells sent within 57 cycles, link 6's reply after 58
   * - multicast rates (F4)
     - The stated rates were the banks' bound, which one update a cycle
       can't reach on random handles. The order of F1 takes a ready event
       for the free bank, and "Sustained rates" states the steady-state
       figures (lowest over seeds 1 to 8, rounded down to 0.01) beside the
       bound
     - ``test=rates``: 8 of 11 entries below the stated figure (2,2 at 567
       against 650, 8,2 at 629 against 840)
     - every entry at or above it on seeds 1 to 8
   * - stray read word taken (F5)
     - ``request_port`` took every word while a read was counted, from its
       pick. A read now counts for its answer from the fourth cycle after
       its grant
     - ``test=errors``: the stray word sent as the first word, on links 6,
       0 and 1 (75 errors)
     - 72 data words checked, none failed
   * - release port not valid/ready (F6)
     - ``north_edge`` sent a handle whenever ``release_ready`` had been
       high two cycles before. ``release_valid`` and ``release_handle`` now
       hold until a cycle with ``release_ready`` high, with a spare
       register so that the port still moves a handle a cycle
     - ``test=release``: 468 errors (handles changed or dropped while not
       taken); ``test=workload`` and ``test=config`` fail too with the bench's
       valid/ready cell memory
     - 1,704 release checks, none failed
   * - scan chain end on a first stage (F7)
     - The top's pattern ``*.stage1\[*`` matched no flop under the flow's
       own escaping (synthesis names the flop
       ``u_reset_sync.u_synchronizer.stage1$_DFF_P_``). The top now uses
       ``*.stage1*``, and the chain check matches as the flow does, fails
       where nothing matches and runs on the final layouts
     - chain check on release 1.2's final top (rebuilt from ``v1.2``, DEF
       equal to release 1.1.1's digest, which release 1.2 keeps): FAIL, no scan flop matches the pattern. No
       chain of that layout ended on the stage, by chance of placement
     - both levels pass (1 first stage at the top, 20 in a partition); the
       fault case fails on chain 13 (top) and chain 0 (partition)

Each test first ran as a bench run of its own. The sign-off command's
``design`` check then failed the bench with 17 runs against the locked limit
of 12 (14 in the partition's run list), so each test became a phase of the
existing run of its subject, after a drain; the table above names those
runs. The quiet-window check after a core reset now fails on any read
request before the first cycle that *Mbale-ELS interface* allows (``h+25``),
after every core reset in every run; its fault case (each partition counting
15 quiet cycles instead of 16) fails 8 of 495 reset checks, where the old
check, which watched ``rd_req_valid`` for 16 cycles from the reset's last
cycle, passed it.

All 12 runs pass on the merged RTL, and on release 1.2's RTL 9 of 12 fail.
The top's source checks of sign-off (``--only lock,design,bench,coverage,
mutants``) passed on the merged sources: 14, 19, 3 and 2 items.

Layouts
-------

The layouts build in minutes on this machine: the partition to GDS and
views in about a minute, the top in about three.

.. list-table:: Development builds (flow's final report; SS setup, FF hold)
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - build
     - partition setup / hold
     - partition hold share
     - top setup / hold
     - top hold share
   * - release 1.2's RTL, words gated (commit ``d89b55b``)
     - +53.8 / +8.5 ps
     - 1.46%
     - +128.0 / +7.5 ps
     - 4.52%
   * - all mends, ``els_dev13_0``
     - +57.8 / +8.8 ps
     - 1.51%
     - +89.5 / +7.3 ps
     - 4.17%
   * - output buffers, ``els_dev13_1``
     - +51.7 / +7.8 ps
     - 1.94%
     - +118.7 / +7.2 ps
     - 3.97%

A whole sign-off of the partition of build 0 failed three ways. Two were
the bench's (the run count above, and ``test=rates`` below the formula
before the rates were stated from measurement). The third was the layout's::

    FAIL  electrical   12 of 13 items passed, 150 s
        fail port_buffers: 264 ports meet logic with no buffer or pad between:
        tx_word0[0], tx_word0[100], tx_word0[101], tx_word0[102], tx_word0[103] and 259 more

With the gating in the RTL, synthesis drives each word pin from its
``NOR2x1`` with ``scan_en``. The partition's tree stage now puts a
``BUFx2`` in front of every output that a logic gate drives, next to the
input buffers it already adds: 264 buffers. ``electrical`` (13 of 13) and
``slack`` (30 of 30) then passed alone. The buffers cost 0.43 points of hold
share in the partition (scan shift 450 cells and input ports 641 by the
hold-repair report), and removed the top's 31 functional hold cells on the
words, whose median slack of 219 ps had failed the medians target of the
hold-repair report on build 0 (and on a build of release 1.2's RTL).

On build 1 the scan shift simulation passes on both final netlists with the
word check (3,911, 3,911 and 306 flops in a partition, 2,804 to 2,805 at
the top; every word 0 in 7,890 shift samples), and the chain checks and
their cases run as above.

Surviving mutants
-----------------

The top's sign-off in the release run (``els_route_8``) caught 27 of 30
mutants and 18 of 20 control mutants, over the bars of 85% and 70%, but
four survivors lay in this release's new logic, each in an instance that
the new tests did not exercise: ``reply_lost`` of pair 3's registers
(``spare_full`` inverted), link 4's ``refill_next`` (``!in_memory`` stuck at
0), pair 2's ``spare_data`` load (``spare_take`` inverted) and pair 3's
``spare_move`` (``~reply_full[spare_link]`` stuck at 0). The tests now run
the replies during a SerDes reset on every pair (one link's three replies
take the slot, the spare and nowhere; the other link's one the slot) and
both head-feed phases on every link. Each mutant, applied to its one
instance in a copy of the RTL, passes the bench of the release run and
fails the new one:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - mutant
     - the new bench
   * - pair 3, ``reply_lost``
     - ``test=tx_reset``: link 4's reply waits 200 cycles behind pair 3, and
       link 6 sends the reply that must be lost
   * - link 4, ``refill_next``
     - ``test=priority``: link 4 picks class 5 while class 0 has a queued
       cell (4 and 12 skipped picks, 16 errors)
   * - pair 2, ``spare_data``
     - ``test=tx_reset``: link 4 sends a reply with no request waiting for
       it, and link 5's spare reply is lost
   * - pair 3, ``spare_move``
     - ``test=tx_reset``: link 6's spare reply never arrives

``test=tx_reset`` now takes 1.9 s and ``test=priority`` 2.4 s. The source checks of sign-off (``--only
lock,design,bench,coverage,mutants``) on that bench still left the refill
mutant of link 4: it holds one queue's refill term at 0, and the phases
watched only classes 0 and 3. With that term held at 0 for one queue on
every link, in one copy of the RTL for each of the six queues, the bench
failed only for queues 0 and 3. The head-feed phase now takes its filler
and rival classes as arguments and watches class 0 and each of classes 1
to 5 on every link; all six copies then fail ``test=priority`` (20 to 52
errors), and the run takes 4.4 s. At commit ``5322318`` the source checks then
passed at both levels: 28 of 30 and 20 of 20 mutants caught in the
partition, 29 of 30 and 20 of 20 at the top, with only survivors of earlier
releases left.

Not done
--------

* The stated multicast rates have thin margins on some seeds (one
  destination, one fragment: 221 against 220 on seed 8), and two
  destinations, three fragments gave 998 and 999 on two seeds of another
  random sequence, against 1000 stated.
* The replies during a SerDes reset are bounded: one in each link's slot
  and one more for the pair. Replies beyond that are lost, which the
  interface now states; release 1.2 kept them by stopping every port.
* A word arriving from a request's cycle to its answer's first cycle is
  still taken as data; the interface counts the read as outstanding from
  its request.
* The partition-port table's ``stop`` and register-write rows were not
  measured again after the mends (the modules behind them are unchanged).
