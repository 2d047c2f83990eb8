Run 011: hand-off constraints one corner a session
==================================================

This run rebuilt no layout. It timed the release build of commit
``87045a4`` (run 009) again from its hand-off files, with the hand-off
constraints resolved in a new way, and compared every figure with run 009's
two whole sign-off runs.

1 Cause
-------

In run 009 the hand-off timing read the top's setup at SS as 12.96 ps,
where sign-off read 11.06 ps, and the slice's hold at SS as 0.47 ps against
1.27 ps. Both worst paths start at ``rx_out_ready``, whose input delay counts
from a reference register near the mean clock arrival. Sign-off resolves
that register in one session for each corner. The hand-off resolved it once
a mode with all three corners loaded and took the register nearest the mean
at every corner together, so one file named a register that sign-off chose
at no corner:

=========  ======  ==============================================  ==================================================
Level      Corner  Hand-off of run 009                             Sign-off
=========  ======  ==============================================  ==================================================
fec_top    SS      ``u_decoder.u_tracker.g_entry[17].tag_q[8]``    ``u_decoder.u_tracker.g_entry[6].record_q[18]``
fec_slice  SS      ``u_rx_fifo.u_store.gen_entry[6].word[230]``    ``u_recovered_fifo.u_store.gen_entry[1].word[87]``
=========  ======  ==============================================  ==================================================

The top's register is reached at 553.05 ps at SS against 554.95 ps for
sign-off's, and the slice's at 271.96 ps against 272.76 ps. Every cell and
net delay, the capture clock and the setup and hold times on both paths
were the same in both sessions, to 0.01 ps, so the whole difference was the
reference arrival: 1.90 ps optimistic at the top, 0.80 ps pessimistic at the
slice. Put in the same units, run 009's hand-off constraints held exactly
sign-off's commands at every corner but for the reference pins, so the
derates, uncertainty, drivers, loads and exceptions did not differ.

2 Fix
-----

``flow/handoff_sdc.tcl`` now loads one corner a session, and ``make
handoff`` writes ``LEVEL_MODE_CORNER.sdc`` for SS, TT and FF. The hand-off
timing session reads the file of its corner. Each of the twelve files held
exactly the commands of sign-off's session of its level, mode and corner,
once the times were put in ps. The tolerance of ``make handoff-timing``
went from 2 ps to 0.5 ps, and the release's own reports now fail it on
7 items, the top's setup at SS among them (1.901 ps apart).

3 Results
---------

The figures are in ps.

=========  =====  ======  =====  ===============  =================  ========
Level      Mode   Corner  Check  One file a mode  One file a corner  Sign-off
                                 (run 009)
=========  =====  ======  =====  ===============  =================  ========
fec_top    func   SS      setup  12.96            11.06              11.06
fec_top    shift  SS      setup  4277.25          4276.41            4276.41
fec_top    shift  FF      setup  4579.59          4579.05            4579.05
fec_slice  func   SS      setup  7.78             8.62               8.62
fec_slice  func   SS      hold   0.47             1.27               1.27
fec_slice  func   FF      setup  58.40            58.08              58.08
=========  =====  ======  =====  ===============  =================  ========

All sixteen compared figures, and the eight at TT, now lie within 0.001 ps
of sign-off's. ``make handoff`` and ``make handoff-timing`` themselves were
not run. The same scripts ran with the release build's files and the
variables that make gives, and the three-corner session with the old script
reproduced run 009's hand-off constraints of the top byte for byte.

4 What is left
--------------

- The layout flow still resolves the port budgets with both of its corners
  loaded, so its repair can count from another register than sign-off's
  (up to 8 ps at FF at the top, run 008). The top's 14 ps hold target for
  port-fed pins covers that, and this run did not change it.
- The typical corner stays outside ``make handoff-timing``. Its sessions were
  run for this record only.
- The hand-off folder of release 1.0 still holds one constraints file a mode.
  The next release's hand-off carries the files of each corner.
