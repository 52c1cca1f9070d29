# Mbale-ELS

Mbale-ELS is the egress link scheduler of a fabric element chip: it queues
cell descriptors per link and class, reads the cells from the chip's cell
memory in 64-byte fragments, interleaves the fragments of up to six classes
on each of eight 106.25 Gb/s links, and returns freed cell handles. It is
built in ASAP7 for an 850 MHz core clock at the slow corner (SS, 0.63 V,
100 C), as a top level `els` with ten SRAMs and four copies of a hardened
partition `link_pair`, each serving two links.

![Routed top of release 1.1.1 (run els_route_7), which release 1.2 keeps unchanged, 436.8 x 110.2 um: four link_pair partitions with the SRAMs in their notches](doc/images/els_routed.png)

The specification is [doc/specification.rst](doc/specification.rst), the
port and register contract [doc/interface.rst](doc/interface.rst), the
review table [doc/design_review.rst](doc/design_review.rst), the notes for
the chip team [doc/integration.rst](doc/integration.rst), and the run
records are under [runs/](runs/).

## Release 1.2

Release 1.2 holds every SerDes word idle (all 132 bits zero) while
`scan_en` is high, so that the SerDes never sees scan data; with `scan_en`
low the block is release 1.1.1. It is an ECO on release 1.1.1, whose RTL,
testbench, constraints and flow stay as they are, so `make` still builds
release 1.1.1's databases exactly: `make frozen-layouts` holds every stage's
DEF at both levels to the digests of release 1.1.1's release run, and in
this release's run all 14 were equal. The changes are:

* `eco/link_pair.patch` and `eco/els_tb.patch`, which make applies to copies
  under build/eco. The RTL gates each word with `scan_en`. The testbench
  checks in every run that the words are idle at every `tx_clk` edge with
  `scan_en` high, and `test=core_reset` ends with a scan phase under a
  backlog on every link, a reset, the abort word and traffic again.
* `flow/link_pair/eco.tcl`, a stage on release 1.1.1's routed partition. It
  puts an OR gate of the word register's QN and `scan_en` in front of each
  of the 264 output inverters, which stay the pins' drivers, and a buffer
  tree for `scan_en` from a buffer beside its pin (290 cells). Every start
  cell is locked, fill goes only where a new cell stands, and the touched
  nets are routed again. The pins, outline and abstract are unchanged (make
  compares the abstract byte for byte). `flow/els/eco.tcl` writes the routed
  top again with the new partition's views.
* `signoff/link_pair_eco.toml` and `signoff/els_eco.toml`, on the same
  locked limits, each with a `[frozen]` table against release 1.1.1's
  routed database of its level and goals of its own (no start cell moved,
  resized or removed in the partition, nothing changed at the top).

The specification (Scan) and the interface (Scan, with a table of the
words in each test phase) give the behaviour, and doc/design_review.rst
rows E1 to E3 the review of the ECO plan. Release notes:
[doc/release_notes.rst](doc/release_notes.rst).

Release 1.2 is commit `1e6e74a`, tagged `v1.2`. Release 1.1.1 is commit
`0aaff81` (tag `v1.1.1`), release 1.1 `0508eb4` (`v1.1`) and release 1.0
`9ebf16b` (`v1.0`). This commit still builds release 1.1.1's databases
exactly (above); the earlier tags were not built again for this release.

Every figure in this section and under Targets comes from one
clean-checkout run of `make signoff SIGNOFF_ARGS=--record` of commit
`1e6e74a`: a fresh clone, build/ linked to a new, empty folder, the locked
files beside the clone, threads pinned at 8 (4 for sign-off). It built
release 1.1.1 at both levels to GDS, then the ECO, ran the sign-off command
whole on `link_pair_eco` and then on `els_eco`, the project's simulations
and target scripts on the ECO'd layouts and `make handoff` from the ECO'd
databases; then `signoff run --release` ran on each ECO configuration, one
after the other. The frozen design's own sign-off was not run again: its
DEFs equal those of release 1.1.1's release run, whose verdicts stand
(`make signoff-link_pair signoff-els` runs it). The commits after
`1e6e74a` change documents, run records (runs/signoff.csv as the run's
`--record` wrote it among them) and the wording of the `els_eco` pending
row, which names this run's try. The run's record is
runs/clean_checkout_run_1_2.rst, the development runs are in
runs/release_1_2_development.rst, and the verdicts in
runs/signoff_excerpts.rst.

### What is signed off

* `link_pair_eco` is signed off: SIGNOFF PASS in the whole run (28 checks,
  `frozen` and the lock among them), and SIGNOFF PASS again with `signoff
  run --release` (29 checks, the recorded figures among them).
* `els_eco` is not signed off by the command. Its whole run gives SIGNOFF
  OPEN: 29 checks pass, `frozen` among them, and the one open item is
  `macros:overlap`, the `tool:` row of release 1.1.1 listed again under
  `els_eco` (signoff/pending): the check reads `link_pair` as its
  rectangular LEF outline and counts each SRAM standing in a partition's
  notch as an overlap, and the kit's technology LEF defines no OVERLAP
  layer, so the partition's LEF can't describe the notch. The floorplan
  check (`make check-els`) stands in and passes. `signoff run --release`
  prints `SIGNOFF FAIL els_eco (not signed off): 30 passed; failed: macros;
  not applicable: antenna, rebuilt, faults`, since a release allows
  nothing open.
* `frozen` passes at both levels: the partition's ECO added 290 cells and
  removed, resized and moved none (559 nets rerouted, the 264 word
  registers' QN nets and `scan_en`'s among them, and the new ones); the top
  has nothing added, removed, resized, moved or rerouted.
* Both outline goals (`die_area_um2`) pass: 7,167.1 um2 against 7,168 and
  48,112.6 um2 against 48,113.
* Every project target script passes on the ECO'd layouts, with the two
  listed misses of release 1.1.1 (starting utilization, below).

### Release 1.2 against release 1.1.1

Release 1.1.1 from its clean-checkout run of commit `1be4c3e`; release 1.2
from the run above (sign-off runs `link_pair_eco_1` and `els_eco_1` in
runs/runs.csv). The words' slacks come from `make
word-slack` on each run's sign-off parasitics.

| figure | release 1.1.1 | release 1.2 | measured by |
|---|---|---|---|
| verdict, partition / top | PASS / OPEN on `macros` | PASS / OPEN on `macros` | sign-off |
| `frozen`: cells added, removed, resized, moved, partition | | 290, 0, 0, 0 | sign-off `frozen` |
| `frozen`: nets rerouted, partition | | 559 | sign-off `frozen` |
| `frozen`: cells added, removed, resized, moved, nets rerouted, top | | 0, 0, 0, 0, 0 | sign-off `frozen` |
| setup at SS, partition / top | +59.0 / +101.7 ps | +58.4 / +100.7 ps | sign-off `slack` |
| hold at FF, partition / top | +8.4 / +7.0 ps | +8.0 / +7.0 ps | sign-off `slack` |
| words' output setup in `func` at SS, partition / flat | +601.8 / +250.9 ps | +583.9 / +232.3 ps | `make word-slack` |
| words' output hold in `func` at FF, partition / flat | +34.0 / +199.5 ps | +44.4 / +210.7 ps | `make word-slack` |
| words in `shift`, flat | hold +33.3 ps at FF on the `tx_clk` delay | no timing path (`scan_en` at 1) | `make tx-word-hold` |
| tx scan outputs' hold in `shift` at FF, flat | | +64.0 to +96.6 ps | `make tx-word-hold` |
| words idle before the first shift edge, SS / FF | | 866.0 / 479.6 ps | `make idle-word-timing` |
| flat timing: setup SS, hold FF `func`, hold SS and FF `shift` | +101.1, +7.0, +18.7, +7.0 ps | +100.5, +7.0, +18.8, +7.0 ps | `make flat-timing` |
| `tx_clk` insertion at SS / with OCV / at FF | 289.8 / 308.9 / 170.7 ps | 289.9 / 309.0 / 170.7 ps | `make clock-targets` |
| `core_clk` insertion at SS, skew | 307.7 ps, 74.9 ps | 307.7 ps, 74.9 ps | `make clock-targets` |
| hold-repair share, partition / top | 1.30% / 3.94% | 1.29% / 3.94% | `make hold-share` |
| largest median slack of a hold-cell group, partition / top | 25.8 / 35.5 ps | 25.8 / 35.4 ps | hold-repair report |
| placed cells, partition / top's own / in all | 20,282 / 56,315 / 137,443 | 20,572 / 56,315 / 138,603 | sign-off `placement` |
| standard-cell area, partition | 4,240.1 um2 | 4,265.2 um2 | sign-off `placement` |
| power (TT, `test=workload`), partition / top | 7.13 / 89.31 mW | 7.20 / 89.56 mW | sign-off `power` |
| static IR drop, partition / top | 0.38% / 0.90% | 0.38% / 0.90% | sign-off `ir` |
| mutants caught, partition / top | 28 of 30, 20 of 20 / 29 of 30, 19 of 20 | the same | sign-off `mutants` |
| line rate (`bench_line_rate_permille`) | 1000 | 1000 | testbench `test=workload` |

### The blocking at gate level

Sign-off's equivalence and RTL checks hold `scan_en` at 0 (under
`[[inserted]]`), so they prove the ECO'd netlists equal to the patched RTL
in mission mode but can't see the gates. Three checks see them:

* The testbench in sign-off's gate-level runs (`gatesim`, every run from
  four starts): at the partition the ECO'd netlist stands for `u_pair0`,
  at the top the top's netlist runs with the patched partitions' RTL. Every
  run checks the words idle at each `tx_clk` edge with `scan_en` high, in
  `test=core_reset` under a backlog on every link. The bench does not
  prove the exact cycle of the fall: a gate released a few cycles late
  would pass it (open items).
* The scan shift simulation of the routed netlists (`make
  scan-shift-link_pair-eco`, `make scan-shift-els-eco`): every word bit is
  0 as `scan_en` rises and after every shift edge (7,840 samples), and in
  the capture cycle each of the 264 (partition) or 1,056 (top) bits equals
  its register, which the check traces back to the register of its name.
  Every chain passes as before. It fails on release 1.1.1's netlist.
* `make idle-word-timing`, the delays on the ECO'd netlist and its
  parasitics with `scan_en` switching: the words are idle 304.6 ps (SS)
  after `scan_en` at the partition's pin, 866.0 ps (SS) and 479.6 ps (FF)
  before the earliest first shift edge that `scan_en`'s setup at the scan
  flops allows.

### Hand-off views

`make handoff` writes, for each level, the GDS (merged with the standard
cells, the top's with the partitions' GDS), the LEF abstract, Liberty at
SS, TT and FF (`func`, one corner a session), the netlist with and without
physical-only cells, the SPEF of each corner that sign-off extracts, the
`func` and `shift` SDCs with every budget's reference pin named, the
hold-repair report and the abstract check, into build/handoff/LEVEL/ with a
manifest (size, SHA-256, make target and commit of each file). `make
signoff` hands off the ECO'd databases (`TARGETS_ECO=1`); the partition's
abstract is release 1.1.1's. None of it is committed. In the release run the abstract check passed both
levels at SS and FF, the partition's hand-off LEF equals release 1.1.1's,
and the hold-repair report gave 1.29% and 3.94% of the cell area against
the 8% limit, with no group's median slack above 35.4 ps. The manifests
name the commit as `1e6e74a...-dirty`, since the run's `--record` had
rewritten runs/signoff.csv in the clone. The integration notes say how to
use the views.

### Open items and known weaknesses

Each is written up where it is measured.

* `els_eco:macros:overlap` (and `els:macros:overlap` for the frozen
  configuration), the sign-off command's `tool:` row above.
* The testbench does not prove the exact cycle in which the words follow
  their registers again after `scan_en` falls: it checks, after a reset,
  the abort word and traffic, so a gate released a few cycles late would
  pass it. The scan shift simulation checks the capture cycle on the routed
  netlists, and the RTL gate is combinational. The bench drives `scan_en`
  under the functional clocks and not at the 100 MHz shift clock, and does
  not raise it exactly on a `tx_clk` edge.
* A capture cycle shows the word registers, which hold scan data, since
  the block has no static test-mode input; the specification states it, and
  the SerDes must ignore the words in test.
* The partition's `[frozen]` table keeps logic, placement, clock tree,
  ports, pins, pin order and outline, but not the netlist: the ECO moves the
  input of each of the 264 output inverters from its register to the new
  gate, which the netlist item counts as 264 changes. The words' pins are
  excepted from logic, since their logic is the change.
* The top's ECO database differs from release 1.1.1's by the comment line
  that opens its DEF, which names the ECO: sign-off's `frozen` check
  refuses a start whose content equals the final file.
* Four of the new gates stand up to 4.8 um from their inverters, since the
  rows above the tx band are full there.
* Weaknesses of the release 1.2 checks: the scan shift's word check finds
  each word's register by the name pattern of the RTL (a renamed register
  fails its structure check), and its second sample as `scan_en` rises
  adds little, since the registers then hold the captured values; the
  testbench counts descriptors offered while it ignores the ports in the
  scan phase as lost to a core reset in its summary line; the fault case
  with words held idle patches the ECO copy with the default fuzz, so a
  change of the gate's lines in the ECO patch stops that case with an
  error; and the ECO's level figures take the starting utilization from
  release 1.1.1's floorplans, which the ECO keeps.
* The `tx_clk` delay of release 1.1.1 stays (the top is frozen). The words
  no longer need it in `shift`, and the tx scan outputs need at most 6.4 ps
  of its 70.4 ps at FF; trimming it needs `shift` views or flat timing,
  and is later work.
* Starting utilization, listed in signoff/pending under
  `link_pair_starting_utilization` and `els_starting_utilization`: 61.3%
  against 60% in the partition and 51.1% against 54% at the top, each
  outside the 0.26 and 0.16 points that rounding to rows and sites
  explains (specification, Starting utilization). The partition's outline
  was sized at 60% with a shallower notch, which the top's routing band
  then deepened. The top's outline is fixed by the upright SRAMs' height
  and the 4:1 shape, and its routing band and south rows hold no logic.
  The outline is frozen with the RTL.
* The `tx_clk` delay is five buffers a pair, one more than release
  1.1.1's routed layout needed with the same 10 ps margin. The top's tree
  stage sizes it in the flow's reading before routing, which puts the top's
  clock tree 20 to 27 ps (FF) later than extraction does; on release
  1.1.1's routed layout the SerDes words kept 33.3 ps of hold at FF and
  needed about 37 ps of the chain's 71 ps (`make tx-word-hold`). `tx_clk`
  insertion is 289.9 ps at SS, inside the 300 ps target by 10.1 ps
  (runs/tx_clk_delay.rst).
* The top's route stage leaves the words' and tx scan outputs' `shift`
  hold to that delay and repairs none of it; the final stage only checks
  it on the flow's extraction and stops the build if it misses. A layout
  where the delay falls short would need a repair step that does not
  exist yet.
* The partition's lagged hold pass takes one lag for both corners, 55 ps:
  the largest hold lag (`core_clk`'s late arrival at the partition's pins
  less `tx_clk`'s early one) seen over the development builds, 49.8 ps,
  rounded up, and 5 ps more. Release 1.1.1's top, which release 1.2 keeps,
  gives 15.0 to 20.5 ps at FF and 16.1 to 22.6 ps at SS, so the pass pads
  for about 32 ps more lag than this build has; it added 18 cells on 9 ends
  (runs/release_1_1_1_development.rst).
* The top's tree builder buffers the trunk's root net again, with one or
  two buffers chosen afresh in each build, so the trunk is not the fixed
  structure that the top's tree stage describes, and `core_clk` reaches the
  partitions' pins up to 21 ps later in one build than in another. Keeping
  the tree builder off the trunk's nets was not tried; the 55 ps setting
  allows for the change seen, and the top's lag lines say whether a build
  stays within it.
* The top's hold-repair share (release 1.1.1's layout, kept in 1.2) rose from 3.06% in release 1.1 to 3.94%, on
  the same top flow: 3,777 cells serve input ports (2,581 in release 1.1),
  with a median slack of 35.5 ps at FF (21.0 ps), binding in `shift`. The
  growth is at the top's route stage: its first hold repair, on the flow's
  estimate before detailed routing, found 22 ends and added 1,558 cells,
  where release 1.1, built again from its tag on this machine with the same
  3,195 hold cells as its release, found 19 and 8 and added 478; the tree
  stage added 2,748 against 2,604. The route stage reads the top's clock
  tree 20 to 27 ps (FF) later than extraction does, so cells sized there
  over-pad. Why this build put more ends within the repair's margin was not
  found; leaving the input ports' hold out of the route stage's repair, as
  the words' already is, is the next step. The share stays inside the 8%
  limit and below release 1.0's 5.11%, and no group's median exceeds the
  60 ps target.
* The hold-repair report's `run` line names the last route row of
  runs/runs.csv for its configuration. The ECO configurations have none,
  so in the release run it printed `unrecorded`; its figures are those of
  the sign-off runs `link_pair_eco_1` and `els_eco_1`.
* The flow eases its output budgets by the smallest late-less-early
  spread over the loaded corners, so at SS it still reads outputs about 18
  ps tighter than sign-off. With two corners loaded it may also take a
  different reference register than sign-off's one-corner sessions (1.5
  ps on release 1.0's layout), and sign-off's flat mean counts the
  partitions' registers, which the flow's top sessions can't (4 to 5 ps).
  The first and the last leave the flow on the safe side for the top's
  output hold; the second can go either way (runs/timer_correlation.rst).
* In a development checkout, a change to the flow library followed by
  `make final-els` alone remakes the partition's placement and its placed
  timing view, which then stands in for the routed one at the top (it did
  once in development: runs/release_1_1_development.rst). Make the
  partition's back end and views first, as `make signoff` does.
* The partition's Liberty views are pessimistic against flat timing by up
  to 16.2 ps (SS) on `core_rst_n` and 11.7 ps on the configuration
  controls (18.4 and 12.0 ps in release 1.1). The abstract check passes
  them, since a pessimistic view hides no miss (runs/abstract_check.rst).
* The floorplan check in CI judges the placed design's utilization within
  3 points (partition) and 5 (top), a wider bound than the level figures'
  rounding tolerance for the starting utilization.
* Mutants that survive every test: the sign-off bars are met, with 28 of 30 and 20 of 20 caught in the partition and 29 of 30 and 19 of 20 at the top (26 of 30 and 14 of 20 needed). For the four survivors no
  port-level test was written. The reasons below rest on reading the RTL
  and on the committed runs named with them:
  * Bit 0 of link 1's synchronized read pointer stuck at 1 (partition). The
    write side then sees the FIFO emptier than it is at times, which breaks
    the specification's FIFO occupancy rule. `make fifo-occupancy` checks
    that rule at every `tx_fifo` in every bench run, and `make
    fifo-occupancy-case` shows it failing on this mutant. The sign-off
    command's mutant runs see only ports and simulate a netlist without
    assertions, so it still counts the mutant as a survivor: at the
    specified clocks no word is lost or reordered, and the visible effect
    is a read request moved by a cycle.
  * An inverted clock at staging entry 8's clock gate (partition). The
    entry captures the same word half a cycle early, which could only show
    if the entry were written and drained in one cycle. That needs a write
    into a full 14-entry ring, which can't happen: each pick reserves four
    entries and the request port takes at most four words per read.
  * The initial-count step of descriptor port 1 taken as always set in its
    event count (top). The refcount reads the count only for INIT events,
    where the step is set in both designs.
  * The refcount read valid flag left out of the core reset (top). The
    reset lasts at least four cycles, so the flag only changes SRAM pins
    while the reset holds, and no output.
  The sign-off command's proof ran out of time on the last three, which it
  would otherwise replace. No simulation compares them with the design.
* The top synthesizes to 39,878 cells and 10,984 flops against the 16,000
  cells planned, and a partition to 18,017 against 27,000 (17,978 from
  release 1.2's patched RTL, the equivalence reference). Placed, the
  design has 138,603 cells against the planned 124,000 (137,443 in release
  1.1.1, 144,092 in release 1.0). The specification
  (Size of the top) gives each unit's share and lists five later
  area-recovery items. Nothing was added or cut to move these.
* All-multicast traffic runs below line rate, because an update holds its
  bank for two cycles (specification, Sustained rates): 756 per mille in
  `test=rates` with the SerDes clocks at the tolerance's ends, and 756 to
  900 over seeds 1 to 5 of that run.
* A link queues one copy every other cycle (dropped copies one a cycle); the
  demand at line rate is 0.25.
* The kit has no GDS of the SRAM, so sign-off takes it as a black box, and
  its Liberty is typical only, so every timing figure is an estimate.

## Targets

Figures from the clean-checkout run of commit `1e6e74a` (release 1.2;
sign-off runs `link_pair_eco_1` and `els_eco_1` in runs/runs.csv, and the
target scripts on the ECO'd layouts). Figures marked "inside" come from the
partition ECO stage's final report on its extracted wires (SS).

| target | limit | link_pair | els (top) | measured by |
|---|---|---|---|---|
| setup at SS, 850 MHz | slack >= 0 | +58.4 ps | +100.7 ps | sign-off `slack` |
| hold at SS and FF, func and shift | slack >= 0 | +8.0 ps (FF) | +7.0 ps (FF) | sign-off `slack` |
| flat setup and hold across the levels | slack >= 0 | | setup +100.5 ps (func SS); hold +7.0 ps (func FF), +18.8 ps (shift SS), +7.0 ps (shift FF) | `make flat-timing` |
| core_clk insertion, port to any register or SRAM pin | <= 590 ps | 171.5 ps inside | 307.7 ps (SS), 189.4 ps (FF) | `make clock-targets` |
| core_clk skew, block-wide | <= 100 ps | 10.9 ps inside | 74.9 ps (SS), 50.5 ps (FF) | `make clock-targets` |
| tx_clk insertion, each partition | <= 350 ps; release target 300 ps at SS | 168.5 ps inside | 289.9 ps (SS), 309.0 ps with OCV, 170.7 ps (FF) | `make clock-targets` |
| tx_clk skew, each partition | <= 80 ps | 2.9 ps inside | 2.4 ps (SS), 2.6 ps (FF) | `make clock-targets` |
| hold-repair cells | <= 8% of cell area | 1.29% | 3.94% | `make hold-share`, hold-repair report |
| hold-cell groups' median slack | release target <= 60 ps | 25.8 ps | 35.4 ps | hold-repair report |
| SLVT cells | <= 25% | 0% | 0% | `make level-figures` |
| static IR drop | 1.0% (partition), 1.5% (top) | 0.38% | 0.90% | sign-off `ir` |
| starting utilization | 60%, 54% | 61.3% (listed miss; release 1.1.1's floorplan) | 51.1% (listed miss) | `make level-figures` on release 1.1.1 |
| channels between partitions | <= 12 um | | 11.664 um | `make level-figures` |
| outline | about 4:1; 7,168 and 48,113 um2 | 99.792 x 71.82 um with a 34.992 x 12.96 um notch | 436.752 x 110.16 um (3.96:1) | sign-off `goals` |
| pick to first word in staging | <= 13 core cycles | 9 | | `make latency` |
| throughput (`line_rate_permille`) | 1000 | 1000 | | testbench `test=workload` |
| placed cells | about 124,000 | 20,572 each | 56,315 of its own (138,603 in all) | sign-off `placement` |
| words idle in `shift` (release 1.2) | idle from the first cycle with `scan_en` high | 866.0 ps (SS), 479.6 ps (FF) before the first shift edge | every word 0 in 7,840 shift samples | `make idle-word-timing`, `make scan-shift-els-eco` |

## Building and testing

The test command, which CI runs through `.ci/run`:

    make ci

It runs the sign-off command on the sources, the testbench, coverage and
the mutants of both levels and of the release 1.2 partition with its
patched RTL and testbench, the flow of both levels through placement with
the partition's equivalence proof, the floorplan and flow checks and their
fault cases, the four-state, latency, FIFO occupancy and scan shift
simulations with their fault cases (the scan shift's word check among
them), the hold-repair report's and the layout digests' fault cases, the
patched testbench's fault cases on release 1.1.1's RTL, and the early
sign-off of both levels, in parallel lanes of at most 15 threads, and ends
with the pass and fail counts. In a fresh clone of commit `40bf424` (the
same code as `1e6e74a`) with an empty HOME it passed 22 of 22 steps in
1,068 s (18 minutes) beside the release run's top sign-off, and in one of
`3ab45d7`, after the release's records, 22 of 22 in 883 s (15 minutes) on
an otherwise idle machine.

Other targets:

| target | what it does |
|---|---|
| `make bench` | the 12 testbench runs in the simulator |
| `make model` | the Murphi models of handle ownership and the refcount pipeline (needs Debian's `rumur`; about 5 minutes, outside CI) |
| `make place-link_pair`, `make place-els` | synthesis to placement of a level |
| `make finish-link_pair gds-link_pair views-link_pair`, `make signoff-link_pair` | the partition's back end, GDS and views, and its whole sign-off run |
| `make final-els`, `make signoff-els` | the top's back end and its whole sign-off run (`SIGNOFF_ARGS=--record` writes runs/signoff.csv) |
| `make signoff` | release 1.1.1 at every level from a clean checkout to GDS, the ECO on it, `make frozen-layouts`, the sign-off command on each ECO configuration, the simulations, the target scripts on the ECO'd layouts and `make handoff`, with each step's time and memory in build/signoff_steps |
| `make eco-link_pair`, `make eco-els`, `make signoff-link_pair_eco`, `make signoff-els_eco` | release 1.2's ECO stages on the routed databases of release 1.1.1 (build/link_pair_eco, build/els_eco), with GDS and views, and their whole sign-off runs |
| `make frozen-layouts` | every stage's DEF at both levels against release 1.1.1's release run (runs/release_1_1_1_layouts.sha256) |
| `make scan-shift-link_pair-eco`, `make scan-shift-els-eco`, `make idle-word-timing`, `make eco-bench` | the words in test on the ECO'd netlists and the patched testbench on the patched RTL (each with `-case` targets) |
| `TARGETS_ECO=1` | points the target scripts and `make handoff` at the ECO'd layouts and their sign-off runs (`make word-slack`, `make word-slack-table` compare the words' slacks) |
| `make flat-timing`, `make clock-targets`, `make hold-share`, `make level-figures`, `make tx-word-hold` | the targets that the sign-off command does not measure (each `-case` target must fail on its fault case) |
| `make fifo-occupancy`, `make four-state`, `make latency`, `make scan-shift-link_pair`, `make scan-shift-els` | the project's own simulations (each with a `-case` target) |
| `make handoff` | the hand-off views of both levels in build/handoff/LEVEL/, with `make handoff-hold` (hold-repair report) and `make abstract-check` (each level's Liberty against flat timing at its ports); `PAIR_SIGNOFF` and `TOP_SIGNOFF` name the sign-off runs |
| `make timer-correlation` | the flow's timing against sign-off's on the top's layout: the budgets' reference register, both sides of its arrival, the words' slacks and one register's clock path stage by stage, at SS and FF (runs/timer_correlation.rst) |
| `make unit-sizes` | cells and flops of every top unit from the synthesized netlist |

## Tools

The project needs the installed sign-off command, `signoff`, which judges
every level; only its SIGNOFF PASS counts as signed off. Synthesis, place and
route, simulation and equivalence checking run on the tools that
[tools/README.rst](tools/README.rst) names, with their versions and the step
each one runs; everything specific to them lives in `tools/`. OpenROAD draws
the pictures and runs the floorplan checks, Verilator runs the testbench, and
KLayout merges the GDS. The kit is ASAP7 as installed with
OpenROAD-flow-scripts (`$FLOW_HOME/platforms/asap7`).
