===========
top-route-5
===========

A trial of the top to GDS on the views of zone-route-7's first ECO round,
run by ``make top-final NUM_CORES=8`` with the flow of commit 4123951 but
for the ECO, which ran one round with repair_design (the stage as it was
before that commit). Its database was replaced by top-route-6; what it
decided is below.

The register tree now clocks the top's five SRAMs. The clock tree stage
printed, for each macro, the register leaf it was hung on::

  post_cts: u_history/u_hist3/g_512x32.u_macro/A_CLK from clknet_leaf_3_clk to clkbuf_leaf_188_clk_regs's input clknet_7_27_0_clk_regs, 35.64 um away
  post_cts: moved 5 SRAM clock pins to the register tree

On top-route-4's clock tree database the same move, timed with placement
estimates, took the read paths of the history macros from +0.021 to
+0.338 ns (``u_hist3``) and from +0.174 to +0.475 ns (``u_hist1``).

Global routing had no overflow (9.41% of all resources); its repair ended
at +0.198 ns setup (``u_history/u_hist1/rdata[2]``) and +0.100 ns hold.

The ECO read sign-off's parasitics of the routed database::

  ECO start
  worst slack max 0.166
  worst slack min -0.061

It split 29 nets over 0.25 pF (the nets on ports, among them 27 scan
inputs, are left alone), and repair_design then inserted 15 buffers. The
closing report read -1.882 ns setup. The worst path runs from ``scan_in[14]``
into ``u_zone2/scan_in[2]`` through ``wire20339``, an ``sg13g2_buf_1`` that
repair_design had added and that drove 560 fF with a 3.5 ns slew: the nets
a repair touches lose sign-off's parasitics and are then seen through wire
load models. The ECO of the top leaves repair_design out since commit
4123951, and the stage runs two rounds.
