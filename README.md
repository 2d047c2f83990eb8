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

This is release 1.0 of the block (`RELEASE` in the Makefile), built from
commit `87045a4`.

The design is **signed off at both levels**. One `make signoff` from a clean
checkout of commit `87045a4` (run 009 in [runs/runs.rst](runs/runs.rst))
synthesized, placed, clock-balanced, routed and streamed both levels to GDS
at full size, and gave SIGNOFF PASS for `fec_slice` (27 checks) and
`fec_top` (28 checks), and then passed every project check it runs:
flat timing at SS and FF, clock arrival, cell mix, port budgets, hand-off
timing, the layout check, scan shift through every chain and four-state
simulation of the RTL and the final netlists. The clean checkout has no
locked limits beside it, so the sign-off command's `lock` check was not
applicable there; `make lock` in the repository passes (LOCK PASS, 2 files).
The release build's final DEFs are byte-identical to those of the build that
the figures of run 008 came from. Excerpts of both whole runs are in
[runs/excerpts/signoff.rst](runs/excerpts/signoff.rst).

## Targets and results

Every figure below comes from the release run of commit `87045a4` (run 009),
whose whole sign-off runs are excerpted in
[runs/excerpts/signoff.rst](runs/excerpts/signoff.rst) and recorded in
[runs/signoff.csv](runs/signoff.csv), and whose flat timing and clock
arrival are excerpted in [runs/excerpts/timing.rst](runs/excerpts/timing.rst).
Slack is at the slow corner (SS, 0.63 V, 100 C) for setup and the fast
corner (FF) for hold unless a corner is named, with 5% OCV, 22 ps setup and
8 ps hold uncertainty, as the sign-off command times it on extracted
parasitics. The planned cell counts are the synthesized sizes measured at
`DEC_BANKS` = 4 (60,000 and 25,000), which replace the first estimates of
72,000 and 30,000; sign-off accepts up to 1.5 times them.

| Target (from the requirements) | Measured | Status |
|---|---|---|
| Core clock 741 ps at SS, hold at SS and FF, slice | +8.6 ps setup; hold +1.3 ps at SS (the `rx_out_ready` input into the read pointer) and +2.6 ps at FF | met |
| Core clock 741 ps at SS, hold at SS and FF, top | +11.1 ps setup, +5.7 ps hold at FF (slices by their views) | met |
| Flat setup and hold across both levels | +7.4 ps setup at SS, +2.6 ps hold at FF (`make flat-timing`) | met |
| Receive rate, at most 2.0 cycles per 1024-bit beat | 1.998 (bench workload run) | met in RTL simulation |
| Slice 60,000 cells planned (at most 90,000) | 62,844 synthesized, 86,888 routed, at `DEC_BANKS` = 4 | met |
| Top 25,000 cells planned (at most 37,500) | 24,824 synthesized, 34,216 routed | met |
| Slice utilization 63% | 63.0% at placement | met |
| Slice outline at most 50,000 um2 | 49,502 um2 | met |
| Block outline at most 245,000 um2, about 5:1 | 1087.344 x 220.86 um, 240,151 um2 (4.92:1) | met |
| Channels between slices at most 12 um | 5.616 um | met |
| Insertion at most 650 ps to every flop and SRAM pin | 587.6 ps at SS, 468.6 ps at TT (flat, `make clock-arrival`) | met |
| Skew at most 120 ps across the block, 60 ps in a slice | 46.9 ps across the block, 31.2 ps in a slice at SS | met |
| Hold buffers under 7% of cell area | slice 6.91%, top 3.17%, block 6.62% (`make cell-mix`) | met |
| SLVT at most 35% of cells | slice 8.65%, top 13.74%, block 9.11% | met |
| Static IR drop (1% slice, 2% top of the 3% per rail) | slice 0.85% over its M6 pins; top 1.01% on VDD and 1.02% on VSS over its M9 pins, with each slice at the 127.9 mW of its own run | met |
| Layers: slices M1-M6, top to M7, M8-M9 power | held by `scripts/check_layout.py` and the sign-off routing check | met |
| Port budgets of each partition | every port group met at both levels (`make budgets`) | met |
| Mutants 26 of 30 and 14 of 20, coverage 90% | top draws 28 of 30 and 20 of 20, slice draws 26 of 30 and 17 of 20; coverage 99.8% of lines and 99.4% of branches at the top, 100% of both at the slice | met |
| Sign-off at both levels | SIGNOFF PASS at `fec_slice` (27 checks) and `fec_top` (28 checks) | met |

`signoff/pending` is empty: no check is expected to fail. Known weaknesses
and open items:

- The slice's ready input leaves one register a narrow window: +1.3 ps of
  hold and +10.6 ps of setup on the read pointer at SS. The ready budgets of
  the Kongur-FEC Block Specification, section 9.1, leave about 12 ps between
  the two, and the register's driver already takes its LVT twin.
- The port budgets count from the register nearest the mean clock arrival.
  The layout flow and sign-off may pick different registers, up to 8 ps
  apart at FF at the top; the top's delay-cell step gives pins fed from a
  port a 14 ps hold target to cover that.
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
- The number of buffers at the head of the top-only clock branch is a fixed
  setting (two), not derived from the slices' measured arrival, so a change
  of the slice views can move the top's registers against the slices again;
  flat clock arrival shows it (3.3 ps ahead at SS in run 009).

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
the project's own checks, the port budgets and the hand-off timing; it runs
outside CI. Other targets:

| Target | Result |
|---|---|
| `make place-slice`, `make place-top` | placed databases under `build/fec_slice/`, `build/fec_top/` |
| `make views-slice`, `make views-top` | LEF, netlist, parasitics and one timing view a corner of each level |
| `make handoff` | GDS, LEF, Liberty and SPEF for each corner, netlist and stand-alone SDC of each mode at each corner, for both levels, in `build/handoff/` |
| `make handoff-timing` | a plain timing session on the hand-off files alone, held within 0.5 ps of sign-off's slack |
| `make budgets` | worst slack of every port group of both levels against its budget |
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
| `tb/` | the self-checking top-level testbench |
| `model/` | Python reference model and the Murphi models |
| `tests/` | vectors with their generator (`tests/cases/`), model tests |
| `constraints/` | SDC by level and mode |
| `flow/` | layout stages and their settings |
| `tools/` | everything that names a tool |
| `signoff/` | sign-off configurations and the locked limits |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table and run records |
