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

The design is **not signed off**. Both levels are synthesized, placed,
clock-balanced, routed with no router DRC violation and streamed to GDS at
full size. The slice's whole sign-off run gives SIGNOFF PASS (commit
`851751c`), and the top's sign-off slack passes at both corners. The
flat timing of the whole block misses by a few ps at two places, and the
top's static IR drop is over its share; both stand in `signoff/pending`. RTL
freeze is declared (section 10.6 of the specification).

## Targets and results

The layout figures come from commit `b02f911` (runs 005 and 006 in
[runs/runs.rst](runs/runs.rst)); the bench figures from the same commit.
Slack is at the slow corner (SS, 0.63 V, 100 C) for setup and the fast corner
(FF) for hold, with 5% OCV, 22 ps setup and 8 ps hold uncertainty, as the
sign-off command times it on extracted parasitics.

| Target (from the requirements) | Measured | Status |
|---|---|---|
| Core clock 741 ps at SS, hold at FF, slice | +11.2 ps setup, +0.3 ps hold (sign-off command, whole run) | met |
| Core clock 741 ps at SS, hold at FF, top | +8.0 ps setup, +4.4 ps hold (sign-off command, slice by its views) | met |
| Flat setup and hold across both levels | setup -4.4 ps (73 read-pointer to `rx_out_data` ends), hold -5.2 ps (1 end, `rx_out_ready` into the top) | open, listed |
| Receive rate, at most 2.0 cycles per 1024-bit beat | 1.998 (bench run workload) | met in RTL simulation |
| Slice about 72,000 cells with `DEC_BANKS` 2 to 4 | 58,895 synthesized, 81,494 routed, at `DEC_BANKS` = 4 | see below |
| Top about 30,000 cells | 24,824 synthesized, 37,372 routed | near the estimate |
| Slice utilization 63% | 63.0% at placement | met |
| Outline about 5:1 | 1086.048 x 220.86 um (4.92:1) | met |
| Channels between slices at most 12 um | 8.208 um | met |
| Insertion at most 650 ps to every flop and SRAM pin | 540.8 ps at SS, 383.6 ps at FF (flat, `make clock-arrival`) | met |
| Skew at most 120 ps across the block, 60 ps in a slice | 46.3 ps across the block, 35.5 ps in each slice at SS | met |
| Hold buffers under 7% of cell area | slice 6.32%, top 5.71%, block 6.26% (`make cell-mix`) | met |
| SLVT at most 35% of cells | slice 13.2%, top 11.1%, block 13.0% | met |
| Static IR drop (1% slice, 2% top of the 3% per rail) | slice 0.88%, fed over its M6 pins; top 4.59% on VDD, worst inside slice 2 | slice met; top open, listed |
| Layers: slices M1-M6, top to M7, M8-M9 power | held by `scripts/check_layout.py` and the sign-off routing check | met |
| Mutants 26 of 30 and 14 of 20, coverage 90% | top draws 28 of 30 and 20 of 20, slice draws 26 of 30 and 17 of 20; coverage 99.8% of lines and 99.4% of branches | met |
| Sign-off at both levels | slice: SIGNOFF PASS, 27 checks; top whole run: 27 checks pass, `ir` fails (listed) and `crossings` passed on its own once its scan entry was added (run 006); see [runs/excerpts/signoff.rst](runs/excerpts/signoff.rst) | slice met, block not signed off |

The slice comes out at 58,895 synthesized cells with `DEC_BANKS` at its
largest legal value. The estimate of 72,000 was not reached, and no logic was
added to reach it. Open items stand with their figures in `signoff/pending`,
and the review cases in `doc/design_review.rst`. The routed slice is drawn in
[doc/images/fec_slice_routed.png](doc/images/fec_slice_routed.png).

## Building and testing

The test command is `make ci` (CI runs `.ci/run`, which installs the Python
packages and then calls it). It runs the lock check, the document check, the
reference-model tests, the four-state simulation, the bench with coverage and
mutants under the sign-off command, both levels through detailed routing and
GDS with the router DRC check, the sign-off slack of each routed level, the
layout check, the equivalence of each final netlist with its RTL, the scan
shift through every chain, and the early sign-off of each placed level.
`make signoff` rebuilds both levels, runs both whole sign-off runs and then
the project's own checks; it runs outside CI. Other targets:

| Target | Result |
|---|---|
| `make place-slice`, `make place-top` | placed databases under `build/fec_slice/`, `build/fec_top/` |
| `make views-slice`, `make views-top` | LEF, netlist, parasitics and one timing view a corner of each level |
| `make handoff` | GDS, LEF, Liberty for each corner, netlist, SPEF and SDC of both levels in `build/handoff/` |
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
