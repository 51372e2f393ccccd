.. ============================================================================
.. runs.rst : table of layout runs
.. ============================================================================

==============
Layout runs
==============

Each row is one run of the flow on the full design, with the stage it reached.
Slack is setup at the SS corner with the func constraints, ideal clocks before
the clock tree. Area is the standard-cell area without taps and macros.

=====  ==========  =====  =========  ========  ========  ========  =========  =====  ==========  ==================
Run    Commit      LANES  Stage      WNS (ps)  TNS (ps)  Hold      Overflow   DRC    Area (um2)  Record
=====  ==========  =====  =========  ========  ========  ========  =========  =====  ==========  ==================
1      05f46e8     4      placement  +3.9      0         not run   not run    --     9,378       sizing.rst
2      see record  5      placement  +9.2      0         not run   not run    --     11,218      sizing.rst
3      4264ad9     5      route      +10.3     0         +0.9 ps   0          0      see note    --
=====  ==========  =====  =========  ========  ========  ========  =========  =====  ==========  ==================

Run 3 figures are those of a sign-off timing run (extracted parasitics, all
modes and corners) on the routed layout; its router and antenna violations
are those of the flow's own reports. Its cell area was not recorded.
