# Mbale-ELS

Mbale-ELS is the egress link scheduler of a fabric element chip: it queues
cell descriptors per link and class, reads the cells from the chip's cell
memory in 64-byte fragments, interleaves the fragments of up to six classes
on each of eight 106.25 Gb/s links, and returns freed cell handles. It is
built in ASAP7 for an 850 MHz core clock at the slow corner (SS, 0.63 V,
100 C), as a top level `els` with ten SRAMs and four copies of a hardened
partition `link_pair`, each serving two links.

![Routed top of release 1.4 (run els_route_10), 436.8 x 110.2 um: four link_pair partitions with the SRAMs in their notches](doc/images/els_routed.png)

The specification is [doc/specification.rst](doc/specification.rst), the
port and register contract [doc/interface.rst](doc/interface.rst), the
review table [doc/design_review.rst](doc/design_review.rst), the notes for
the chip team [doc/integration.rst](doc/integration.rst), the release notes
[doc/release_notes.rst](doc/release_notes.rst), and the run records are
under [runs/](runs/).

## Release 1.4

Release 1.4 is a new layout of the top that closes the three target misses
of release 1.3; the partition's layout is release 1.3's, built again to the
same DEF. The RTL is release 1.3's, which mends seven faults of release 1.2
(review rows F1 to F7, release notes of 1.3).

* `core_clk` skew: the SRAMs that the tree stage left more than 10 ps
  before their target clock (it allowed 25 ps) now get delay buffers ahead
  of their own clock buffer. Block-wide skew at SS is 88.7 ps
  against the 100 ps limit (100.2 ps in release 1.3).
* `tx_clk` insertion: the tree stage's margin on the words' hold in `shift`
  is 5 ps, since its estimate reads that hold about 6 ps short of the
  timing with the partitions' views. Four delay buffers stay where five
  stood, and the insertion at SS is 275.9 ps against the 300 ps release
  target (300.1 ps in release 1.3). The words and the tx scan outputs keep
  out of the tree stage's hold repair in `shift`, as they already did at
  the route stage.
* Abstract check: flat timing read only one part of each net that crosses
  a partition's edge, the part on the driver's side. It now reads those
  nets whole (`scripts/stitch_spef.py`, read back from the timer before any
  timing), in the abstract check and in the flat timing of the target
  scripts. The top's views then agree with flat timing on every port, and
  the hand-off is complete with its manifests.

Release 1.2's ECO steps (`flow/eco.mk`, `scripts/eco_checks.mk`, the `eco`
stages under flow/, `signoff/*_eco.toml`, `designs/*_eco.json`, `eco/` and
`make frozen-layouts`) stay in the tree but leave the build and CI: they
run at release 1.2's commit, `1e6e74a` (tag `v1.2`).

Release 1.4 is commit `97076be`, tagged `v1.4`; the README and release
notes that name it came after it. Release 1.3 is `a46bb54` (`v1.3`),
release 1.2 `1e6e74a` (`v1.2`), release 1.1.1 `0aaff81` (`v1.1.1`),
release 1.1 `0508eb4` (`v1.1`) and release 1.0 `9ebf16b` (`v1.0`).

Every figure in this section and under Targets comes from one
clean-checkout run of commit `791e450`: a fresh clone, build/ linked to a
new, empty folder, the locked files beside the clone, threads pinned at 8
(4 for sign-off), `make signoff SIGNOFF_ARGS=--record`. Before its target
scripts ran, the clone moved to `d7d5f03`, which adds run records only, so
that the hold-repair report names the development build whose DEF the run
repeats (`els_dev14_3`). Its routed DEFs equal those of that build and, for
the partition, of release 1.3. The run's record is
runs/clean_checkout_run_1_4.rst, the development runs are in
runs/release_1_4_development.rst, and the verdicts in
runs/signoff_excerpts.rst. An earlier clean-checkout run, of `22d1999`,
passed every clock target but failed the hold-repair report (same
records).

### Since release 1.4

The specification's multicast table now states the slowest link's figure
set from seeds 1 to 1,024 of the rates run with a margin for the spread,
and says how the run offers the copies; the interface says what else a copy
waits for under contention, with no bound. The rates run checks all 16
entries. A sweep of the seeds also showed that the testbench's round-robin
check took a cell as queued 64 cycles after its descriptor was taken,
which intake under contention does not keep; the check now waits for
evidence from the port (runs/multicast_rates.rst). RTL and layouts are
release 1.4's. The sign-off checks that read the testbench (design, bench,
coverage, mutants, gatesim) were run again on the release 1.4 layouts with
the testbench that commit `73e63a8` holds (run on the working tree just
before that commit), runs `els_bench_1` and `link_pair_bench_1`: all five
pass on both levels, with the mutants caught as in release 1.4 (SIGNOFF
PARTIAL, since the other checks were not run again). The figures below are release
1.4's.

### What is signed off

* `link_pair` is signed off: SIGNOFF PASS in the whole run (27 checks, the
  lock among them), and SIGNOFF PASS again with `signoff run --release` (28 checks, the recorded figures among them), run in the same clone at `d7d5f03`.
* `els` is not signed off by the command. Its whole run gives SIGNOFF OPEN:
  28 checks pass, and the one open item is `macros:overlap`, the `tool:` row
  of every release (signoff/pending): the check reads `link_pair` as its
  rectangular LEF outline and counts each SRAM standing in a partition's
  notch as an overlap, and the kit's technology LEF defines no OVERLAP
  layer, so the partition's LEF can't describe the notch. It was tried again
  on this layout, with the same 10 overlaps. The floorplan check (`make
  check-els`) stands in and passes. `signoff run --release` was not run on
  the top; a release allows nothing open, so it fails on the same row, as
  for every earlier release.
* Both outline goals (`die_area_um2`) pass: 7,167.1 um2 against 7,168 and
  48,112.6 um2 against 48,113, and so does the top's line-rate goal.
* Every target script passes, and the hand-off's abstract check passes
  both levels at SS and FF. The starting utilization of both levels and the
  partition's placed utilization stay listed misses (below).

### Release 1.4 against release 1.3

Release 1.3 from its clean-checkout run of commit `00b4b6f`; release 1.4
from the run above (sign-off runs `link_pair_route_13` and `els_route_10`
in runs/runs.csv). The partition's layout is the same in both.

| figure | release 1.3 | release 1.4 | measured by |
|---|---|---|---|
| verdict, partition / top | PASS / OPEN on `macros` | PASS / OPEN on `macros` | sign-off |
| setup at SS, partition / top | +50.6 / +116.8 ps | +50.6 / +112.0 ps | sign-off `slack` |
| hold at FF, partition / top | +8.1 / +7.1 ps | +8.1 / +7.3 ps | sign-off `slack` |
| flat timing: setup SS, hold FF `func`, hold SS and FF `shift` | +116.1, +7.1, +26.5, +7.1 ps | +110.5, +7.3, +24.7, +6.2 ps | `make flat-timing` |
| `core_clk` insertion at SS, skew | 353.8 ps, 100.2 ps (miss) | 352.2 ps, 88.7 ps | `make clock-targets` |
| `tx_clk` insertion at SS / with OCV / at FF | 300.1 (miss of the 300 ps target) / 319.5 / 174.3 ps | 275.9 / 293.9 / 160.2 ps | `make clock-targets` |
| abstract check of the top's views, worst optimistic difference at SS | 14.8 ps on `scan_out[0]` (fail, tolerance 11) | pass at SS and FF, no port edge beyond the 11 and 6 ps tolerances either way | `make handoff` |
| words' hold in `shift` at FF with the partitions' views | +27.9 ps (five delay buffers) | +17.6 ps (four delay buffers) | timing of the top with the partitions' views (runs/clean_checkout_run_1_4.rst) |
| tx scan outputs' hold in `shift` at FF, flat | +53.7 to +72.9 ps | +41.7 to +73.2 ps | `make tx-word-hold` |
| words' output setup in `func` at SS, partition / flat | +591.6 / +242.8 ps | +591.6 / +268.3 ps | `make word-slack` |
| words' output hold in `func` at FF, partition / flat | +40.9 / +213.3 ps | +40.9 / +200.1 ps | `make word-slack` |
| hold-repair share, partition / top | 1.94% / 3.97% | 1.94% / 3.42% | `make hold-share` |
| largest median slack of a hold-cell group, partition / top | 30.0 / 43.4 ps | 30.0 / 37.2 ps | hold-repair report |
| placed cells, partition / top's own / in all | 21,469 / 58,300 / 144,176 | 21,469 / 57,404 / 143,280 | sign-off `placement` |
| power (TT, `test=workload`), partition / top | 7.34 / 90.40 mW | 7.34 / 90.32 mW | sign-off `power` |
| static IR drop, partition / top | 0.34% / 0.90% | 0.34% / 0.90% | sign-off `ir` |
| mutants caught, partition / top | 28 of 30, 20 of 20 / 27 of 30, 18 of 20 | 28 of 30, 20 of 20 / 29 of 30, 20 of 20 | sign-off `mutants` |
| line rate (`bench_line_rate_permille`) | 1000 | 1000 | testbench `test=workload` |

### Hand-off views

`make handoff` writes, for each level, the GDS (merged with the standard
cells, the top's with the partitions' GDS), the LEF abstract, Liberty at
SS, TT and FF (`func`, one corner a session), the netlist with and without
physical-only cells, the SPEF of each corner that sign-off extracts, the
`func` and `shift` SDCs with every budget's reference pin named, the
hold-repair report and the abstract check, into build/handoff/LEVEL/ with a
manifest (size, SHA-256, make target and commit of each file). None of it
is committed. In the release run the abstract check passed both levels at SS and FF, with none of the top's ports beyond its tolerance either way, and `make handoff` wrote every view and both manifests; the manifests call commit `d7d5f03` dirty, since the run's `--record` had written runs/signoff.csv in the clone. The hold-repair report gave 1.94% and 3.42% of the cell area against the 8% limit, with no group's median slack above 37.2 ps; its run line names `link_pair_release_4` (release 1.3's partition, the same DEF) and `els_dev14_3`, whose DEF the release run repeats. The integration notes say how to use the views.

### Open items and known weaknesses

Each is written up where it is measured.

* `els:macros:overlap`, the sign-off command's `tool:` row above (and
  `els_eco:macros:overlap` for release 1.2's ECO configuration).
* Starting utilization, listed as `link_pair_starting_utilization` and
  `els_starting_utilization`: 61.9% against 60% in the partition and 52.0%
  against 54% at the top, each outside the 0.26 and 0.16 points that
  rounding to rows and sites explains (specification, Starting
  utilization). The partition's outline was sized at 60% with a shallower
  notch and older RTL; the top's is fixed by the upright SRAMs' height and
  the 4:1 shape. The outlines are held by the top's floorplan and the
  outline goals.
* The partition's placed utilization, 63.03% against the floorplan check's
  60% within 3 points, listed as `link_pair_placed_utilization`. The
  floorplan check prints it PENDING up to the listed figure and fails above
  it. Release 1.3 put the words' gates, the spare reply register and the
  grant flops into a partition whose outline did not grow; its placement
  repair adds 431 buffers, 207 of them in the tree that drives `scan_en`
  to 8,128 scan enables, and no change to that repair was found that could
  be justified for 0.03 points (runs/release_1_4_development.rst).
* The specification's multicast rates hold for copies offered as the rates
  run offers them, and are set from 1,024 seeds with a margin of the spread
  (runs/multicast_rates.rst); no other way of offering copies was measured.
  At eight destinations of two fragments, the links of one pair ran at
  0.787 for a whole window while the others ran at 0.945 (seeds 106, 467
  and 935 of `rates_sweep_3`), which sets that entry's low figure. On seed
  106 the held pair got 0.83 of the others' done-event turns in the
  reference counts while it was ready as often; a pair whose waiting
  events are all for the busy bank misses its round-robin turn. The RTL is
  unchanged, and only that seed was looked at. The rates run's unicast and eight-link figures
  carry no bound.
* During a pair's SerDes reset the pair keeps one configuration reply a
  link and one more; further replies are lost (*Mbale-ELS interface*,
  "Resets"). A word that arrives between a read request and its answer's
  first cycle is still taken as that read's data.
* The words go idle 801.1 ps (SS) after `scan_en` at the partition's pin,
  through the buffer tree that repair builds for all of `scan_en`'s loads,
  and so 372.9 ps before the earliest first shift edge, where release 1.2's
  own short tree left 866.0 ps. A capture cycle shows the word registers,
  which hold scan data, since the block has no static test-mode input; the
  SerDes must ignore the words in test.
* The testbench does not prove the exact cycle in which the words follow
  their registers again after `scan_en` falls; the scan shift simulation
  checks the capture cycle on the routed netlists, and the RTL gate is
  combinational.
* The top's `tx_clk` delay of four buffers a pair is sized for the words'
  hold in `shift` as sign-off times it, through the partitions' Liberty
  views, which can't show that the words are gated there; flat, the words
  have no path in `shift`, and the tx scan outputs need at most
  14.8 ps of the delay at FF.
* The partition's lagged hold pass takes one lag for both corners, 55 ps,
  from release 1.1.1's development builds. With one `tx_clk` delay buffer
  fewer, the top gives 61.6 to 66.9 ps at SS (43.9 to 45.9 ps at FF) by its
  flow's final report; flat timing, which reads the partitions' paths with
  the clocks as built, passes hold in `shift` by 24.7 ps at SS and 6.2 ps
  at FF. The top's tree builder buffers the trunk's root again in each
  build, so the trunk is not the fixed structure that the top's tree stage
  describes.
* The top's hold-repair share, 3.42% (2,835 cells on input ports),
  stays inside the 8% limit; leaving input ports out of the route stage's
  repair, as the words already are, is the next step.
* The flow eases its output budgets by the smallest late-less-early spread
  over the loaded corners (runs/timer_correlation.rst), and the partition's
  Liberty views are pessimistic against flat timing on `core_rst_n` and the
  configuration controls; the abstract check passes them.
* In a development checkout, a change to the flow library followed by `make
  final-els` alone remakes the partition's placement and its placed timing
  view, which then stands in for the routed one at the top. Make the
  partition's back end and views first, as `make signoff` does.
* Mutants that survive every test. In the partition, 28 of 30 and 20 of 20
  are caught (bars 26 and 14): a stuck bit of a FIFO's synchronized read
  pointer, which `make fifo-occupancy` and its case catch but sign-off's
  port-level runs can't, and an inverted clock at staging entry 8's clock
  gate, which can't show (a write into a full 14-entry ring can't happen).
  At the top, 29 of 30 and 20 of 20 are caught: the port-1 initial-count step stuck at 1 is left
  (the count is read only for INIT events, where the step is set). The
  reasons rest on reading the RTL and on the runs named in
  runs/release_1_3_development.rst.
* The top synthesizes to 41,164 cells and 11,217 flops against the 16,000
  cells planned, and a partition to 18,195 against 27,000; placed, the
  design has 143,280 cells against the planned 124,000 (specification,
  Size of the top). Nothing was added or cut to move these.
* A link queues one copy every other cycle (dropped copies one a cycle); the
  demand at line rate is 0.25.
* The kit has no GDS of the SRAM, so sign-off takes it as a black box, and
  its Liberty is typical only, so every timing figure is an estimate.
* The top's pins are placed by the flow within their planned spans; they
  moved by up to 8.2 um from release 1.2's in release 1.3 (integration
  notes, pin table), and release 1.4 keeps release 1.3's pins and placement (equal PINS and placed DEF).
* The router's own report leaves 354 markers in the partition, all between
  pins and the die's notch, as in every release; sign-off's DRC finds none.
* The testbench's check that `desc_ready` rises after a core reset allows
  12 cycles where the design takes 8 (`h+8`), its estimate of a reset's
  last cycle is loose, and its handling of read requests around the window
  still uses the old 16-cycle span; the quiet-window check itself fails any
  read request before `h+25`.
* The partition-port timing table's `stop` and register-write rows were not
  measured again after release 1.3's mends (the modules behind them are
  unchanged).
* Flat timing now reads the nets across the partitions' edges whole; the
  target figures of earlier releases were read with only the driver's part
  of those nets and were not measured again.

## Targets

Figures from the clean-checkout run of commit `791e450` (release 1.4;
sign-off runs `link_pair_route_13` and `els_route_10` in runs/runs.csv, and
the target scripts on their parasitics). Figures marked "inside" come from
the partition's own final report on its extracted wires (SS).

| target | limit | link_pair | els (top) | measured by |
|---|---|---|---|---|
| setup at SS, 850 MHz | slack >= 0 | +50.6 ps | +112.0 ps | sign-off `slack` |
| hold at SS and FF, func and shift | slack >= 0 | +8.1 ps (FF) | +7.3 ps (FF) | sign-off `slack` |
| flat setup and hold across the levels | slack >= 0 | | setup +110.5 ps (func SS); hold +7.3 ps (func FF), +24.7 ps (shift SS), +6.2 ps (shift FF) | `make flat-timing` |
| core_clk insertion, port to any register or SRAM pin | <= 590 ps | 185.4 ps inside | 352.2 ps (SS), 208.0 ps (FF) | `make clock-targets` |
| core_clk skew, block-wide | <= 100 ps | 12.9 ps inside | 88.7 ps (SS), 50.0 ps (FF) | `make clock-targets` |
| tx_clk insertion, each partition | <= 350 ps; release target 300 ps at SS | 177.5 ps inside | 275.9 ps (SS), 293.9 ps with OCV, 160.2 ps (FF) | `make clock-targets` |
| tx_clk skew, each partition | <= 80 ps | 1.9 ps inside | 2.0 ps (SS), 2.1 ps (FF) | `make clock-targets` |
| hold-repair cells | <= 8% of cell area | 1.94% | 3.42% | `make hold-share` |
| hold-cell groups' median slack | release target <= 60 ps | 30.0 ps | 37.2 ps | hold-repair report |
| SLVT cells | <= 25% | 0% | 0% | `make level-figures` |
| static IR drop | 1.0% (partition), 1.5% (top) | 0.34% | 0.90% | sign-off `ir` |
| starting utilization | 60%, 54% | 61.9% (listed miss) | 52.0% (listed miss) | `make level-figures` |
| channels between partitions | <= 12 um | | 11.664 um | `make level-figures` |
| outline | about 4:1; 7,168 and 48,113 um2 | 99.792 x 71.82 um with a 34.992 x 12.96 um notch | 436.752 x 110.16 um (3.96:1) | sign-off `goals` |
| pick to first word in staging | <= 13 core cycles | 9 | | `make latency` |
| throughput (`line_rate_permille`) | 1000 | 1000 | | testbench `test=workload` |
| placed cells | about 124,000 | 21,469 each | 57,404 of its own (143,280 in all) | sign-off `placement` |
| words idle in `shift` | idle from the first cycle with `scan_en` high | 372.9 ps (SS), 206.3 ps (FF) before the first shift edge | every word 0 in 7,890 shift samples | `make idle-word-timing`, `make scan-shift-els` |

## Building and testing

The test command, which CI runs through `.ci/run`:

    make ci

It runs the sign-off command on the sources, the testbench, coverage and
the mutants of both levels, the flow of both levels through placement with
the partition's equivalence proof, the floorplan and flow checks and their
fault cases, the chain check's fault case on both placed levels, the
four-state, latency, FIFO occupancy and scan shift simulations with their
fault cases (the scan shift's word check among them), the quiet-window
check's fault case, the hold-repair report's fault cases, and the early
sign-off of both levels, the fault case of the stitching of nets across
the partitions' edges and that of the rates sweep, in parallel lanes of at
most 15 threads, and ends with the pass and fail counts. In a fresh clone of commit `73e63a8`
with an empty HOME it passed 22 of 22 steps in 562 s (9.4 minutes).

Other targets:

| target | what it does |
|---|---|
| `make bench` | the 12 testbench runs in the simulator |
| `make rates-sweep`, `make rates-sweep-case` | the rates run over seeds 1 to 1,024 with each multicast entry's spread and the figure its rule gives (specification, Sustained rates; 8 runs side by side, about 35 minutes), and the sweep's fault case |
| `make model` | the Murphi models of handle ownership and the refcount pipeline (needs Debian's `rumur`; about 5 minutes, outside CI) |
| `make place-link_pair`, `make place-els` | synthesis to placement of a level |
| `make finish-link_pair gds-link_pair views-link_pair`, `make signoff-link_pair` | the partition's back end, GDS and views, and its whole sign-off run |
| `make final-els`, `make signoff-els` | the top's back end and its whole sign-off run (`SIGNOFF_ARGS=--record` writes runs/signoff.csv) |
| `make signoff` | both levels from a clean checkout to GDS, the sign-off command on each, the simulations, floorplan and chain checks, the target scripts and `make handoff`, with each step's time and memory in build/signoff_steps |
| `make flat-timing`, `make clock-targets`, `make hold-share`, `make level-figures`, `make tx-word-hold`, `make word-slack` | the targets that the sign-off command does not measure (each `-case` target must fail on its fault case) |
| `make fifo-occupancy`, `make four-state`, `make latency`, `make scan-shift-link_pair`, `make scan-shift-els`, `make idle-word-timing` | the project's own simulations (each with a `-case` target); `make quiet-window-case` runs the testbench's quiet-window check on its fault case |
| `make check-link_pair`, `make check-els`, `make chains-link_pair`, `make chains-els` | the floorplan check of each placed level, and the chain check of each final layout (with `check-case-link_pair` and `chains-case-LEVEL`) |
| `make handoff` | the hand-off views of both levels in build/handoff/LEVEL/, with `make handoff-hold` (hold-repair report) and `make abstract-check` (each level's Liberty against flat timing at its ports); `PAIR_SIGNOFF` and `TOP_SIGNOFF` name the sign-off runs |
| `make stitch-spef-case`, `make boundary-check-case` | the fault cases of the stitched nets across the partitions' edges that every flat session reads (`scripts/stitch_spef.py`) and of their read-back from the timer |
| `make timer-correlation` | the flow's timing against sign-off's on the top's layout (runs/timer_correlation.rst) |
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
