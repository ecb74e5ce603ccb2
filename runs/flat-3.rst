======
flat-3
======

``make flat-timing FLAT_TOP=build/signoff6/zic_top
FLAT_ZONE=build/signoff/zic_zone`` on commit d2d2301 plus the fix below:
top-route-8 (signoff-4's netlist and parasitics) with four copies of
zone-route-7 (signoff-3's), six sessions of two at a time, 14 minutes.

The first attempt stopped in every session: the zone's constraints now set
``set_max_capacitance 0.3 [current_design]``, which the flat reader did not
handle ("invalid command name current_design"). The reader now takes
``current_design`` and compares the zone's limit with the top's, which is
the same, and records the top's limit with its derates.

::

  mode   corner  setup WNS  setup TNS  viol   hold WNS   hold TNS  viol
  func   slow       -0.205    -36.752   476     -0.684    -13.358    50
  func   fast        3.096      0.000     0     -0.340    -11.196    99
  shift  slow        0.611      0.000     0     -0.684    -13.358    50
  mbist  slow       -0.205    -36.752   476     -0.684    -13.358    50

  worst setup: u_zone3/u_nlms/op_ref_q[13] -> u_zone3/u_nlms/accumulator_im_q[38]

SRAM setup slack in func at the slow corner, at least 0.3 ns: u_hist1
+0.265, u_hist2 +0.124 and u_hist3 +0.208 ns miss; u_hist0 +0.383, the
weight macro +1.170 and the twelve zone macros +0.716 to +1.111 ns pass.

Port budgets miss at every zone: functional inputs late by up to 0.448 ns
(``bc_valid``), outputs early by up to 0.489 ns (``zs_drained``), scan
inputs late by up to 2.996 ns (``u_zone0`` ``scan_in[4]``) and ``u_zone3``'s
``ring_out_data`` late by 2.149 ns. The spoiled inputs of this check were
not run again after the reader's change.
