.. ============================================================================
.. sizing.rst : choice of the lane count from the first synthesis
.. ============================================================================

=====================================
Run 1 and 2: lane count from size
=====================================

The specification sets ``LANES`` to the value, within 2 to 5, whose placed
cell count comes nearest 80,000. Both runs went from synthesis through
placement with scan flip-flops swapped in and the eight chains stitched, on
the L sized for 63% utilization.

The following table compares the two runs.

=============================  ==============  ==============
Figure                         4 lanes         5 lanes
=============================  ==============  ==============
synthesized cells              49,592          60,200
registers                      13,372          15,752
synthesized area with macros   18,118 um2      19,756 um2
core (width x height)          236.5 x 157.7   249.5 x 166.3
L area                         30,602 um2      34,030 um2
L utilization, placed          64.5%           63.4%
placed cells                   52,650          63,936
SLVT share, placed             8.5%            11.4%
WNS after repair_design        -46.4 ps        -75.4 ps
WNS after repair_timing        +3.9 ps         +9.2 ps
=============================  ==============  ==============

Five lanes give 63,936 placed cells, 16,000 short of 80,000, and four lanes
27,000 short, so ``LANES`` is 5. The clock tree, hold repair and routing will
add cells; the gap to 80,000 stays, because the range ends at 5 and no logic
is added to reach a size. The architecture's estimate of 50,000 cells at four
lanes held within 1%.

The worst paths before timing repair, at five lanes, were the index-bank
half selects into the conflict flag of the index fetch (a flip-flop of high
fan-out with 173 ps clock-to-output), the Booth digit into the lane's product
register (about -20 ps), and the arbiter's busy flag (about -24 ps). Timing
repair closed all three at placement. They stay on the watch list for the
clock tree and routing.

The 4-lane run is at commit 05f46e8. The 5-lane run is the commit that sets
``LANES`` to 5 (``make place THREADS=8``, 25 s from synthesis to placement).
