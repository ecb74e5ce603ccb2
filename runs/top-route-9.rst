===========
top-route-9
===========

Rebuilt top-route-8 with a buffer on each output port that a register
drives directly, run by ``make top-final NUM_CORES=8`` in a copy of the
rebuilt build folder. Only the ECO and the final stage ran, since only
``flow/common/eco_split.tcl`` changed.

Cause
=====

signoff-5 found three ports that meet logic with no buffer between::

  fail port_buffers: 3 ports meet logic with no buffer or pad between:
    scan_out[28], scan_out[29], scan_out[30]

The scan stitching joins the last register of three of the top's own
chains to its ``scan_out`` port. In the final netlist the port is the
register's own net::

  assign scan_out[28] = \u_energy/first_max[19] ;
  assign scan_out[29] = \u_beamformer/stage2_data[14] ;
  assign scan_out[30] = \sample_data[14] ;

Fix
===

The top's ECO now starts by buffering every output port whose net is not
driven by a buffer (``::zic_buffer_ports``), with an ``sg13g2_buf_2`` on
the nearest free site to the port. A dry run on the rebuilt database
listed exactly these three ports. The first round placed them at (2,844.9,
11.9), (2,847.8, 11.9) and (2,850.7, 11.9) um, beside the ports under the
top's region; the second round found none.

::

  round 1: ECO start  setup +0.150  hold -0.061
           buffered 3 output ports; 100 buffers on 84 nets over 0.25 pF
           161 instances changed (158 in top-route-8)
           ECO end    setup +0.224  hold +0.036 (flow's own extraction)
  round 2: ECO start  setup +0.154  hold +0.031
           51 buffers on 51 nets; 51 instances changed
           ECO end    setup +0.224  hold +0.036

Both rounds routed to no violation and no antenna violation. The whole
sign-off of this database is signoff-6.
