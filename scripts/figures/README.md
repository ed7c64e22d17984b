# Figures

`figures.py` gives the floorplan and clock figures of each level and
across the levels, prints them as a table and writes them to
`figures.csv` in its work folder.

    python3 scripts/figures/figures.py
    python3 scripts/figures/figures.py --selftest

The figures are listed below.

| Figure | Source |
|---|---|
| cells, utilization, Vt shares | each level's database, without taps, fillers and decaps |
| channels and row gaps | the gaps between facing macros of the quadrant |
| insertion delay and skew | each level alone, at its own registers |
| insertion delay across the levels | a flat session, from the clk_core port to the registers of the top and of each tile copy |
| guard bands | the quadrant's sign-off report (`build/signoff/mnr_quad/report.json`, or `--signoff-report`): setup at SS and hold at FF, TT and SS in every mode |

Clock figures need a clock tree, and before it they read "not measured".
The run fails on an SLVT share over 25% at either level, on a channel
between a tile and a cluster wider than 10 um, on two macros that
overlap, on a tile view whose outline differs from the tile database, on
a sign-off slack under its guard band (doc/specification.rst, section
9.6: setup at SS and hold at FF at least 5 ps, hold at SS and TT
positive), on a missing sign-off report or figure, and on any tool error.
The self-test gives it a file that is no database, and a sign-off report
(tests/cases/figures/thin_hold_report.json) whose only thin figure is
1.7 ps of hold at FF in functional mode, which must fail on that figure
alone.
