# Mbale-ELS

Mbale-ELS is the egress link scheduler of a fabric element chip: it queues
cell descriptors per link and class, reads the cells from the chip's cell
memory in 64-byte fragments, interleaves the fragments of up to six classes
on each of eight 106.25 Gb/s links, and returns freed cell handles. It is
built in ASAP7 for an 850 MHz core clock at the slow corner (SS, 0.63 V,
100 C), as a top level `els` with ten SRAMs and four copies of a hardened
partition `link_pair`, each serving two links.

![Routed top of release 1.3 (run els_route_8), 436.8 x 110.2 um: four link_pair partitions with the SRAMs in their notches](doc/images/els_routed.png)

The specification is [doc/specification.rst](doc/specification.rst), the
port and register contract [doc/interface.rst](doc/interface.rst), the
review table [doc/design_review.rst](doc/design_review.rst), the notes for
the chip team [doc/integration.rst](doc/integration.rst), the release notes
[doc/release_notes.rst](doc/release_notes.rst), and the run records are
under [runs/](runs/).

## Release 1.3

Release 1.3 mends seven faults of release 1.2 in a new layout of both
levels, built from the RTL. Review rows F1 to F7 give each case and fix:

* F1: done events now get their share of the reference-count banks and the
  release port, so a paused or dropping class no longer stops every link.
* F2: the head feed closes its eight-cycle loop whatever else waits for the
  node memory, so class 0 (and a WRR class) is never skipped while it has
  a queued cell.
* F3: a configuration reply for a pair in SerDes reset no longer holds the
  configuration unit; the pair keeps one reply a link and one more, and
  loses any further reply.
* F4: the reference-count events are chosen so that no issue cycle is lost
  to a busy bank where a ready event waits for the other, and the
  specification states the multicast rates that the design keeps in steady
  state beside the banks' bound.
* F5: a read word that arrives before a link's read request is dropped.
* F6: the handle release port is a plain valid/ready port.
* F7: the top's scan stitching keeps chains off its synchronizer's first
  stage, and the chain check runs on the final layouts of both levels.

The release also holds the SerDes words idle while `scan_en` is high, as
release 1.2 did, now written into the RTL; the partition's flow puts a
buffer between each word's gate and its pin. The documents were made exact
on reset limits and timings, intake latency, the WRR pointer, the partition
ports' timing and more, and the testbench's quiet-window check after a
core reset now watches every cycle that the interface forbids.

Release 1.2's ECO steps (`flow/eco.mk`, `scripts/eco_checks.mk`, the `eco`
stages under flow/, `signoff/*_eco.toml`, `designs/*_eco.json`, `eco/` and
`make frozen-layouts`) stay in the tree but leave the build and CI: they
run at release 1.2's commit, `1e6e74a` (tag `v1.2`).

Release 1.3 is commit `a46bb54`, tagged `v1.3`; the README and release
notes that name it came after it. Release 1.2 is
`1e6e74a` (`v1.2`), release 1.1.1 `0aaff81` (`v1.1.1`), release 1.1
`0508eb4` (`v1.1`) and release 1.0 `9ebf16b` (`v1.0`). Release 1.2's final
top layout was built again from its tag on this machine, equal to its
digest, to show the chain check failing on it; the earlier tags were not
built again.

Every figure in this section and under Targets comes from one
clean-checkout run of commit `00b4b6f`: a fresh clone, build/ linked to a
new, empty folder, the locked files beside the clone, threads pinned at 8
(4 for sign-off), `make signoff SIGNOFF_ARGS=--record`. Its routed DEFs
equal those of development build 1 (`link_pair_dev13_1`, `els_dev13_1`).
The run stopped after the partition's sign-off, when make's guard against
a second whole sign-off run refused to start the top's beside this
session's `--only` runs; the top's whole sign-off then ran by hand in the
same clone, and the simulations, target scripts, hand-off views and
`signoff run --release` on the partition ran there after the clone had
moved to commit `af88646`, which changes no file that the layouts or
sign-off read. The run's record is runs/clean_checkout_run_1_3.rst, the
development runs are in runs/release_1_3_development.rst, and the verdicts
in runs/signoff_excerpts.rst.

### What is signed off

* `link_pair` is signed off: SIGNOFF PASS in the whole run (27 checks, the
  lock among them), and SIGNOFF PASS again with `signoff run --release`
  (28 checks, the recorded figures among them).
* `els` is not signed off by the command. Its whole run gives SIGNOFF OPEN:
  28 checks pass, and the one open item is `macros:overlap`, the `tool:` row
  of every release (signoff/pending): the check reads `link_pair` as its
  rectangular LEF outline and counts each SRAM standing in a partition's
  notch as an overlap, and the kit's technology LEF defines no OVERLAP
  layer, so the partition's LEF can't describe the notch. It was tried again
  on this layout, with the same 10 overlaps. The floorplan check (`make
  check-els`) stands in and passes. `signoff run --release` was not run on
  the top this time; a release allows nothing open, so it fails on the same row, as for every earlier
  release.
* Both outline goals (`die_area_um2`) pass: 7,167.1 um2 against 7,168 and
  48,112.6 um2 against 48,113, and so does the top's line-rate goal.
* The project's target scripts pass but for two clock targets, each missed
  by a fraction of a picosecond and listed in signoff/pending: `core_clk`
  skew 100.2 ps at SS against 100 ps, and `tx_clk` insertion 300.1 ps at SS
  against the 300 ps release target (350 ps limit). The hand-off's
  abstract check fails the top's views on four scan outputs (below). The
  starting utilization of both levels and the partition's placed
  utilization stay listed misses (below).

### Release 1.3 against release 1.2

Release 1.2 from its clean-checkout run of commit `1e6e74a` (its ECO
layouts); release 1.3 from the run above (sign-off runs
`link_pair_route_11` and `els_route_8` in runs/runs.csv).

| figure | release 1.2 | release 1.3 | measured by |
|---|---|---|---|
| verdict, partition / top | PASS / OPEN on `macros` | PASS / OPEN on `macros` | sign-off |
| setup at SS, partition / top | +58.4 / +100.7 ps | +50.6 / +116.8 ps | sign-off `slack` |
| hold at FF, partition / top | +8.0 / +7.0 ps | +8.1 / +7.1 ps | sign-off `slack` |
| flat timing: setup SS, hold FF `func`, hold SS and FF `shift` | +100.5, +7.0, +18.8, +7.0 ps | +116.1, +7.1, +26.5, +7.1 ps | `make flat-timing` |
| `core_clk` insertion at SS, skew | 307.7 ps, 74.9 ps | 353.8 ps, 100.2 ps (miss) | `make clock-targets` |
| `tx_clk` insertion at SS / with OCV / at FF | 289.9 / 309.0 / 170.7 ps | 300.1 (miss of the 300 ps target) / 319.5 / 174.3 ps | `make clock-targets` |
| words idle before the first shift edge, SS / FF | 866.0 / 479.6 ps | 372.9 / 206.3 ps | `make idle-word-timing` |
| words' output setup in `func` at SS, partition / flat | +583.9 / +232.3 ps | +591.6 / +242.8 ps | `make word-slack` |
| words' output hold in `func` at FF, partition / flat | +44.4 / +210.7 ps | +40.9 / +213.3 ps | `make word-slack` |
| tx scan outputs' hold in `shift` at FF, flat | +64.0 to +96.6 ps | +53.7 to +72.9 ps | `make tx-word-hold` |
| hold-repair share, partition / top | 1.29% / 3.94% | 1.94% / 3.97% | `make hold-share` |
| largest median slack of a hold-cell group, partition / top | 25.8 / 35.4 ps | 30.0 / 43.4 ps | hold-repair report |
| synthesized cells, partition / top | 17,978 / 39,878 | 18,195 / 41,164 | sign-off `size`, `make unit-sizes` |
| placed cells, partition / top's own / in all | 20,572 / 56,315 / 138,603 | 21,469 / 58,300 / 144,176 | sign-off `placement` |
| starting utilization, partition / top | 61.3% / 51.1% | 61.9% / 52.0% | `make level-figures` |
| power (TT, `test=workload`), partition / top | 7.20 / 89.56 mW | 7.34 / 90.40 mW | sign-off `power` |
| static IR drop, partition / top | 0.38% / 0.90% | 0.34% / 0.90% | sign-off `ir` |
| mutants caught, partition / top | 28 of 30, 20 of 20 / 29 of 30, 19 of 20 | 28 of 30, 20 of 20 / 27 of 30, 18 of 20 in the run; 29 of 30, 20 of 20 at the top with the newer tests (commit `5322318`) | sign-off `mutants` |
| line rate (`bench_line_rate_permille`) | 1000 | 1000 | testbench `test=workload` |
| links under a flood of dropped or paused cells, lowest | 0 per mille | 418 to 622 per mille | testbench `test=pause` |

### Hand-off views

`make handoff` writes, for each level, the GDS (merged with the standard
cells, the top's with the partitions' GDS), the LEF abstract, Liberty at
SS, TT and FF (`func`, one corner a session), the netlist with and without
physical-only cells, the SPEF of each corner that sign-off extracts, the
`func` and `shift` SDCs with every budget's reference pin named, the
hold-repair report and the abstract check, into build/handoff/LEVEL/ with a
manifest (size, SHA-256, make target and commit of each file). None of it
is committed. In the release run the abstract check passed the partition at SS and FF
and failed the top at both, on the earliest clock-to-output of four scan
outputs (open items), so `make handoff` stopped; `make -k handoff` then
wrote every view but the manifests. The hold-repair report gave 1.94% and
3.97% of the cell area against the 8% limit, with no group's median slack
above 43.4 ps; its run line names development build 1, whose DEFs the
release run repeats. The integration notes say how to use the
views.

### Open items and known weaknesses

Each is written up where it is measured.

* `els:macros:overlap`, the sign-off command's `tool:` row above (and
  `els_eco:macros:overlap` for release 1.2's ECO configuration).
* `core_clk` skew, 100.2 ps at SS against 100 ps, and `tx_clk` insertion,
  300.1 ps at SS against the 300 ps release target (350 ps limit, 319.5 ps
  with OCV), listed as `els_core_clk_skew` and `els_tx_clk_insertion_target`.
  The partition's own `core_clk` tree is 13.5 ps deeper at SS than in
  release 1.2 (mean 179.3 against 165.8 ps), which the partition's
  `tx_clk` delay follows, and the top's `core_clk` reaches the partitions'
  pins about 20 ps later than in release 1.1.1's top. Why the tree builder
  made the partition's tree deeper was not found; mending either needs a
  new layout and another clean-checkout run
  (runs/clean_checkout_run_1_3.rst).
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
  it. Release 1.3 puts the words' gates, the spare reply register and the
  grant flops into a partition whose outline did not grow.
* The multicast rates that the specification states where the banks bind
  are the lowest of eight seeds of `test=rates`, rounded down to 0.01, with
  thin margins on some seeds (one destination, one fragment: 221 per mille
  against 220 on seed 8), and one destination at four fragments runs at
  0.86 of line rate, not 1. The rates run checks only the bank-bound
  entries; its unicast and eight-link figures carry no bound.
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
* The top's tx_clk delay of five buffers a pair serves the tx scan outputs'
  hold in `shift`, which need at most 17.0 ps of its 70.6 ps at FF; the top
  sizes it before routing, where it reads the top's clock tree later than
  extraction does, and trimming it needs `shift` views or flat timing.
* The partition's lagged hold pass takes one lag for both corners, 55 ps,
  from release 1.1.1's development builds; the top's tree builder buffers
  the trunk's root again in each build, so the trunk is not the fixed
  structure that the top's tree stage describes.
* The top's hold-repair share, 3.97% (3,554 cells on input ports), stays
  inside the 8% limit; leaving input ports out of the route stage's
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
  At the top, 27 of 30 and 18 of 20 were caught in the run: the port-1
  initial-count step stuck at 1 (the count is read only for INIT events,
  where the step is set), and four in the new logic of other instances
  than the tests exercised (a spare reply register of pairs 2 and 3, and
  link 4's refill flag). The tests now cover those instances (every pair's spare and
  every class of every link in the head feed), and sign-off's source checks
  on commit `5322318` caught 29 of 30 and 20 of 20 at the top, with only
  the port-1 initial-count step left. The reasons rest on reading the RTL
  and on the runs named in runs/release_1_3_development.rst.
* The top synthesizes to 41,164 cells and 11,217 flops against the 16,000
  cells planned, and a partition to 18,195 against 27,000; placed, the
  design has 144,176 cells against the planned 124,000 (specification,
  Size of the top). Nothing was added or cut to move these.
* A link queues one copy every other cycle (dropped copies one a cycle); the
  demand at line rate is 0.25.
* The kit has no GDS of the SRAM, so sign-off takes it as a black box, and
  its Liberty is typical only, so every timing figure is an estimate.
* The top's pins are placed by the flow within their planned spans, so
  they moved by up to 8.2 um from release 1.2's (integration notes, pin
  table); a chip that fixed release 1.2's pin positions must take the new
  ones.
* The router's own report leaves 354 markers in the partition, all between
  pins and the die's notch, as in every release; sign-off's DRC finds none.
* The testbench's check that `desc_ready` rises after a core reset allows
  12 cycles where the design takes 8 (`h+8`), its estimate of a reset's
  last cycle is loose, and its handling of read requests around the window
  still uses the old 16-cycle span; the quiet-window check itself fails any
  read request before `h+25`.
* The partition-port timing table's `stop` and register-write rows were not
  measured again after the mends (the modules behind them are unchanged).
* The top's Liberty views give the earliest clock-to-output of the
  partitions' first `core_clk` chain outputs (`scan_out[0]`, `[3]`, `[6]`,
  `[9]`) 14.8 ps later than flat timing at SS, beyond the abstract check's
  11 ps tolerance, and beyond its 6 ps at FF: optimistic for a hold check at
  the chip on those outputs. `make handoff` stops there; `make -k handoff`
  writes every other view. Their latest clock-to-output is pessimistic by
  up to 17.6 ps, and the partition's own views are within 4 ps on the same
  ports, so the difference lies between the partitions' pins and the top's.
  Its cause was not found; release 1.2's views passed the check.

## Targets

Figures from the clean-checkout run of commit `00b4b6f` (release 1.3;
sign-off runs `link_pair_route_11` and `els_route_8` in runs/runs.csv, and
the target scripts on their parasitics). Figures marked "inside" come from
the partition's own final report on its extracted wires (SS).

| target | limit | link_pair | els (top) | measured by |
|---|---|---|---|---|
| setup at SS, 850 MHz | slack >= 0 | +50.6 ps | +116.8 ps | sign-off `slack` |
| hold at SS and FF, func and shift | slack >= 0 | +8.1 ps (FF) | +7.1 ps (FF) | sign-off `slack` |
| flat setup and hold across the levels | slack >= 0 | | setup +116.1 ps (func SS); hold +7.1 ps (func FF), +26.5 ps (shift SS), +7.1 ps (shift FF) | `make flat-timing` |
| core_clk insertion, port to any register or SRAM pin | <= 590 ps | 185.4 ps inside | 353.8 ps (SS), 208.1 ps (FF) | `make clock-targets` |
| core_clk skew, block-wide | <= 100 ps | 12.9 ps inside | 100.2 ps (SS; listed miss), 55.4 ps (FF) | `make clock-targets` |
| tx_clk insertion, each partition | <= 350 ps; release target 300 ps at SS | 177.5 ps inside | 300.1 ps (SS; listed miss of the target), 319.5 ps with OCV, 174.3 ps (FF) | `make clock-targets` |
| tx_clk skew, each partition | <= 80 ps | 1.9 ps inside | 2.0 ps (SS), 2.1 ps (FF) | `make clock-targets` |
| hold-repair cells | <= 8% of cell area | 1.94% | 3.97% | `make hold-share` |
| hold-cell groups' median slack | release target <= 60 ps | 30.0 ps | 43.4 ps | hold-repair report |
| SLVT cells | <= 25% | 0% | 0% | `make level-figures` |
| static IR drop | 1.0% (partition), 1.5% (top) | 0.34% | 0.90% | sign-off `ir` |
| starting utilization | 60%, 54% | 61.9% (listed miss) | 52.0% (listed miss) | `make level-figures` |
| channels between partitions | <= 12 um | | 11.664 um | `make level-figures` |
| outline | about 4:1; 7,168 and 48,113 um2 | 99.792 x 71.82 um with a 34.992 x 12.96 um notch | 436.752 x 110.16 um (3.96:1) | sign-off `goals` |
| pick to first word in staging | <= 13 core cycles | 9 | | `make latency` |
| throughput (`line_rate_permille`) | 1000 | 1000 | | testbench `test=workload` |
| placed cells | about 124,000 | 21,469 each | 58,300 of its own (144,176 in all) | sign-off `placement` |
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
sign-off of both levels, in parallel lanes of at most 15 threads, and ends
with the pass and fail counts. In a fresh clone of commit `a46bb54` (release 1.3) with an
empty HOME it passed 20 of 20 steps in 526 s (9 minutes).

Other targets:

| target | what it does |
|---|---|
| `make bench` | the 12 testbench runs in the simulator |
| `make model` | the Murphi models of handle ownership and the refcount pipeline (needs Debian's `rumur`; about 5 minutes, outside CI) |
| `make place-link_pair`, `make place-els` | synthesis to placement of a level |
| `make finish-link_pair gds-link_pair views-link_pair`, `make signoff-link_pair` | the partition's back end, GDS and views, and its whole sign-off run |
| `make final-els`, `make signoff-els` | the top's back end and its whole sign-off run (`SIGNOFF_ARGS=--record` writes runs/signoff.csv) |
| `make signoff` | both levels from a clean checkout to GDS, the sign-off command on each, the simulations, floorplan and chain checks, the target scripts and `make handoff`, with each step's time and memory in build/signoff_steps |
| `make flat-timing`, `make clock-targets`, `make hold-share`, `make level-figures`, `make tx-word-hold`, `make word-slack` | the targets that the sign-off command does not measure (each `-case` target must fail on its fault case) |
| `make fifo-occupancy`, `make four-state`, `make latency`, `make scan-shift-link_pair`, `make scan-shift-els`, `make idle-word-timing` | the project's own simulations (each with a `-case` target); `make quiet-window-case` runs the testbench's quiet-window check on its fault case |
| `make check-link_pair`, `make check-els`, `make chains-link_pair`, `make chains-els` | the floorplan check of each placed level, and the chain check of each final layout (with `check-case-link_pair` and `chains-case-LEVEL`) |
| `make handoff` | the hand-off views of both levels in build/handoff/LEVEL/, with `make handoff-hold` (hold-repair report) and `make abstract-check` (each level's Liberty against flat timing at its ports); `PAIR_SIGNOFF` and `TOP_SIGNOFF` name the sign-off runs |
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
