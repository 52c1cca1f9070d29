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

* `link_pair` gives SIGNOFF PASS in a whole sign-off run (`link_pair_route_6`
  in runs/runs.csv, 26 checks, figures recorded in runs/signoff.csv): the
  layout of commit `0eb8aa5`, with a notch 12.96 um deep and the tx scan
  output budgeted for the top (runs/els_routing_band.rst).
* `els` is routed with no router marker and has a GDS. Its whole sign-off
  run (`els_route_3`, commit `0eb8aa5`) passes 28 checks, among them
  routing, DRC, LVS, setup and hold in both modes at SS, TT and FF, slew,
  port buffers, IR drop, the gate-level runs and equivalence. `make
  final-els` at commit `13e79c1` rebuilt the same final DEF and netlist.
  The one open item is `macros:overlap`, a `tool:` row in signoff/pending:
  the check reads `link_pair` as its rectangular LEF outline and counts each
  SRAM standing in a partition's notch as an overlap. The floorplan check
  (`make check-els`) stands in and passes.
* The project's own target scripts pass on that layout (clock insertion and
  skew, hold-repair share, utilization, channels, SLVT share, scan shift
  through all 16 chains of the routed netlists), except flat timing, which
  misses hold in `shift` by 6.6 ps (below). CI's floorplan check of the
  placed partition fails on utilization (63.1% against 60% within 3 points).
* The RTL is frozen at commit `cebf860` (specification, RTL freeze), with
  the outline: 436.752 x 110.16 um, 48,112.6 um2.
* CI (`make ci`) in a fresh clone of commit `85fe17d` with an empty HOME:
  12 steps passed and `floorplan_link_pair` failed (the utilization above),
  in 27 minutes. The commits after it change the README only.

Open items and known weaknesses, each written up where it is measured:

* Flat timing (`make flat-timing`, on both levels' extracted netlists)
  meets setup and hold in `func` at SS and FF (setup +13.2 ps at SS, hold
  +7.2 ps at FF) and setup in `shift`, but misses hold in `shift` by up to
  6.6 ps (FF) on three paths inside `u_pair3` into synchronizer first
  stages, core to tx, which see the 171 ps that the top adds to `tx_clk`
  for the SerDes words' hold. In shift these flops take their scan input,
  not D, but the check times D and fails; the partition's own sign-off meets
  these paths with its balanced trees.
* The partition's placed utilization is 63.1% after the notch was deepened
  by 4.32 um and timing repair at placement began to run (CI step
  `floorplan_link_pair` fails; signoff/pending).
* Mutants that survive every test, from the last sign-off runs (the bars
  are met: 96.7% and 95.0% at the top, 93.3% and 95.0% in the partition).
  In the partition: the staging buffer's `can_send` ignoring the flush,
  which shows only as a configuration reply lost at a SerDes reset, which
  the interface allows; an inverted clock at one staging entry's clock gate;
  and bit 0 of one FIFO's synchronized read pointer stuck at 1. At the top:
  the initial-count step of descriptor port 1 taken as always set when the
  port counts its events, and the refcount read valid flag left out of the
  core reset. By reasoning only, the clock-gate mutant makes the entry
  capture half a cycle early, which a simulation without delays cannot
  show, and the pointer mutant makes the write side see the FIFO one word
  fuller. No better test was written for the last four in this session.
* The top synthesizes to about 40,000 cells against the 16,000 planned, and
  a partition to about 18,000 against 27,000. Placed, the design has about
  141,000 cells against the planned 124,000. Nothing was added or cut to
  move these.
* All-multicast traffic runs at 896 per mille against the ideal bank figure,
  because an update holds its bank for two cycles (specification, Sustained
  rates).
* A link queues one copy every other cycle (dropped copies one a cycle); the
  demand at line rate is 0.25.
* `tx_clk` insertion is 336.7 ps against the 350 ps limit, 171 ps of it the
  delay that the top adds for hold in `shift`.
* The kit has no GDS of the SRAM, so sign-off takes it as a black box, and
  its Liberty is typical only, so every timing figure is an estimate.

## Targets

Partition figures come from its sign-off run `link_pair_route_6`, top
figures from the top's sign-off run `els_route_3` and from the target
scripts on that layout (all at commit `0eb8aa5`).

| target | limit | link_pair | els (top) | measured by |
|---|---|---|---|---|
| setup at SS, 850 MHz | slack >= 0 | +55.8 ps | +10.3 ps | sign-off `slack` |
| hold at SS and FF, func and shift | slack >= 0 | +6.8 ps (FF) | +7.2 ps (FF) | sign-off `slack` |
| flat setup and hold across the levels | slack >= 0 | | setup +13.2 ps (func SS), hold +7.2 ps (func FF) and -6.6 ps (shift FF) | `make flat-timing` |
| core_clk insertion, port to any register or SRAM pin | <= 590 ps | 166 ps inside | 318.8 ps (SS) | `make clock-targets` |
| core_clk skew, block-wide | <= 100 ps | 13.2 ps | 74.9 ps (SS) | `make clock-targets` |
| tx_clk insertion, each partition | <= 350 ps | 175 ps inside | 336.7 ps (SS) | `make clock-targets` |
| tx_clk skew, each partition | <= 80 ps | 2.1 ps | 2.1 ps | `make clock-targets` |
| hold-repair cells | <= 8% of cell area | 1.65% | 5.22% | `make hold-share` |
| SLVT cells | <= 25% | 0% | 0% | `make level-figures` |
| static IR drop | 1.0% (partition), 1.5% (top) | 0.35% | 0.90% | sign-off `ir` |
| starting utilization | 60%, 54% | 61.3% | 51.1% | `make level-figures` |
| channels between partitions | <= 12 um | | 11.664 um | `make level-figures` |
| outline | about 4:1 | 99.8 x 71.8 um with a 35.0 x 13.0 um notch | 436.752 x 110.16 um (3.96:1) | specification, RTL freeze |
| pick to first word in staging | <= 13 core cycles | 9 | | `make latency` |
| throughput (`line_rate_permille`) | 1000 | 1000 | | testbench `test=workload` |
| placed cells | about 124,000 | 20,763 each | 58,105 of its own (141,157 in all) | sign-off `placement` |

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
