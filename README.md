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

![Placed block: four slices in a row, top logic and its two SRAMs in the centre](doc/images/fec_top_placed.png)

The design is **not signed off**. Both levels are synthesized and placed at full
size, and the slice is routed to GDS with no router DRC violation. The top's
clock tree and routing, the whole sign-off runs and the flat timing are open.

## Targets and results

The slice figures come from run 003 on commit `52f0200`, the top figures
from run 004 on commit `b2fdbe7`, and the rate from the bench on commit
`b2fdbe7` (see [runs/runs.rst](runs/runs.rst)). Slack is at the slow corner
(SS, 0.63 V, 100 C) with 5% OCV and 22 ps uncertainty.

| Target (from the requirements) | Measured | Status |
|---|---|---|
| Core clock 741 ps at SS, slice | routed: -7.9 ps setup on the `rx_out_ready` path alone (sign-off command) | open, listed (DR-9) |
| Core clock 741 ps at SS, top | +21.1 ps at placement, ideal clocks | not routed |
| Hold at SS and FF, slice | -17.3 ps at FF on the same ready path | open, listed |
| Receive rate, at most 2.0 cycles per 1024-bit beat | 1.998 (bench run workload) | met in RTL simulation |
| Slice about 72,000 cells with `DEC_BANKS` 2 to 4 | 58,907 synthesized, 82,542 placed and routed, at `DEC_BANKS` = 4 | see below |
| Top about 30,000 cells | 25,616 synthesized | near the estimate |
| Slice utilization 63% | 63.0% | met |
| Outline about 5:1 | 1086.048 x 217.62 um (4.99:1) | met |
| Channels between slices at most 12 um | 8.208 um | met |
| Slice clock: 260 +/- 30 ps from its pin, 60 ps skew | 238.9 ps mean at SS, 30.2 ps skew; SRAM pins 3.9 ps ahead of flops | met in the slice |
| Insertion at most 650 ps, block skew 120 ps | no top clock tree yet | open |
| Hold buffers under 7% of cell area | slice 6.5% | met in the slice |
| SLVT at most 35% of cells | slice 11.0% (routed), top 7.1% (placed) | met |
| Static IR drop 3% (1% slice, 2% top) | not analysed yet | open |
| Layers: slices M1-M6, top to M7, M8-M9 power | held by `scripts/check_layout.py`; slice routed on M1-M6 | met |
| Sign-off at both levels | lock, design and bench pass; mutants 25 of 30 (bar 26), listed; `--early` passes on both placed levels | not signed off |

The slice comes out at 58,907 synthesized cells with `DEC_BANKS` at its
largest legal value. The estimate of 72,000 was not reached, and no logic was
added to reach it. Open items stand with their figures in `signoff/pending`,
and open review cases in `doc/design_review.rst`. Short excerpts of the
sign-off reports are in [runs/excerpts/signoff.rst](runs/excerpts/signoff.rst),
and the routed slice is drawn in
[doc/images/fec_slice_routed.png](doc/images/fec_slice_routed.png).

## Building and testing

The test command is `make ci` (CI runs `.ci/run`, which installs the Python
packages and then calls it). It runs the lock check, the document check, the
reference-model tests, the bench with mutants under the sign-off command, the
slice through detailed routing and GDS, the top through placement, the layout
and router checks, the equivalence of each placed netlist with its RTL, the
scan shift through every chain, and the early sign-off of each placed level. Other targets:

| Target | Result |
|---|---|
| `make place-slice`, `make place-top` | placed databases under `build/fec_slice/`, `build/fec_top/` |
| `make abstract-slice` | the slice LEF and one timing view a corner |
| `make check-layout` | floorplan and scan targets of both placed levels |
| `make early-slice`, `make early-top` | early sign-off of each placed level |
| `make gds-slice`, `make check-route-slice` | the routed slice and its GDS, and the router's DRC count |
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
