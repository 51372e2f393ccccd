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
4      c1b8924     5      sign-off   +10.4     0         +5.1 ps   0          0      12,211      --
=====  ==========  =====  =========  ========  ========  ========  =========  =====  ==========  ==================

Run 3 figures are those of a sign-off timing run (extracted parasitics, all
modes and corners) on the routed layout; its router and antenna violations
are those of the flow's own reports. Its cell area was not recorded.

Run 4 is the whole sign-off run on commit c1b8924's layout (17.5 minutes). It
gave setup +10.4 ps at SS in func and +376 ps in shift, hold +21.7 ps at SS and
+5.1 ps at FF, 26.6 ps clock skew, 31.9 ps clock slew at typical, 0 DRC
violations beyond stock markers, clean LVS, 48.6 mW and 0.76% IR drop, with
74,352 placed cells and 12,211 um2 of cell area. The run before it missed hold
by 0.9 ps at FF on an SRAM write-data path, and reported 31 unread request bits
and 1,055 unlisted crossings; hold repair on extracted wires after routing and
the crossing and unread-input entries of the sign-off configuration fixed all
three.
