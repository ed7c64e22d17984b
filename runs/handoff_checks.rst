.. ===========================================================================
.. handoff_checks.rst   Run record: constraints and views of the hand-off
.. ===========================================================================

================================================
Run record: the hand-off of release 1.1 (run 44)
================================================

Release 1.0 handed off the flow's own SDC files. Read without
``SIGNOFF_MODE`` they apply the flow's exceptions (the hold cut between
``clk_core`` and ``clk_axi`` among them), and they source a file of the
sign-off installation and read ``MNR_PORT_REFERENCE`` and ``PROJECT_DIR``.
The quadrant's Liberty view had not been compared with its netlist. This
record covers the new constraints, the check of the hand-off alone and the
check of the views, all on run 44's databases (commit c0b805c,
runs/release_1_1.rst).

Constraints
-----------

scripts/handoff/integration_sdc.tcl sources each level's constraints with
``SIGNOFF_MODE`` set, in an openroad session on the routed database with the
SPEF of one corner, and writes every SDC command they run with its arguments
as names and numbers and the comment above it in the source. Three faults
were found on the way, each by comparing the timer's dump of the written
file with sign-off's own record of what it read (timing/MODE/CORNER/
effective.sdc):

- The reference register of the port budgets is chosen at each corner, and
  the choices differ (the tile: ``u_table.entry[23]...`` at SS,
  ``u_table.entry[20]...`` at TT, ``u_delay.delay_lane[6].stages[26]`` at
  FF). Each level therefore has one file for each mode and corner.
- A session on the netlist alone counted the tiles' clock pins into the
  quadrant's mean clock arrival, because only the database marks the tiles
  as blocks, and chose ``u_image_ram.axi_stage2`` where sign-off chose
  ``u_distributor.config_data_west[91]`` (setup read 9.70 ps against 6.03 ps).
  The generator reads the database since.
- The kit's ICG views condition their clock arc on ``(ENA) + (!ENA * SE)``,
  so in scan_shift OpenSTA leaves every register behind a table clock gate
  untimed (the tile: 2,665 endpoints timed against 10,848) and chose another
  reference register. Sign-off reads copies of the SEQ libraries without the
  condition. The hand-off's sessions do the same with copies in
  build/handoff/work/liberty (doc/integration.rst, section 11.3).

Check of the hand-off alone
---------------------------

``make handoff`` (2 min 59 s) then runs scripts/handoff/handoff_check.py:
OpenSTA under ``env -i`` on the hand-off's files for each level, mode and
corner. Every session's dump equals sign-off's effective.sdc (as sorted
lines, since ``write_sdc`` lists library-cell derates in no fixed order),
every endpoint that the project's constraints time is timed, and the slacks
equal sign-off's::

  level     mode        corner    setup ps  sign-off   hold ps  sign-off endpoints  of SDC  result
  mnr_tile  functional  slow          7.34      7.34     22.67     22.67     10848   10848  PASS
  mnr_tile  functional  fast        147.06    147.06      3.63      3.63     10848   10848  PASS
  mnr_tile  scan_shift  slow        156.73    156.73     22.67     22.67     10848   10848  PASS
  mnr_quad  functional  slow          6.03      6.03     16.10     16.10      4001    4001  PASS
  mnr_quad  functional  fast        206.01    206.01      1.16      1.16      4001    4001  PASS
  mnr_quad  east_off    slow          6.03      6.03     16.10     16.10      3803    3803  PASS
  mnr_quad  scan_shift  fast        806.28    806.28      1.16      1.16      4019    4019  PASS
  mnr_quad  timed endpoints at the slow corner, all modes: 11823, sign-off's timed_endpoints 11823  PASS
  mnr_tile  timed endpoints at the slow corner, all modes: 32544, sign-off's timed_endpoints 32544  PASS
  handoff_check: PASS, 18 sessions within 1 ps of sign-off, every endpoint timed

(11 of the 18 session lines are left out here; all pass.) ``make
handoff-selftest`` adds the flow's two hold cuts between ``clk_core`` and
``clk_axi`` (tests/cases/handoff) to the quadrant's functional file, and the
check fails at every corner, at FF with the release's worst hold hidden::

  mnr_quad  functional  fast        186.96    206.01      2.58      1.16      4001    4001  FAIL
      constraints differ from sign-off's mnr_quad/timing/functional/FF/effective.sdc
      hold 2.58 ps against sign-off's 1.16 ps
  handoff_check selftest: PASS, the flow's hold exceptions fail the check at every corner

Views against their netlists
----------------------------

``make views-check`` times each level's view in a wrapper and its netlist
with SPEF, with the mode's SDC and every port delay at 0, and compares the
worst slack at each port. It fails (135 port groups beyond the 5 ps of the
specification, section 9.5), and the miss stands in signoff/pending as
``views_check``. The largest differences, view less netlist (positive: the
view is optimistic), are listed below.

==========  ==========  ==========================  =========  =========
View        Corner      Ports                       Setup ps   Hold ps
==========  ==========  ==========================  =========  =========
mnr_tile    slow        inputs                      +34.92     +32.34
mnr_tile    slow        outputs                     +17.65     +10.35
mnr_tile    typical     inputs                      +26.76     +18.86
mnr_tile    fast        inputs                      +21.30     +12.02
mnr_quad    slow        inputs on clk_core          +58.88     +58.66
mnr_quad    slow        scan_out_east               +7.01      +227.82
mnr_quad    slow        AXI, with the exceptions    -88.17     -62.74
mnr_quad    typical     scan_out_east               +4.41      +185.29
mnr_quad    fast        inputs on clk_core          +43.60     +39.94
mnr_quad    fast        scan_out_east               +2.85      +154.51
==========  ==========  ==========================  =========  =========

Two sessions by hand at the slow corner in functional mode found the main
cause. With the derates removed from both sessions, the tile's inputs came
within -7.7 ps and +12.4 ps and the quadrant's clk_core inputs within
-0.7 ps and +3.9 ps; with the input drivers removed as well, the tile's
inputs agreed to 0.00 ps. The views' check arcs therefore carry no on-chip
variation, and their arcs do not follow the input driver's slew as the
netlist does. The tile's outputs kept +1.8 ps of setup and up to +18.8 ps
of hold with neither; that cause was not found. ``scan_out_east``'s
shortest netlist path starts at the clamp stage register
(``u_stage_clamp_scan``, 1,183 ps to the pin at SS), while the view's early
clock-to-output (1,374 ps) follows the chain. The AXI ports are timed in the
view against a virtual AXI clock with the exceptions of doc/integration.rst,
section 11.4, and come out pessimistic by 43 to 88 ps, so the view can carry
the AXI timing only with that loss. The port delays of the netlist session
against its generated ``clk_axi`` need ``-source_latency_included``, since
the timer adds the clock's insertion up to its gate to such a delay (696 ps
at SS).

Not checked: the asynchronous ports (bounded by ``set_max_delay`` from or
to the pin, which a view's arc cannot carry), ``scan_en``, the tile's
bypass inputs and the four unread address bits. The tile's views are the
ones that release 1.0 handed off and that the quadrant's sign-off reads, so
their differences stood in 1.0 as well; the quadrant's view is written by
the same model writer, now from the functional file of section 11.3 with
``scan_en`` free and without drivers. The
quadrant's own sign-off covers the tile views' part by the extra uncertainty
on the tiles' clock pins and by flat timing of the routed pair (run 44:
setup +6 ps, hold +1 ps, FLAT PASS).
