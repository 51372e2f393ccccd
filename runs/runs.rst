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
=====  ==========  =====  =========  ========  ========  ========  =========  =====  ==========  ==================
