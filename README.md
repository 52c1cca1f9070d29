# Mbale-ELS

Mbale-ELS is the egress link scheduler of a fabric element chip: it queues
cell descriptors per link and class, reads the cells from the chip's cell
memory in 64-byte fragments, interleaves the fragments of up to six classes
on each of eight 106.25 Gb/s links, and returns freed cell handles. It is
built in ASAP7 for an 850 MHz core clock at the slow corner (SS, 0.63 V,
100 C), as a top level `els` with ten SRAMs and four copies of a hardened
partition `link_pair`, each serving two links.

![Routed top, 436.8 x 110.2 um: four link_pair partitions with the SRAMs in their notches](doc/images/els_routed.png)

The specification is [doc/specification.rst](doc/specification.rst), the
port and register contract [doc/interface.rst](doc/interface.rst), the
review table [doc/design_review.rst](doc/design_review.rst), the notes for
the chip team [doc/integration.rst](doc/integration.rst), and the run
records are under [runs/](runs/).

## Release 1.0

Release 1.0 is commit `9ebf16b`, tagged `v1.0`. Every layout, sign-off and
target figure below comes from one clean-checkout run of `make signoff`: a
fresh clone of commit `97fe773`, with build/ linked to a new, empty folder
and the thread count pinned at 8 (4 for sign-off). Both levels were built
from the committed files to GDS, the sign-off command ran whole on
`link_pair` and then on `els`, followed by every target script and `make
handoff`. The commits between `97fe773` and the release change documents,
run records (among them runs/signoff.csv, as that run's `--record` wrote
it), CI's script and the place of the hand-off SDC script, and nothing that
the layouts or the testbench read. The run's record is
runs/clean_checkout_run.rst, and its sign-off verdicts are in
runs/signoff_excerpts.rst.

### What is signed off

* `link_pair` is signed off: SIGNOFF PASS in the whole sign-off run
  (26 checks), and SIGNOFF PASS again with `signoff run --release` (28
  checks, among them the lock and the recorded figures).
* `els` is not signed off by the command. Its whole run gives SIGNOFF OPEN:
  28 checks pass, among them routing, DRC, LVS, setup and hold in
  both modes at SS, TT and FF, slew, port buffers, IR drop, the gate-level
  runs and equivalence, and the one open item is `macros:overlap`, a
  `tool:` row in signoff/pending. The check reads `link_pair` as its
  rectangular LEF outline and counts each SRAM standing in a partition's
  notch as an overlap, and the kit's technology LEF defines no OVERLAP
  layer, so the partition's LEF can't describe the notch. The floorplan
  check (`make check-els`) stands in and passes. `signoff run --release`
  prints `SIGNOFF FAIL els (not signed off): 29 passed; failed: macros; not
  applicable: frozen, antenna, rebuilt, faults`, since a release allows
  nothing open.
* Both outline goals of the limits (`die_area_um2`) pass: 7,167.1 um2
  against 7,168 for the partition and 48,112.6 um2 against 48,113 for the
  top.
* The project's target scripts pass on the release layouts, with two
  listed misses: the starting utilization of both levels (below).

### Hand-off views

`make handoff` writes, for each level, the GDS (merged with the standard
cells, the top's with the partitions' GDS), the LEF abstract, Liberty at
SS, TT and FF (`func`, one corner a session), the netlist with and without
physical-only cells, the SPEF of each corner that sign-off extracts, the
`func` and `shift` SDCs with every budget's reference pin named, the
hold-repair report and the abstract check, into build/handoff/LEVEL/ with a
manifest (size, SHA-256, make target and commit of each file). None of it
is committed. In the release run the abstract check passed both levels at
SS and FF, and the hold-repair report gave 2.75% and 5.11% of the cell area
against the 8% limit. The integration notes say how to use the views.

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
* `tx_clk` insertion is 340.0 ps against the 350 ps limit at SS (200.6 ps
  at FF). The top delays `tx_clk` for the SerDes words' hold in `shift`,
  and the words need about 35 ps (SS) and 37 ps (FF) of the chain's 170 and
  99 ps. The flow's timing places the top's mean clock arrival about 26 ps
  later than sign-off's and sized the delay from that. A trial with less
  delay moved it into the words' data paths (runs/tx_clk_delay.rst). The
  fix, sizing against sign-off's reference and rebuilding the partition for
  the smaller lag, is left for a later release.
* The partition's hold repair against the top's `tx_clk` lag added 739
  cells (1.40% of its area), of which 691 stand on paths between `tx_clk`
  registers and keep 160 to 220 ps of hold slack at FF, so they serve no
  path that sign-off times (runs/hold_repair_report.rst). At the top, the
  1,946 cells on the `tx_word` paths keep more than 60 ps in `shift`.
* The partition's Liberty views are pessimistic by up to 12.4 ps (SS) on
  the configuration controls and `core_rst_n` against flat timing. The
  abstract check passes them, since a pessimistic view hides no miss
  (runs/abstract_check.rst).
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
  design has 144,092 cells against the planned 124,000. The specification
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

Figures from the clean-checkout run of commit `97fe773` (sign-off runs
`link_pair_route_8` and `els_route_5` in runs/runs.csv, and the target scripts on those
layouts). Figures marked "inside" come from the partition flow's final
report on its extracted wires (SS).

| target | limit | link_pair | els (top) | measured by |
|---|---|---|---|---|
| setup at SS, 850 MHz | slack >= 0 | +53.1 ps | +56.7 ps | sign-off `slack` |
| hold at SS and FF, func and shift | slack >= 0 | +6.4 ps (FF) | +7.5 ps (FF) | sign-off `slack` |
| flat setup and hold across the levels | slack >= 0 | | setup +57.8 ps (func SS), hold +6.4 ps (func and shift FF) | `make flat-timing` |
| core_clk insertion, port to any register or SRAM pin | <= 590 ps | 171.7 ps inside | 329.3 ps (SS), 202.3 ps (FF) | `make clock-targets` |
| core_clk skew, block-wide | <= 100 ps | 11.1 ps inside | 78.1 ps (SS) | `make clock-targets` |
| tx_clk insertion, each partition | <= 350 ps | 169.7 ps inside | 340.0 ps (SS), 200.6 ps (FF) | `make clock-targets` |
| tx_clk skew, each partition | <= 80 ps | 4.1 ps inside | 3.5 ps (SS), 4.2 ps (FF) | `make clock-targets` |
| hold-repair cells | <= 8% of cell area | 2.75% | 5.11% | `make hold-share`, hold-repair report |
| SLVT cells | <= 25% | 0% | 0% | `make level-figures` |
| static IR drop | 1.0% (partition), 1.5% (top) | 0.37% | 0.90% | sign-off `ir` |
| starting utilization | 60%, 54% | 61.3% (listed miss) | 51.1% (listed miss) | `make level-figures` |
| channels between partitions | <= 12 um | | 11.664 um | `make level-figures` |
| outline | about 4:1; 7,168 and 48,113 um2 | 99.792 x 71.82 um with a 34.992 x 12.96 um notch | 436.752 x 110.16 um (3.96:1) | sign-off `goals` |
| pick to first word in staging | <= 13 core cycles | 9 | | `make latency` |
| throughput (`line_rate_permille`) | 1000 | 1000 | | testbench `test=workload` |
| placed cells | about 124,000 | 21,315 each | 58,832 of its own (144,092 in all) | sign-off `placement` |

## Building and testing

The test command, which CI runs through `.ci/run`:

    make ci

It runs the sign-off command on the sources, the testbench, coverage and
the mutants of both levels, the flow of both levels through placement with
the partition's equivalence proof, the floorplan and flow checks and their
fault cases, the four-state, latency, FIFO occupancy and scan shift
simulations with their fault cases, and the early sign-off of both levels,
in parallel lanes of at most 15 threads, and ends with the pass and fail
counts. In a fresh clone of commit `8cf4d2f` with an empty HOME it passed
17 of 17 steps in 845 s (14 minutes), while a whole sign-off run of the top
shared the machine (load average 6 to 15). The commits after it change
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
