Mbale-ELS interface
===================

The egress link scheduler ``els`` takes cell descriptors from the switching
stage, queues one copy of each cell per destination link and class, reads the
cell data from the chip's cell memory in 64-byte fragments, and sends it to
eight SerDes lanes as 132-bit words. Freed cell handles go back to the cell
memory. This document gives everything that is visible at the ports of ``els``
and of its partition ``link_pair``, and the software-visible registers. It is
the reference for the testbench and the reference model.

Link ``L`` (0 to 7) belongs to pair ``L/2``. Inside a partition the two links
are local links 0 and 1. Bit fields are written ``[msb:lsb]``.

Top-level ports
---------------

Every port is registered next to its pin. Port budgets are in the
specification.

.. list-table::
   :header-rows: 1
   :widths: 26 8 14 52

   * - port
     - dir
     - clock
     - use
   * - ``core_clk``
     - in
     -
     - 850 MHz core clock
   * - ``core_rst_n``
     - in
     - async
     - core reset, active low
   * - ``tx_clk0`` .. ``tx_clk3``
     - in
     -
     - SerDes clock of pair 0 to 3, 830.08 MHz
   * - ``tx_rst_n0`` .. ``tx_rst_n3``
     - in
     - async
     - SerDes-side reset of pair 0 to 3, active low
   * - ``desc_valid[3:0]``
     - in
     - core_clk
     - descriptor port ``i`` has a descriptor
   * - ``desc_data[191:0]``
     - in
     - core_clk
     - descriptor of port ``i`` in ``[48i+47:48i]``
   * - ``desc_ready[3:0]``
     - out
     - core_clk
     - port ``i`` accepts
   * - ``pause_mask[47:0]``
     - in
     - core_clk
     - bit ``6L+c`` pauses class ``c`` of link ``L``
   * - ``rd_req_valid[3:0]``
     - out
     - core_clk
     - read request of pair ``p``
   * - ``rd_req_link[3:0]``
     - out
     - core_clk
     - local link of the request (link ``2p + rd_req_link[p]``)
   * - ``rd_req_handle[47:0]``
     - out
     - core_clk
     - cell handle, ``[12p+11:12p]``
   * - ``rd_req_fragment[7:0]``
     - out
     - core_clk
     - fragment index 0 to 3, ``[2p+1:2p]``
   * - ``rd_data[1023:0]``
     - in
     - core_clk
     - read data of link ``L`` in ``[128L+127:128L]``
   * - ``rd_data_valid[7:0]``
     - in
     - core_clk
     - ``rd_data`` of link ``L`` carries a word
   * - ``release_valid``
     - out
     - core_clk
     - a freed handle is transferred
   * - ``release_handle[11:0]``
     - out
     - core_clk
     - the freed handle
   * - ``release_ready``
     - in
     - core_clk
     - the cell memory can take handles (see below)
   * - ``tx_word0`` .. ``tx_word7`` ``[131:0]``
     - out
     - tx_clk of the pair
     - word to the SerDes of link ``L``, idle while ``scan_en`` is high
   * - ``scan_en``
     - in
     -
     - scan shift enable, also the clock gates' test enable and the gate
       that idles the words
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - in, out
     - shift_clk
     - scan chains (see `Scan`_)

Descriptors
-----------

A descriptor port transfers one 48-bit descriptor in every cycle in which
``desc_valid[i]`` and ``desc_ready[i]`` are both high. ``desc_ready`` comes
from a register. It is low while the core domain is in reset and in the cycle
after ``core_rst_n`` is sampled high until the intake is ready.

.. list-table:: Data descriptor (classes 0 to 6)
   :header-rows: 1
   :widths: 18 18 64

   * - bits
     - field
     - meaning
   * - ``[47:45]``
     - class
     - 0 to 3 unicast, 4 and 5 multicast, 6 invalid, 7 configuration
   * - ``[44:37]``
     - link mask
     - bit ``L`` names link ``L`` as a destination
   * - ``[36:25]``
     - handle
     - cell handle in the cell memory
   * - ``[24:23]``
     - fragments
     - fragment count minus one (a cell has 1 to 4 fragments)
   * - ``[22:0]``
     - reserved
     - ignored

A data descriptor is invalid when its class is 6, when a unicast class has a
link mask with other than exactly one bit set, or when a multicast class has an
empty link mask. An invalid descriptor is counted in ``DESC_ERRORS`` and its
handle is released. Nothing is queued.

A valid descriptor gives one copy per destination link. Each copy is queued in
the node memory of its link, in the queue of its class, unless that queue is
over its node limit (`Node limits`_), in which case the copy is dropped and
counted in ``DROPS`` of that link. A port never waits on a full queue.

Say a descriptor is taken in cycle ``t`` while no other port names its
links. A unicast copy is queued or dropped in cycle ``t+3``. A multicast cell
first sets its count, and its copies wait until the reference counts have
taken that count, so they are queued or dropped from ``t+5``, one a cycle,
lowest link first. Otherwise a copy also waits for its port's earlier
descriptors and, at its link, for the copies of other ports, which take turns,
and for a cycle in which the link's node memory takes a copy. A multicast
cell's copies also wait for its initial count, which follows the port's
earlier drop decrements and intake releases and takes turns with done events
(*Mbale-ELS specification*, "Reference counts"). No bound is given, since
those decrements and releases wait while the release port is stalled.
A dropped copy is counted in ``DROPS`` in the cycle
after it is dropped, and an invalid descriptor is counted in ``DESC_ERRORS``
in cycle ``t+4``. On an idle block a unicast copy can be picked from cycle
``t+11`` and the first multicast copy from ``t+13``. A copy is picked only
after the last fragment of every copy ahead of it in its queue, and no earlier
than eight cycles after the pick that opened the cell two places ahead of it.
The partition holds only the first two cells of each queue, and the head feed
needs that long to bring in the next.

* A dropped unicast copy releases its handle.
* For a multicast cell the reference count is set to the number of destination
  links when the descriptor is taken, before any copy is queued. Each copy
  that is dropped, and each copy whose data has been read, decrements the
  count. The handle is released when the count reaches zero, so a multicast
  cell whose copies are all dropped still returns its handle.

.. list-table:: Configuration cell (class 7)
   :header-rows: 1
   :widths: 18 18 64

   * - bits
     - field
     - meaning
   * - ``[47:45]``
     - class
     - 7
   * - ``[44:43]``
     - opcode
     - 0 read, 1 write, 2 and 3 reserved
   * - ``[42:40]``
     - reply link
     - link on which the reply word is sent
   * - ``[39:32]``
     - address
     - register address (`Registers`_)
   * - ``[31:0]``
     - data
     - write data

A configuration cell is never queued and has no handle. Each one produces
exactly one reply word on its reply link, unless a SerDes reset of that link's
pair finds the reply already in the link's FIFO or has no room left for it
(`Resets`_). A reserved opcode sets the error bit of the reply and touches no
register.

The reply waits in a reply slot of its link and goes to the link's FIFO at
the next fragment boundary at which the FIFO has room. When the cell finds its
port and the configuration unit idle, the reply is in the slot from the 12th
core cycle after the cycle in which the cell is taken if the cell reads or
writes an address below 0x80, and from the 9th otherwise. In general the
configuration unit takes a cell in the third cycle after its port takes it,
or, while it is busy with an earlier cell, in the second cycle after the
earlier cell's reply enters its slot. The reply is then in the slot from the
9th cycle after the unit takes the cell (address below 0x80) or the 6th
(otherwise). If the reply link's slot still holds an earlier reply then, the
reply enters it in the second cycle after the earlier one goes to the FIFO.
On a link that sends no fragment it goes to the FIFO at the end of its first
cycle in the slot.

Queues and scheduling
---------------------

Each link has six queues, one per class. Cells of one class leave a link in
the order in which their copies were queued. Copies from one descriptor port to
one link and class are queued in port order. The order between copies that
arrive on different ports is free.

A link sends cells in 64-byte fragments of four 128-bit words. Fragment ``f``
of a cell holds bytes ``64f`` to ``64f+63``, and its word ``w`` is the cell
memory's answer word ``w`` to the request for fragment ``f``. The fragments of
one cell leave in order. A link keeps at most one open cell per class, so
fragments of different classes interleave, but fragments of two cells of one
class never do.

At each pick a link chooses a class for its next fragment:

#. A class is eligible when it is not paused and it has an open cell or a
   queued cell.
#. Class 0 is taken whenever it is eligible.
#. Classes 1 to 5 share the rest by weighted round-robin. Each class has a
   credit, loaded with its weight (``WEIGHTS``, a weight of 0 is taken as 1)
   at the start of each round. Among the eligible classes with credit left, the
   first after the last of classes 1 to 5 picked (in the order 1, 2, 3, 4, 5,
   1) is taken and its credit falls by one fragment. When no eligible class
   has credit left, a new round starts in that same pick.
#. The fragment is the next fragment of the class's open cell, or the first
   fragment of the class's oldest queued cell, which then becomes the open
   cell. After its last fragment a cell is closed. A cell is counted in
   ``CELLS_SENT`` in the cycle after its last fragment is picked, even if a
   reset then drops that fragment's words.

A link picks only when four words of its staging buffer are free, four cycles
or more after its last pick, and while the top does not hold the pair
(`Between the levels`_). The two links of a pair share one read request port.
When both pick in one cycle, the link that lost the previous such conflict
wins, and the other tries again in the next cycle.

Pause masks
-----------

Class ``c`` of link ``L`` is paused while
``(pause_mask[6L+c] & HONOR[c]) | FORCE[c]`` is 1 (``PAUSE_POLICY``). A paused
class is not picked, whether or not it has an open cell. Its open cell stays
open and resumes where it stopped, and fragments already picked are sent.
``pause_mask`` takes effect on picks four core cycles after the cycle in which
it is sampled at the port.

Node limits
-----------

Each link's node memory has 256 nodes. Six of them are the queues' tail
nodes, so 250 hold queued cells. Let ``count[q]`` be the number of cells of
queue ``q`` in the node memory, ``free`` the free nodes of the link and
``owed`` the sum over the six queues of ``max(0, 4 - count[q])``. A copy for
queue ``q`` is queued when ``count[q] < NODE_LIMIT[q]`` and either
``count[q] < 4`` or ``free > owed``. Otherwise it is dropped. So every queue
can hold four cells whatever the others hold, and a paused class holds at most
its limit in the node memory and two more in the head cache. A cell leaves
``count`` when the head feed moves it into the partition's head cache.

Read requests and read data
---------------------------

A pair issues at most one read request a cycle, and a link at most one every
four cycles. A request on ``rd_req_*`` of pair ``p`` in cycle ``t`` asks for
fragment ``rd_req_fragment`` of cell ``rd_req_handle`` for link
``L = 2p + rd_req_link[p]``. The cell memory answers with four words on
``rd_data`` of link ``L``, with ``rd_data_valid[L]`` high, in cycles ``t+4``
to ``t+7``. ``rd_data_valid`` low means no word. A word that arrives while the
link has no read outstanding is dropped.

On an idle link, the first word of the fragment asked for in cycle ``t`` is
written into the link's FIFO at core edge ``t+8`` and is on ``tx_word`` from
the third ``tx_clk`` edge after that one, two of them for the FIFO's
synchronizer and one for its output register. That is 10 to 11 core cycles
after the request.

Handle release
--------------

The release port transfers one handle in every cycle in which
``release_valid`` and ``release_ready`` are both high. Once ``release_valid``
is high, it stays high and ``release_handle`` holds until such a cycle, so no
handle leaves in a cycle with ``release_ready`` low. ``release_valid`` does
not wait for ``release_ready``, and the cell memory may lower
``release_ready`` in any cycle. Each handle that the block takes is released
exactly once.

Handles are released for invalid descriptors, dropped unicast copies, unicast
cells whose last word has been read, and multicast cells whose count reaches
zero. While ``release_ready`` is low, handles wait in the block. When their
queues fill, the top holds every pair's picks (`Between the levels`_) and
descriptors that need a release wait at their port. Nothing is lost, and
sending resumes when ``release_ready`` rises.

SerDes words
------------

Each link sends one 132-bit word in every cycle of its pair's ``tx_clk``.
``[127:0]`` is data and ``[131:128]`` is the word code.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - code
     - word
   * - 0x0
     - idle, data zero; sent whenever the link's FIFO is empty
   * - 0x1
     - second, third or fourth word of a fragment
   * - 0x2 to 0x7
     - first word of a fragment that is not the cell's last, class = code - 2
   * - 0x8 to 0xD
     - first word of a cell's last fragment, class = code - 8
   * - 0xE
     - configuration reply
   * - 0xF
     - abort, data zero

The far end builds cells per class: a fragment start opens or continues the
class's cell, the start of a last fragment ends it after four words, and an
abort drops every open cell. A configuration reply is sent only between
fragments. Its data is:

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - bits
     - field
   * - ``[31:0]``
     - register value after a read; the write data after a write
   * - ``[39:32]``
     - address
   * - ``[41:40]``
     - opcode
   * - ``[42]``
     - error (reserved opcode)
   * - ``[127:43]``
     - zero

Registers
---------

Registers are reached only by configuration cells. An address that is not
listed reads as zero and ignores writes, without an error. Bits outside a
register's fields read as zero and ignore writes. A write takes effect before
the reply is sent. An event counted in cycle ``n`` is in the counter from
cycle ``n+1``. A counter written within a cycle of an event that it counts
takes the written value, and that event is not counted.

.. list-table::
   :header-rows: 1
   :widths: 22 18 12 48

   * - address
     - name
     - reset
     - fields
   * - ``{L, 0x0}``
     - ``WEIGHTS0``
     - 0x08080808
     - weights of classes 1 to 4 in bytes 0 to 3, link ``L``
   * - ``{L, 0x1}``
     - ``WEIGHTS1``
     - 0x00000008
     - ``[7:0]`` weight of class 5
   * - ``{L, 0x2}``
     - ``PAUSE_POLICY``
     - 0x0000003F
     - ``[5:0]`` HONOR, ``[13:8]`` FORCE
   * - ``{L, 0x8}`` to ``{L, 0xD}``
     - ``CELLS_SENT``
     - 0
     - cells of class 0 to 5 closed on link ``L``
   * - ``0x80 + 8L + c``
     - ``NODE_LIMIT``
     - 96
     - ``[8:0]`` node limit of class ``c`` (0 to 5) on link ``L``
   * - ``0xC0 + L``
     - ``DROPS``
     - 0
     - copies dropped for link ``L``
   * - ``0xC8``
     - ``DESC_ERRORS``
     - 0
     - invalid descriptors

``{L, n}`` is the address ``16L + n`` (0x00 to 0x7F). Counters are 32 bits
and wrap. A weight change takes effect at the start of the next round, a
pause policy or node limit change at once.

Resets
------

Reset of the core domain (``core_rst_n`` low):

* Every queue, open cell, staging buffer, count and register of the top and
  all four partitions returns to its reset value. Queued cells are lost
  without a release, so the switching stage and the cell memory must be reset
  with the block.
* Every link sends idle words from the third ``tx_clk`` edge after the core
  edge at which the core domain enters reset (edge ``e+4`` below). Words that
  are in its FIFO before that ``tx_clk`` edge may still leave. Once its FIFO
  has been emptied on both sides, it sends one abort word as its first
  non-idle word.
* ``desc_ready`` and ``release_valid`` stay low and no read request is made
  while in reset. For a while after the reset no link picks and arriving read
  data is dropped, so data from a read made before the reset never enters a
  staging buffer. The cycles are given below.

Reset of pair ``p``'s SerDes domain (``tx_rst_n<p>`` low):

* Both links of the pair send idle words, their FIFOs are emptied on both
  sides, and their first non-idle word after the reset is an abort word.
* The pair's open cells are cut and its staging buffers are emptied. Queued
  cells are kept and are sent whole after the reset.
* Each link keeps its count of reads in flight. Their words are dropped when
  they arrive. The link picks again only after the reset has ended, the count
  is zero and every cut cell has been reported.
* A cut cell, and a cell whose last fragment was in flight, counts as read:
  its unicast handle is released or its multicast count decremented, once.
* A configuration reply for either link that is still in the link's reply
  slot, or not yet there, when the core side enters the reset is kept and
  sent after the abort word, as long as the pair has room for it. A reply
  that has already gone to the FIFO is lost with the FIFO's words, unless the
  link sent it before the reset reached the FIFO. It then arrives ahead of
  the abort word.
* Configuration cells never wait for the reset, whichever links their replies
  name. While the core side is in reset, the pair has room for one reply in
  each link's reply slot and for one more reply of either link. A reply that
  reaches the pair and finds its link's slot and that extra place both taken
  is lost. The kept replies of a link follow the abort word in the order of
  their cells.
* The core domain, the other pairs and every top-level port work on.

``core_rst_n`` must be low for at least two core cycles. It passes a
two-stage synchronizer and a reset pipeline, and the reset is stretched to at
least four cycles. Let ``e`` be the first core edge that samples
``core_rst_n`` low and ``h`` the first that samples it high. The ports then
see the following, whatever the length of the pulse.

.. list-table:: Core reset timing
   :header-rows: 1
   :widths: 24 76

   * - cycles
     - state
   * - ``e+3`` to ``h+7``
     - ``desc_ready`` low. A descriptor offered in ``h+8`` is taken
   * - ``e+4`` to ``h+6``
     - the core domain in reset
   * - up to ``h+22``
     - no link picks, and read data is dropped
   * - from ``h+25``
     - read requests again (the first pick can come in ``h+23``)

Descriptors taken up to cycle ``e+2`` are lost with the queued cells, unless
they have already been sent.

``tx_rst_n<p>`` must be low for at least four cycles of ``tx_clk<p>``, and
high for at least eight between two resets. It passes a two-stage synchronizer
on ``tx_clk<p>``, and the pair's core side learns of the reset through a
second one on ``core_clk``. Both links of the pair send idle words from the
third ``tx_clk`` edge that samples ``tx_rst_n`` low, and the core side is in
reset from the second ``core_clk`` edge after that one. A reply never leaves
its slot while the core side is in reset. Each reset of a pair's FIFOs gives
its own abort word, so a core reset during a SerDes reset can give two in a
row.

For example, say a read of ``WEIGHTS0`` is taken in cycle ``t``, with its
reply on an idle link 0. Without a reset the reply is in the slot in cycle
``t+12`` only. A reset of pair 0 whose core side is in reset from cycle
``t+12`` or earlier keeps the reply, and the reply follows the abort word.
From ``t+13`` on the reply is already in the FIFO, and it is either lost or
sent ahead of the abort word.

Replies that reach a pair in reset are taken at once, so the configuration
cells behind them go on. Say pair 2 is in reset with both reply slots empty,
and four reads arrive with their replies on links 5, 5, 5 and 4. The first
read's reply goes to link 5's slot, the second's to the extra place and the
third's is lost. The fourth's goes to link 4's slot. After the abort words,
link 5 sends the first and second replies in that order and link 4 sends the
fourth.

Between the levels
------------------

Every signal between ``els`` and a ``link_pair`` is registered on both sides,
so each crossing costs two cycles. The partition's ports:

.. list-table::
   :header-rows: 1
   :widths: 30 8 62

   * - port
     - dir
     - use
   * - ``core_clk``, ``tx_clk``
     - in
     - clocks
   * - ``core_rst_n``
     - in
     - core reset from the top's reset pipeline, synchronous, active low
   * - ``tx_rst_n``
     - in
     - the pair's SerDes reset pin, asynchronous
   * - ``head_valid[1:0]``
     - in
     - a head entry for local link ``l``
   * - ``head_class[5:0]``, ``head_handle[23:0]``, ``head_fragments[3:0]``
     - in
     - its class, handle and fragment count minus one, per link
   * - ``pop_valid``, ``pop_link``, ``pop_class[2:0]``
     - out
     - a head entry was taken (a cell was opened)
   * - ``pause_mask[11:0]``
     - in
     - pause masks of the two links
   * - ``stop``
     - in
     - hold every pick of the pair
   * - ``rd_req_valid``, ``rd_req_link``, ``rd_req_handle[11:0]``, ``rd_req_fragment[1:0]``
     - out
     - read request
   * - ``rd_data[255:0]``, ``rd_data_valid[1:0]``
     - in
     - read data of the two links
   * - ``done_valid``, ``done_handle[11:0]``, ``done_multicast``
     - out
     - a cell copy is finished (read, or cut by a tx reset)
   * - ``cfg_valid``, ``cfg_op[1:0]``, ``cfg_link``, ``cfg_addr[3:0]``, ``cfg_wdata[42:0]``
     - in
     - configuration access or reply word (op 0 read, 1 write, 2 reply)
   * - ``cfg_ack``, ``cfg_rdata[31:0]``
     - out
     - the access is done; read data
   * - ``tx_word0[131:0]``, ``tx_word1[131:0]``
     - out
     - words of local links 0 and 1, on ``tx_clk``, idle while ``scan_en``
       is high
   * - ``scan_en``, ``scan_in[2:0]``, ``scan_out[2:0]``
     - in, out
     - scan; chains 0 and 1 on ``core_clk``, chain 2 on ``tx_clk``

Head feed. The partition's head cache holds two entries per queue. The top
sends an entry only while it has a credit for that queue. It starts with two,
spends one per entry sent and gets one back per ``pop_``.

Done events and ``stop``. ``pop_`` also tells the top that a cell was opened,
and each opened cell produces exactly one ``done_``. The top keeps, per pair,
``owed = opened - done`` and a done queue of 48 entries, and raises ``stop``
while the free entries of that queue are fewer than ``owed + 6``. Six covers
the cells that can be opened before ``stop`` reaches the pick, so no done
event ever finds the queue full.

Configuration. The top sends one access at a time and waits for ``cfg_ack``.
A reply (op 2) is acknowledged when the link's reply slot has taken it. While
the partition's SerDes domain is in reset, a reply is acknowledged at once
and goes to its slot, to the partition's spare reply register or, with both
taken, nowhere. The spare goes to its slot ahead of any later reply.

Timing at the partition's ports, for a signal present at the port in cycle
``m``:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - event at the port
     - effect
   * - head entry (``head_valid``) in ``m``
     - can be picked from cycle ``m+2``
   * - ``pause_mask`` in ``m``
     - governs the picks from cycle ``m+2``
   * - ``stop`` high in ``m``
     - holds the pick of cycle ``m+1`` and every later one while it stays
       high
   * - read request that opens a cell
     - ``pop_`` in the same cycle as ``rd_req_valid``
   * - last word of a cell on ``rd_data`` in ``m``
     - ``done_`` in cycle ``m+2``
   * - ``cfg_valid`` in ``m``
     - a one-cycle pulse per access, answered by ``cfg_ack`` in ``m+2``
       after a read or write
   * - ``cfg_ack`` of a ``PAUSE_POLICY`` write in ``m``
     - governs the picks from cycle ``m+1``
   * - ``cfg_ack`` of a ``WEIGHTS`` write in ``m``
     - taken by every round that starts from cycle ``m``
   * - ``rd_req_valid`` in ``m``
     - the read's four words expected on ``rd_data`` in ``m+6`` to ``m+9``

Shared resources
----------------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - resource and requests
     - outcome
   * - four descriptor ports naming one link
     - the link takes one copy a cycle, ports in round-robin order; a queued
       copy takes a node-memory write, and two queued copies are at least two
       cycles apart; order between ports is free
   * - enqueue and head read on one link's node memory
     - one access a cycle. The head read that refills the head cache after a
       ``pop_`` goes ahead of enqueues and other head reads, so a queue that
       holds a cell replaces the popped entry within eight cycles of the
       pick. Other conflicts alternate. A head read never sees a node before
       its enqueue is complete
   * - reference count updates on one word
     - applied one at a time in the order taken; a bank is busy in both the
       read and the write cycle of an update, so the next update of that
       bank reads the written word; the initial count of a cell is applied
       before any decrement of it
   * - handle release with ``release_ready`` low
     - handles wait, picks are held, descriptors that need a release wait
   * - configuration cells on different ports
     - executed one at a time in a free order; each reply shows the register
       as that order leaves it, and replies to one link leave in that order
   * - configuration write during traffic
     - takes effect before its reply; picks already made are not changed
   * - the two links of a pair on the read request port
     - one request a cycle, alternating on conflict
   * - a configuration reply and fragments on one link
     - the reply goes at the next fragment boundary

Scan
----

``scan_en`` high shifts every chain by one bit per ``shift_clk`` cycle. Chain
``3p+k`` of the top is chain ``k`` of pair ``p`` (``k`` = 0 and 1 on
``core_clk``, 2 on ``tx_clk<p>``). Chains 12 to 15 are the top's own, on
``core_clk``. Chains built from ASAP7 scan flops invert between stages, and
the hand-off notes give each chain's length and inversion parity.

While ``scan_en`` is high, all eight SerDes words carry the idle word, with
all 132 bits zero. The gate sits behind each word register and is not
clocked, so a word turns idle as soon as ``scan_en`` rises, whatever the
phase of ``tx_clk``, and shows its register again as soon as ``scan_en``
falls. The gate keeps scan data away from the SerDes. Without it, the 1,056
word outputs would toggle at the 100 MHz shift rate. This is release 1.2
behaviour, and in release 1.1.1 the words show their registers in shift too.

.. list-table:: SerDes words in test
   :header-rows: 1
   :widths: 30 70

   * - ``scan_en``
     - ``tx_word0`` .. ``tx_word7``
   * - low (functional)
     - the word registers, as in `SerDes words`_
   * - rises
     - idle from the first ``tx_clk`` edge after the rise
   * - high (shift)
     - idle at every edge
   * - falls
     - the word registers from the first ``tx_clk`` edge after the fall
   * - low between shifts (capture)
     - the word registers, which hold scan data

A capture cycle shows the word registers, and in test these hold scan data.
The block has no static test-mode input that could idle the words there as
well, since one would change the pin list, so the SerDes must ignore its
words while the chip is in test. The block leaves test through
``core_rst_n`` and every ``tx_rst_n<p>``, as at power-up. Each link then
sends idle words, and its first word of any other kind is the abort word
(`Resets`_).
