tile-3: red_tile routed
=======================

The tile was taken from synthesis to a routed, filled database and GDS with
the registered reset term in the root gate enable (run tile-2's fix) and 20
guard bits, on the 76.032 x 57.240 um outline. Picture:
``red_tile_routed.png``.

::

   detailedroute__route__drc_errors__iter:0 8418
   detailedroute__route__drc_errors__iter:3 32
   detailedroute__route__drc_errors__iter:6 0
   detailedroute__antenna__violating__nets 0

   final_timing (6_final.odb with 6_final.spef, slow and fast corners):
   worst slack max 31.8
   tns max 0.0
   worst slack min 1.8
   u_renorm.result[4]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L) 1223.37 1191.54   31.83 (MET)
   u_feedthrough.ft_lane_out[118]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)  217.22  218.99    1.77 (MET)

   check_floorplan red_tile (6_final.odb):
   utilization: 57.9%
   scan: 2518 scan flops of 2518 flops
   feedthrough: 214 pin pairs checked
   check_floorplan red_tile: passed

.. table:: Before and after

   ===============================  ===============  ===============
   figure                           tile-2 (CTS)     tile-3 (routed)
   ===============================  ===============  ===============
   setup WNS at SS                  -63.5 ps         +31.8 ps
   hold WNS at FF                   -5.2 ps          +1.8 ps
   router violations                not routed       0
   standard-cell utilization        57.9%            57.9%
   ===============================  ===============  ===============

The timing above is the flow's own, from its extraction; it is not the
sign-off's. Not run on this database: ``signoff run signoff/red_tile.toml``
(timing, layout, DRC, LVS and the rest), scan stitching, IR drop against the
0.5% share, and the own target scripts other than the floorplan check. The
timing views for the top were written from this database, one corner a
session.
