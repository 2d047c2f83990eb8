Kongur-FEC implementation runs
==============================

1 Runs
------

Each row below is one run of the flow that decided something. WNS and TNS
are setup at the slow corner (SS, 0.63 V, 100 C) with 5% OCV and 22 ps
uncertainty. Hold is the worst hold slack at the fast corner where the run
reached a clock tree, and "ideal" where clocks were still ideal. Overflow is
the count of global-route edges over capacity, and DRC the router's count.
Area is the standard-cell area without macros.

=====  =========  ==============  =========  ========  ==========  ========  =====  ============  =====================
Run    Level      Stage           WNS (ps)   TNS (ps)  Hold (ps)   Overflow  DRC    Area (um2)    Record
=====  =========  ==============  =========  ========  ==========  ========  =====  ============  =====================
001    fec_slice  placement       -15.5      n/a       ideal       n/a       n/a    n/a           `001-placement`_
002    fec_slice  placement       +10.8      0         ideal       n/a       n/a    13,484        `001-placement`_
002    fec_slice  global route    -11.8      n/a       ideal       74        n/a    13,484        `001-placement`_
002    fec_top    placement       +9.1       0         ideal       n/a       n/a    4,787         `001-placement`_
003    fec_slice  detailed route  -2.5       -5.0      -23.5 (FF)  1         0      15,023        `003-slice-backend`_
003    fec_slice  sign-off slack  -7.9       -36.6     -17.3 (FF)  n/a       n/a    15,023        `003-slice-backend`_
004    fec_top    placement       +21.1      0         ideal       n/a       n/a    4,694         `004-top-stale-rule`_
005    fec_slice  sign-off slack  +8.8       0         +0.3 (FF)   1         0      14,968        `005-ready-paths`_
005    fec_top    sign-off slack  -33.8      -579.7    met         8,929     0      5,209         `005-ready-paths`_
005    fec_top    sign-off slack  -6.5       -7.7      +2.1 (FF)   501       0      5,536         `005-ready-paths`_
006    fec_slice  whole sign-off  +11.2      0         +0.3 (FF)   1         0      14,968        `006-top-closure`_
006    fec_top    sign-off slack  -13.5      -13.5     +12.5 (FF)  n/a       0      5,800         `006-top-closure`_
006    fec_top    sign-off slack  +8.0       0         +4.4 (FF)   1,297     0      5,625         `006-top-closure`_
006    block      flat timing     -4.4       -81.4     -5.2 (FF)   n/a       n/a    n/a           `006-top-closure`_
007    fec_slice  detailed route  -120.6     n/a       n/a         n/a       0      n/a           `007-stages-and-grid`_
007    fec_slice  detailed route  -188.1     -84,922   n/a         n/a       0      n/a           `007-stages-and-grid`_
007    fec_slice  detailed route  -85.4      -1,102    +2.5 (FF)   n/a       0      n/a           `007-stages-and-grid`_
007    fec_slice  sign-off slack  +12.3      0         -2.6 (SS)   1         0      15,732        `007-stages-and-grid`_
007    fec_top    sign-off slack  -17.5      n/a       +6.3 (FF)   3         0      5,422         `007-stages-and-grid`_
007    fec_slice  sign-off slack  +8.1       0         +0.4 (FF)   1         0      15,659        `007-stages-and-grid`_
007    fec_top    sign-off slack  +15.6      0         +7.4 (FF)   4         0      5,501         `007-stages-and-grid`_
007    block      flat timing     +20.8      0         +2.7 (FF)   n/a       n/a    n/a           `007-stages-and-grid`_
008    fec_slice  sign-off slack  +8.6       0         +1.3 (SS)   1         0      15,686        `008-parasitics-and-hold`_
008    fec_top    sign-off slack  +23.8      0         -2.7 (FF)   2         0      n/a           `008-parasitics-and-hold`_
008    fec_top    sign-off slack  +23.8      0         +3.1 (FF)   2         0      n/a           `008-parasitics-and-hold`_
008    block      flat timing     +5.0       0         -3.6 (FF)   n/a       n/a    n/a           `008-parasitics-and-hold`_
008    fec_top    sign-off slack  +11.1      0         +5.7 (FF)   2         0      5,379         `008-parasitics-and-hold`_
008    block      flat timing     +7.4       0         +2.6 (FF)   n/a       n/a    n/a           `008-parasitics-and-hold`_
009    fec_slice  whole sign-off  +8.6       0         +1.3 (SS)   1         0      15,686        `009-release-1.0`_
009    fec_top    whole sign-off  +11.1      0         +5.7 (FF)   2         0      5,379         `009-release-1.0`_
009    block      flat timing     +7.4       0         +2.6 (FF)   n/a       n/a    n/a           `009-release-1.0`_
012    fec_slice  global route    -17.9      n/a       -0.0 (FF)   3         n/a    15,436        `012-scan-restitch`_
012    fec_slice  sign-off slack  +12.8      0         +3.1 (FF)   10        0      14,970        `012-scan-restitch`_
012    fec_top    sign-off slack  +7.7       0         +9.4 (FF)   n/a       0      n/a           `012-scan-restitch`_
013    fec_slice  final report    -10.4      -32.3     +2.0 (FF)   n/a       n/a    n/a           `013-power-and-margin`_
013    fec_slice  sign-off slack  +11.7      0         +2.4 (FF)   n/a       0      15,510        `013-power-and-margin`_
013    block      flat timing     +7.3       0         +2.4 (FF)   n/a       n/a    n/a           `013-power-and-margin`_
013    fec_slice  sign-off slack  +9.4       0         +3.1 (FF)   n/a       0      14,962        `013-power-and-margin`_
013    block      flat timing     -0.3       -0.3      -0.4 (FF)   n/a       n/a    n/a           `013-power-and-margin`_
013    fec_top    sign-off slack  +6.3       0         +7.7 (FF)   n/a       0      5,308         `013-power-and-margin`_
013    block      flat timing     +11.7      0         +3.6 (FF)   n/a       n/a    n/a           `013-power-and-margin`_
014    fec_slice  whole sign-off  +9.4       0         +3.1 (FF)   n/a       0      14,962        `014-release-1.1`_
014    fec_top    whole sign-off  +6.3       0         +7.7 (FF)   n/a       0      5,308         `014-release-1.1`_
014    block      flat timing     +11.7      0         +3.6 (FF)   n/a       n/a    n/a           `014-release-1.1`_
015    fec_slice  final report    +11.8      0         +3.1 (FF)   n/a       n/a    n/a           `015-row-end-clock-buffers`_
016    fec_slice  sign-off slack  +10.2      0         +2.0 (FF)   n/a       0      14,977        `016-rail-feeds-and-clock-offset`_
016    fec_top    sign-off slack  +13.2      0         +9.0 (FF)   n/a       0      5,311         `016-rail-feeds-and-clock-offset`_
016    block      flat timing     +5.3       0         +3.5 (FF)   n/a       n/a    n/a           `016-rail-feeds-and-clock-offset`_
017    fec_slice  whole sign-off  +10.2      0         +2.0 (FF)   n/a       0      14,977        `017-release-1.1`_
017    fec_top    whole sign-off  +13.2      0         +9.0 (FF)   n/a       0      5,311         `017-release-1.1`_
017    block      flat timing     +5.3       0         +3.5 (FF)   n/a       n/a    n/a           `017-release-1.1`_
018    block      flat timing     +1.7       0         +3.5 (FF)   n/a       n/a    n/a           `018-flat-port-budgets`_
018    fec_top    sign-off slack  +7.4       0         +8.8 (FF)   n/a       n/a    n/a           `018-flat-port-budgets`_
018    block      flat timing     +8.4       0         +3.4 (FF)   n/a       n/a    n/a           `018-flat-port-budgets`_
018    block      flat timing     +1.2       0         -3.9 (FF)   n/a       n/a    n/a           `018-flat-port-budgets`_
018    fec_top    sign-off slack  +8.9       0         +9.7 (FF)   n/a       n/a    n/a           `018-flat-port-budgets`_
018    block      flat timing     +10.8      0         +3.4 (FF)   n/a       n/a    n/a           `018-flat-port-budgets`_
018    block      flat timing     +0.5       0         +3.8 (FF)   n/a       n/a    n/a           `018-flat-port-budgets`_
018    fec_slice  sign-off slack  +10.9      0         +1.9 (FF)   n/a       0      n/a           `018-flat-port-budgets`_
018    fec_top    sign-off slack  +21.8      0         +9.5 (FF)   n/a       0      n/a           `018-flat-port-budgets`_
018    block      flat timing     +15.2      0         +3.4 (FF)   n/a       n/a    n/a           `018-flat-port-budgets`_
019    fec_slice  whole sign-off  +10.9      0         +1.9 (FF)   n/a       0      15,004        `019-release-1.1`_
019    fec_top    whole sign-off  +21.8      0         +9.5 (FF)   n/a       0      5,323         `019-release-1.1`_
019    block      flat timing     +15.2      0         +3.4 (FF)   n/a       n/a    n/a           `019-release-1.1`_
020    fec_top    ECO stage       +23.5      0         +9.5 (FF)   n/a       0      n/a           `020-counter-clear-eco`_
020    block      flat timing     +3.4       0         +3.4 (FF)   n/a       n/a    n/a           `020-counter-clear-eco`_
020    fec_top    ECO stage       n/a        n/a       n/a         n/a       29     n/a           `020-counter-clear-eco`_
020    fec_top    ECO stage       n/a        n/a       n/a         n/a       32     n/a           `020-counter-clear-eco`_
020    block      flat timing     +4.4       0         +3.4 (FF)   n/a       n/a    n/a           `020-counter-clear-eco`_
020    fec_slice  whole sign-off  +10.9      0         +1.9 (FF)   n/a       0      15,004        `020-counter-clear-eco`_
020    fec_top    whole sign-off  +23.1      0         +9.5 (FF)   n/a       0      5,354         `020-counter-clear-eco`_
021    fec_top    sign-off slack  +14.2      0         +8.4 (FF)   7         0      n/a           `021-release-1.3`_
021    fec_slice  whole sign-off  +9.5       0         +3.0 (FF)   7         0      14,989        `021-release-1.3`_
021    fec_top    whole sign-off  +9.1       0         +8.2 (FF)   153       0      5,389         `021-release-1.3`_
021    block      flat timing     +5.1       0         +1.0 (FF)   n/a       n/a    n/a           `021-release-1.3`_
020    block      flat timing     +15.2      0         n/a         n/a       n/a    n/a           `020-counter-clear-eco`_
022    fec_top    sign-off slack  +29.4      0         +6.6 (FF)   n/a       0      n/a           `022-release-1.4`_
022    block      flat timing     +23.9      0         -4.3 (FF)   n/a       n/a    n/a           `022-release-1.4`_
022    fec_slice  whole sign-off  +9.5       0         +3.0 (FF)   7         0      14,989        `022-release-1.4`_
022    fec_top    whole sign-off  +24.6      0         +5.5 (FF)   160       0      5,452         `022-release-1.4`_
022    block      flat timing     +24.9      0         +4.1 (FF)   n/a       n/a    n/a           `022-release-1.4`_
023    fec_top    sign-off slack  +20.8      0         +8.7 (FF)   119       0      n/a           `023-release-1.5`_
023    block      flat timing     +9.4       0         -4.1 (FF)   n/a       n/a    n/a           `023-release-1.5`_
023    block      flat timing     +8.1       0         +4.1 (FF)   n/a       n/a    n/a           `023-release-1.5`_
023    fec_slice  whole sign-off  +9.5       0         +3.0 (FF)   7         0      14,989        `023-release-1.5`_
023    fec_top    whole sign-off  +20.8      0         +8.7 (FF)   119       0      5,483         `023-release-1.5`_
023    block      flat timing     +8.1       0         +4.1 (FF)   n/a       n/a    n/a           `023-release-1.5`_
=====  =========  ==============  =========  ========  ==========  ========  =====  ============  =====================

.. _001-placement: 001-placement.rst
.. _003-slice-backend: 003-slice-backend.rst
.. _004-top-stale-rule: 004-top-stale-rule.rst
.. _005-ready-paths: 005-ready-paths.rst
.. _006-top-closure: 006-top-closure.rst
.. _007-stages-and-grid: 007-stages-and-grid.rst
.. _008-parasitics-and-hold: 008-parasitics-and-hold.rst
.. _009-release-1.0: 009-release-1.0.rst
.. _012-scan-restitch: 012-scan-restitch.rst
.. _013-power-and-margin: 013-power-and-margin.rst
.. _014-release-1.1: 014-release-1.1.rst
.. _015-row-end-clock-buffers: 015-row-end-clock-buffers.rst
.. _016-rail-feeds-and-clock-offset: 016-rail-feeds-and-clock-offset.rst
.. _017-release-1.1: 017-release-1.1.rst
.. _018-flat-port-budgets: 018-flat-port-budgets.rst
.. _019-release-1.1: 019-release-1.1.rst
.. _020-counter-clear-eco: 020-counter-clear-eco.rst
.. _021-release-1.3: 021-release-1.3.rst
.. _022-release-1.4: 022-release-1.4.rst
.. _023-release-1.5: 023-release-1.5.rst
