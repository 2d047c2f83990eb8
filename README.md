# Kongur-FEC

Kongur-FEC is the packet-level loss-repair block of one 400G port of a scale-out
AI NIC, in ASAP7 at 1.35 GHz. The encoder XORs every 4 KB data packet of the
transmit stream into a row parity and a diagonal parity over eight fabric paths
and sends both as parity packets. The decoder XORs every arrival into its row
and diagonal accumulators and rebuilds a lost packet as soon as one of its
equations misses only that packet, which can cascade. The 1024-bit data path is
cut into four hardened slices (`fec_slice`, one 256-bit quarter each, twelve
256x128 SRAMs each) under a top (`fec_top`) that holds all control and drives
the slices in lockstep.

![Routed block: four slices in a row, top logic and its two SRAMs in the centre](doc/images/fec_top_routed.png)

This is release 1.2 of the block (`RELEASE` in the Makefile), built from
commit `f90e7c4`. Release 1.2 adds a counter clear: writing CTRL bit 2
(CLEAR) zeroes the ten counters without a reset, at the core edge that takes
the snapshot carrying the clear back, so a read-and-clear loses no event and
counts none twice, and STATUS bit 5 (CLEAR_BUSY) tells software when that
snapshot has arrived. It is described in the Kongur-FEC Interface
Specification (sections 6 and 7.3) and the integration notes (section 3.4).

The change was made after sign-off, as an ECO on the routed database of
release 1.1's top, and the slices are release 1.1's. Release 1.1's RTL,
bench, cases, flow scripts and settings are unchanged, so `make` still
builds release 1.1's levels exactly (commit `f932aec`, run 019), and the
change lives in `eco/counter_clear/`: a patch of the RTL and one of the
bench, which `make` applies to a copy in the build folder, and one scripted
layout stage that edits the routed top (`make gds-eco`). The stage adds 301
cells and removes 2, moves and resizes none, and reroutes only the 588 nets
whose pins changed (590 with the two nets of the removed cells), with every
other wire held. The ECO's own sign-off
configuration, `signoff/fec_top_eco.toml`, starts its frozen check from
release 1.1's routed top. The runs behind the change are in
[runs/020-counter-clear-eco.rst](runs/020-counter-clear-eco.rst). Release
1.0 stays buildable from commit `87045a4` (`git checkout 87045a4`, then
`make signoff`), and its figures are in run 009.

Release 1.2's design is signed off by whole runs but not yet by a release
run. In run 020, release 1.1 was rebuilt from an empty build folder (its
final DEFs match the hashes in `eco/counter_clear/base.sha256`, and its
sign-off slack equals run 019's), the ECO stage was applied, and the whole
sign-off runs gave SIGNOFF PASS fec_slice (28 checks, `lock` included) and
SIGNOFF PASS fec_top_eco (30 checks), one after the other in that build
folder. Every project check of the ECO's block passed but one: flat timing
at SS and FF, clock arrival, cell mix, port budgets, hand-off timing, the
layout check, scan shift through every chain, four-state simulation of the
patched RTL and of the ECO's netlist, equivalence with the patched RTL, and
the census passed, and the check that clock arrival is unchanged at every
release 1.1 sink failed (below). Flat setup passes but fell by more than the
2 ps that release 1.2 is to keep. CI, with the ECO stage, passed in 18
minutes in a clean clone. One `make signoff` of a clean clone, which would
give SIGNOFF PASS fec_slice, fec_top and fec_top_eco in one run, has not
been run, and release 1.1's top had no whole run in this build. Excerpts of
the whole runs are in
[runs/excerpts/signoff_020.rst](runs/excerpts/signoff_020.rst).

## Targets and results

The figures of release 1.1 come from its release run of commit `f932aec`
(run 019). Those of release 1.2 come from run 020: release 1.1 rebuilt from
an empty build folder (its sign-off slack equal to run 019's), the ECO
stage on its routed top, whole sign-off runs of the slice and of the ECO's
top in that build folder (60 and 87 minutes), and the project's checks of
the ECO's block (`make eco-checks`). Release 1.2 has no release run yet: one `make
signoff` from a clean clone, which would give all three verdicts in one
run, has not been run (see below). Slack is at the slow corner (SS, 0.63 V,
100 C) for setup and the fast corner (FF) for hold unless a corner is
named, with 5% OCV, 22 ps setup and 8 ps hold uncertainty, as the sign-off
command times it on extracted parasitics. Release 1.2 is to keep each slack
figure within 2 ps of release 1.1's and the power within 1%; flat setup does
not.

| Target (from the requirements) | Release 1.1 (run 019, `f932aec`) | Release 1.2 (run 020, `f90e7c4`) | Status |
|---|---|---|---|
| Core clock 741 ps at SS, hold at SS and FF, slice | +10.9 ps setup; hold +5.8 ps at SS, +1.9 ps at FF | the same slice; whole run of run 020: +10.9 ps setup; hold +5.8 ps at SS, +1.9 ps at FF | met |
| Core clock 741 ps at SS, hold at SS and FF, top | +21.8 ps setup; hold +30.6 ps at SS, +9.5 ps at FF | +23.1 ps setup; hold +30.5 ps at SS, +9.5 ps at FF | met |
| Flat setup and hold across both levels | +15.22 ps setup at SS, +3.44 ps hold at FF | +4.38 ps setup at SS, +3.44 ps hold at FF (`make eco-flat-timing`) | met; setup 10.84 ps under release 1.1's, **open** (below) |
| Receive rate, at most 2.0 cycles per 1024-bit beat | 1.998 (bench workload run) | 1.998 | met in RTL simulation |
| Slice 60,000 cells planned (at most 90,000) | 62,367 synthesized, 76,157 routed | the same slice | met |
| Top 25,000 cells planned (at most 37,500) | 24,637 synthesized, 33,444 routed | 24,972 synthesized from the patched RTL (the ECO's reference), 33,743 routed | met |
| Slice outline at most 50,000 um2, utilization 63% | 49,502 um2, 63.0% at placement | the same | met |
| Block outline at most 245,000 um2, about 5:1 | 1087.344 x 220.86 um, 240,151 um2 (4.92:1) | the same | met |
| Channels between slices at most 12 um | 5.616 um | the same | met |
| Insertion at most 650 ps to every flop and SRAM pin | 604.7 ps at SS (flat, `make clock-arrival`) | 605.0 ps at SS | met |
| Skew at most 120 ps across the block, 60 ps in a slice | 65.3 ps and 51.2 ps at SS | 65.6 ps and 51.2 ps at SS | met |
| Hold buffers under 7% of cell area | slice 2.54%, top 3.32%, block 2.60% (`make cell-mix`) | slice 2.54%, top 3.30%, block 2.60% | met |
| Delay cells at most 5% in the slice and the block | 2.54% and 2.60% | 2.54% and 2.60% | met |
| SLVT at most 35% of cells | slice 10.54%, top 11.75%, block 10.66% | slice 10.54%, top 11.65%, block 10.65% | met |
| Block power (release 1.2: within 1% of 449.5 mW) | 449.5 mW (slice 108.1 mW) | 449.53 mW (slice 108.06 mW, top 17.30 mW) | met |
| Static IR drop (1% slice, 2% top of the 3% per rail) | slice 0.44% on VDD and 0.39% on VSS; top 0.86% and 0.86% | slice 0.44% on VDD and 0.39% on VSS; top 0.86% and 0.86% | met |
| Layers: slices M1-M6, top to M7, M8-M9 power | held by `scripts/check_layout.py` and the sign-off routing check | the same (`make eco-layout`) | met |
| Port budgets of each partition | every port group met at both levels (`make budgets`) | every port group met (`make eco-budgets`) | met |
| Mutants 26 of 30 and 14 of 20, coverage 90% | top 29 of 30 and 20 of 20, slice 26 of 30 and 17 of 20; coverage 99.8% and 99.4% at the top, 100% at the slice | top 29 of 30 and 20 of 20, slice 26 of 30 and 17 of 20; coverage 99.84% and 99.39% at the top, 100% at the slice | met |
| Release 1.2: ECO bounds (cells added 310, removed 2, resized 0, moved 0, nets rerouted 600) | n/a | 301 added, 2 removed, 0 resized, 0 moved, 590 nets rerouted; ports, pins, pin order, outline, placement and clock tree unchanged but for the listed cells | met |
| Release 1.2: clock arrival unchanged at every release 1.1 sink | n/a | every sink moved: up to 0.64 ps at SS off the four leaves that took new registers, 2.42 ps on them (`make eco-sink-arrival`) | **open** (below) |
| Sign-off | SIGNOFF PASS at both levels (28 and 29 checks, `lock` passed at both) | SIGNOFF PASS fec_slice (28 checks) and fec_top_eco (30 checks), by whole runs in one build folder; no release run | met by whole runs; release run not run |

`tb/pending` lists the two open items of release 1.2, each with its figure
and cause. Both come from the clock nets of release 1.1's top, which the
ECO's new wires pass beside and cross in the south channel:

- Flat setup at SS is +4.38 ps, 10.84 ps under release 1.1's +15.22 ps,
  where release 1.2 keeps 2 ps. The worst path (slice 0's output stage
  select to `tx_out_data[250]`) arrives at 954.9 ps, 0.3 ps after release
  1.1's 954.6 ps. Flat timing
  counts the block's port budgets from the register nearest the block's
  mean clock arrival, and some 6,000 registers lie within 0.5 ps of that
  mean. The ECO moved every clock arrival by a fraction of a ps and the
  mean by 0.2 ps, so the budgets now count from a register in slice 3 whose
  path shares 12.1 ps less of the tree with slice 0's (release 1.1's
  reference, in slice 1, shared 24.0 ps). The top's own sign-off, which
  counts from the top's registers, is +23.1 ps, 1.3 ps over release 1.1's.
  A sixth routing (run 020, build 6) read +15.17 ps only because the
  budgets fell on another register with 24.0 ps of shared tree, while the
  clock moved as much as in build 5, so it was not kept: flat setup at
  the block's outputs swings by about 12 ps with a shift of the mean
  arrival of a fraction of a ps, and is a margin only while the ECO leaves
  every clock arrival as it was.
- Every release 1.1 sink moved: up to 0.64 ps at SS off the four leaves
  that took the new registers (the check's limit is 0.005 ps) and up to
  2.42 ps on them (limit 1 ps), because the new nets pass beside and cross
  the top's clock trunks on the layers above and below. Three routings
  that kept those layers clear (run 020, builds 2 to 4) left the router
  with 29 to 32 markers at pins beside the trunks. Flat hold at FF, where
  the block has least margin, is unchanged at +3.44 ps.

Other known weaknesses:

- The bench's clear runs cannot see the first capture after a core reset
  arm a clear, since the ready outputs stay low until the core is
  configured and the counters it would clear are already 0; the
  equivalence proof of the ECO's netlist covers that line. The bench runs
  take about 36 s of the sign-off command's bench time, near its 40 s
  guide.
- The slice's skew is 51.2 ps at SS against 60 ps (35.2 ps in the first
  build of release 1.1): the clock buffers moved off the rows' unfed ends
  stand up to 5 um from where the tree put them, and the latest registers,
  under a bank's result clock gate, came 18 ps later in run 016 (not
  measured again). Feeding those row ends from the grid in place of moving
  the buffers would keep the tree as built; it is not done.
- The tree stage's estimate of the top's offset against the slices differed
  from flat timing of the routed levels by -5 to +7.5 ps over five builds
  up to run 017, so the top lands where flat clock arrival shows, and the
  top's own setup and flat setup trade against it (run 018).
- The port-budget allowances of the route stages (8 ps on the top's inputs,
  35 ps on the slices' outputs) are settings measured on one build, not
  derived from the views (run 018).
- The slice's ready input leaves the read pointer a window of about 20 ps
  (+9.7 ps setup, +13.1 ps hold in the port budgets), which the slice's
  clock tree depth moves.
- After a core reset in mid-packet the data ports show a stale word until the
  first push (valid low, as the interface allows), and the select register's
  reset cannot be seen at the ports.
- Five slice mutants survive in the bank bypass, whose entries 2 to 5 legal
  traffic with the three-cycle loop reaches rarely or never; the
  specification fixes six entries, so they stay. `rx_push_q` without its
  reset and `b2_busy` stuck at 1 also survive. `rx_header` keeps eight
  `beat_bad` flags of which only one is read.
- SRAM timing, power and IR drop rest on typical-only views and are
  estimates. DRC ran on drawn windows, and LVS traces metal only, since the
  kit has no LVS deck.
- The pins of each sideband group are not in bit order; the LEF is the
  reference.
- The router's own extraction gives the vias no resistance, so the route
  stages' repair reads long nets a few ps optimistic (6.7 ps on the ready
  net into slice 3, run 018); the ECO stages and every report read the
  sign-off kind.
- The ten largest register groups of the top are clocked at the full rate
  without a clock gate (3.2 mW together, run 010); gating them is not done.

The review cases are in `doc/design_review.rst`. The
routed slice is drawn in
[doc/images/fec_slice_routed.png](doc/images/fec_slice_routed.png). The
hand-off views, the budgets and the known weaknesses are described in the
Kongur-FEC Integration Notes ([doc/integration.rst](doc/integration.rst)).

## Building and testing

The test command is `make ci` (CI runs `.ci/run`, which installs the Python
packages and then calls it). It runs the lock check, the document check, the
reference-model tests, the four-state simulation of release 1.1's RTL and of
the patched RTL, the bench with coverage and mutants under the sign-off
command, the patched bench with its CLEAR runs, both levels through
detailed routing and GDS with the router DRC check, the ECO stage on the
routed top, the sign-off slack of each routed level and of the ECO's top,
the ECO's frozen check, the layout check, the equivalence of each final
netlist and of the ECO's with its RTL, the scan shift through every chain
of both levels and of the ECO's top, and the early sign-off of each placed
level. `make signoff` rebuilds both levels, applies the ECO, runs the three
whole sign-off runs (slice, release 1.1's top, the ECO's top) and then the
project's own checks of release 1.1's block and of the ECO's, the port
budgets, the hand-off timing and the census; it runs outside CI. Other
targets:

| Target | Result |
|---|---|
| `make place-slice`, `make place-top` | placed databases under `build/fec_slice/`, `build/fec_top/` |
| `make views-slice`, `make views-top` | LEF, netlist, parasitics and one timing view a corner of each level |
| `make handoff` | GDS, LEF, Liberty and SPEF for each corner, netlist and stand-alone SDC of each mode at each corner, for the slice and the ECO's top, in `build/handoff/`; `COMMIT` names the checkout and release 1.1's commit |
| `make eco-patch`, `make synth-eco` | the patched copy of the RTL, bench and cases in `build/fec_top_eco/src/`, and its synthesis |
| `make gds-eco`, `make views-eco` | the counter clear ECO on release 1.1's routed top, its GDS, parasitics and views, in `build/fec_top_eco/` |
| `make eco-checks`, `make eco-census` | the project's checks of the ECO's block: equivalence, scan shift, four-state runs, layout check, flat timing, clock arrival, sink arrival, cell mix, port budgets; and the census |
| `make function-eco`, `make frozen-eco`, `make slack-eco` | the ECO's bench runs, frozen check and slack under the sign-off command |
| `make handoff-timing` | a plain timing session on the hand-off files alone, held within 0.5 ps of sign-off's slack |
| `make budgets` | worst slack of every port group of both levels against its budget |
| `make census` | power of each level by group and delay cells for hold by pin kind and cause, from a build and its whole sign-off runs (`CENSUS_BUILD=` reads another build) |
| `make check-layout` | floorplan and scan targets of both placed levels |
| `make early-slice`, `make early-top` | early sign-off of each placed level |
| `make gds-slice`, `make gds-top` | each routed level and its GDS |
| `make check-route-slice`, `make check-route-top` | the router's DRC count of each level |
| `make flat-timing`, `make clock-arrival`, `make cell-mix` | flat timing of the block at SS and FF, clock arrival by sink class, hold-buffer and SLVT shares |
| `make fourstate`, `make fourstate-netlist` | four-state run after reset on the RTL and the final netlists |
| `make equiv-slice`, `make equiv-top` | equivalence of each level's netlist with its RTL |
| `make scan-slice`, `make scan-top` | scan shift through every chain |
| `make test-model` | reference-model and vector tests |
| `make model` | the two Murphi models (outside CI; needs the Debian package rumur) |

The project needs the sign-off command `signoff`, which alone decides sign-off,
and the synthesis, layout, simulation and equivalence tools listed with their
versions and steps in [tools/README.rst](tools/README.rst). It also uses
Verilator, OpenROAD (pictures), Python 3 with pytest and docutils, and the
ASAP7 kit of the flow installation.

## Contents

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog: `common/` (package, clock gate, synchronizers, SRAM wrappers), `slice/`, `top/`, `mem_models/` |
| `tb/` | the self-checking top-level testbench, locked with the limits, and `tb/pending`, the list of open items |
| `eco/` | scripted edits of each level's ECO stage (`fec_slice/`, `fec_top/`), and release 1.2's counter clear (`counter_clear/`: the RTL and bench patches and the layout stage on the routed top), which the levels' own flow never reads |
| `model/` | Python reference model and the Murphi models |
| `tests/` | vectors with their generator (`tests/cases/`), model tests |
| `constraints/` | SDC by level and mode |
| `flow/` | layout stages and their settings |
| `tools/` | everything that names a tool |
| `signoff/` | sign-off configurations and the locked limits |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table and run records |
