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
review table [doc/design_review.rst](doc/design_review.rst), and the run
records are under [runs/](runs/).

## Status

Not signed off. The partition is; the top is not, because the sign-off
command's macro overlap check reads the notched partition as a rectangle.

* `link_pair` gives SIGNOFF PASS in a whole sign-off run
  (`link_pair_route_7` in runs/runs.csv, 26 checks, figures recorded in
  runs/signoff.csv): the layout of commit `7466a59`, on which repair at
  placement is held to the failing paths and hold is repaired against the
  top's `tx_clk` lag in `shift` (runs/link_pair_placement_repair.rst).
* `els` is routed with no router marker and has a GDS. Its whole sign-off
  run (`els_route_4`, layout of commit `7466a59`, testbench of commit
  `086cf2e`) passes 28 checks, among them routing, DRC, LVS, setup
  and hold in both modes at SS, TT and FF, slew, port buffers, IR drop, the
  gate-level runs and equivalence. The one open item is `macros:overlap`, a
  `tool:` row in signoff/pending: the check reads `link_pair` as its
  rectangular LEF outline and counts each SRAM standing in a partition's
  notch as an overlap. The kit's technology LEF defines no OVERLAP layer, so
  the partition's LEF can't describe the notch. Sign-off 1.6d, tried again
  this round, gives the same 10 overlaps. The floorplan check (`make
  check-els`) stands in and passes.
* The project's own target scripts pass on these layouts: flat timing
  across the levels in both modes at SS and FF, clock insertion and skew,
  hold-repair share, utilization, channels, SLVT share, and scan shift
  through all 16 chains of the routed netlists.
* The RTL is frozen at commit `cebf860` (specification, RTL freeze), with
  the outline: 436.752 x 110.16 um, 48,112.6 um2. The interface document's
  rule for configuration replies at a SerDes reset was corrected to the
  frozen design's behaviour at commit `2c304e8`.
* CI (`make ci`) in a fresh clone of commit `d3d37b5` with an empty HOME:
  all 13 steps passed in 26 minutes. The commits after it change the
  README and the run records only.

Open items and known weaknesses, each written up where it is measured:

* Mutants that survive every test, from the last sign-off runs (the bars
  are met: 28 of 30 and 20 of 20 in the partition, 29 of 30 and 19 of 20 at
  the top). Mutant 92 of the last round, the staging buffer's `can_send`
  ignoring the flush, is caught by `test=tx_reset`, which aims SerDes
  resets at configuration replies. For the four others no port-level test
  was written. The reasons below rest on reading the RTL and on the
  committed runs named with them:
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
* The top synthesizes to about 40,000 cells against the 16,000 planned, and
  a partition to about 18,000 against 27,000. Placed, the design has about
  144,000 cells against the planned 124,000. Nothing was added or cut to
  move these.
* All-multicast traffic runs below line rate, because an update holds its
  bank for two cycles (specification, Sustained rates): 756 per mille in
  `test=rates` with the SerDes clocks at the tolerance's ends, and 756 to
  900 over seeds 1 to 5 of that run.
* A link queues one copy every other cycle (dropped copies one a cycle); the
  demand at line rate is 0.25.
* `tx_clk` insertion is 340.0 ps against the 350 ps limit (SS), since the
  top delays `tx_clk` for the SerDes words' output hold.
* The partition pads hold on paths into its `tx_clk` registers for a lag of
  60 ps in `shift`, the top's 54 ps at SS, so at FF, where the lag is 25 ps,
  those paths carry about 35 ps more delay than needed (hold cells 2.75% of
  the partition's cell area, against 1.65% before).
* The kit has no GDS of the SRAM, so sign-off takes it as a black box, and
  its Liberty is typical only, so every timing figure is an estimate.

## Targets

Partition figures come from its sign-off run `link_pair_route_7`, top
figures from the top's sign-off run `els_route_4` and from the target
scripts on that layout (layouts of commit `7466a59`). Figures marked
"inside" come from the partition flow's final report on its extracted
wires (SS).

| target | limit | link_pair | els (top) | measured by |
|---|---|---|---|---|
| setup at SS, 850 MHz | slack >= 0 | +53.1 ps | +56.7 ps | sign-off `slack` |
| hold at SS and FF, func and shift | slack >= 0 | +6.4 ps (FF) | +7.5 ps (FF) | sign-off `slack` |
| flat setup and hold across the levels | slack >= 0 | | setup +57.8 ps (func SS), hold +6.4 ps (func and shift FF) | `make flat-timing` |
| core_clk insertion, port to any register or SRAM pin | <= 590 ps | 171.7 ps inside | 329.3 ps (SS) | `make clock-targets` |
| core_clk skew, block-wide | <= 100 ps | 11.1 ps inside | 78.1 ps (SS) | `make clock-targets` |
| tx_clk insertion, each partition | <= 350 ps | 169.7 ps inside | 340.0 ps (SS) | `make clock-targets` |
| tx_clk skew, each partition | <= 80 ps | 4.1 ps inside | 3.5 ps (SS), 4.2 ps (FF) | `make clock-targets` |
| hold-repair cells | <= 8% of cell area | 2.75% | 5.11% | `make hold-share` |
| SLVT cells | <= 25% | 0% | 0% | `make level-figures` |
| static IR drop | 1.0% (partition), 1.5% (top) | 0.37% | 0.90% | sign-off `ir` |
| starting utilization | 60%, 54% | 61.3% | 51.1% | `make level-figures` |
| channels between partitions | <= 12 um | | 11.664 um | `make level-figures` |
| outline | about 4:1 | 99.8 x 71.8 um with a 35.0 x 13.0 um notch | 436.752 x 110.16 um (3.96:1) | specification, RTL freeze |
| pick to first word in staging | <= 13 core cycles | 9 | | `make latency` |
| throughput (`line_rate_permille`) | 1000 | 1000 | | testbench `test=workload` |
| placed cells | about 124,000 | 21,315 each | 58,832 of its own (144,092 in all) | sign-off `placement` |

Excerpts of the two sign-off runs are in runs/signoff_excerpts.rst.

## Building and testing

The test command, which CI runs through `.ci/run`:

    make ci

It runs the sign-off command on the sources, the testbench, coverage and
the mutants of both levels, the partition's flow through global placement with its
equivalence proof, the floorplan and flow checks and their fault cases, the
four-state, latency and scan shift simulations with their fault cases, and
the early sign-off of both levels, and ends with the pass and fail counts.

Other targets:

| target | what it does |
|---|---|
| `make bench` | the 12 testbench runs in the simulator |
| `make model` | the Murphi models of handle ownership and the refcount pipeline (needs Debian's `rumur`; about 5 minutes, outside CI) |
| `make place-link_pair`, `make place-els` | synthesis to placement of a level |
| `make finish-link_pair gds-link_pair views-link_pair`, `make signoff-link_pair` | the partition's back end, GDS and views, and its whole sign-off run |
| `make final-els`, `make signoff-els` | the top's back end and its whole sign-off run (`SIGNOFF_ARGS=--record` writes runs/signoff.csv) |
| `make signoff` | every level from a clean checkout to GDS, then the sign-off command and the target scripts |
| `make flat-timing`, `make clock-targets`, `make hold-share`, `make level-figures` | the targets that the sign-off command does not measure |

## Tools

The project needs the installed sign-off command, `signoff`, which judges
every level; only its SIGNOFF PASS counts as signed off. Synthesis, place and
route, simulation and equivalence checking run on the tools that
[tools/README.rst](tools/README.rst) names, with their versions and the step
each one runs; everything specific to them lives in `tools/`. OpenROAD draws
the pictures and runs the floorplan checks, Verilator runs the testbench, and
KLayout merges the GDS. The kit is ASAP7 as installed with
OpenROAD-flow-scripts (`$FLOW_HOME/platforms/asap7`).
