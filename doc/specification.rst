Mbale-ELS specification
=======================

Mbale-ELS is the egress link scheduler of the fabric element chip. Cell
descriptors arrive from the switching stage, and the block queues a copy of
each cell for every link it is addressed to. It then fetches the cells from
the chip's cell memory 64 bytes at a time and sends these fragments out on
eight links of 106.25 Gb/s. A link can interleave fragments of different
classes, but never has more than one cell of a class open. When every
destination has had its copy, the cell's handle is returned to the cell
memory.

The chip has 192 links, served by 24 of these blocks with eight links each.
The block can give each link one 128-bit word per core cycle. At 850 MHz
that is 108.8 Gb/s against the 106.25 Gb/s that the SerDes sends, so the core
side has about 2.4% of headroom over line rate.

The block is built in ASAP7 for an 850 MHz core clock at the slow corner
(SS, 0.63 V, 100 C). It has about 144,000 placed cells and ten SRAM macros.
What is seen at its ports and registers is specified in *Mbale-ELS
interface*, which is the reference for the testbench and the reference model.

Levels and units
----------------

The block is built at two levels. Queuing, descriptor intake, the multicast
reference counts, configuration and every SRAM are at the top, ``els``. The
top instantiates one hardened partition, ``link_pair``, four times
(``u_pair0`` to ``u_pair3``). A partition looks after two links. It picks
their fragments, requests the reads, stages the returning data and passes it
to the SerDes through dual-clock FIFOs. Pair ``L/2`` serves link ``L``, as
its local link ``L mod 2``.

.. list-table:: Levels
   :header-rows: 1
   :widths: 18 16 16 10 14 14 12

   * - level
     - instances
     - planned cells
     - SRAMs
     - routing layers
     - starting utilization
     - IR-drop share
   * - ``els``
     - 1
     - 16,000 of its own (about 41,000 synthesized)
     - 10
     - M1 to M7
     - 54%
     - 1.5%
   * - ``link_pair``
     - 4
     - 27,000 each (about 18,000 synthesized)
     - 0
     - M1 to M6
     - 60%
     - 1.0%

.. list-table:: Units of the top
   :header-rows: 1
   :widths: 22 78

   * - unit
     - function
   * - ``north_edge``
     - the port registers on the north edge, for descriptors, pause masks,
       read requests, read data and handle release
   * - ``desc_intake``
     - the four descriptor ports. Decodes and checks each descriptor, makes
       one copy per destination link, arbitrates the ports for each link's
       node memory, applies the node limits and passes configuration cells to
       ``config_unit``
   * - ``link_queues`` (x8)
     - for one link, six linked lists in its node memory, a bitmap of free
       nodes, and the head feed that refills the partition's head cache. Each
       queue keeps a spare tail node, so an enqueue is one write
   * - ``refcount``
     - reference counts of multicast cells (two SRAM banks), a done queue
       and a ``stop`` per pair, and the queue that feeds the ``release_``
       port
   * - ``config_unit``
     - executes configuration cells, holds the counters of the top, accesses
       partition registers through the ``cfg_`` bus and passes each reply to
       the partition that owns the reply link
   * - ``reset_sync``
     - synchronizes ``core_rst_n`` and pipes it through registers, so all
       four partitions come out of reset together

.. list-table:: Units of the partition
   :header-rows: 1
   :widths: 22 78

   * - unit
     - function
   * - ``head_cache``
     - two prefetched head entries for each of the pair's 12 queues
   * - ``link_scheduler`` (x2)
     - eligibility, class 0 first, then weighted round-robin over classes 1
       to 5
   * - ``pair_arbiter``
     - grants the shared read request port, alternating on a conflict
   * - ``fragmenter`` (x2)
     - per class, the open cell with its handle and its next and last
       fragment
   * - ``request_port``
     - the pair's read request register, one request a cycle at most, and
       the framing of the words that come back. A read counts for its words
       only from the fourth cycle after its pick. That is when a word from
       the cycle of its request reaches the partition, so a word that comes
       before the request is dropped
   * - ``staging_buffer`` (x2)
     - ``STAGING_ENTRIES`` clock-gated 132-bit entries for each link, between
       the read data and the FIFO
   * - ``tx_fifo`` (x2)
     - an 8-word dual-clock FIFO with Gray-coded pointers. An empty FIFO
       gives an idle word
   * - ``pair_registers``
     - the ``cfg_`` bus registers of both links (weights, pause policy, cell
       counters), and a spare reply register that takes a reply during a
       SerDes reset when its link's reply slot is full
   * - ``tx_reset_sync``
     - ``tx_rst_n`` into both clock domains and the FIFO reset handshake

SRAMs, clock gates and synchronizers are used only through their wrappers
(``sram_256x32``, ``clock_gate`` and ``synchronizer``).

The critical logic is the pick loop. In one core cycle each link decides which
classes are eligible under its pause mask, picks one by priority and
round-robin, the pair arbiter grants the request port, and the pointers,
credits and masks are updated for the next cycle. Every bit of state this loop
reads is kept inside the partition. The head cache and the staging credits are
there for that reason and not at the top. The loop must close at 850 MHz
within the SLVT cap (`Cells, Vt and hold repair`_).

Classes, descriptors and words
------------------------------

The six classes of a link, the descriptor and configuration cell formats,
the scheduling rule, the pause masks and the sixteen word codes on the SerDes
side are specified in *Mbale-ELS interface* (sections "Descriptors",
"Queues and scheduling", "Pause masks" and "SerDes words"). The registers and
their reset values are in its section "Registers". They are not repeated
here.

Pipeline and rates
------------------

Pick to staging
~~~~~~~~~~~~~~~

With nothing contending, a fragment's first word is in staging 9 core cycles
after its pick, against the specification's 13.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - step
     - core cycles
   * - pick, registered as a request in the partition
     - 1
   * - north-edge request register (top)
     - 1
   * - cell memory read
     - 4
   * - north-edge read data register (top)
     - 1
   * - partition input register
     - 1
   * - write into staging
     - 1
   * - total
     - 9

At the top, ``rd_req_`` and ``rd_data`` are registered only once, at the
north edge. Those registers double as the top's half of the boundary
crossing, so the hierarchy adds no cycle to the table.

Staging credits
~~~~~~~~~~~~~~~

A link asks for one fragment (four words) at a time, at most once every four
cycles, and only when four staging entries are free. An entry is taken at the
pick and stays taken until its word has left staging for the FIFO, so the FIFO
gives no credit of its own.

Take a pick in cycle 0. Its words are written into staging in cycles 8 to 11,
each leaves for the FIFO in the next cycle, and the scheduler counts its entry
free one cycle after that. The last entry of the read is therefore free again
for a pick in cycle 13, which makes the credit loop 13 cycles long. Over any
13 cycles a link can have at most ``STAGING_ENTRIES`` words in flight, so
``N`` entries carry at most ``N/13`` words a cycle. Because reads come four
words at a time, the exact figure is a little lower where ``N`` leaves idle
entries.

The tx side takes 830.08 MHz x 1.0001 / 850 MHz = 0.977 words per core cycle
at +100 ppm, so a value carries line rate when it gives at least that.

.. list-table:: Words per core cycle, one link with a backlog
   :header-rows: 1

   * - ``STAGING_ENTRIES``
     - 8
     - 9
     - 10
     - 11
     - 12
     - 13
     - 14
   * - bound ``N/13``
     - 0.62
     - 0.69
     - 0.77
     - 0.85
     - 0.92
     - 1.00
     - 1.00
   * - with four-word reads
     - 0.62
     - 0.67
     - 0.73
     - 0.80
     - 0.92
     - 1.00
     - 1.00

Of the accepted values 8 to 14, only 13 and 14 carry line rate. For example,
with 10 entries the picks fall in cycles 0, 4, 11, 15, 22 and 26, which is
8 words in 11 cycles. Of 13 and 14, the value whose partition comes nearer
the planned 27,000 cells is used. The first synthesis gave 17,733 cells at 13
and 17,987 at 14, so ``STAGING_ENTRIES`` is 14. Both are far below the plan,
and no function is added to close that gap. The loop is counted
on the RTL, so a register added to or taken from the path moves it, and the
value must then be derived again.

Head feed
~~~~~~~~~

The head cache holds two entries per queue. The top sends an entry only while
it holds a credit for that queue, and gets the credit back with each
``pop_``. A queue of one-fragment cells opens a new cell every four cycles,
so the entry that a pick takes must be replaced within eight cycles, or the
link goes idle. The head-feed loop (``pop_`` across the boundary, the head
read in the node memory, ``head_`` back) must close within those eight
cycles. With cells of ``F`` fragments the loop has ``8F`` cycles.

At one-fragment cells the loop has no cycle to spare. A pick in cycle ``p``
leaves the partition as ``pop_`` in ``p+1`` and reaches ``link_queues`` in
``p+2``. The head read that replaces the entry is granted in ``p+3``. The
node memory, the head register of ``link_queues`` and the partition's input
register then bring the entry into the head cache in time for a pick in
``p+8``. So in the cycle after a ``pop_`` whose queue still holds a cell, the
node memory belongs to that queue's head read, and enqueues and the head
reads of other queues wait. Only a head read of the same queue that is
already in the node memory can hold the refill back. That happens only after
the queue ran empty, and the entry of that read then arrives first. A link
pops at most once every four cycles, so at most one such read is due in a
cycle and the cycle after it is offered to an enqueue. Otherwise enqueues and
head reads alternate while both wait, and the head reads share their cycles
round-robin among the six queues. An enqueue therefore still gets every other
cycle under a steady load, as the shared resources below assume.

Shared resources
~~~~~~~~~~~~~~~~

Demand is at line rate (0.977 words per core cycle on every link) with ``F``
fragments per cell on average.

.. list-table::
   :header-rows: 1
   :widths: 28 20 52

   * - resource
     - capacity
     - demand at line rate
   * - read request port of one pair
     - 1 request a cycle
     - 2 links x 1/4 = 0.5
   * - node memory of one link (one port)
     - 1 access a cycle
     - 0.25 head reads + 0.25 enqueue writes, with one-fragment cells
   * - four descriptor ports into one link
     - 1 copy a cycle, of which at most 0.5 queued (a dropped copy needs no
       node-memory write)
     - 0.25, with one-fragment cells
   * - handle release port
     - 1 handle a cycle
     - at most 8 x 0.977 / (4F): 1.95 at F = 1, 0.98 at F = 2, 0.78 at the
       workload's F = 2.5
   * - refcount banks (two, single port)
     - 2 accesses a cycle
     - 2 + 2N for each multicast cell with N destinations

A reference count update is a read-modify-write, so the initial count of a
multicast cell costs two accesses, and so does each decrement. The banks are
interleaved on handle bit 0, so handles handed out in order alternate between
them.

Sustained rates
~~~~~~~~~~~~~~~

The release port and the single-port banks are the specification's, and they
cannot carry every traffic mix at line rate. Where demand exceeds them, the
done queues fill, ``stop`` holds the picks, and the links slow down without
losing a cell or a handle. The tables give the sustained fraction of line
rate with every link backlogged and all cells alike.

For unicast cells the release port is the limit. The fraction is
``min(1, F / 1.95)``.

.. list-table:: Unicast
   :header-rows: 1

   * - fragments per cell
     - 1
     - 2
     - 3
     - 4
   * - fraction of line rate
     - 0.51
     - 1
     - 1
     - 1

So one-fragment unicast on all eight links is held to about 51% of line rate.
A single link, or several links with longer cells, keeps line rate.

For multicast cells of ``N`` destinations the banks are the limit, since they
see ``2 + 2N`` accesses per cell where the release port sees one. Eight links
finish ``1.95/F`` copies a cycle, which is ``1.95 (2 + 2N) / (N F)`` bank
accesses. If both banks were busy in every cycle, the links would keep
``min(1, N F / (1.95 (N + 1)))`` of line rate. That is the banks' bound and
not a rate the design reaches. In the RTL an update holds its bank for two
cycles and one update issues a cycle, so a cycle is lost whenever every
waiting event is for the busy bank.

The table gives the fraction of line rate that the design sustains on its
slowest link with the copies offered as ``test=rates`` offers them. Each of
the four descriptor ports offers a new descriptor as soon as its last one is
taken, while any link has room. Handles are handed out in order, the class is
drawn at random from 4 and 5, and the ``N`` links are drawn at random among
those with room, that is, with fewer than 48 copies offered and not yet
picked, fewer than 24 of them in the descriptor's class. A cell that finds
fewer than ``N`` such links also takes links up to 8 copies over, and names
fewer links only where those run short too. With two destinations or more,
every link then holds at least 46 copies in the block throughout. The run
measures every entry over 5,000 cycles after 2,500 cycles of warm-up, and
fails wherever the slowest link falls below the figure.

Each figure below 1 is set from seeds 1 to 1,024 (``make rates-sweep``). It is
the slowest link's lowest fraction over those seeds, less its distance below
the mean over the seeds, rounded down to the next 0.01, so that another draw
may fall as far again below the lowest seen. An entry is 1, and keeps line
rate, only where no link of any seed fell below line rate.

.. list-table:: Multicast
   :header-rows: 1

   * - destinations
     - 1 fragment
     - 2 fragments
     - 3 fragments
     - 4 fragments
   * - 1
     - 0.17
     - 0.37
     - 0.53
     - 0.76
   * - 2
     - 0.30
     - 0.62
     - 0.95
     - 1
   * - 4
     - 0.36
     - 0.72
     - 1
     - 1
   * - 8
     - 0.37
     - 0.68
     - 1
     - 1

Wide one-fragment multicast is held by the banks (4.4 accesses a cycle
against 2 at eight destinations). Note that narrow multicast is held harder
per copy, because its initial count is shared by fewer copies. With one
destination the copies also wait for their initial counts, so the links are
not backlogged and the slowest link falls further below the mean. For
example, one destination of four fragments has a bound of 1.03 but sustains
less. Two destinations of three fragments have the same bound, and their
links stay backlogged and keep line rate on most draws, but not the slowest
link on every draw. The links of one pair can also fall behind the others
for a whole window, most at eight destinations of two fragments, which sets
the margin of that entry.

In the workload, cells run from 1 to 4 fragments, 2.5 on average, and one
descriptor in four is multicast. With four destinations per multicast cell,
for example, the links finish 0.78 copies a cycle from 0.45 descriptors, which
needs 0.45 releases and 1.12 bank accesses a cycle. Both are within capacity,
so the workload runs at line rate.

Handles, done events and stop
-----------------------------

Every handle that the block takes is released exactly once. Handles are
released for invalid descriptors, for dropped unicast copies, for unicast
cells whose last word has been read and for multicast cells whose count
reaches zero (*Mbale-ELS interface*, "Handle release").

Reference counts
~~~~~~~~~~~~~~~~

Each of the 4,096 handles has a 4-bit count, eight to a 32-bit word, in two
256x32 banks chosen by handle bit 0. A count never exceeds 8, one per link.

* When a multicast descriptor is taken, its count is set to the number of
  destination links, before any copy of it is queued.
* Each copy that ``desc_intake`` drops at a node limit decrements the count.
* Each ``done_`` of a multicast copy decrements the count.
* The handle is released when the count reaches zero.

Counting dropped copies this way, rather than leaving them out of the initial
count, means a cell whose copies are all dropped still reaches zero and
returns its handle.

``refcount`` issues one event a cycle. Intake events (initial counts, drop
decrements and intake releases) and done events take turns whenever both have
one ready, so neither kind can hold the other back. A port of ``desc_intake``
queues the copies of a multicast cell only once ``refcount`` has taken the
cell's initial count, so a done event for a cell always reaches ``refcount``
after that count. A drop decrement follows the initial count in its port's
event FIFO. Updates of one word are applied in the order taken, since a bank
is busy in both the read and the write cycle of an update. Intake releases
(invalid descriptors and dropped unicast copies) wait in their own event
queues and never use a pair's done queue.

Each done queue has two head registers per bank in front of it, and an event
enters the heads of its own handle's bank. An event whose bank is busy is
passed over for one that is ready, and the pairs take turns among the ready
done events. For example, when the read of handle 6 holds bank 0, a pair whose
oldest done events are for handles 6 and 8 can still offer one for handle 7.

Done queue and stop
~~~~~~~~~~~~~~~~~~~

Each opened cell produces exactly one ``done_``, when its last word has been
read or when a tx reset cuts it. The top keeps a done queue per pair, 47
entries and the four head registers, and counts ``owed = opened - done`` from
``pop_`` and ``done_``. It raises ``stop`` to the pair while fewer than
``owed + 6`` of 48 entries are free, counting every event held in the queue
or its heads (*Mbale-ELS interface*, "Between the levels"). So a done event
always finds room, including those of cells that are already open.

``owed`` is bounded by the cells a pair can hold. A link has at most six open
cells, one per class, and at most three more whose last fragment is still
being read, since a read takes 12 cycles and a link picks at most every four.
That is 9 per link and 18 per pair.

The margin of 6 covers cells that are opened while the rule is working on
old figures. A ``pop_`` reaches ``owed`` after its two boundary registers,
and ``stop`` reaches the pick four cycles after the top decides it. The pair
makes at most one read request a cycle, so it opens at most one cell a cycle,
and at most six cells can be opened that the decision did not count.

With ``owed`` at 18, ``stop`` rises only when fewer than 24 entries are free,
that is, when more than 24 done events are waiting for the release port or
the banks. A queue of 48 lets a pair run through a short stall of the release
port without being held.

Memories
--------

Every SRAM is a ``fakeram7_256x32`` from the kit, instantiated through
``sram_256x32``. The macro is 8.36 um wide and 42 um tall, has one port, and
brings all its pins out on M4 along one of its long sides. Read data is held
for one cycle after the read only. Each input pin needs 50 ps of hold.

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - memory
     - count
     - contents
   * - node memory
     - 8, one per link
     - per node a 12-bit handle, 2-bit fragment count, 3-bit class and
       8-bit next pointer
   * - refcount memory
     - 2
     - 2,048 handles per bank, with eight 4-bit counts in a word

A node memory has 256 nodes, six of which are the queues' spare tail nodes.
The node limits that share the other 250 are in *Mbale-ELS interface*, "Node
limits".

The kit has Liberty for these macros at the typical corner only. Timing and
power figures that involve them are therefore estimates, and sign-off adds a
10% derate to them.

Resets
------

What each reset does at the ports is specified in *Mbale-ELS interface*,
"Resets". All resets are synchronous, since the ASAP7 scan flops have no
asynchronous reset pin. The top has the only ``core_rst_n`` synchronizer, and
a register pipeline carries its output to the four partitions so that they
leave reset together. A partition brings its own ``tx_rst_n`` into both of its
clock domains through synchronizers. The reasons behind the less obvious rules
follow.

Abort word after either reset
  The far end keeps its open cells across any reset of ours. After a core
  reset alone the top's queues and the partitions' open cells are gone, and
  without an abort the far end would join the old cell of a class to the next
  fragment start of that class. The abort word is therefore the first
  non-idle word after any reset of a pair's FIFOs, whether from the core or
  the tx side.

Quiet window after a core reset
  A core reset can be as short as two cycles, while reads made before it are
  still out. The cell memory answers a request four to seven cycles after it,
  and the words then pass the north-edge and partition registers. Each
  partition counts 16 quiet cycles from the end of its own reset, in which no
  link picks and read data is dropped. That gives the quiet window of
  *Mbale-ELS interface*, "Resets", which covers the answer to every read made
  before the reset with the reset pipeline's delay to spare. A word that
  arrives while its link has no read outstanding is always dropped.

Reads in flight across a tx reset
  A tx reset empties staging but does not clear a link's count of reads in
  flight. Until that count is back at zero the link makes no pick, and any
  word that comes back is thrown away. Otherwise a read made just before a
  short reset would land in the next cell's staging entries and the credit
  count would be off by four.

Cut cells
  Each cell that a tx reset cuts produces one ``done_``, just as a copy that
  has been fully read. For a multicast cell that means a decrement, so the
  handle stays allocated while other links are still reading it. It is
  reported only when the link's reads in flight are zero, so that the cell
  memory never gets a handle back while a read of it is still outstanding. Cut
  cells were opened cells, so they are already in ``owed`` and their done
  events have room.

FIFO reset handshake
  A reset of either domain resets both sides of the pair's FIFOs. The side in
  reset asks the other side to reset through a synchronizer and waits for the
  acknowledgement before it leaves reset. Resetting one Gray pointer alone
  would leave the other side comparing against a stale pointer and reading
  or writing words that do not exist.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 18 30 22 30

   * - clock
     - source and entry
     - frequency
     - drives
   * - ``core_clk``
     - chip PLL, mid north edge
     - 850 MHz (1.176 ns)
     - the top and all four partitions
   * - ``tx_clk0`` to ``tx_clk3`` (``tx_clk`` in the partition)
     - each pair's SerDes, south edge beside its words
     - 830.08 MHz ±100 ppm (constrained at 1.2045 ns)
     - the FIFO read sides and output registers of the pair
   * - ``shift_clk``
     - every clock port, in scan shift
     - 100 MHz
     - every scan flop, as one clock

830.08 MHz is line rate over 128 bits. Each ``tx_clk`` is asynchronous to
``core_clk`` and to the other three. The modes are ``func`` and ``shift``.
Clock uncertainty is 35 ps for setup and 10 ps for hold. Setup is met at the
slow corner, hold at the slow and the fast corner (FF, 0.77 V, 0 C), in both
modes.

From its port, ``core_clk`` drives a single trunk through the north strip.
The trunk is tapped straight above each partition's ``core_clk`` pin, which
sits in the middle of the partition's north edge. Leaf trees off the trunk
clock the top's registers and SRAMs, and they are balanced against the
registers inside the partitions.

.. list-table:: Clock tree budget
   :header-rows: 1
   :widths: 52 28 20

   * - path
     - insertion delay
     - skew
   * - ``core_clk``, port to each partition's pin (trunk)
     - about 300 ps, matched within 15 ps
     -
   * - ``core_clk``, partition pin to any register
     - at most 230 ps
     - 40 ps
   * - ``core_clk``, port to any register or SRAM pin
     - at most 590 ps
     - 100 ps, block-wide
   * - ``tx_clk``, port to any register, each partition
     - at most 350 ps
     - 80 ps

The cell memory and the switching stage are built to the same 590 ps
insertion, so the north-edge port budgets hold between registers that see
nearly the same clock edge. The plan gave trunk and partition about 530 ps
together, 60 ps under the limit. As built they take less: on the layouts
of release 1.4 (``els_route_10``, SS, flat) the partitions' registers see
``core_clk`` at 308 to 328 ps and the top's sinks at 264 to 352 ps, so a
chip whose partners are built to 590 ps must delay our clock pin by the
difference (integration notes, Clocks). The trunk's 15 ps and the
partition's 40 ps put the partitions' registers within about 55 ps of each
other. The top's registers are balanced to them, and the SRAMs are clocked
about 40 ps early on purpose (`Cells, Vt and hold repair`_), which brings the
planned spread to about 95 ps. As built the block-wide skew is 88.7 ps at
SS, from the SRAMs to the gated registers of one intake port, and the
``tx_clk`` insertion is 275.9 ps, inside the 300 ps targeted for the
release.

``tx_clk`` is short and local. It enters beside the pair's words and reaches
only a band of registers along the partition's south edge.

Data crosses from ``core_clk`` to a ``tx_clk`` only through ``tx_fifo``
(Gray-coded pointers through two-stage synchronizers) and the reset
synchronizers. These paths are held to one core period, 1.176 ns. The
constraints and the reason for each exception are derived in *Timing
constraints*.

FIFO occupancy
~~~~~~~~~~~~~~

Each ``tx_fifo`` holds eight words, and each side keeps its own count of
them. The write side's count is its write pointer minus the synchronized read
pointer, and the read side's count is the synchronized write pointer minus its
read pointer. A synchronized pointer lags, so both counts are estimates, and
the FIFO is safe only while each estimate errs on its own side. The rule is
that the write side's count is never below the true occupancy (words written
minus words read) and never above 8, and the read side's count is never above
the true occupancy. The counts are 4-bit differences from 0 to 15, so a write
side's count that wraps below zero shows up as more than 8. A synchronizer
that shows the read pointer one step ahead breaks the rule even in a test
where no word is lost, since a word is lost only when the FIFO is also full.

The rule holds outside FIFO flushes. A flush resets each side's pointer and
synchronizer on that side's own clock, and the two sides enter and leave it at
different times (`Resets`_, FIFO reset handshake). From the first flush edge
of either side until the other side's flush overlaps it, one pointer has been
reset and the other has not, and neither count means anything. The rule is
not checked in that window of a few cycles, nor at a side's own flush edges,
where its pointers are held at zero. Once the two flushes have overlapped, it
applies again with a true occupancy of zero, even while one side is still in
flush.

``make fifo-occupancy`` checks the rule at every ``tx_fifo`` in every run of
the testbench. A checker is bound into each of the eight FIFOs and built with
the unchanged testbench, and a run fails at the first violation, which names
the FIFO, the time and both counts. The target also fails when a FIFO was not
checked in some run. Sign-off cannot check the rule, since its testbench sees
only the ports and its mutant runs simulate a netlist.

Port budgets
------------

Each budget is taken against the clock named in its row, with 0 as the minimum
delay. Each port has its register placed beside the pin. The partition's own
port budgets follow from the floorplan and are derived in *Timing
constraints*.

.. list-table::
   :header-rows: 1
   :widths: 30 12 18 40

   * - interface
     - edge
     - clock
     - budget
   * - descriptors (``desc_*``)
     - north
     - ``core_clk``
     - 530 ps in and out
   * - pause masks
     - north
     - ``core_clk``
     - 530 ps in
   * - read requests (``rd_req_*``)
     - north
     - ``core_clk``
     - 590 ps out
   * - read data (``rd_data``, ``rd_data_valid``)
     - north
     - ``core_clk``
     - 590 ps in (the answer comes 4 core cycles after the request)
   * - handle release (``release_*``)
     - north
     - ``core_clk``
     - 470 ps in and out
   * - SerDes words (``tx_word0`` to ``tx_word7``)
     - south, under each pair
     - the pair's ``tx_clk``
     - 420 ps out
   * - scan (``scan_*``)
     - north, middle
     - ``shift_clk``
     - 3 ns of the 10 ns period, in shift

Floorplan
---------

The die is a rectangle roughly four times as wide as it is tall. The
partitions are lined up side by side on the south edge, separated by
channels no wider than 12 um, and the north strip holds the top's logic and
the SRAMs. All north-edge ports and the
``core_clk`` port are on the north edge, with ``core_clk`` in the middle.
Each pair's SerDes words, ``tx_clk`` and ``tx_rst_n`` leave the south edge
under that pair.

Data crosses a partition from north to south. Its read data pins are on the
north edge, and the schedulers are placed in the upper middle, close to the
request and head pins. Link 0 occupies the western half and link 1 the
eastern half. The ``tx_clk`` registers lie in a band at the bottom.

First estimate
~~~~~~~~~~~~~~

The scan flops are swapped in after the floorplan, so the cores are sized
from the area with scan flops already counted. An ``SDFHx1`` is 0.365 um2
against 0.292 um2 for a ``DFFHQNx1``, and the roughly 6,900 flops of a
partition would otherwise add about 500 um2 after the floorplan.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - figure
     - derivation
   * - partition cells
     - about 4,000 um2, counted with scan flops
   * - partition core
     - 4,000 / 0.60 = 6,667 um2, taken as 92 x 73 um (6,716 um2)
   * - die width
     - 4 x 92 + 3 x 12 = 404 um, with 2 um at each end, about 408 um
   * - top cells
     - about 2,500 um2, which at 54% needs 4,630 um2
   * - SRAMs
     - 10 x 8.36 x 42 = 3,511 um2
   * - north strip
     - (4,630 + 3,511) / 404 = 20.2 um, taken as about 21 um
   * - die height
     - 73 + 21 = 94 um, and 97 um with about 3 um of edge margin
   * - outline
     - about 408 x 97 um, 4.2:1

The first synthesis measures the cell areas again, and the figures in the run
records supersede these.

Upright SRAMs
~~~~~~~~~~~~~

The first estimate placed the SRAMs flat, turned by 90 degrees to 8.36 um
tall, in two rows in the 21 um strip. That cannot be built. ASAP7 is a FinFET
process, in which every fin and every gate runs in one direction, so a macro
can be flipped but never turned by 90 degrees. The SRAMs therefore stay
upright (R0, R180, MX or MY) even though the macro's abstract also lists
R90. Upright they are 42 um tall, twice the strip, so the two flat rows are
replaced and the outline is derived again. Upright, the pins lie on a
vertical edge, where M4's horizontal tracks reach them directly.

SRAM placement
~~~~~~~~~~~~~~

The first synthesis changed the balance. The top came out at about 5,950 um2
of cells (6,760 um2 with scan flops) against the 2,500 um2 of the plan, and
each partition at 3,404 um2 (3,992 um2 with scan flops) against 4,000. At 54%
the top needs a strip about 35 um deep, which is still 7 um short of an
upright SRAM. So each partition gets a rectangular notch in the middle of its
north edge, and the SRAMs stand upright with their lower part in the notches.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - item
     - size
   * - partition
     - 99.792 x 71.82 um with a 34.992 x 12.96 um notch, core 6,515 um2 (61.3%)
   * - notch
     - three SRAM slots with gaps of about 2.5 um for pin access
   * - channels
     - 11.664 um
   * - south band
     - six rows (1.62 um) between the partitions and the core's south edge:
       four for the port buffers of the SerDes words, two under the
       partitions' halo
   * - north strip
     - 34.56 um from the partitions' north edge to the core's north edge
   * - routing band
     - 4.32 um between each SRAM group and the core's north edge
   * - die
     - 436.752 x 110.16 um (3.96:1)
   * - top utilization
     - 52.6% at the floorplan

Each pair's two node memories stand in the outer slots of its own
partition's notch, with their pins facing away from the notch centre, and
the two refcount banks stand in the middle slots of ``u_pair1`` and
``u_pair2``, the middle of the die, next to the release port. The middle
slots of ``u_pair0`` and ``u_pair3`` take top cells above the partitions.

An SRAM blocks M1 to M4, and below it the partition blocks M1 to M6, so at
any x inside an SRAM group the only horizontal layer across the die is M6
over the SRAMs, about 750 tracks. The top's nets cross the middle SRAM groups
600 to 700 at a time, mostly the descriptor and configuration buses and the
pins of the middle SRAM, whose gaps open only upward. The notch is therefore
4.32 um deeper than the SRAMs need, and the band that this leaves above each
group carries about 270 more horizontal tracks on M2, M4 and M6, with no
cells in it. The derivation and the routing runs are in the run records.

Starting utilization
~~~~~~~~~~~~~~~~~~~~

Each level's starting utilization is taken from its floorplan, before the
scan flops are swapped in, and must be 60% in a partition and 54% at the
top. The figure counts the cells as the floorplan sizes them.

.. list-table::
   :header-rows: 1
   :widths: 16 38 46

   * - level
     - cells counted
     - area counted
   * - ``link_pair``
     - standard cells, each flop at its scan twin's size, without taps,
       fillers and decaps
     - the notched core, 0.54 um inside every edge of the outline and of the
       notch: 98.712 x 70.74 - 36.072 x 12.96 = 6,515.4 um2
   * - ``els``
     - the same, and the ten SRAMs at their full size (3,511.2 um2)
     - the core, 1.08 um inside the die (434.592 x 108.0 = 46,935.9 um2),
       less the four partitions by their notched outlines (4 x 6,713.6 um2),
       which leaves 20,081.7 um2

Nothing else is taken out of the top's area. The notches, channels, south
rows, SRAM halos, routing band and placement blockages all stay in it.

Every dimension of the outline is rounded. Heights are whole rows (0.27 um),
widths whole sites (0.054 um), and the partition's width and the channels
are whole steps of the 0.432 um grid on which the partitions are placed.
Both frozen outlines lie exactly on these grids, and the partition's 310
rows cover its core polygon exactly, so rounding leaves no remainder in the
counted area. What rounding does cost is the step from one outline to the
next. An outline sized for a target lies within half a step of the exact
size on each dimension that sets the level's area, and a change ``dA`` in an
area ``A`` moves a utilization ``u`` by ``u dA / A``.

.. list-table::
   :header-rows: 1
   :widths: 16 34 24 26

   * - level
     - dimension sized for the target
     - half a step
     - utilization
   * - ``link_pair``
     - core height, in rows
     - 0.135 x 98.712 = 13.3 um2
     -
   * - ``link_pair``
     - width, in 0.432 um steps
     - 0.216 x 70.74 = 15.3 um2
     -
   * - ``link_pair``
     - both
     - 28.6 um2, 0.44% of 6,515.4 um2
     - 0.26 points at 60%
   * - ``els``
     - north strip, in rows
     - 0.135 x 434.592 = 58.7 um2, 0.29% of 20,081.7 um2
     - 0.16 points at 54%

The top's width follows from the partitions and channels, and its strip is
chosen once they are fixed, so only the strip is rounded for the target.
The notch is sized for the SRAM slots and the routing band, not for the
target, and the SRAMs are placed on tracks, which moves no counted area.
The level figures (``make level-figures``) hold each level to its start
within these 0.26 and 0.16 points. The notch floorplan record shows steps of
this size. Its partition outline came out at 59.8% against 60%, and each row
of the top's strip moved the top by 0.35 points.

Parts of the top hold no cells by design, so the level figures also give
the utilization over the area open to cells. That area is the row sites
that touch no block and no hard placement blockage. Sites under the soft
keep-outs count as open, since legalization still puts the port buffers and
repair cells there. Only cells are counted, without the SRAMs and taps. The
partition has no blockage and its rows cover its core, so its open area is
the counted one. At the top the flow takes out the following.

.. list-table::
   :header-rows: 1
   :widths: 50 30 20

   * - area
     - flow step
     - um2
   * - core, 1.08 um inside the die
     - ``initialize_floorplan`` in the top's floorplan
     - 46,935.9
   * - partitions with their 0.54 um halo, less the notch opening, inside
       the core (4 x 6,914.1, of which 47.2 lies beyond the core at the
       die's ends)
     - ``place_partitions``, which also cuts the rows
     - -27,609.0
   * - notch columns above the opening: SRAMs with their halos, the gaps
       beside them and the routing band (4 x 1,629.9)
     - ``place_macro_table`` and ``block_notch_gaps``
     - -6,519.7
   * - middle slots of ``u_pair0`` and ``u_pair3`` above the partitions'
       top edge (2 x 12.224 x 30.756)
     - left open by ``block_notch_gaps``
     - +752.0
   * - sites cut by SRAM halos, whose edges are off the site grid
     -
     - -10.5
   * - open to cells
     -
     - 13,548.6
   * - of which under the soft keep-outs: four south rows (469.4) and the
       middle channel (783.0), overlapping in 11.4
     - soft keep-outs in the top's floorplan
     - 1,240.9

``make level-figures`` on the floorplans of release 1.3 (the clean-checkout
run of ``00b4b6f``, whose layouts are ``link_pair_route_11`` and
``els_route_8``) gives these figures.

.. list-table::
   :header-rows: 1
   :widths: 16 34 30 20

   * - level
     - counted
     - open to cells
     - start
   * - ``link_pair``
     - 61.9% (4,032.9 um2 in 6,515.4 um2)
     - 61.9%
     - 60% within 0.26 points
   * - ``els``
     - 52.0% (6,937.6 + 3,511.2 um2 in 20,081.7 um2)
     - 51.2% (6,937.6 um2 in 13,548.6 um2), 56.4% outside the soft
       keep-outs
     - 54% within 0.16 points

Neither level meets its start, and both misses are listed in the sign-off
pending list. The partition was sized at 60% of its core with an 8.64 um
notch (6,671.2 um2), and deepening the notch by 4.32 um for the routing band
took 155.8 um2 from that core. The top was sized at 54.7% in the notch
floorplan record. The routing band then added six south rows (704.0 um2),
which hold only port buffers, and moved 604.7 um2 of notch from the
partitions to the top, where it holds no cells. Without those two the top
is at 55.7%. Over its open rows the top is at 51.2%, so its cells are not
crowded, and the miss is area that by design holds no logic. The outline is
frozen with the RTL (section *RTL freeze*) and is not made again only to
move this figure. Taps take another 29.0 um2 in the partition and 90.2 um2
at the top and stand in none of these figures. Placed, the partition holds
63.03% of its core, over the floorplan check's 60% within 3 points, and
this miss is listed in the sign-off pending list too.

Size of the top
---------------

The architecture plan gave the top 16,000 cells (2,500 um2) as one figure,
with no split by unit, so no unit has a planned share of its own. The top
synthesizes to 41,164 standard cells and 11,217 flops, 2.6 times the plan.
The table below is printed by ``make unit-sizes UNIT_SIZES_FORMAT=rst``
from the top's synthesized netlist (``make synth-els``, synthesis inputs
unchanged since commit ``6a3e801``, RTL at ``d3a22ae``). The synthesis
report's 41,178 cells also count the ten SRAMs
and the four partition instances. The SRAMs are macros, not cells, and are
listed apart. Areas are as synthesized, with every flop at the
``DFFHQNx1`` size.

.. Generated by make unit-sizes UNIT_SIZES_FORMAT=rst from synth.v and synth_results.rpt

.. list-table:: Top units as synthesized
   :header-rows: 1

   * - unit
     - copies
     - cells per copy
     - cells
     - flops per copy
     - flops
     - clock gates
     - SRAMs
     - area (um2)
   * - ``reset_sync``
     - 1
     - 36
     - 36
     - 23
     - 23
     - 0
     - 0
     - 7.6
   * - ``north_edge``
     - 1
     - 3,820
     - 3,820
     - 2,022
     - 2,022
     - 20
     - 0
     - 697.4
   * - ``desc_intake``
     - 1
     - 3,658
     - 3,658
     - 923
     - 923
     - 20
     - 0
     - 531.7
   * - ``config_unit``
     - 1
     - 900
     - 900
     - 137
     - 137
     - 0
     - 0
     - 122.2
   * - ``link_queues``
     - 8
     - 3,138 to 3,245
     - 25,543
     - 610
     - 4,880
     - 0
     - 8
     - 3351.1
   * - ``refcount``
     - 1
     - 6,724
     - 6,724
     - 3,024
     - 3,024
     - 204
     - 2
     - 1319.8
   * - ``els``
     - 1
     - 236
     - 236
     - 208
     - 208
     - 0
     - 0
     - 62.4
   * - unattributed
     -
     -
     - 247
     -
     - 0
     - 0
     - 0
     - 27.8
   * - total
     -
     -
     - 41,164
     -
     - 11,217
     - 244
     - 10
     - 6119.9

Registers, clock gates and SRAMs keep their RTL names in the netlist, and
every other cell is anonymous. The script therefore follows each anonymous
cell to the registers it feeds and gives it to their unit, or, where it feeds
several units or only ports and partition pins, to the one unit that drives
it. The 247 cells in the table that reach several units both ways stay
unattributed. Most of them are intake logic shared by the eight link queues
and the node-limit checks. Another 924 cells lie between exactly two units
and are counted with the unit they feed. Of these, 493 are the read
multiplexers of the north edge's skid FIFOs, which ``desc_intake`` gets.
The link queues differ slightly per copy because a link's constants (its
limit-write select, its local link bit) fold into different logic.

As a cross-check, each unit was also synthesized alone with the same
synthesis script and a plain 1,176 ps clock, in a scratch area and not as a
target, on the RTL of ``cebf860``. That gave 42,254 cells, 6% more than
the top's split of that RTL (39,878), because constants and logic shared
across a unit boundary cannot be folded there (``link_queues`` 3,428 cells
a copy against 3,123 to 3,159).

Every north-edge port has its register beside its pin, and these port
registers are 1,360 of the top's flops: 1,277 behind 1,277 input bits
(``rd_data`` 1,024, ``desc_data`` 192, ``pause_mask`` 48,
``rd_data_valid`` 8, ``desc_valid`` 4 and the first stage of the
``core_rst_n`` synchronizer), two that ``release_ready`` reaches through a
single gate, and 81 ahead of 81 output bits (``rd_req_*``
64, ``release_*`` 13 and ``desc_ready`` 4). ``release_ready`` has no register
of its own, because the release port must act on it in the same cycle. It
enables the ``release_*`` registers and a 13-bit spare register behind them,
which takes the handle popped from the release queue in a cycle in which the
port holds. The queue is popped on the spare register's state alone, so
``release_ready`` stays out of the ``refcount`` logic. The cell count is
further raised by 5,190 inverters right behind flops. ``DFFHQN`` gives only
the inverted output, and synthesis keeps every register's polarity, so a
register whose true value is needed costs an inverter.

.. list-table:: Why each unit outgrew the plan
   :header-rows: 1
   :widths: 18 82

   * - unit
     - main contents
   * - ``north_edge``
     - the port registers above, 1,024 bits of read data registered next to
       the pins with an inverter each, and 576 skid FIFO bits (four ports of
       three 48-bit entries) that the registered ``desc_ready`` needs. The
       pause masks are registered once more towards the partitions
   * - ``desc_intake``
     - per port a 37-bit descriptor register and an event FIFO (288 bits in
       all), eight 32-bit drop counters and the error counter, and the skid
       read multiplexers counted here
   * - ``config_unit``
     - the configuration cell, reply and address registers and the counter
       read multiplexers
   * - ``link_queues``
     - eight copies. Each holds a 256-bit free-node map in flops with a
       find-lowest encoder over it (about 1,460 cells a copy), and per queue
       a head, tail, count, limit and credit register (216 flops a copy)
   * - ``refcount``
     - four done queues of 47 entries and 16 head registers of 13 bits (two
       per bank and queue) in flops (2,841 flops, 188 clock gates and their
       read multiplexers), a
       16-entry release queue and the ``owed`` counters
   * - ``els``
     - the 208 partition-return registers, 128 of them configuration read
       data

Corrected planned size
~~~~~~~~~~~~~~~~~~~~~~

With the RTL frozen, the planned figures are replaced as follows. Placed
figures come from the sign-off runs of release 1.3, ``els_route_8`` and
``link_pair_route_11``.

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - figure
     - plan
     - corrected
   * - top, synthesized
     - 16,000 cells, 2,500 um2
     - 41,164 cells, 11,217 flops, 6,120 um2 (6,937 um2 with scan flops)
   * - partition, synthesized
     - 27,000 cells
     - 18,195 cells
   * - top, placed
     -
     - 58,300 cells
   * - partition, placed
     -
     - 21,469 cells
   * - whole design, placed
     - 124,000 cells
     - 144,176 cells, about 144,000

In release 1.0 the top's own cells grew by 18,954 from synthesis to the
signed layout; by the names the flow gives its inserted cells in the final
netlist of ``els_route_4``, that was mostly 6,054 buffers for load and
slew, 6,036 hold cells, 2,792 rebuffering cells, 2,354 port buffers and 955
clock buffers. In release 1.3 the top's own cells grow by 17,136, and 4,568
of its placed cells are hold cells.

Area recovery
~~~~~~~~~~~~~

These structures could hold their state more cheaply. They are later items
and the RTL is not changed for them. The savings are estimates against scan
flops (``SDFHx1``, 0.365 um2) and a ``DHLx1`` latch (0.219 um2), from the
synthesized areas of each structure with its own write and read logic. Latch
arrays need the latches taken off the synthesis don't-use list and a test
mode for entries without a scan flop. A queue in a one-port SRAM needs its
push and pop to take turns or to go to two banks.

.. list-table:: Area-recovery items
   :header-rows: 1
   :widths: 26 34 40

   * - structure
     - now
     - cheaper form and estimated saving
   * - ``refcount`` done queues
     - 2,444 entry flops, 4,713 cells, 1,202 um2 with scan
     - latch array, about 356 um2. One ``fakeram7_64x21`` (62 um2) per
       pair, about 850 um2 and 4,500 cells
   * - ``link_queues`` free-node maps
     - 2,048 map flops, 11,692 cells with the encoders, 1,667 um2 with scan
     - latch array for the map bits, about 300 um2. The encoders stay
   * - ``north_edge`` skid FIFOs
     - 576 entry flops, 1,403 cells
     - latch array, about 84 um2
   * - ``desc_intake`` event FIFOs
     - 288 entry flops, 590 cells
     - latch array, about 42 um2
   * - ``refcount`` release queue
     - 192 entry flops, 313 cells
     - latch array, about 28 um2

All five as latch arrays would save about 810 um2, 12% of the top's 6,937.6
um2 with scan flops. The port registers, including the 1,024 bits of read
data, stay flops because every port is registered beside its pin.

Power
-----

In a partition, the standard-cell rails are fed by straps on M5 and M6, and
the supply pins are on M6. At the top, straps on M7 connect those pins with
the top's grid.

The static IR-drop limit is 2.5% per rail. A partition's cells see the top's
drop to the partition pins plus the partition's own drop, so the limit is
shared between the levels. The partition takes 1.0% (6.3 mV at 0.63 V) and
the top 1.5% (9.5 mV). Each SRAM is counted at 2.0 mW, 20 mW for the ten,
and the logic's power comes from the activity of ``test=workload``.

Cells, Vt and hold repair
-------------------------

The default Vt is LVT. SLVT cells go only on paths that cannot close without
them, mostly in the pick loop, and they may not exceed a quarter of either
level's cells.

At each level, hold-repair cells must be less than 8% of the standard-cell
area, as counted on the final netlist. At the top that is about 200 um2 of the
estimated 2,500 um2, and three consumers share it at the fast corner:

* the SRAM inputs, which need 50 ps of hold,
* the roughly 1,300 input ports, whose minimum delay is 0,
* scan shift, over about 5,000 flops of the top.

Repaired by buffers alone, these three were estimated at 9 to 13% of the
top's cells. We reduce them where they arise:

* each SRAM gets its clock about 40 ps before the registers that feed it,
  which the 100 ps skew allows,
* the registers behind the input ports take an early clock, as far as the
  port skew permits,
* the scan chains are stitched in clock-tree leaf order, so neighbours in a
  chain share a leaf.

The hold-repair script gives the share of each level, split by consumer.

Scan
----

Every flop is a scan flop (``SDFH``), including the synchronizer stages. The
flops are swapped in after the floorplan and stitched after a first global
placement. A chain never leaves its clock domain, and so shift never hops
between a ``core_clk`` and a ``tx_clk`` register, which would see the whole
difference between the two trees' insertion delays. No chain ends on the first
stage of a synchronizer, so that stage never drives a port or a wire across
the boundary. Clock gates take ``scan_en`` as their test enable.

.. list-table:: Top-level chains
   :header-rows: 1
   :widths: 30 30 40

   * - chain
     - clock
     - contents
   * - ``3p`` and ``3p+1`` (pair ``p``)
     - ``core_clk``
     - chains 0 and 1 of pair ``p``
   * - ``3p+2``
     - ``tx_clk<p>``
     - chain 2 of pair ``p``
   * - 12 to 15
     - ``core_clk``
     - the top's own flops

In shift, ``shift_clk`` runs at 100 MHz on every clock port, and the scan
ports have 3 ns of the 10 ns period. ASAP7 scan flops invert between stages,
so each chain has an inversion parity. The chain numbering at the ports is
also given in *Mbale-ELS interface*, "Scan".

From release 1.2 the SerDes words are idle while ``scan_en`` is high, so that
the SerDes never sees scan data. Without this, the 1,056 word outputs would
toggle at the shift rate. Each word passes a gate behind its register that
forces it to zero while ``scan_en`` is high. The gate is not clocked, so a
word is idle from the cycle in which ``scan_en`` rises and follows its
register again from the cycle in which it falls. A capture cycle shows the
registers, which hold scan data then. Idling the words there too would need a
static test-mode input, which the pin list does not have, so the SerDes must
ignore the words during test. *Mbale-ELS interface*, "Scan", gives the words
in each phase.

Hand-off views
--------------

Each level is handed off with a Liberty view per corner (SS, TT and FF),
written from its routed layout in a session that loads that corner alone.
The views are written from the functional constraints less the driving cells
of the ports, which a view would otherwise count into every arc of its clock
port. Every arc carries the level's own clock tree. Setup and hold at an
input and clock to output at an output count from the clock pin, and the
setup and hold values already hold the 5% derate. The top is timed with the
partition's views, and the chip team will time the block with the top's.

The abstract check compares each level's SS and FF views with flat timing of
its routed netlist and the sign-off run's extracted parasitics, the top with
every partition copy in it. Each net that crosses a partition's edge is read
whole there: the top's part and the partition's part are joined at the
partition pin into one network, which the flat timing of the target scripts
reads too. Read as two files, such a net kept only the part on its driver's
side. Both sides get the same conditions at every port:
the clocks, case analysis and exceptions of the functional constraints, a
25 ps transition at every input including the clock ports, the constraints'
4 fF on every output, a zero delay against the port's clock, no uncertainty,
and the constraints' derates. The top derates a view's delay arcs as it does
any cell's, while the view holds the derate inside its checks, so the
derates belong on both sides. Per port and edge, the check compares setup and
hold at an input and the latest and earliest clock to output at an output.

.. list-table:: Abstract check tolerance (ps)
   :header-rows: 1
   :widths: 56 22 22

   * - source of difference
     - SS
     - FF
   * - table interpolation, for each view on the path
     - 1
     - 1
   * - the driving cell left out of the views
     - 0
     - 0
   * - transition at the clock port
     - 0
     - 0
   * - clock latency folded into the view
     - 0
     - 0
   * - wires at the ports, extracted twice
     - 8.2
     - 3.7
   * - ``link_pair`` (one view), rounded up
     - 10
     - 5
   * - ``els`` (a partition's view inside the top's), rounded up
     - 11
     - 6

The port conditions fall between the tables' index points (20 and 40 ps,
2.88 and 5.76 fF). The delay tables bend by about 1.3 ps/fF across that span,
which keeps a straight line within 1 ps of the curve. The driving cell adds
nothing here, because both sides see the same transition at the pin, and at
the top the driver is loaded with the view's pin capacitance, which includes
the port wire. Every arc is tabulated against the clock pin's transition, so
the clock port adds only interpolation. A view's arc holds the derated
latency of the registers that bound it, as the flat analysis does, and an
ideal port delay shares no clock path with a register, so there is no
pessimism removal to miss.

The wires are the one term that is not small. The views are written from the
flow's own extraction after routing, and sign-off extracts the layout again
with its own via resistances. On the partition the flow's extraction has
11.9% more wire capacitance (22.81 against 20.39 pF), and timing the same
netlist with both moves a port figure by up to 8.2 ps at SS and 3.7 ps at FF
(run record *Abstract check of both levels' Liberty views*). The top's views are written from the sign-off
extraction, so at the top this term enters only through the partition's
views.

The check judges each difference by its sign. A view is optimistic where it
asks for less setup or hold than flat timing, or gives a shorter latest or a
longer earliest clock to output. A port that is optimistic beyond the
tolerance fails the check, and so does an arc that only one side times and an
interface group with no timed port on one of its clocks. A port that is
pessimistic beyond the tolerance passes and is listed with its difference.
Because the top is signed off on the views, a pessimistic view can make the
top fail where flat timing would pass but never hides a miss. It costs margin
at the top, and a larger hold requirement at an input can cost hold buffers
there.

Verification
------------

This document, *Mbale-ELS interface* and a behavioural reference model are
written ahead of the RTL. The self-checking testbench drives the top, predicts
every word on every link, every released handle and every reply with the
reference model, and is written by someone other than the RTL's author. Where
the interface leaves an order free (copies from different descriptor ports),
the testbench accepts any order. In every run the SerDes clocks of pairs 0 to
3 are at +100, -70, +40 and -100 ppm of 830.08 MHz, so both ends of the
``tx_clk`` tolerance are covered by each run. From release 1.2 every run also
checks that each word is idle at every ``tx_clk`` edge at which ``scan_en``
is high.

.. list-table:: Testbench runs
   :header-rows: 1
   :widths: 22 78

   * - run
     - what it checks
   * - ``test=workload``
     - long-running traffic with cells of 1 to 4 fragments (2.5 on
       average), a quarter of them multicast, and a backlog on every link.
       The run prints ``FIGURE line_rate_permille N``. ``N`` is the lowest,
       among the eight links, of cell-data words per 1,000 ``tx_clk`` cycles,
       counted while all links are backlogged, and its goal is 1000. The
       power figure uses this run's activity
   * - ``test=priority``
     - strict priority of class 0, round-robin shares by weight, and
       interleaving of classes on a link. Then, on every link in turn (links
       0 to 7), a backlog of 40 one-fragment cells in a class that was paused,
       released while a rival class has cells and one-fragment cells of a
       third, paused class for the same link keep its node memory busy with
       enqueues. The watched class is class 0 against class 5, then each of
       classes 1 to 5 at a weight of 8 against a rival at 1 (class 5, or 4
       for class 5). No pick may go to another class while the watched class
       has a queued cell, beyond what the round-robin allows. The run prints
       ``FIGURE head_feed_class0_skipped_picks N`` and ``FIGURE
       head_feed_class3_skipped_picks N``, each summed over the eight links,
       and both must be 0
   * - ``test=pause``
     - pause masks and policy, and one class held at its node limit with
       multicast cells to that link alone. Other links and classes keep their
       rate, and drops are counted and released. Then three intake floods
       against a paused class: dropped unicast copies for a paused class of
       one link, multicast cells to a paused class of one link and another,
       and multicast cells that every link drops at a node limit of 0, each
       while the other links are backlogged. Every backlogged link must send
       at least a tenth of line rate in each 500-cycle window, and the run
       prints the lowest link of each flood as ``FIGURE
       dropped_unicast_lowest_permille``, ``FIGURE
       paused_multicast_lowest_permille`` and ``FIGURE
       dropped_multicast_lowest_permille``
   * - ``test=multicast``
     - fan-out to one to eight links, counts and release, cells whose copies
       are all dropped
   * - ``test=errors``
     - invalid descriptors, ``DESC_ERRORS`` and their released handles. Then
       one-fragment cells on an idle link (links 6, 0 and 1), each with a
       stray read data word one to four cycles before its read request. The
       stray word must be dropped and the fragment must carry the cell
       memory's four words
   * - ``test=config``
     - register reads and writes, reply words, reserved opcodes and unlisted
       addresses
   * - ``test=release``
     - ``release_ready`` held low in mid-traffic, and a tx reset while release
       is stalled. Every handle is released exactly once. It then drops
       ``release_ready`` low for 1, 2, 3, 4 and 7 cycles after 1 to 5 cycles
       high, under one-fragment unicast traffic (a handle always waiting) and
       under four-fragment cells (the port also idle). The cell memory takes a
       handle only in a cycle with ``release_valid`` and ``release_ready``
       both high, a handle not taken must still be offered in the next cycle,
       and every handle must be taken exactly once. The run also fails unless
       stalls of one cycle and of several met a waiting handle, a handle came
       during a stall and a handle waited for its end
   * - ``test=rates``
     - one-fragment unicast and all-multicast traffic, then every multicast
       entry of `Sustained rates`_. It fails where the slowest link falls
       below the stated figure
   * - ``test=handles``
     - handles handed out in order at the workload's mix
   * - ``test=core_reset``
     - a core reset alone during traffic, a two-cycle reset (the shortest
       allowed) while reads are outstanding, receivers that hold their
       open cells through the reset, and an access in the cycle right
       after the reset ends. From release 1.2 it ends with a scan phase:
       ``scan_en`` rises while every link is backlogged and sending,
       stays high for 64 core cycles and falls, and both domains are
       reset as at power-up. Every link must then send its abort word
       and carry traffic again
   * - ``test=tx_reset``
     - a tx reset of each pair alone during traffic, while multicast cells are
       open on the reset pair and waiting on other pairs, a reset shorter than
       a read's round trip, the abort word as the first word, and a pick in
       the cycle right after the reset ends. Resets of pair 0 are then aimed
       at each core cycle around a configuration reply's time in its reply
       slot, on either link, and each reply must follow the abort word, go
       ahead of it or be lost as *Mbale-ELS interface*, "Resets", says. Then a
       read with its reply on link 4 during a SerDes reset of pair 2, and a
       read and six cells for link 2 behind it on another port. The six cells
       must be taken and sent within the reset, and the reply must follow the
       abort word. Then, in a reset of each pair in turn (pairs 0 to 3),
       three replies for one link of the pair and one for its other link. The
       link with three is the odd link of pairs 0 and 2 and the even link of
       pairs 1 and 3, so the spare reply register serves both links. The first
       of the three takes the reply slot, the second the spare register and
       the third finds no room and must be lost. The first two and the reply
       for the other link must follow the abort words in order, each with its
       own read's address and data, and a reply on a link of another pair
       behind them must not wait for the reset
   * - ``test=one_link``
     - one link with a backlog in one class. It must keep line rate, which
       tests the staging credit loop and the head feed

The handle-ownership model and the refcount pipeline model are checked
before their RTL. *Protocol models* describes them, what they leave out and
what they found.

The project's own scripts cover what sign-off does not measure: insertion
delay and skew from flat timing across the hierarchy, the pick-to-staging
latency, utilization and channel width, utilization again after the scan swap,
the SLVT share, the hold-repair share, a scan shift simulation through every
chain, and a four-state simulation that checks every control output for a
known value after reset. The occupancy rule of every tx FIFO is checked in
every run of the testbench (`FIFO occupancy`_). The floorplan check holds the
placed design to the floorplan and scan rules of this document (utilization,
orientation, channels, pin sides, chains and routing layers), and fails on any
macro turned by 90 or 270 degrees.

RTL freeze
----------

The RTL is frozen at commit ``cebf860``, the last change to ``rtl/``. The
first full pass (scan, clock trees, routing, GDS and sign-off at both levels)
called for no further RTL change: its fixes were to the floorplan, the
constraints and the flow. A later change to the RTL needs a reason from a
sign-off report, a review or a failing test, named in its commit.

The outline is frozen with it:

.. list-table:: Outline at freeze
   :header-rows: 1
   :widths: 40 60

   * - term
     - derivation
   * - partition
     - 99.792 x 71.82 um with a 34.992 x 12.96 um notch: 60% of the core
       with scan flops counted at the first floorplan (section *SRAM
       placement*), 61.9% at release 1.3's floorplan after the notch was
       deepened for the routing band
   * - die width
     - 4 x 99.792 + 3 x 11.664 (channels) + 2 x 1.296 (ends) = 436.752 um
   * - die height
     - 1.08 (core margin) + 1.62 (south rows) + 71.82 (partition) + 34.56
       (north strip) + 1.08 (core margin) = 110.16 um
   * - north strip
     - 34.56 um, sized at the first floorplan for 54% at the top; an SRAM
       (42 um) stands 11.76 um deep in its notch and ends 4.32 um below the
       core's north edge
   * - die area
     - 436.752 x 110.16 = 48,112.6 um2, 3.96:1
   * - top utilization
     - 52.0% at release 1.3's floorplan, below the 54% start because the
       south rows and the routing band add area that holds no logic

The die area, 48,112.6 um2, is the figure for the goal ``die_area_um2`` of
the top's limits.
