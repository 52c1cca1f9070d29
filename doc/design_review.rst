Design review
=============

Rows R1 to R11 are faults found in the architecture before design work began.
Rows S1 to S6 come from a second review after the architecture changed, and
rows E1 to E3 from a review of release 1.2's ECO plan (the words held idle
in scan shift). Rows starting with F are faults of release 1.2 that were
shown at the ports of ``els``. For each we give the case that fails, how bad it is, what the design now does
about it (or why it does nothing) and the test or run that exercises it.
Sections named in the fixes are those of *Mbale-ELS specification* and
*Mbale-ELS interface*.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - row
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - One link with a backlog in one class and 10 staging entries. A pick in
       cycle ``p`` writes staging in ``p+8`` to ``p+11`` and each entry is
       free a cycle after its word leaves, so picks fall in cycles 0, 4, 11,
       15, 22 and 26. That is 0.73 words a cycle against the 0.977 that
       ``tx_clk`` takes at +100 ppm.
     - high
     - The credit loop is counted on the RTL (13 cycles), and
       ``STAGING_ENTRIES`` is 13 or 14, the accepted values that carry line
       rate ("Staging credits").
     - ``test=workload`` (``line_rate_permille``, goal 1000),
       ``test=one_link``
   * - R2
     - The workload runs while ``release_ready`` stays low for 200 cycles.
       Cells complete at about 0.78 a cycle and up to four handles can come in
       one cycle, so 60 to 120 of them pile up and overflow any queue of fixed
       size.
     - high
     - A registered ``stop`` from ``refcount`` holds a pair's picks while its
       done queue has less room than the done events it is owed ("Done queue
       and stop", refined by S2).
     - ``test=release`` (its stalls of one to seven cycles), the handle-ownership
       model
   * - R3
     - Eight links sending unicast cells of one fragment free 1.95 handles a
       cycle, twice what the release port takes, which caps them at 51% of
       line rate. Single-fragment multicast to all eight links asks the banks
       for 4.4 accesses a cycle, and they have 2.
     - high
     - No change, since the specification fixes both the 12-bit release port
       and the single-port SRAMs. "Sustained rates" states what each cell
       length and fan-out can sustain, and ``stop`` slows the links without
       loss.
     - ``test=rates``, which checks every multicast entry in steady state
       against the stated rate
   * - R4
     - Class 3 of link 7 stays paused and its cells keep coming. Its queue
       grows until all 250 nodes are taken, then a descriptor for link 7
       blocks the port it arrived on, and multicast spreads the blockage to
       all four ports within a few cells.
     - high
     - Each queue has a configured node limit, and four nodes are kept for
       every queue. Copies beyond the limit are dropped and counted, and a
       dropped unicast copy frees its handle ("Node limits", and S1 for
       multicast). Intake and done events take turns at the reference
       counts, so drops at a limit cannot hold the done events of other
       links ("Reference counts").
     - ``test=pause`` (its intake floods)
   * - R5
     - Cell H is multicast to links 1 and 5, and ``tx_rst_n0`` is asserted
       after link 1 has sent the first of three fragments. If the reset frees
       H, the cell memory can hand H out again while link 5 is still reading
       it.
     - high
     - A cut cell produces a single ``done_``, as a fully read copy does.
       For multicast that is a decrement, and the handle stays allocated.
     - ``test=tx_reset`` (multicast cells open on the reset pair and queued
       on others), the handle-ownership model
   * - R6
     - In cycle 0 link 2 picks H's last fragment. A tx reset empties staging
       during cycles 3 to 5 and link 2 picks K in cycle 6. When H's words come
       back in cycles 9 to 12 they go out as part of K, the staging credits
       end four out, and H's handle is lost.
     - high
     - A tx reset does not clear a link's count of outstanding reads. The
       link makes no pick, and throws away words that return, until that
       count reaches zero.
     - ``test=tx_reset`` (a reset shorter than a read's round trip, then a
       pick in the cycle right after it ends)
   * - R7
     - Cell A (class 2, four fragments) is cut by a tx reset after its first
       two fragments. The next class-2 cell, B, is a single fragment, and the
       receiver assembles A1, A2 and B1 into one cell.
     - medium
     - Word code 0xF is an abort word, sent first after a tx reset (and after
       a core reset, S3).
     - ``test=tx_reset`` (the first word after the reset is the abort, and
       nothing of a cut cell is sent after it)
   * - R8
     - Lying flat, the ten SRAMs make a row 420 um long, wider than the die
       of about 400 um. Standing upright, they push the north strip to about
       47 um, and the top's utilization drops to around 15%.
     - high
     - First answered with two rows of flat SRAMs. That fix is withdrawn by
       S5: the SRAMs stand upright in notches of the partitions' north edges.
     - the floorplan check, runs/notch_floorplan.rst and
       runs/els_sram_trial.rst; the first routed top
       (runs/els_first_route.rst) showed the cost, router markers over the
       SRAM groups, where only M6 runs horizontally; with a routing band
       above each group, run ``els_route_3`` routes with no marker and
       passes DRC and LVS (runs/els_routing_band.rst)
   * - R9
     - The top may spend about 200 um2 (8%) on hold repair at the fast
       corner. Estimated buffering is 80 to 133 um2 for the SRAM inputs, 50 to
       95 um2 for input ports with zero minimum delay and about 100 um2 for
       scan shift, 9 to 13% in total.
     - high
     - The budget is split by consumer. SRAM clocks lead the registers that
       feed them by about 40 ps, the registers behind input ports take an
       early clock inside the port skew, and scan chains follow the order of
       the clock tree's leaves. The minimum input delay stays at 0, because
       the specification gives only one delay per interface.
     - the hold-repair report by consumer (``make handoff-hold``, run
       record on hold repair by consumer) and the share's limit (``make
       hold-share``): on the layouts of release 1.4 (runs ``els_route_10``
       and ``link_pair_route_13``) the hold cells are 3.42% of the top's cell
       area (3,715 cells: input ports 2.77, scan shift 0.27, other paths
       0.23, SRAM inputs 0.14) and 1.94% of the partition's (1,229 cells:
       input ports 0.96, scan shift 0.61, other paths 0.37). The SRAM and
       scan shares came in far under their estimates, and the input ports'
       share far over it
   * - R10
     - With the refcount bank taken from handle bit 11, a cell memory that
       allocates handles in sequence puts the first 2,048 all on one bank.
       Under the workload that bank would need 1.12 accesses a cycle, and it
       can do 1.
     - medium
     - The banks are interleaved on handle bit 0.
     - ``test=handles``
   * - R11
     - The core is sized with plain ``DFFHQNx1`` flops (0.292 um2), and then
       some 6,900 of them become ``SDFHx1`` (0.365 um2). The extra 500 um2
       or so raise the partition from 60% to 68% before clock tree and
       repair have added anything.
     - medium
     - The cores are sized from the area with scan flops counted.
     - the utilization script after the scan swap (``make level-figures``):
       61.9% of the partition's core with scan flops in, at the floorplan of
       run ``link_pair_route_11``, whose notch is 4.32 um deeper than at first
       (runs/els_routing_band.rst); placed, the partition holds 63.03%, over
       the CI floorplan check's 60% and 3 points even with repair at
       placement held to the failing paths
       (runs/link_pair_placement_repair.rst), and the miss is listed among
       the open sign-off items
   * - S1
     - A multicast cell whose copies are all dropped at their node limits.
       The dropped copies were left out of the initial count, which was then
       0 with no decrement ever to come, so the handle was never released.
     - high
     - The initial count is the number of destinations, and each dropped
       copy decrements it, so the last drop releases the handle ("Reference
       counts").
     - ``test=pause`` (one class at its node limit, multicast cells to that
       link alone), ``test=multicast``, the handle-ownership model
   * - S2
     - ``stop`` raised while the free entries were fewer than ``owed``.
       ``stop`` and ``pop_`` each cross the boundary through registers, so
       picks made before ``stop`` took effect had no room for their done
       events.
     - high
     - ``stop`` is raised while the free entries are fewer than
       ``owed + 6``, which counts every pick that can happen before ``stop``
       takes effect. Intake releases travel in their own event queues and
       wait there.
     - ``test=release``, the handle-ownership model
   * - S3
     - A core reset alone while the far end has open cells. The abort word
       followed only a tx reset, so the far end joined an old cell to a new
       one.
     - medium
     - The abort word is the first non-idle word after any reset of a pair's
       FIFOs, from the core side or the tx side.
     - ``test=core_reset``, with receivers that keep their open cells over
       the core reset
   * - S4
     - A tx reset cuts open cells while the done queue is nearly full. Open
       cells had no room reserved, so their done events could overflow it.
     - high
     - ``owed`` counts every opened cell, so open cells already hold room.
       Cut cells are reported only after the link's reads in flight are zero.
     - ``test=release`` (a tx reset while release is stalled), the
       handle-ownership model
   * - S5
     - The flat SRAM rows of R8 need the macros turned by 90 degrees, which
       a FinFET process cannot make, since all its fins and gates run one
       way.
     - high
     - The SRAMs stay upright (R0, R180, MX or MY), and the floorplan is
       redone ("Upright SRAMs").
     - the floorplan check, which fails on any macro at R90 or R270, and the
       floorplan run record
   * - S6
     - A short core reset while reads are outstanding. Read data from before
       the reset could enter staging after it.
     - high
     - After a core reset no link picks and read data is dropped for the
       quiet window of "Resets", which ends after every answer to a read
       made before the reset. A word that arrives with no read outstanding is
       always dropped.
     - ``test=core_reset`` (a two-cycle reset while reads are outstanding,
       and longer ones),
       ``test=errors`` (a word one to four cycles before a request)
   * - E1
     - The new test raises ``scan_en`` while link 0 has a backlog. At the top,
       sign-off simulates the hardened partition as its RTL, and a design
       file that still lists the frozen ``link_pair.v`` sends non-idle words
       in shift, so the top's bench fails, or, with idle links, passes on
       both versions and tests nothing.
     - high
     - The gating is in ``rtl/link_pair.v``, which both levels' design
       files list. The scan phase starts with a backlog on every link.
     - sign-off's bench and gatesim at both levels (``test=core_reset``);
       the scan shift simulation of both final netlists with the word
       check, and its fault cases (CI)
   * - E2
     - ``signoff/pending`` lists ``macros:overlap`` under ``els``, so under
       ``els_eco`` the 10 SRAM overlaps fail unlisted and the top gives
       SIGNOFF FAIL. With the top unchanged, a ``[frozen]`` start that is
       the final file itself leaves the check nothing to compare.
     - high
     - The tool row is listed under ``els_eco`` too. In release 1.2 the
       top's ECO stage wrote its own database from release 1.1.1's, whose
       DEF opened with a comment line naming the ECO. Release 1.3 is a new
       layout signed off under ``els``, and the ECO configurations run only
       at release 1.2's commit.
     - the ``els_eco`` sign-off run of release 1.2's release run (``frozen``
       with nothing added, removed, resized, moved or rerouted)
   * - E3
     - Flat, the words have no timing path in ``shift`` after the ECO, since
       ``scan_en`` is held at 1 there, so the words' hold script finds no
       path and fails the targets step. The partition's views, written from
       the ``func`` constraints, keep the ``tx_clk`` arcs to the words, so the
       top still times them in shift.
     - low
     - The words' hold script fails on any path to a word in ``shift`` and
       reports each partition's tx scan output instead, and still fails
       when it can't run. The top's final stage times the tx outputs' hold
       in shift through the partition's views. Trimming the ``tx_clk``
       delay is later work that needs shift views or flat timing.
     - ``make tx-word-hold`` in the targets step of the release run; the
       top's final stage (tx outputs' hold in shift)
   * - F1
     - Class 2 of link 2 is paused and port 0 sends it one-fragment unicast
       cells beyond its node limit in every cycle, while ports 1 to 3 keep
       the other seven links backlogged. ``refcount`` issued a done event
       only in a cycle with no intake event waiting at any port, so initial
       counts, drop decrements and intake releases kept every done event
       waiting, the done queues filled, ``stop`` held every pair and all
       eight links stopped sending. Paused multicast and multicast dropped
       everywhere stopped them the same way.
     - high
     - Intake and done events take turns whenever both are ready, and the
       pairs take turns among ready done events. A port queues a multicast
       cell's copies only once its initial count has issued, which keeps
       every decrement behind its count ("Reference counts").
     - ``test=pause`` (its intake floods), the protocol models
   * - F2
     - Class 0 of link 1 has 40 queued cells and class 5 has cells, while
       one-fragment class-1 cells keep the link's node memory busy with
       enqueues. The head read that refills a picked entry shared its cycle
       with enqueues and with the round-robin over six queues, so it came
       late and class 5 was picked while class 0 had cells.
     - high
     - The cycle after a pop is a head-read cycle, and the popped queue's
       refill read goes ahead of the round-robin ("Head feed"). Enqueues keep
       every other cycle.
     - ``test=priority`` (its head-feed phase, class 0 and a WRR class)
   * - F3
     - ``tx_rst_n2`` is held low for 2,400 ``tx_clk2`` cycles. During the
       reset port 2 sends a read with its reply on link 4, then port 1 a
       read and six cells for link 2. ``config_unit`` waits for the reply's
       ``cfg_ack``, which ``pair_registers`` gave only outside the SerDes
       reset, so port 1 and every port with a configuration cell stopped
       until the reset ended.
     - high
     - During the reset the partition acknowledges a reply at once. It goes
       to its link's reply slot, to a spare reply register of the pair or,
       with both taken, nowhere. The spare goes to its slot ahead of any
       later reply ("Resets" of *Mbale-ELS interface*).
     - ``test=tx_reset`` (its replies during a SerDes reset)
   * - F4
     - The four ports keep every link backlogged with multicast cells of
       ``N`` destinations and ``F`` fragments. The specification stated the
       banks' bound as the sustained rate, which no order of one update a
       cycle reaches, and the event order of F1 lost further issue cycles
       whenever the waiting initial count's bank was busy.
     - medium
     - The order of F1 passes over an event whose bank is busy for a ready
       one of the other bank. "Sustained rates" states the rates measured in
       steady state beside the bound.
     - ``test=rates``
   * - F5
     - A read word arrives on an idle link up to four cycles before a read
       request of that link. ``request_port`` counted the read from its pick,
       two cycles before the request, and took the word as the fragment's
       first.
     - high
     - A read counts for its answer only from the fourth cycle after its
       grant, so a word from before its request is dropped.
     - ``test=errors`` (a word one to four cycles before a request)
   * - F6
     - ``release_ready`` falls for one or two cycles while handles wait.
       ``north_edge`` sent a handle whenever ``release_ready`` had been high
       two cycles before, so a cell memory that follows valid/ready lost
       the handles sent while it was low.
     - high
     - ``release_valid`` and ``release_handle`` hold until a cycle with
       ``release_ready`` high ("Handle release").
     - ``test=release`` (its stalls of one to seven cycles)
   * - F7
     - The top's scan stitching named its synchronizer first stages by a
       pattern that the flow's matching never matched, so nothing kept a
       chain of the top from ending on the reset synchronizer's first stage.
     - medium
     - The top names first stages as the partition does, and the chain
       check matches them as the flow does and fails where none matches.
     - ``make chains-link_pair chains-els`` on the final layouts, and their
       fault cases
