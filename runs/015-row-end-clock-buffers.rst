Run 015: clock buffers off the row ends beside the SRAMs (trial)
================================================================

The slice's whole sign-off run of release 1.1 (run 014) failed ``ir``: a
static drop of 1.02% on VDD and 1.04% on VSS against the slice's 1% share.
Release 1.0 read 0.85%. Both worst points lie at the west end of a row that
ends at an SRAM's halo, whose rails are fed by the straps on one side only:
in release 1.0 a BUFx8 clock buffer at (218.6, 99.1) um, in release 1.1 a
BUFx24 clock leaf buffer, ``clkbuf_leaf_5_core_clk`` (44 uW), at
(164.6, 40.2) um. The worst points of 1.1 after it lie at other such row
ends, 0.90% and lower.

1 Change tried
--------------

After the tree, the ready-register buffers and before the chains are
stitched again, the clock tree stage moved every clock buffer that stood
within 5.4 um of a row end beside a macro halo to 5.4 um from it, and
legalized the placement again. The change, which is not in the flow, is
listed below as a patch against commit ``e4fcffe``.

.. code-block:: diff

   --- a/flow/cts.tcl
   +++ b/flow/cts.tcl
   @@ -229,6 +229,45 @@
      estimate_parasitics -placement
    }
    
   +# ----------------------------------------------------------------------------
   +# Clock buffers off the row ends beside macros
   +# ----------------------------------------------------------------------------
   +# A row that ends at a macro's halo gets its rail fed from one side only, and
   +# a large leaf buffer there set the slice's worst static drop. Clock buffers
   +# within the keep-out of such a row end move inward and are legalized again.
   +if {[info exists clock_row_end_keepout]} {
   +  set reach [dbu [expr {$macro_halo + $clock_row_end_keepout}]]
   +  set macro_boxes {}
   +  foreach inst [$block getInsts] {
   +    if {[[$inst getMaster] isBlock]} {
   +      lappend macro_boxes [$inst getBBox]
   +    }
   +  }
   +  set moved 0
   +  foreach inst [$block getInsts] {
   +    if {[[$inst getMaster] getName] ni $clock_buffers} {
   +      continue
   +    }
   +    set box [$inst getBBox]
   +    foreach macro $macro_boxes {
   +      if {[$box yMax] <= [$macro yMin] || [$box yMin] >= [$macro yMax]} {
   +        continue
   +      }
   +      lassign [$inst getLocation] x y
   +      if {[$box xMin] >= [$macro xMax] && [$box xMin] - [$macro xMax] < $reach} {
   +        $inst setLocation [expr {[$macro xMax] + $reach}] $y
   +        incr moved
   +      } elseif {[$box xMax] <= [$macro xMin] && [$macro xMin] - [$box xMax] < $reach} {
   +        $inst setLocation [expr {[$macro xMin] - $reach - ([$box xMax] - [$box xMin])}] $y
   +        incr moved
   +      }
   +    }
   +  }
   +  puts "cts: $moved clock buffers moved off row ends beside macros"
   +  detailed_placement
   +  estimate_parasitics -placement
   +}
   +
    source flow/restitch.tcl
    
    # ----------------------------------------------------------------------------
   --- a/flow/settings/fec_slice.tcl
   +++ b/flow/settings/fec_slice.tcl
   @@ -98,6 +98,8 @@
                             BUFx24_ASAP7_75t_SL}
    set clock_max_skew      25
    set cts_setup_margin    10
   +# Clock buffers keep this far (um) from the end of a row beside a macro halo.
   +set clock_row_end_keepout 5.4
    # Registers fed by a ready input are clocked at least this far behind the
    # flops' mean.
    set ready_ports         {rx_out_ready tx_out_ready}

2 Result
--------

The slice alone was rebuilt from the clock tree stage and timed by the
flow's final report, and sign-off ran ``--only power,ir`` on it.

=============================  ================  ================
Figure (slice)                 Release 1.1       Trial
=============================  ================  ================
Clock buffers moved            n/a               939
Setup at SS (final report)     +9.1 ps           +11.8 ps
Hold at SS / FF                +5.2 / +3.2 ps    +5.5 / +3.1 ps
Delay cells                    2.44%             2.6%
Power (sign-off, TT)           107.77 mW         107.81 mW
Static drop VDD / VSS          1.02% / 1.04%     0.45% / 0.44%
=============================  ================  ================

The drop falls under half the share. The rule moved 939 buffers, most of
them in the 20 um channels between the SRAM pairs, where the keep-outs of
both sides cover most of the channel, so it is far broader than the hot
spot needs.

3 Not checked
-------------

The trial was not taken through the top, flat timing, the whole sign-off
or the scan and equivalence checks, and its rule was not narrowed. It is
the next step for the slice's ``ir`` item, which stands in ``tb/pending``.
