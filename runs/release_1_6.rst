.. ============================================================================
.. release_1_6.rst : sign-off and hand-off of release 1.6
.. ============================================================================

==================================================
Run 52: sign-off and hand-off of release 1.6
==================================================

1 Runs
======

Release 1.6 delivers the layout of run 51 (record "Runs 41 to 51: a layout
built for crosstalk"), rebuilt from synthesis with the flow's data slew and
wire-length limits, the trunk rule drawn at double spacing, the ``scan_en``
tree by sink clusters and the hold margins by group. The RTL, the testbench
and the sign-off configuration are those of release 1.5.

RELEASE_RUNS

2 Verdicts
==========

VERDICTS

3 Layout against release 1.5
============================

The following table gives the figures of the delivered layout beside
release 1.5's, from the sign-off runs and the project's checks.

LAYOUT_TABLE

4 Crosstalk
===========

CROSSTALK

5 Glitch check
==============

GLITCH

6 Open
======

OPEN
