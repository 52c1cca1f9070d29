Timing constraints
==================

Each level of Mbale-ELS is timed in two modes. In ``func`` the block runs
``core_clk`` and its ``tx_clk`` clocks. In ``shift`` the tester drives one
100 MHz clock, ``shift_clk``, into every clock port and shifts the scan chains.
The constraints are written in ps and fF, the units of the ASAP7 libraries.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - level
     - mode
     - constraints
   * - ``els``
     - ``func``
     - ``constraints/els_func.sdc``
   * - ``els``
     - ``shift``
     - ``constraints/els_shift.sdc``
   * - ``link_pair``
     - ``func``
     - ``constraints/link_pair_func.sdc``
   * - ``link_pair``
     - ``shift``
     - ``constraints/link_pair_shift.sdc``

Both modes of both levels carry the same margins: the clock uncertainty of the
specification, a 5% derate on every cell and net delay, early and late, and a
10% derate on the SRAMs, whose Liberty is typical only. Every input is driven
by a ``BUFx4_ASAP7_75t_L`` and every output drives 4 fF. Each file is
self-contained, so synthesis, the router and sign-off can each read one file
per mode. The lines they share are few.

Port delays
-----------

Every port delay counts from the mean clock arrival at the level's own
registers. Before the clock tree is built that is the clock edge itself, and
once ``clock_tree_built`` is set the SDC names the register nearest the mean
as the reference pin, so the SDC has to be read again after clock tree
synthesis. The minimum delay is 0 everywhere, as the specification takes it
for the block's ports.

The layout tool counts an output's hold from the reference register's late
clock arrival and its setup from the early one, where sign-off's timer takes
the other sides. The flow's layout sessions therefore ease each output
budget that has a reference pin by that register's late less early arrival,
the smallest over the corners loaded (flow/lib/port_budgets.tcl; run record
on timer correlation). The SDC files stay as sign-off reads them.

At the top, the budgets are those of the specification, section *Port
budgets*. Each ``tx_word`` takes the ``tx_clk`` of its pair. The top has no
register of its own on a ``tx_clk``, so there the budget counts from the
clock port and the path includes the partition's ``tx_clk`` tree. The
specification leaves the scan ports unbudgeted in ``func``. They sit among
the north-edge pins, so we give them the descriptors' 530 ps on the clock of
their chain (``tx_clk<p>`` for chain ``3p+2``, ``core_clk`` for the others).
They are then timed like any other port, and no exception is needed for
them.

Partition budgets
~~~~~~~~~~~~~~~~~

Every signal between the levels is registered on both sides. An input of the
partition is launched by a top register in the north strip, crosses 5 to
30 um of the strip and runs along the partition's north edge to its pin. With
a partition about 92 um wide, the worst route is about 30 um down and 46 um
along, which we round up to 80 um. An output runs the same distance the other
way, into a top register.

The clock plan allows 100 ps of skew across the block. A partition's mean
arrival lies somewhere inside that window, so a top register can be up to
100 ps late against it (for an input) or early (for an output). We charge the
whole 100 ps, since setup on these paths has plenty of room.

The cell and wire figures below come from the kit's SS LVT Liberty and the
platform's average signal-wire RC (32 ohm/um, 0.17 fF/um), so they are
estimates. The 80 um wire is 2.6 kohm and 14 fF, and we count half of its RC
product.

.. list-table:: Partition port budgets, setup side (ps)
   :header-rows: 1
   :widths: 52 24 24

   * - term
     - input
     - output
   * - skew of the top register against the partition's mean
     - 100
     - 100
   * - clock to output of the top's ``SDFHx1``
     - 65
     -
   * - ``BUFx4`` repeater driving the 80 um route
     - 54
     - 54
   * - 80 um of wire
     - 18
     - 18
   * - setup of the top's ``SDFHx1``
     -
     - 37
   * - sum, with the cell and wire terms derated by 5%
     - 244
     - 215
   * - budget
     - 250
     - 220

The budgets apply to every partition port on ``core_clk`` and to the scan
ports on ``tx_clk``. A partition input thus has 1176 - 35 - 250 = 891 ps from
its pin to its input register, which leaves the placer free, while the top
keeps its share. The SerDes words are different. No top register stands
between a partition's ``tx_word`` pins and the block's pins, so the partition
takes the top's 420 ps unchanged.

The tx chain's scan output is different again. At the top it has the
scan ports' 530 ps on ``tx_clk<p>``, and the top delays each ``tx_clk`` by
about 180 ps so that the SerDes words meet hold in ``shift``. The wire from
the notch floor to the top's pin and its buffer take about 50 ps, and we
keep 15 ps in hand, so the partition has 1204.5 - 35 - 530 - 180 - 50 - 15 =
394.5 ps from its ``tx_clk`` pin. Its own tree takes about 175 of them, which
leaves about 220 ps after its mean clock arrival, a budget of 1204.5 - 35 -
220 = 950 ps. We round it up to 980 ps for the top's heavier load (16 fF against the 4 fF of
the partition's own constraints). With the 220 ps of the other outputs, the
top missed this budget by 16 ps at sign-off. The budget was sized for
release 1.0's delay. The top now delays each ``tx_clk`` by four buffers,
97.4 ps at SS in release 1.4 (run record on the ``tx_clk`` delay, and
``make tx-word-hold``), which leaves it about 82 ps in hand, and its worst
setup path at sign-off, a tx chain's scan output, keeps +112.0 ps (run
``els_route_10``). It was left as it is.

On the hold side the minimum stays 0. With balanced trees, the clock to output
of the launching register (32 ps at the fast corner) covers the hold time and
the 10 ps of uncertainty. What the real skew takes beyond that is repaired at
the top, where the partition's timing view carries its own clock latency, and
the specification's early clock for the port registers keeps that repair
small.

Crossings and asynchronous inputs
---------------------------------

``core_clk`` and each ``tx_clk`` are asynchronous. Inside a partition every
path between them is one of the crossings below. There is no clock group and
no false path for setup. Each direction is bounded by a ``set_max_delay`` of
one core period, 1176 ps, with ``-ignore_clock_latency``, and its hold check
is removed with ``set_false_path -hold``. A Gray pointer then reaches its
synchronizer with less skew between its bits than one period of either clock,
so a capture never sees two bits change. A FIFO word and its pointer are
written on the same ``core_clk`` edge, and the pointer needs two ``tx_clk``
cycles in its synchronizer before the word is read, so the word must reach its
reader within two ``tx_clk`` periods less the synchronizer's setup. The
1,176 ps bound keeps it well inside that.

.. list-table:: Exceptions
   :header-rows: 1
   :widths: 14 30 20 36

   * - level
     - from, to
     - endpoints
     - what crosses
   * - ``link_pair``
     - ``core_clk`` to ``tx_clk``
     - 274
     - Gray write pointers (8), the flush request and its echo (2), FIFO words
       into the ``tx_word`` registers (264)
   * - ``link_pair``
     - ``tx_clk`` to ``core_clk``
     - 9
     - Gray read pointers (8), the tx side's flush level (1)
   * - ``link_pair``
     - pin ``tx_rst_n``
     - 1
     - first stage of the tx reset synchronizer
   * - ``els``
     - pin ``core_rst_n``
     - 1
     - first stage of the core reset synchronizer
   * - ``els``
     - pins ``tx_rst_n0`` to ``tx_rst_n3``
     - 4
     - each partition's ``tx_rst_n`` pin

The endpoint counts are those of the first synthesized partition, and they
match the design exactly, so the clock pair selects the crossings and nothing
else. A new path between the clocks would still be bounded, and sign-off's
crossing check would report it as an unlisted crossing. The reset pins have no
input delay, because they are timed to no clock.

Each exception has its reason written beside it in the SDC, and so does the
case analysis. ``scan_en`` is held at 0 in ``func`` and at 1 in ``shift``. In
``shift`` the resets are held inactive too.

The sign-off configurations list the crossings by scheme:

.. list-table::
   :header-rows: 1
   :widths: 22 20 58

   * - level
     - scheme
     - sources
   * - ``link_pair``
     - reset
     - ``tx_rst_n``, in ``func``
   * - ``link_pair``
     - synchronizer
     - the Gray pointers, whose synchronizers are cleared by the FIFO flush of
       their own side (listed as gating), and the three handshake levels
       ``core_flush``, ``flush_echo`` and ``flush_hold``
   * - ``link_pair``
     - qualified
     - the FIFO entries, read under the synchronized write pointer
   * - ``els``
     - reset
     - ``core_rst_n``, in ``func``
   * - ``els``
     - other
     - ``tx_rst_n0`` to ``tx_rst_n3``, into the partitions, which
       synchronize them
   * - both
     - static
     - the resets, held in ``shift``

Scan shift
----------

In ``shift`` every port but the clocks, ``scan_en`` and the resets has 3 ns of
the 10 ns period, in and out. With one clock on every clock port, the
crossings of ``func`` become ordinary paths of ``shift_clk``. They carry no
data while ``scan_en`` is high, but the timer still checks them. The nine
paths per partition from ``tx_clk`` registers into ``core_clk``
synchronizers see the difference between the two trees' insertion delays and
will take some hold buffers. We accept that rather than name those registers
in an exception. The chains themselves never leave their clock domain.

Status
------

The early sign-off run (ideal clocks, no parasitics) was run on the first
synthesized netlists of both levels, the top with the partitions as black
boxes. At all three corners and in both modes it passes ``sdc``,
``constrained`` and ``exceptions``, with every exception matching paths. On
the partition netlist, the crossing check passes with 2,132 crossings under
the entries above. The top's entry for ``tx_rst_n`` was checked only against
a timing view written from the unplaced partition. Still unchecked are the
reference pins and budgets against a built clock tree, and the scan ports of a
stitched netlist.
