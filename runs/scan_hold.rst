.. ============================================================================
.. scan_hold.rst : hold buffers on the scan chains
.. ============================================================================

=========================================
Run 6: scan chains stitched by clock gate
=========================================

1 Cause
=======

The final layout of commit c1b8924 measured 66.3% L utilization against the
starting 63%, and the project's floorplan check failed on it. Of its 8,490 hold
buffers, 5,736 drove a scan input. The clock tree stage found 4,483 endpoints
with hold misses before repair, and inserted 5,710 buffers for them.

The scan inputs' hold slack at FF after the tree and before repair was read in
a scratch session from the same placement. The chain links were sorted by
whether both flip-flops sat behind the same clock gate.

=================================  ============  ====================
Chain link                         Links         Under 10 ps of hold
=================================  ============  ====================
both flip-flops behind one gate    5,783         1
flip-flops behind two gates        9,769         4,245
=================================  ============  ====================

A link inside one gate's branch has about 27 ps of hold slack at FF (clock to
QN of 37 to 47 ps, less 8 ps of uncertainty and 5 ps of hold time). Between two
gates the branches' arrivals differ by up to 30 ps, as in the path below.

.. code-block:: text

   Startpoint: u_fill_cdc.g_entry[6].entry_q[71]$_DFF_P_
   Endpoint:   u_fill_cdc.g_entry[7].entry_q[71]$_DFF_P_
     133.19 ^ u_fill_cdc.g_entry[6].entry_q[71]$_DFF_P_/CLK
     170.11 v u_fill_cdc.g_entry[7].entry_q[71]$_DFF_P_/SI
     161.67 ^ u_fill_cdc.g_entry[7].entry_q[71]$_DFF_P_/CLK
       3.06   slack (MET), against a hold margin of 10 ps

A first attempt repaired the functional paths with the 10 ps margin and the scan
paths with 2 ps. It changed nothing, because the scan inputs stay timed with
``scan_en`` held at 0, and the count of hold buffers was the same.

2 Fix
=====

The chains now take each gate's flip-flops together, in serpentine order of
their locations, and walk the gates in the serpentine order of a member near
each gate's middle (commit b87d08c). The following table compares the final
layouts of both commits, built at 8 threads.

=====================================  ==============  ==============
Figure                                 c1b8924         b87d08c
=====================================  ==============  ==============
hold buffers                           8,490           2,719
hold buffers on scan inputs            5,736           82
hold buffers on data inputs            905             1,519
hold buffer area (um2)                 665.5           217.9
repair buffer area (um2)               314.7           377.2
clock buffers                          1,493           1,567
L utilization, final layout            66.3%           65.1%
setup WNS at SS, flow's extraction     +4.7 ps         +10.6 ps
hold WNS at FF, flow's extraction      +7.3 ps         +11.8 ps
signal wire on M3 to M7 (um)           448,177         448,013
=====================================  ==============  ==============

The floorplan check passes on the new layout. Two gcell edges still exceed the
derated capacity of global routing by two tracks, with free tracks left, and
detailed routing ends with no violation. The scan shift simulation flushed all
eight chains of the new netlist.

3 Sign-off
==========

The whole sign-off ran on this layout with ``--record`` (``signoff run
signoff/ntd.toml -j 8 --record``, 22 minutes), and wrote ``runs/signoff.csv``.
Its check lines follow.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 38 s
   PASS  placement    4 of 4 items passed, 46 s
   PASS  structure    7 of 7 items passed, 54 s
   PASS  design       14 of 14 items passed, 76 s
   PASS  equiv        6 of 6 items passed, 197 s
   PASS  crossings    5 of 5 items passed, 213 s
   PASS  parasitics   3 of 3 items passed, 228 s
   PASS  electrical   13 of 13 items passed, 229 s
   PASS  slack        39 of 39 items passed, 238 s
   PASS  corners      11 of 11 items passed, 242 s
   PASS  grid         7 of 7 items passed, 250 s
   PASS  coverage     6 of 6 items passed, 271 s
   PASS  lvs          7 of 7 items passed, 332 s
   PASS  bench        14 of 14 items passed, 333 s
   PASS  macros       15 of 15 items passed, 449 s
   PASS  rtl          7 of 7 items passed, 506 s
   PASS  power        4 of 4 items passed, 658 s
   PASS  routing      6 of 6 items passed, 896 s
   PASS  ir           2 of 2 items passed, 918 s
   PASS  exceptions   3 of 3 items passed, 947 s
   PASS  clocks       10 of 10 items passed, 947 s
   PASS  sdc          21 of 21 items passed, 948 s
   PASS  constrained  19 of 19 items passed, 948 s
   PASS  gatesim      20 of 20 items passed, 1011 s
   PASS  mutants      2 of 2 items passed, 1258 s
   PASS  drc          3 of 3 items passed, 1273 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ntd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
