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

This is release 1.5 of the block (`RELEASE` in the Makefile), built and
signed off from commit `4b8cd4c` (run 023). Release 1.5 repairs one fault of
release 1.4. Groups 32,768 apart each count as older than the other, so
equations can wait on each other's claims round a cycle, which the claim
path ends by a claim in mode NONE. Release 1.4 gave that claim to the lowest
entry passed over in the round, which could be one that only waits on the
cycle through a chain: its packet left rx_out ahead of the older packets it
waits on and did not join its other equation. The claim path now walks
along the other contexts from an entry passed over, for more steps than any
chain can have, and ends the cycle at the entry it reaches, which lies on
the cycle; the entries of the chain follow the entries they wait on (the
Kongur-FEC Block Specification, section 4.7).

Only the top's RTL changes, so the top was laid out again by a new run of
the flow and the slice was rebuilt unchanged. The top's ECO stage also puts
a delay cell ahead of each output that flat timing reads short of hold at
FF, which the first build of the mend missed by 4.1 ps on nine sideband
outputs. Later commits change a comment of the claim path (the synthesized
netlist is byte-identical), the wait chain test's cases and the documents.
Release 1.4 is built from commit `f5e646d` (run 022) and release 1.3,
which repaired four faults of release 1.2, from commit `13aae4f` (run 021).
Release 1.2 made the counter clear as an ECO on release 1.1's routed top;
its layout stage, patches and checks stay in `eco/counter_clear/` outside
the build and run at commit `0e59c8c` (`git checkout 0e59c8c`, then `make
signoff`). Release 1.1 is built from commit `f932aec` and release 1.0 from
`87045a4`. The runs are in
[runs/023-release-1.5.rst](runs/023-release-1.5.rst).

Release 1.5 is signed off by the release run of run 023: one `make signoff`
in a clean clone of commit `4b8cd4c` placed beside the project, with an
empty build folder, gave SIGNOFF PASS fec_slice (28 checks) and SIGNOFF
PASS fec_top (29 checks), with `lock` passing at both, and every project
check of the recipe passed, in 3 h 27 min. Excerpts of the whole runs are in
[runs/excerpts/signoff_023.rst](runs/excerpts/signoff_023.rst). The bench of
the last commit, with the wait chain cases that the release run did not
have, passed the sign-off command's bench, coverage and mutant checks of the
top in a run of its own (run 023).

## Targets and results

The figures come from run 023, the build and release run of commit
`4b8cd4c`; those of release 1.4 from run 022 (commit `f5e646d`). Slack is
at the slow corner (SS, 0.63 V, 100 C) for setup and the fast corner (FF)
for hold unless a corner is named, with 5% OCV, 22 ps setup and 8 ps hold
uncertainty, as the sign-off command times it on extracted parasitics.

| Target (from the requirements) | Release 1.4 (run 022) | Release 1.5 (run 023, `4b8cd4c`) | Status |
|---|---|---|---|
| Core clock 741 ps at SS, hold at SS and FF, slice | +9.5 ps setup; hold +9.5 ps at SS, +3.0 ps at FF | the same (the slice's RTL and layout are unchanged) | met |
| Core clock 741 ps at SS, hold at SS and FF, top | +24.6 ps setup; hold +29.7 ps at SS, +5.5 ps at FF | +20.8 ps setup; hold +22.1 ps at SS, +8.7 ps at FF | met |
| Flat setup and hold across both levels | +24.92 ps setup at SS, +4.14 ps hold at FF | +8.10 ps setup at SS, +4.14 ps hold at FF (`make flat-timing`) | met |
| Receive rate, at most 2.0 cycles per 1024-bit beat | 1.998 | 1.998 (bench workload run) | met in RTL simulation |
| Slice 60,000 cells planned (at most 90,000) | 62,769 synthesized, 76,817 routed | the same | met |
| Top 25,000 cells planned (at most 37,500) | 26,322 synthesized, 35,207 routed | 25,583 synthesized, 35,882 routed | met |
| Slice outline at most 50,000 um2, utilization 63% | 49,502 um2, 64.2% at placement | the same | outline met; utilization 1.2 points over the plan (below) |
| Block outline at most 245,000 um2, about 5:1 | 1087.344 x 220.86 um, 240,151 um2 (4.92:1) | the same | met |
| Channels between slices at most 12 um | 5.616 um | the same | met |
| Pins: data quarters over their slices, sideband and APB in the middle of the south edge, clock in the middle of the north edge | all 466 sideband, ready, APB, reset and scan pins from x = 473.8 to 613.6 um on the south edge of 1087.3 um; `core_clk` at 543.66 um on the north edge | the same span, the control pins placed afresh in it (`make check-layout`) | met |
| Insertion at most 650 ps to every flop and SRAM pin | 583.2 ps at SS | 589.2 ps at SS (flat, `make clock-arrival`) | met |
| Skew at most 120 ps across the block, 60 ps in a slice | 56.9 ps and 46.3 ps at SS | 62.3 ps and 46.3 ps at SS | met |
| Hold buffers under 7% of cell area | slice 2.64%, top 2.91%, block 2.66% | slice 2.64%, top 4.96%, block 2.83% (`make cell-mix`) | met |
| Delay cells at most 5% in the slice and the block | 2.64% and 2.66% | 2.64% and 2.83% | met |
| SLVT at most 35% of cells | slice 9.62%, top 11.47%, block 9.81% | slice 9.62%, top 14.40%, block 10.12% | met |
| Block power | 447.79 mW (slice 107.64 mW, top 17.25 mW) | 447.54 mW (slice 107.64 mW, top 17.00 mW) | met |
| Static IR drop (1% slice, 2% top of the 3% per rail) | slice 0.41% on VDD and 0.40% on VSS; top 0.85% and 0.86% | the same | met |
| Layers: slices M1-M6, top to M7, M8-M9 power | held by the layout check and the sign-off routing check | the same | met |
| Port budgets of each partition | every port group met at both levels | every port group met at both levels (`make budgets`) | met |
| Mutants 26 of 30 and 14 of 20, coverage 90% | top 29 of 30 and 19 of 20 (one more proved equivalent), slice 26 of 30 and 17 of 20; coverage 99.85% and 99.40% at the top, 100% at the slice | top 29 of 30 and 19 of 20 in the release run, 29 of 30 and 20 of 20 with the last commit's bench (one more proved equivalent in both); slice 26 of 30 and 17 of 20; coverage 99.85% and 99.41% at the top, 100% at the slice | met |
| Sign-off | SIGNOFF PASS at both levels (28 and 29 checks, `lock` passed at both) by the release run | SIGNOFF PASS at both levels (28 and 29 checks, `lock` passed at both) by the release run | met |

`tb/pending` is empty. The slice's outline is release 1.1's, sized at 63%
for its synthesized area. Release 1.3's slice synthesizes to 402 more cells
(the output stages' head-word select) and is placed at 64.2%, inside the
layout check's window of 60 to 66%. The die goal of 50,000 um2 leaves room
for only 1% more area, which would not bring it back to 63%.

Known weaknesses:

- The requirements put the MAC's sideband and ready pins on the south
  edge, while the MAC lies to the north. No chip wire can cross the block,
  which uses every layer, so these wires run round an end of it: at least
  about 726 um, some 327 ps of repeated wire, more than the 260 ps budget
  towards the MAC. The chip needs a register stage on the way or a longer
  budget agreed with the MAC (integration notes, section 10.1).
- The APB side reads the snapshot's valid bit through a synchronizer, so
  in silicon the first snapshot after a core reset can be taken as invalid
  when the bit and the handshake resolve one apb_clk edge apart. That
  delays the first configuration, a pending FLUSH or CLEAR and the epoch by
  one loop, and the core then sees flush and clear numbers of 0 and fires
  one flush and one counter clear that no one wrote, while its encoder is
  empty, its counters are 0 and its ready outputs are still low. Simulation
  cannot show this case, since both synchronizers always resolve alike
  there (Kongur-FEC Block Specification, section 6.4).
- At two decoder banks the locked bench's review run reports 7 errors in
  five of its cases (peels of an old group whose other context holds a
  newer group, and solvable equations queued against a new group's
  arrival), which build the next group at a fixed offset that at two banks
  shares the old group's contexts; they were not examined case by case.
  At three banks every run passes. `make bench-banks` runs only the group
  change, data hold, wait cycle and wait chain tests at two and three
  banks.
- The time an entry awaits its claim has no closed-form bound: it ends
  when the entry is claimed, which neither a newer entry nor a cycle of
  waits can hold off, or when it ages out. It grows with the number of
  peels ahead of it: the longest seen in simulation was 532 cycles, in a
  ring of four groups 16,384 apart with `rx_out_ready` high (run 023); a
  peel stalls while the output has no credit. The walk that finds an entry
  on a wait cycle adds 32 cycles ahead of the claim that ends it.
- A wait cycle is ended by a claim in mode NONE of an entry that lies on
  the cycle, which the claim path finds by a walk of 31 steps (15 at two
  banks) along the other contexts; the entries that wait on the cycle
  through a chain are claimed after the entries they wait on. The claim in
  mode NONE leaves its packet out of its other equation. If a packet of
  that group still arrives for that context afterwards, the equation there
  starts without the rebuilt packet and could rebuild it a second time. A
  cycle needs groups spread round the whole group circle at once, so such
  a packet lies far outside any normal window. The tracker's Murphi model
  has two groups in strict order, so it cannot show a wait cycle; the rule
  is covered by the bench alone.
- The wait chain test's rings of four, broken by a damaged packet while
  the walk runs, are tuned to this design's claim-path timing: the gaps
  (44 to 50 cycles, 37 to 43 at two banks) were found by a sweep, and a
  walk that ends 2 cycles sooner would fail them although its claims
  follow the specification. At two banks no gap tells a walk that never
  stops from the design, so that stop rule is tested at three and four
  banks only (run 023).
- Flat timing holds the top's outputs against a register at the block's
  mean inside a slice, which stands later at FF than the register that the
  top's own stages take. The ECO stage puts a delay cell ahead of each
  output whose hold, read there, lies under the target plus an allowance of
  28 ps, measured on one build (run 023: 18 sideband outputs, which had
  missed flat hold at FF by up to 4.1 ps). The allowance is not derived
  from the views.
- The top's hold cells rose from 2.91% of its cell area to 4.96% (2,372 to
  4,244 cells), 2,795 of them on paths from the ports into the slices and
  SRAMs. The clock tree stage put the top's registers 5.5 ps ahead of the
  slices' mean by its estimate, inside its window of -4 to +6 ps, where
  release 1.4 had them 2.7 ps behind (a rebuild of release 1.4 gave the
  same), so those inputs, counted from a register of the top, reach the
  slices earlier. Moving the top's registers later trades that delay for
  setup on the same inputs (+20.8 ps at the top, +9.3 ps flat into slice
  3); it is not done (run 023).
- The slice's skew is 46.3 ps at SS against 60 ps (35.2 ps in the first
  build of release 1.1): the clock buffers moved off the rows' unfed ends
  stand up to 5 um from where the tree put them, and the latest registers,
  under a bank's result clock gate, came 18 ps later in run 016 (not
  measured again). Feeding those row ends from the grid in place of moving
  the buffers would keep the tree as built; it is not done.
- The tree stage's estimate of the top's offset against the slices differed
  from flat timing of the routed levels by -5 to +7.5 ps over five builds
  up to run 017, by 7.3 ps in run 021, by 8.2 ps in run 022 and by 7.5 ps
  in run 023, so the top
  lands where flat clock arrival shows, and the top's own setup and flat
  setup trade against it (run 018).
- The port-budget allowances of the route stages (8 ps on the top's inputs,
  35 ps on the slices' outputs) are settings measured on one build, not
  derived from the views (run 018).
- The slice's ready input leaves the read pointer a window of about 20 ps
  (+8.7 ps setup, +14.5 ps hold in the port budgets), which the slice's
  clock tree depth moves.
- After a core reset the data ports show a word without meaning until the
  first beat of their stream (valid low, as the interface allows), and the
  select register's reset cannot be seen at the ports.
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
  net into slice 3, run 018); the ECO steps and every report read the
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
reference-model tests, the four-state simulation of the RTL and of both
final netlists, the bench with its twelve runs, coverage and mutants
under the sign-off command (the bench is `tb/` with the patches of `bench/`
applied to a copy), the group change, data hold, wait cycle and wait chain
tests at two and three decoder banks, both levels through detailed routing and GDS with the router
DRC check, the sign-off slack of each routed level, the layout check, the
equivalence of each final netlist with its RTL, the scan shift through every
chain and the early sign-off of each placed level. `make signoff` rebuilds
both levels, runs both whole sign-off runs and then the project's own
checks, the port budgets, the hand-off timing and the census; it runs
outside CI. CI passed in a clean clone of commit `4b8cd4c`, the release
run's commit, in 16 minutes beside the release run, and in a clean clone of
commit `6753185` (the last design and bench commits with their documents)
in 14 minutes. Other targets:

| Target | Result |
|---|---|
| `make place-slice`, `make place-top` | placed databases under `build/fec_slice/`, `build/fec_top/` |
| `make views-slice`, `make views-top` | LEF, netlist, parasitics and one timing view a corner of each level |
| `make handoff` | GDS, LEF, Liberty and SPEF for each corner, netlist and stand-alone SDC of each mode at each corner, for both levels, in `build/handoff/`; `COMMIT` names the checkout |
| `make bench-copy` | the bench with the patches of `bench/` in `build/bench/`, which the designs' bench lists name |
| `make bench-banks` | the group change, data hold, wait cycle and wait chain tests on copies of the RTL at two and three decoder banks |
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
| `bench/` | patches that add the counter clear and repair tests to a copy of the bench |
| `eco/` | scripted edits of each level's ECO stage (`fec_slice/`, `fec_top/`), and release 1.2's counter clear ECO (`counter_clear/`: its RTL patch, make include, layout stage and checks, which run at commit `0e59c8c` and are not part of the build) |
| `model/` | Python reference model and the Murphi models |
| `tests/` | vectors with their generator (`tests/cases/`), model tests |
| `constraints/` | SDC by level and mode |
| `flow/` | layout stages and their settings |
| `tools/` | everything that names a tool |
| `signoff/` | sign-off configurations and the locked limits |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table and run records |
