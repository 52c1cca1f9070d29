# Mbale-ELS

Mbale-ELS is the egress link scheduler of a fabric element chip: it queues
cell descriptors per link and class, reads the cells from the chip's cell
memory in 64-byte fragments, interleaves the fragments of up to six classes
on each of eight 106.25 Gb/s links, and returns freed cell handles. It is
built in ASAP7 for an 850 MHz core clock at the slow corner (SS, 0.63 V,
100 C), as a top level `els` with ten SRAMs and four copies of a hardened
partition `link_pair`, each serving two links.

![Routed top of release 1.1.1 (run els_route_7), 436.8 x 110.2 um: four link_pair partitions with the SRAMs in their notches](doc/images/els_routed.png)

The specification is [doc/specification.rst](doc/specification.rst), the
port and register contract [doc/interface.rst](doc/interface.rst), the
review table [doc/design_review.rst](doc/design_review.rst), the notes for
the chip team [doc/integration.rst](doc/integration.rst), and the run
records are under [runs/](runs/).

## Release 1.2, in progress

Release 1.2 holds every SerDes word idle (all 132 bits zero) while
`scan_en` is high, so that the SerDes never sees scan data; with `scan_en`
low the block is release 1.1.1. It is an ECO on release 1.1.1: the frozen
RTL, testbench, constraints and flow are unchanged, and `make` still builds
release 1.1.1's databases exactly (`make frozen-layouts` holds every
stage's DEF at both levels to the digests of release 1.1.1's release run:
14 of 14 equal). The RTL and testbench changes are patches in `eco/`,
which make applies to copies under build/eco. `flow/link_pair/eco.tcl`
puts an OR gate of the register's QN and `scan_en` in front of each word's
output inverter and a buffer tree for `scan_en` on the routed partition
(290 cells, no start cell moved or resized), and `flow/els/eco.tcl` writes
the routed top again with the new partition's views. Sign-off judges them
with `signoff/link_pair_eco.toml` and `signoff/els_eco.toml`, each with a
`[frozen]` table against release 1.1.1's routed database. The development
runs are in runs/release_1_2_development.rst: the partition's whole
sign-off run passed 28 checks and failed only `record`, which a first run
without `--record` can't pass. The release's clean-checkout run of commit
`1e6e74a` had not finished when this was written, so every figure below is
still release 1.1.1's.

## Release 1.1.1

Release 1.1.1 is commit `0aaff81`, tagged `v1.1.1`; release 1.1 is commit
`0508eb4` (tag `v1.1`) and release 1.0 commit `9ebf16b` (tag `v1.0`), and
both stay buildable from their tags. It keeps the RTL and
testbench of release 1.0 and corrects release 1.1's flow in one place: the
partition's lagged hold pass now allows for the lag that a hold check from
`tx_clk` into `core_clk` sees (55 ps), which closes release 1.1's one
target miss, flat hold in `shift` at FF (release notes:
[doc/release_notes.rst](doc/release_notes.rst), with the table against
release 1.1). Every layout, sign-off and target figure below comes from one
clean-checkout run of `make signoff SIGNOFF_ARGS=--record`: a fresh clone
of commit `1be4c3e`, with build/ linked to a new, empty folder, the locked
files beside the clone, and the thread count pinned at 8 (4 for sign-off).
Both levels were built from the committed files to GDS, the sign-off
command ran whole on `link_pair` and then on `els`, followed by every
target script and `make handoff`; then `signoff run --release` ran on each
level, one after the other. The commits between `1be4c3e` and the release
change the hold-repair report's log reader, its fault cases and a CI step
(`84ce9de`, `1de508c`: the run's hand-off step failed on that reader and
was run again at `1de508c` in the same clone), documents, run records and
the wording of one pending row (among them runs/signoff.csv, as that run's
`--record` wrote it); no flow, constraint, RTL or testbench file. The
run's record is runs/clean_checkout_run_1_1_1.rst, and its sign-off
verdicts are in runs/signoff_excerpts.rst.

### What is signed off

* `link_pair` is signed off: SIGNOFF PASS in the whole sign-off run (27
  checks, the lock among them), and SIGNOFF PASS again with `signoff run
  --release` (28 checks, the lock and the recorded figures among them).
* `els` is not signed off by the command. Its whole run gives SIGNOFF OPEN:
  28 checks pass, among them the lock, routing, DRC, LVS, setup and hold
  in both modes at SS, TT and FF, slew, port buffers, IR drop, the
  gate-level runs and equivalence. The one open item is `macros:overlap`, a `tool:` row in signoff/pending: the check reads
  `link_pair` as its rectangular LEF outline and counts each SRAM standing
  in a partition's notch as an overlap, and the kit's technology LEF
  defines no OVERLAP layer, so the partition's LEF can't describe the
  notch. It was tried again with sign-off 1.6d on the layouts of
  releases 1.0 and 1.1 and again in this run, with the same 10 overlaps. The floorplan check (`make check-els`) stands in
  and passes. `signoff run --release` prints `SIGNOFF FAIL els (not signed off): 29 passed; failed: macros; not applicable: frozen, antenna, rebuilt, faults`, since a
  release allows nothing open.
* Both outline goals of the limits (`die_area_um2`) pass: 7,167.1 um2
  against 7,168 for the partition and 48,112.6 um2 against 48,113 for the
  top.
* The project's target scripts pass on the release layouts, release 1.1's
  own targets and flat timing in both modes at SS and FF among them, with
  two listed misses: the starting utilization of both levels (below).

### Release 1.1.1 against releases 1.1 and 1.0

Release 1.0 from the clean-checkout run of commit `97fe773`, release 1.1
from that of `9b58a7d`, release 1.1.1 from that of `1be4c3e`.

| figure | release 1.0 | release 1.1 | release 1.1.1 | measured by |
|---|---|---|---|---|
| setup at SS, partition / top | +53.1 / +56.7 ps | +59.0 / +120.4 ps | +59.0 / +101.7 ps | sign-off `slack` |
| hold at FF, partition / top | +6.4 / +7.5 ps | +6.5 / +7.3 ps | +8.4 / +7.0 ps | sign-off `slack` |
| flat hold in `shift` at FF | +6.4 ps | -0.5 ps (miss) | +7.0 ps | `make flat-timing` |
| `tx_clk` insertion at SS (target 300 ps) | 340.0 ps | 290.4 ps | 289.8 ps | `make clock-targets` |
| `tx_clk` insertion at SS with OCV (limit 350 ps) | 362.0 ps | 309.5 ps | 308.9 ps | `make clock-targets` |
| `tx_clk` insertion at FF | 200.6 ps | 171.5 ps | 170.7 ps | `make clock-targets` |
| lag setting of the partition's lagged hold pass | 60 ps (`tx_clk`) | 15 ps (`core_clk`) | 55 ps (`core_clk`) | flow/link_pair/setup.tcl |
| cells of the partition's lagged hold pass | 739 | 7 | 18 | hold-repair report |
| hold-repair share, partition / top | 2.75% / 5.11% | 1.31% / 3.06% | 1.30% / 3.94% | hold-repair report |
| hold cells, partition / top | 1,512 / 6,036 | 730 / 3,195 | 712 / 4,463 | hold-repair report |
| largest median slack of a hold-cell group (target 60 ps), partition / top | 180.3 / 98 ps (that report left the gated registers untimed in `shift`) | 27.1 / 45.9 ps | 25.8 / 35.5 ps | hold-repair report |
| placed cells, partition / top's own | 21,315 / 58,832 | 20,300 / 56,337 | 20,282 / 56,315 | sign-off `placement` |
| placed cells in all | 144,092 | 137,537 | 137,443 | partitions times four plus the top |
| power (TT, `test=workload`), partition / top | 7.24 / 90.53 mW | 7.14 / 89.05 mW | 7.13 / 89.31 mW | sign-off `power` |

### Hand-off views

`make handoff` writes, for each level, the GDS (merged with the standard
cells, the top's with the partitions' GDS), the LEF abstract, Liberty at
SS, TT and FF (`func`, one corner a session), the netlist with and without
physical-only cells, the SPEF of each corner that sign-off extracts, the
`func` and `shift` SDCs with every budget's reference pin named, the
hold-repair report and the abstract check, into build/handoff/LEVEL/ with a
manifest (size, SHA-256, make target and commit of each file). None of it
is committed. In the release run (its hand-off step run again after the
fix above) the abstract check passed both levels at SS and FF, and the
hold-repair report gave 1.30% and 3.94% of the cell area against the 8%
limit, with no group's median slack above 35.5 ps. The integration notes
say how to use the views.

### Open items and known weaknesses

Each is written up where it is measured.

* `els:macros:overlap`, the sign-off command's `tool:` row above.
* Starting utilization, listed in signoff/pending under
  `link_pair_starting_utilization` and `els_starting_utilization`: 61.3%
  against 60% in the partition and 51.1% against 54% at the top, each
  outside the 0.26 and 0.16 points that rounding to rows and sites
  explains (specification, Starting utilization). The partition's outline
  was sized at 60% with a shallower notch, which the top's routing band
  then deepened. The top's outline is fixed by the upright SRAMs' height
  and the 4:1 shape, and its routing band and south rows hold no logic.
  The outline is frozen with the RTL.
* The `tx_clk` delay is five buffers a pair, one more than the routed
  layout needs with the same 10 ps margin. The top's tree stage sizes it
  in the flow's reading before routing, which puts the top's clock tree 20
  to 27 ps (FF) later than extraction does; on the routed layout the SerDes
  words keep 33.3 ps of hold at FF and need about 37 ps of the chain's 71
  ps (`make tx-word-hold`). `tx_clk` insertion is 289.8 ps at SS, inside
  the 300 ps target by 10.2 ps. Sizing the delay on the routed layout was
  not tried (runs/tx_clk_delay.rst).
* The top's route stage leaves the words' and tx scan outputs' `shift`
  hold to that delay and repairs none of it; the final stage only checks
  it on the flow's extraction and stops the build if it misses. A layout
  where the delay falls short would need a repair step that does not
  exist yet.
* The partition's lagged hold pass takes one lag for both corners, 55 ps:
  the largest hold lag (`core_clk`'s late arrival at the partition's pins
  less `tx_clk`'s early one) seen over the development builds, 49.8 ps,
  rounded up, and 5 ps more. The release's top gives 15.0 to 20.5 ps at FF
  and 16.1 to 22.6 ps at SS, so the pass pads for about 32 ps more lag
  than this build has; it added 18 cells on 9 ends
  (runs/release_1_1_1_development.rst).
* The top's tree builder buffers the trunk's root net again, with one or
  two buffers chosen afresh in each build, so the trunk is not the fixed
  structure that the top's tree stage describes, and `core_clk` reaches the
  partitions' pins up to 21 ps later in one build than in another. Keeping
  the tree builder off the trunk's nets was not tried; the 55 ps setting
  allows for the change seen, and the top's lag lines say whether a build
  stays within it.
* The top's hold-repair share rose from 3.06% in release 1.1 to 3.94%, on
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
  runs/runs.csv at the time it runs, not the sign-off run it reads: in the
  release run it named the development builds `link_pair_dev111_B` and
  `els_dev111_B`, whose layouts that run reproduces; its figures are the
  release run's (`link_pair_route_10`, `els_route_7`).
* The release run's hand-off step stopped once: the hold-repair report did
  not read a lagged pass that found no end missing hold (the partition's
  route stage). The reader was fixed (commit `1de508c`, which changes that
  script, its cases and CI only) and `make handoff` ran again in the same
  clone at that commit (runs/clean_checkout_run_1_1_1.rst).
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
  cells planned, and a partition to 18,017 against 27,000. Placed, the
  design has 137,537 cells against the planned 124,000 (144,092 in
  release 1.0). The specification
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

Figures from the clean-checkout run of commit `1be4c3e` (release 1.1.1;
sign-off runs `link_pair_route_10` and `els_route_7` in runs/runs.csv, and
the target scripts on those layouts). Figures marked "inside" come from the
partition flow's final report on its extracted wires (SS).

| target | limit | link_pair | els (top) | measured by |
|---|---|---|---|---|
| setup at SS, 850 MHz | slack >= 0 | +59.0 ps | +101.7 ps | sign-off `slack` |
| hold at SS and FF, func and shift | slack >= 0 | +8.4 ps (FF) | +7.0 ps (FF) | sign-off `slack` |
| flat setup and hold across the levels | slack >= 0 | | setup +101.1 ps (func SS); hold +7.0 ps (func FF), +18.7 ps (shift SS), +7.0 ps (shift FF) | `make flat-timing` |
| core_clk insertion, port to any register or SRAM pin | <= 590 ps | 171.5 ps inside | 307.7 ps (SS), 189.4 ps (FF) | `make clock-targets` |
| core_clk skew, block-wide | <= 100 ps | 10.9 ps inside | 74.9 ps (SS), 50.5 ps (FF) | `make clock-targets` |
| tx_clk insertion, each partition | <= 350 ps; release target 300 ps at SS | 168.5 ps inside | 289.8 ps (SS), 308.9 ps with OCV, 170.7 ps (FF) | `make clock-targets` |
| tx_clk skew, each partition | <= 80 ps | 2.9 ps inside | 2.3 ps (SS), 2.5 ps (FF) | `make clock-targets` |
| hold-repair cells | <= 8% of cell area | 1.30% | 3.94% | `make hold-share`, hold-repair report |
| hold-cell groups' median slack | release target <= 60 ps | 25.8 ps | 35.5 ps | hold-repair report |
| SLVT cells | <= 25% | 0% | 0% | `make level-figures` |
| static IR drop | 1.0% (partition), 1.5% (top) | 0.38% | 0.90% | sign-off `ir` |
| starting utilization | 60%, 54% | 61.3% (listed miss) | 51.1% (listed miss) | `make level-figures` |
| channels between partitions | <= 12 um | | 11.664 um | `make level-figures` |
| outline | about 4:1; 7,168 and 48,113 um2 | 99.792 x 71.82 um with a 34.992 x 12.96 um notch | 436.752 x 110.16 um (3.96:1) | sign-off `goals` |
| pick to first word in staging | <= 13 core cycles | 9 | | `make latency` |
| throughput (`line_rate_permille`) | 1000 | 1000 | | testbench `test=workload` |
| placed cells | about 124,000 | 20,282 each | 56,315 of its own (137,443 in all) | sign-off `placement` |

## Building and testing

The test command, which CI runs through `.ci/run`:

    make ci

It runs the sign-off command on the sources, the testbench, coverage and
the mutants of both levels, the flow of both levels through placement with
the partition's equivalence proof, the floorplan and flow checks and their
fault cases, the four-state, latency, FIFO occupancy and scan shift
simulations with their fault cases, the hold-repair report's fault cases,
and the early sign-off of both levels,
in parallel lanes of at most 15 threads, and ends with the pass and fail
counts. In a fresh clone of commit `1de508c` with an empty HOME it passed
18 of 18 steps in 761 s (13 minutes) on an otherwise idle machine; at
`1be4c3e`, before the
hold-repair report's CI step was added, it passed 17 of 17 in 664 s beside
the release run's partition sign-off. The commits after `1de508c` change
documents and run records only.

Other targets:

| target | what it does |
|---|---|
| `make bench` | the 12 testbench runs in the simulator |
| `make model` | the Murphi models of handle ownership and the refcount pipeline (needs Debian's `rumur`; about 5 minutes, outside CI) |
| `make place-link_pair`, `make place-els` | synthesis to placement of a level |
| `make finish-link_pair gds-link_pair views-link_pair`, `make signoff-link_pair` | the partition's back end, GDS and views, and its whole sign-off run |
| `make final-els`, `make signoff-els` | the top's back end and its whole sign-off run (`SIGNOFF_ARGS=--record` writes runs/signoff.csv) |
| `make signoff` | every level from a clean checkout to GDS, the sign-off command on each, the target scripts and `make handoff`, with each step's time and memory in build/signoff_steps |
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
