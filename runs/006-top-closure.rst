Run 006: top closure, flat timing and the whole sign-off runs
=============================================================

1 Top slack
-----------

After run 005 the top's sign-off slack missed by a few ps at a time, each
run on another path into the far slices or from a ready port. The paths read
as follows.

* ``tx_out_ready`` to the encoder's ``credit_q``: the port ran through the
  adder chain of the credit count (four full adders) and missed by 3.9 ps.
  The encoder now works out each output count for both outcomes and takes
  the ready as the last select (RTL change before the freeze).
* ``rx_out_ready`` into slice 3: 222 ps of repeated wire over about 390 um of
  the south channel, against 240 ps allotted. It passes or misses by a few
  ps with the tree's outcome.
* A hold margin of 10 ps at the top, tried for flat timing, took the hold
  cells to 8.2% of the top's cell area and cost 13 ps of setup. It was
  dropped again.

The top of commit ``bc6af8f`` passes sign-off's slack and electrical checks:

=========================  ==============  ==============  ==============
Figure                     Run 005         Hold margin 10  Commit bc6af8f
=========================  ==============  ==============  ==============
Setup WNS at SS            -6.5 ps         -13.5 ps        +8.0 ps
Hold WNS at FF             +2.1 ps         +12.5 ps        +4.4 ps
Hold cells, top            4.6%            8.2%            5.7%
Router DRC                 0               0               0
=========================  ==============  ==============  ==============

An ECO step on the routed top (``eco/fec_top/10_tie_net_names.tcl``) renames
the tie net that synthesis shared with the scan outputs. The scan step had
left it under the name of ``scan_out[0]``, so that a netlist written from the
layout showed two drivers on that port. No wire changed.

2 Flat timing
-------------

``make flat-timing`` reads both final netlists, the top's parasitics and one
copy of the slice's parasitics for each instance, with the top's constraints,
one corner a session. On commit ``bc6af8f``:

=================  ===========  ========  =========================================
Run                Worst        Failing   Where
=================  ===========  ========  =========================================
func, SS, setup    -4.41 ps     73        slice read pointers to rx_out_data and
                                          tx_out_data of slices 0 to 2
func, FF, hold     -5.15 ps     1         rx_out_ready into the top's rx_out count
shift, SS, setup   +4595 ps     0
shift, FF, hold    -5.15 ps     1         the same path
=================  ===========  ========  =========================================

Both misses come from the clock offset between the levels, which neither
level's sign-off sees. In the flat design the port budgets count from the
mean of all registers, which the slices set, while the top's own run counts
from the top's registers. The read pointers are also the latest flops of
their slice by design (run 005), so their output paths carry the slices'
spread as well. The command bus into every slice passes at both corners,
with 35 ps of setup into slice 0 and 74 ps of hold into slice 2.

The misses stand in ``signoff/pending`` under ``flat_timing``. Closing them
needs the top's registers nearer the slices' mean at both corners, or a
tighter slice budget on the output data, which the read pointer's other side
(the ready input) cannot give up.

3 Clock arrival and cell mix
----------------------------

``make clock-arrival`` and ``make cell-mix`` on the same commit:

=============================  ============  ============  ============
Figure                         SS            TT            FF
=============================  ============  ============  ============
Latest insertion (limit 650)   540.8 ps      437.7 ps      383.6 ps
Block skew (limit 120)         46.3 ps       45.7 ps       45.7 ps
Skew in each slice (limit 60)  35.5 ps       28.5 ps       28.5 ps
=============================  ============  ============  ============

Hold cells take 6.32% of the slice's cell area, 5.71% of the top's and 6.26%
of the block's (limit 7%). SLVT cells are 13.2% of the slice's cells, 11.1%
of the top's and 13.0% of the block's (limit 35%).

4 Whole sign-off runs
---------------------

The whole run of the slice passed 24 checks, among them slack, clocks, IR
drop (0.88% against the slice's share of 1%), DRC on a drawn set of windows,
LVS as the command traces it, routing, equivalence and crossings. It failed
``design`` (the slice's design file lacked the top's record SRAM, which its
bench needs), ``gatesim`` (a power-up check of the bench judged apb_pready
before the reset had acted from a random start) and ``mutants`` (23 of 30 in
the slice's own draw). The first two were mended, and the results of the
repeated runs are in the sign-off excerpts.

The whole run of the top (commit ``bf8d27f``, slices timed by their views)
passed 27 checks, among them slack, DRC on the drawn windows, LVS as the
command traces it, routing, gatesim, coverage, mutants, clocks and levels
(which reads the slice's passing run). Its figures are in runs/signoff.csv.
It failed two checks:

* ``crossings``: the slices' scan inputs became asynchronous inputs in
  functional mode, because their setup paths are false there. They now have
  a ``static`` crossing entry with its reason, and ``--only crossings``
  then passed (the entry is printed as listed and not verified).
* ``ir``: 4.59% on VDD and 4.0% on VSS against the top's share of 2%, worst
  inside slice 2. The slices are fed only through the top's M7 straps onto
  their M6 pins. This stands in ``signoff/pending``; the grid between the
  levels needs more M7 and via area over the slices.
