Protocol models
===============

Two parts of the block decide whether a cell handle can be lost, freed early
or sent in the wrong order: the path of a handle from the descriptor intake
through the queues and the links back to the cell memory, and the
read-modify-write pipeline of the reference counts. Each has a Murphi model in
``model/``, checked exhaustively with rumur at the smallest size at which its
requests collide. ``make model`` checks both models as written, then checks
each of them again with one rejected rule switched back in and expects that
check to fail with a named error. The whole target takes about five minutes on
two threads, most of it spent compiling the generated verifiers. It is not run
in CI.

Handle ownership and fragment order
-----------------------------------

``handle_protocol.m`` follows every copy of a cell as a chain of messages. The
intake queues the copy or drops it, the head feed moves it into the
partition's head cache, a pick opens the cell or takes its next fragment and
sends a read request, the read data comes back to the link, the link sends a
done event to the top, the refcount unit releases the handle or decrements its
count, and the release port returns the handle to the cell memory, which can
hand it out again at once. A tx reset of a link and a low ``release_ready`` can
come at any point. Every rule fires on its own and in any order, so the model
covers every timing that the handshakes allow. A message that reaches a state
that does not expect it (a decrement with no count, a second release, a done
event with nothing owed or no room in the done queue) stops the check.

The rules come from the Mbale-ELS interface, sections Descriptors, Resets and
Between the levels:

* The multicast count is set to the number of destinations when the
  descriptor is taken, before any copy is queued. A dropped multicast copy
  decrements it. A dropped unicast copy and an invalid descriptor release the
  handle at once.
* Intake events (INIT, DEC, REL) and done events go to the refcount unit in
  either order, each only when the release queue has room for it. A multicast
  copy is queued only once the refcount unit has taken the cell's INIT.
* The top keeps ``owed = opened - done`` for the pair and holds every pick of
  the pair while the free entries of its done queue are fewer than
  ``owed + margin``.
* A tx reset cuts the link's open cells and empties its staging. Words of reads
  still in flight are dropped when they arrive. Each cut cell, and each cell
  whose last fragment was in flight, is reported once as a done event after the
  link's count of reads in flight has reached zero, and the link picks again
  only then.

.. list-table:: Size of the handle model
   :header-rows: 1
   :widths: 44 20 36

   * - item
     - model
     - design
   * - links (one pair)
     - 2
     - 8 (4 pairs)
   * - classes
     - 2 (one unicast, one multicast)
     - 6
   * - handles
     - 3
     - 4,096
   * - fragments per cell
     - 1 or 2
     - 1 to 4
   * - destinations of a multicast cell
     - 2
     - 1 to 8
   * - top queue per link and class
     - 2
     - node limit (96 at reset)
   * - head cache per queue
     - 1
     - 2
   * - reads in flight per link
     - 2
     - set by the staging credits
   * - done queue per pair
     - 5
     - 48
   * - stop margin
     - 1
     - 6
   * - release queue
     - 1
     -

Handles and links are scalarsets, so states that differ only by a renaming of
handles or links are checked once. The checks are:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - property
     - how it is checked
   * - no handle is released while a destination can still read it
     - an invariant requires that a handle that is free, or waits for the
       release port, has no undecided copy at the intake, no entry in a queue
       or head cache, no open cell and no read outstanding at the cell memory
   * - each handle is released exactly once per allocation
     - a release of a handle that is not held stops the check, and a handle
       that is never released shows up as a deadlock
   * - cells and fragments in order, one open cell per class
     - a model of the far end checks every fragment. Its data must be the
       fragment that the link framed it as, a new cell must be the oldest copy
       queued for that link and class and start at fragment 0, an open cell
       must go on with its next fragment, and an abort word drops the open
       cells
   * - no deadlock
     - from any state new descriptors can stop and ``release_ready`` rise,
       while the cells already taken carry on. The model must then reach idle
       (every handle free, every queue empty, nothing owed). Every rule left
       in that drain makes progress, so a drain that stops short of idle is
       reported as a deadlock

The model leaves out:

* More than one descriptor port. The intake takes one descriptor at a time,
  and any copy can be dropped whether or not its queue is full, which stands
  for the node limits and for other ports filling the queue first.
* Configuration cells, pause and the round-robin. Any class with work can be
  picked.
* The shared read request port, the head-feed credits and the ``pop_``
  crossing. The head feed moves a cell when the head cache has room, and the
  top counts a cell as owed when it is picked, so the ``pop_`` latency falls
  into the stop margin.
* The four words of a fragment, which come back as one event, and the
  release port's two registers behind the release queue. The model frees a
  handle as it leaves the queue, earlier than the pins do, so its checks are
  the stricter.
* The core reset. A tx reset resets one link. A reset of a pair is two such
  resets in a row, and a reset of one link alone also stands for two links in
  different pairs that share a multicast cell.

Refcount pipeline
-----------------

``refcount_pipeline.m`` runs cycle by cycle: one firing of its ``cycle`` rule
is one core cycle, and every decision in it is taken on the registers as they
stand at the start of the cycle. The counts sit in two single-port banks,
interleaved on handle bit 0. An INIT or DEC reads its word in cycle ``t`` and
writes the modified word in cycle ``t+1``, and its bank is busy in both cycles,
so the next operation on that bank reads after the write. A REL uses no bank.
A REL, and a DEC that reaches zero, put the handle into the release FIFO in
cycle ``t+1``. The FIFO hands one handle a cycle to the port while
``release_ready`` is high.

At most one operation issues a cycle. The intake register and the head of the
done queue take turns, so the model lets either go first in every cycle in
which both wait. An operation issues only if its bank is free and the release
FIFO has room for it and for the operation in its write cycle, whether or not
either of them will release. Between cycles new events arrive in any legal
order. A handle gets an INIT with its number of destinations and then one DEC
per destination, from the intake (a dropped copy) or from the done queue (a
copy that was read). A done DEC arrives only once its INIT has left the intake
register, because the copies are queued only then.

.. list-table:: Size of the refcount model
   :header-rows: 1
   :widths: 44 20 36

   * - item
     - model
     - design
   * - banks, interleaved on handle bit 0
     - 2
     - 2
   * - counts per word
     - 2
     - 8
   * - words per bank
     - 2
     - 256
   * - handles
     - 8, at most 3 held at once
     - 4,096
   * - count
     - 0 to 2
     - 4 bits
   * - done queue
     - 2
     - 48 per pair
   * - release FIFO
     - 2
     -

Handle ``h`` sits in bank ``h mod 2``, word ``h / 4``, slot ``(h / 2) mod 2``,
so handles 0 and 2 share a word. The checks are:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - property
     - how it is checked
   * - data
     - every read finds in its word the counts that the issued operations give
       when applied one at a time in issue order, every write stores them,
       and with nothing in flight the banks hold exactly those counts
   * - releases
     - a count that reaches zero releases its handle, a second release of a
       handle stops the check, and the release FIFO never overflows
   * - no deadlock
     - as in the handle model, with the copies of handles already held still
       coming back during the drain

The model leaves out counts above 2 (the design's 4-bit counts hold up to eight
destinations), the other six counts of a design word, the per-pair done queues
(one queue stands for all of them) and the release port's two registers,
whose room to take a handle the model's ``release_ready`` stands for.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 36

   * - model
     - states
     - check time
     - result
   * - handle ownership
     - 704,415
     - 11 s
     - no error
   * - refcount pipeline
     - 928,706
     - 12 s
     - no error

Times are for two threads. Compiling each verifier with ``-O2`` takes another
3 to 30 s. Each rejected rule below fails within 40 s on one thread.

What had to be decided
----------------------

**The margin counts the pick that raises stop.** With ``stop`` while
``free < owed``, the pick that makes ``owed`` equal to ``free`` leaves ``stop``
low, and the next pick overflows the done queue, even when ``stop`` takes
effect on the very next pick. So the margin must cover every cell opened after
the opens that the top's condition has counted, up to and including the last
pick before ``stop`` holds the pair. In the model that is one pick, the one
that makes the condition true. The design's margin of 6 must be counted in the
same way.

**The done queue must hold the pair's open cells plus the margin.** ``stop``
holds the next fragments of open cells as well as new cells. If every owed
cell is open and ``owed + margin`` is more than the whole queue, ``stop`` never
falls and nothing drains. The model deadlocks with a done queue of 4 (four open
cells plus a margin of 1). In the design a pair has at most 12 open cells, and
12 + 6 = 18 is well inside 48.

**The count taken at intake relies on the copies waiting for it.** Intake and
done events take turns, so a done DEC could overtake an INIT that waits in the
intake register (behind release back-pressure, for example). The copies of a
multicast cell are therefore queued only once its INIT has been taken, and
the refcount model checks that no done DEC arrives while its INIT waits.

**Every refcount event waits for release room.** An INIT never releases, but
the issue rule does not tell operations apart, and both models take an event
only when the release FIFO has room for it and for the one in flight.

**A cell whose last fragment is in flight is reported by the reset.** It is
already closed at the link, but its data will be dropped, so the reset puts it
on the same list as the cut cells.

**No forwarding path is needed in the refcount pipeline.** Because the bank
stays busy in the write cycle, the next operation on a bank always reads after
the write, so the result of one update reaches the next through the bank. The
model has no bypass, and the interface's rule that updates of one word are
applied one at a time in the order taken holds without one.

Counterexamples and bench cases
-------------------------------

Each rejected rule is a switch in its model, and ``make model`` checks it
alone. Three are rules of the first architecture plan that the interface has
since changed: the count of dropped multicast copies, the ``stop`` condition
and the reporting of cut cells (Design review, R4, R2 and R5). Two are the
failing cases of R6 and R7. The small done queue is a size, not a rule. The
bench case that covers each counterexample follows its trace.

.. list-table::
   :header-rows: 1
   :widths: 24 38 30 8

   * - check in ``make model``
     - rule switched in
     - error
     - steps
   * - ``count_after_copies``
     - the multicast count is written once every copy is decided, and a
       dropped copy is left out of it
     - decrement of a handle that has no count
     - 6
   * - ``stop_without_margin``
     - ``stop`` while ``free < owed``
     - done event finds the done queue full
     - 29
   * - ``report_at_reset``
     - cut cells reported at the reset
     - no handle is released while a destination can still read it
     - 7
   * - ``reads_forgotten``
     - the reset clears the reads in flight and the link picks at once
     - read data framed into another cell
     - 10
   * - ``no_abort_word``
     - no abort word after a reset
     - two cells of one class interleaved
     - 12
   * - ``small_done_queue``
     - done queue of 4
     - deadlock
     - 21
   * - ``read_during_write``
     - the bank is busy only in the read cycle
     - read count differs from the sequential result
     - 4
   * - ``room_for_own_release``
     - an operation needs release room only for itself
     - release FIFO overflow
     - 8
   * - ``copy_before_count``
     - a done DEC may arrive while its INIT waits for the refcount unit
     - DEC of a zero count
     - 3

The traces, shortened to their steps. The full traces are in
``build/model/NAME.log``.

``count_after_copies``. Multicast cell H to links 0 and 1, one fragment::

   take H, count not yet written      copy for link 1 still undecided
   queue copy on link 0, head feed
   pick on link 0 opens H             reads its only fragment
   read data on link 0                done(H) to the top
   refcount takes done(H)             DEC, but H has no count

Bench case: a one-fragment multicast cell to two links, with the second link's
node memory kept busy by the other ports so its copy is queued late. The bench
checks that H is released once, after the last word of both copies.

``stop_without_margin``::

   two multicast cells to both links  four done events wait, none owed, 1 free
   multicast H queued on both links
   pick on link 0 opens H             owed 1, free 1, stop stays low
   pick on link 1 opens H             owed 2
   both reads return                  the second done event finds no room

Bench case: one-fragment cells on both links of a pair with ``release_ready``
held low until ``stop`` rises, then raised. The bench checks that every handle
taken is released exactly once.

``report_at_reset``. Unicast cell H on link 1, one fragment::

   queue H, head feed
   pick opens H                       read of its last fragment outstanding
   tx reset                           H is on the report list
   report at once, refcount releases H while the cell memory still reads it

Bench case: ``tx_rst_n`` asserted in the cycle after the pick of a cell's last
fragment. The cell memory model of the testbench flags the release of a handle
that has a read outstanding, and the bench checks one release of H.

``reads_forgotten``. Unicast cells H and K on link 1, one fragment each::

   pick opens H                       read outstanding
   head feed brings K
   tx reset                           staging empty, count cleared
   pick opens K                       the link now expects K's words
   H's words arrive                   framed as K

Bench case: a tx reset shorter than the read round trip, with a cell queued
behind the cut one and a pick in the first cycle after the reset. The bench
checks that no word of the cut cell reaches the SerDes and that the next cell
carries its own data.

``no_abort_word``. Unicast H (two fragments) and K (one fragment) on link 1::

   pick opens H, fragment 0 arrives   the far end has H open
   tx reset cuts H                    no abort word
   H reported, pick opens K
   K's fragment arrives               the far end joins it to H

Bench case: a two-fragment cell cut after its first fragment, followed by a
cell of the same class. The bench's far end checks that the abort word comes
first after the reset and that no fragment of the cut cell follows it.

``small_done_queue``. Two-fragment cells in both classes on both links::

   four picks open four cells         owed 4, free 4 < 4 + 1, stop
   the four first fragments arrive    every cell needs another pick
   nothing left to fire               deadlock

Bench case: all six classes of both links of one pair opened with
four-fragment cells while ``release_ready`` is low, then ``release_ready``
raised. The bench checks that the pair goes on sending and that every handle
comes back.

``read_during_write``. Handle 0 in word 0 of bank 0::

   cycle 1  INIT(0, 1) reads word 0
   cycle 2  INIT writes word 0        DEC(0) reads word 0 and finds 0

The same happens with two handles in one word. If INIT(2) issues in cycle 2,
it reads the word without handle 0's count and writes that back in cycle 3.

Bench case: multicast descriptors on consecutive cycles whose handles share a
refcount word, each followed at once by a dropped copy. The bench checks that
every handle is released once, after its last copy.

``room_for_own_release``. Three unicast releases waiting::

   cycle 1  REL(0) issues             FIFO 0
   cycle 2  REL(1) issues             FIFO 1, release_ready falls
   cycle 3  REL(2) issues             FIFO 2
   cycle 4  REL(2) pushes             FIFO overflows

Bench case: ``release_ready`` dropped while releases come every cycle
(one-fragment unicast on all links), then raised. The bench checks that no
handle is lost.

``copy_before_count``::

   INIT(0, 1) in the intake register  DEC(0) at the head of the done queue
   cycle 1  DEC(0) issues first       DEC of a zero count

Bench case: a multicast descriptor taken behind invalid descriptors that wait
for release room, so that its INIT waits while the port holds its copies. The
bench checks that the handle is released once, after both copies.
