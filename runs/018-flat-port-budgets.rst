Run 018: port budgets as flat timing and sign-off count them
============================================================

Release 1.1's release run (run 017) kept every target, but flat setup at SS
was +5.25 ps, 2.19 ps under release 1.0's +7.44 ps, where the release keeps
each figure within 2 ps. Its worst path was ``rx_out_ready`` into slice 3.
This run found why the layout flow did not see that path as sign-off and
flat timing do, and changed the route stages. Every build below ran in one
build folder from an empty start, with both levels taken to GDS, on 8
threads; each names the commit or the change it added. Figures are from
``make flat-timing`` and ``make clock-arrival`` unless a sign-off run is
named.

1 Causes
--------

Three readings of one path differ, and each level's repair saw only its own:

- Flat timing counts the core clock's port budgets from the register at
  the whole block's mean arrival, which the slices set (they hold 115,108
  of the 122,206 registers). The top alone counts them from its own
  registers' mean. In the first build, the flat reference register's late
  arrival fell 4.9 ps after the top's, and the slice's view put another
  1.5 ps on the path, so flat timing read ``rx_out_ready`` into slice 3
  6.4 ps worse (+5.2 ps) than the top's own final view (+11.6 ps).
- A slice alone starts its outputs at its clock pin. Flat timing adds the
  top's clock tree to that pin at the late derate, against a reference
  register at the early one, plus the slice's own lag behind the block's
  mean. Slice 3's ``rx_out_data[22]`` read +25.0 ps in the slice and +1.7 ps
  flat.
- The route stages read the SDC before there were wires, so their budgets
  counted from a register that sign-off does not take, and the router's own
  extraction gives the vias no resistance. The top's route stage read the
  ready path into slice 3 at +14.7 ps where the sign-off kind of parasitics
  of the same layout read +8.0 ps. Setting the cut layers' resistance in the
  route session, as the extraction stage does, left its reading unchanged
  (+14.7 ps), so the router's extraction does not use it.

2 Changes
---------

- ``flow/backend.tcl``, ``lengthen_port_budgets``, called by both route
  stages: setup repair takes each input's and each output's budget of the
  core clock longer by the level's allowance, on the written constraints
  read back so that each keeps its reference register. Sign-off and the
  later stages read the constraints as written. Allowances: the top's
  inputs 8 ps (the 6.4 ps above), the slice's outputs 35 ps (the 23 ps above,
  brought over the worst output's 25 ps of slack, so that repair reaches
  every output under it).
- ``count_port_budgets_on_wires``: the top's route stages read the SDC again
  on the stage's wires, so its budgets count from the register that
  sign-off takes (setting ``recount_port_budgets``). The slice keeps the
  first count (build 4 below).
- The buffer ahead of each slice clock pin is the LVT twin
  (``BUFx4f_ASAP7_75t_L``), about 4 ps slower than the SLVT one, so that
  the clock tree stage's search ends with the top's registers nearer the
  slices (build 6).

3 Builds
--------

=====  ===============================================  ============  ============  ===================  ======================
Build  Change                                           Flat setup    Flat hold     Top sign-off setup   Top against slices
                                                        (SS)          (FF)          / hold (FF)          (flow, SS)
=====  ===============================================  ============  ============  ===================  ======================
0      release 1.1 as built (``2d6cb9d``)               +5.25         +3.49         +13.2 / +9.0 (017)   2.4 ps ahead
1      top inputs 8 ps longer                           +1.65         +3.49         not run              not read
2      and slice outputs 35 ps longer (``7291d57``)     +8.39         +3.44         +7.4 / +8.8          4.6 ps behind
3      and budgets counted again at both levels         +1.23         -3.87         not run              not read
4      counted again at the top only                    +10.83        +3.44         +8.9 / +9.7          4.6 ps behind
5      and slice inputs 10 ps longer                    +0.45         +3.82         not run              not read
6      build 4 with the LVT slice-pin buffer            +15.22        +3.44         +21.8 / +9.5         1.6 ps behind
=====  ===============================================  ============  ============  ===================  ======================

- Build 1: the ready inputs into slice 3 rose from +5.25 to +20.99 ps, but
  the top's clock reached slices 2 and 3 5.4 and 6.2 ps later after its
  repairs, and slice 3's outputs fell to +1.65 ps.
- Build 2: the slice, by sign-off ``--only slack,electrical,clocks``:
  setup +10.9 ps at SS, hold +5.8 ps at SS and +1.9 ps at FF; by
  ``--only power,ir``: 108.06 mW, drop 0.44% on VDD and 0.39% on VSS. A
  release run of ``7291d57`` was started and stopped 26 minutes in, after
  the top's sign-off read +7.4 ps, under the 9.1 ps that release 1.0's
  +11.1 ps allows.
- Build 3: counting again at the slice changed its repairs: flat timing read
  slice 0's ready inputs at +1.23 ps, and ``tx_in_sop`` into a top register
  missed hold at FF by 3.87 ps (the tree search had ended with three
  buffers at each slice pin and none on the top branches).
- Build 4 kept build 2's slice (the same route-stage figures).
- Build 5 (slice inputs 10 ps longer): the slice's ready inputs improved
  (flat +14.7 and +19.9 ps at slices 0 and 3), but the tree search then
  ended with one buffer at each slice pin and none on the top branches, and
  slice 3's outputs fell to +0.45 ps. Reverted.
- Between builds 4 and 6, a scripted edit on the routed top tried the next
  larger buffer (BUFx16f, BUFx24) for each repeater on the ready paths into
  slices 0 and 3, on build 4's layout and the sign-off kind of parasitics: every one of the 13
  trials lowered the path's slack by 2.0 to 3.5 ps, so the repeaters were
  left as BUFx12f and the edit was dropped.
- Build 6: the tree search ended as in build 4 (two top-branch buffers and
  one at each slice pin) at an estimated 1.7 ps ahead, in place of 3.0 ps
  behind. The top's sign-off (``--only slack,electrical``) read setup
  +21.8 ps at SS (``rx_out_ready`` into a top register) and hold +9.5 ps at
  FF. Flat
  clock arrival: insertion 604.7 ps, block skew 65.3 ps, slice skew
  51.2 ps; delay cells 2.54% slice, 3.32% top, 2.60% block; SLVT 10.54%,
  11.75%, 10.66%. Build 6 is commit ``f932aec``, which run 019 released.

4 Not checked here
------------------

The whole sign-off runs, scan shift, equivalence, power at the top and the
block, and the census ran in the release run (run 019), not here.
