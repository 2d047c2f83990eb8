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

This is release 1.1 of the block (`RELEASE` in the Makefile), built from
commit `f932aec`. Release 1.0 stays buildable from commit `87045a4`
(`git checkout 87045a4`, then `make signoff`). Release 1.1 recovers power
and area at the same targets: the SRAM clocks stop in the cycles in which
the macros are not enabled, the scan chains are stitched again down the
built clock tree, so that scan hops need almost no delay cells, the layout
flow counts port budgets from the register that sign-off takes, the top's
clock offset against the slices is derived from the slices' views, the
clock tree stage keeps clock buffers off the rows' unfed ends beside the
SRAMs, and the route stages repair setup against the port budgets as flat
timing counts them. The runs behind each change are runs 010 to 018 in
[runs/runs.rst](runs/runs.rst).

Release 1.1 is **signed off at both levels**. One `make signoff` from a
clean checkout of commit `f932aec`, placed beside the project so that the
sign-off command's `lock` check applies, with an empty build folder,
synthesized, placed, clock-balanced, routed and streamed both levels to GDS
at full size and gave SIGNOFF PASS fec_slice (28 checks, `lock` included)
and SIGNOFF PASS fec_top (29 checks), and every project check that it runs
passed: flat timing at SS and FF, clock arrival, cell mix, port budgets,
hand-off timing, the layout check, scan shift through every chain,
four-state simulation of the RTL and the final netlists, and the census
(run 019, 2 h 46 min on 15 cores). Release 1.1's first release run, of
commit `2d6cb9d` (run 017), had also signed off both levels, but left flat
setup 2.19 ps under release 1.0's; run 018 found why and changed the route
stages. Excerpts of both whole runs of run 019 are in
[runs/excerpts/signoff.rst](runs/excerpts/signoff.rst).

## Targets and results

The figures of release 1.0 come from its release run of commit `87045a4`
(run 009), and those of release 1.1 from the release run of commit `f932aec`
(run 019), whose whole sign-off runs are excerpted in
[runs/excerpts/signoff.rst](runs/excerpts/signoff.rst) and recorded in
[runs/signoff.csv](runs/signoff.csv), and whose flat timing and clock
arrival are excerpted in [runs/excerpts/timing.rst](runs/excerpts/timing.rst).
Slack is at the slow corner (SS, 0.63 V, 100 C) for setup and the fast
corner (FF) for hold unless a corner is named, with 5% OCV, 22 ps setup and
8 ps hold uncertainty, as the sign-off command times it on extracted
parasitics. The planned cell counts are the synthesized sizes measured at
`DEC_BANKS` = 4 (60,000 and 25,000), which replace the first estimates of
72,000 and 30,000; sign-off accepts up to 1.5 times them.

| Target (from the requirements) | Release 1.0 (run 009, `87045a4`) | Release 1.1 (run 019, `f932aec`) | Status |
|---|---|---|---|
| Core clock 741 ps at SS, hold at SS and FF, slice | +8.6 ps setup; hold +1.3 ps at SS, +2.6 ps at FF | +10.9 ps setup; hold +5.8 ps at SS, +1.9 ps at FF | met |
| Core clock 741 ps at SS, hold at SS and FF, top | +11.1 ps setup, +5.7 ps hold at FF (slices by their views) | +21.8 ps setup, +9.5 ps hold at FF | met |
| Flat setup and hold across both levels | +7.4 ps setup at SS, +2.6 ps hold at FF | +15.22 ps setup at SS, +3.44 ps hold at FF (`make flat-timing`) | met |
| Receive rate, at most 2.0 cycles per 1024-bit beat | 1.998 (bench workload run) | 1.998, the bench unchanged | met in RTL simulation |
| Slice 60,000 cells planned (at most 90,000) | 62,844 synthesized, 86,888 routed | 62,367 synthesized, 76,157 routed | met |
| Top 25,000 cells planned (at most 37,500) | 24,824 synthesized, 34,216 routed | 24,637 synthesized, 33,444 routed | met |
| Slice outline at most 50,000 um2, utilization 63% | 49,502 um2, 63.0% at placement | the same outline and placement density | met |
| Block outline at most 245,000 um2, about 5:1 | 1087.344 x 220.86 um, 240,151 um2 (4.92:1) | the same | met |
| Channels between slices at most 12 um | 5.616 um | the same | met |
| Insertion at most 650 ps to every flop and SRAM pin | 587.6 ps at SS (flat, `make clock-arrival`) | 604.7 ps at SS | met |
| Skew at most 120 ps across the block, 60 ps in a slice | 46.9 ps and 31.2 ps at SS | 65.3 ps and 51.2 ps at SS | met |
| Hold buffers under 7% of cell area | slice 6.91%, top 3.17%, block 6.62% (`make cell-mix`) | slice 2.54%, top 3.32%, block 2.60% | met |
| Release 1.1 aim: delay cells at most 5% in the slice and the block | n/a | 2.54% and 2.60% | met |
| SLVT at most 35% of cells | slice 8.65%, top 13.74%, block 9.11% | slice 10.54%, top 11.75%, block 10.66% | met |
| Release 1.1 aim: block power at least 5% under 536.4 mW | 536.4 mW (slice 127.9 mW) | 449.5 mW (slice 108.1 mW), 16.2% under | met |
| Static IR drop (1% slice, 2% top of the 3% per rail) | slice 0.85%; top 1.01% on VDD and 1.02% on VSS | slice 0.44% on VDD and 0.39% on VSS; top 0.86% and 0.86% | met |
| Layers: slices M1-M6, top to M7, M8-M9 power | held by `scripts/check_layout.py` and the sign-off routing check | the same | met |
| Port budgets of each partition | every port group met at both levels (`make budgets`) | every port group met | met |
| Mutants 26 of 30 and 14 of 20, coverage 90% | top 28 of 30 and 20 of 20, slice 26 of 30 and 17 of 20 | top 29 of 30 and 20 of 20, slice 26 of 30 and 17 of 20; coverage 99.8% and 99.4% at the top, 100% at the slice | met |
| Sign-off at both levels | SIGNOFF PASS (27 and 28 checks, `lock` not applicable) | SIGNOFF PASS (28 and 29 checks, `lock` passed at both) | met |

Release 1.1 keeps every target of release 1.0, and every figure of slack
at each level and flat within 2 ps of release 1.0's or better: the slice's
hold at FF is 0.7 ps under release 1.0's, and every other figure is over
it. The first release run of release 1.1 (run 017) had left flat setup at
+5.25 ps, 2.19 ps under release 1.0's +7.44 ps: flat timing counts the port
budgets from the register at the whole block's mean and times the top's
clock tree under its derates, which neither level alone does, and the
top's route stages counted their budgets from a register chosen before
there were wires. The route stages now count the top's budgets on their
wires and repair setup with the top's inputs 8 ps and the slices' outputs
35 ps longer, and the buffer ahead of each slice clock pin is the LVT one
(run 018).

`tb/pending` is empty. Known weaknesses and open items:

- The slice's skew is 51.2 ps at SS against 60 ps (35.2 ps in the first
  build): the clock buffers moved off the rows' unfed ends stand up to 5 um
  from where the tree put them, and the latest registers, under a bank's
  result clock gate, came 18 ps later in run 016 (not measured again). Feeding those row ends from the grid
  in place of moving the buffers would keep the tree as built; it is not
  done.
- The tree stage's estimate of the top's offset against the slices differed
  from flat timing of the routed levels by -5 to +7.5 ps over five builds
  up to run 017 (+1.7 ps estimated, +1.2 ps in flat in this release), so
  the top lands where flat clock arrival shows, and the top's own setup and
  flat setup trade against it (run 018). The stage adds top-branch and
  slice-pin buffers one at a time, so that a pair moves the top by about
  2 ps.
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
- The router's own extraction gives the vias no resistance, and setting the
  cut layers' resistance does not change it, so the route stages' repair
  reads long nets a few ps optimistic (6.7 ps on the ready net into slice 3,
  run 018); the ECO stage and every report read the sign-off kind. The
  slice's route stages still count the port budgets from a register chosen
  before there were wires, since counting again there changed the slice's
  repairs for the worse (run 018); the top's count on their wires.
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
reference-model tests, the four-state simulation, the bench with coverage and
mutants under the sign-off command, both levels through detailed routing and
GDS with the router DRC check, the sign-off slack of each routed level, the
layout check, the equivalence of each final netlist with its RTL, the scan
shift through every chain, and the early sign-off of each placed level.
`make signoff` rebuilds both levels, runs both whole sign-off runs and then
the project's own checks, the port budgets, the hand-off timing and the
census; it runs outside CI. Other targets:

| Target | Result |
|---|---|
| `make place-slice`, `make place-top` | placed databases under `build/fec_slice/`, `build/fec_top/` |
| `make views-slice`, `make views-top` | LEF, netlist, parasitics and one timing view a corner of each level |
| `make handoff` | GDS, LEF, Liberty and SPEF for each corner, netlist and stand-alone SDC of each mode at each corner, for both levels, in `build/handoff/` |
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
| `tb/` | the self-checking top-level testbench, locked with the limits, and `tb/pending`, the list of open sign-off items |
| `model/` | Python reference model and the Murphi models |
| `tests/` | vectors with their generator (`tests/cases/`), model tests |
| `constraints/` | SDC by level and mode |
| `flow/` | layout stages and their settings |
| `tools/` | everything that names a tool |
| `signoff/` | sign-off configurations and the locked limits |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table and run records |
