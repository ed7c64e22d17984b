.. ===========================================================================
.. design_review.rst   Failing cases of the design review and fixes
.. ===========================================================================

==========================
levanger-mnr design review
==========================

The architecture was reviewed before design work began, by working concrete
cases through it and recomputing its budgets. The budgets closed: tile and
quadrant size, tile pin pitch, the cluster path budget, the reach of the start
pulse, the image RAM capacity and the IR split. The cases that failed are
listed below with their severity, fix and covering runs. Cases R1 to R7 come
from the first round of the review and S1 to S5 from a second round.

The runs are those of the testbenches (designs/mnr_tile.json and
designs/mnr_quad.json) and the scripts in scripts/. The status values have the
meanings below.

========  ==================================================================
Status    Meaning
========  ==================================================================
passes    the bench runs passed in the sign-off bench check on the current
          RTL, and the scripts named passed on the routed netlists of run 29
not run   the run or script is in the repository and has no result yet
planned   the run or script is not yet in the repository
========  ==================================================================

====  ======================================  ========  ======================================  ========================================  ==============
Case  Failing case                            Severity  Fix                                     Covered by                                Status
====  ======================================  ========  ======================================  ========================================  ==============
R1    Link registers added cycles. A hop      high      A hop is counted from output register   mnr_tile_tb +test=bypass_north,           passes
      took 4 cycles between the columns and             to output register and takes 3 cycles   mnr_tile_tb +test=bypass_south,
      5 into the next quadrant against 3                everywhere. Each link has one register  mnr_tile_tb +test=bypass_both,
      within a column, and the receiving                at the receiving end, which replaces    mnr_quad_tb +test=workload (FIGURE
      tile forwarded the wrong byte.                    the tile's input register through       hop_latency_cycles over all five kinds
                                                        bypass_north or bypass_south.           of hop)
                                                        next_*_out come straight from the
                                                        row-3 output registers.
R2    clk_axi came from an internal divider   high      New input axi_phase, timed against      mnr_quad_tb +test=registers +parity=1,    passes
      whose phase depended on the release of            clk_core and registered once as the     mnr_quad_tb +test=control +parity=1,
      rst_core_n. From a master on the other            enable of the clk_axi gate. The         mnr_quad_tb +test=restore +parity=1,
      clk_core edge, AXI inputs arrived at              divider follows the master, has no      the other runs on the first phase
      1.883 ns against a required 1.856 ns,             reset and runs through both resets.
      and timing was checked against a clock
      the board does not see.
R3    Each quadrant started on its own AXI    high      New input sync_in, driven by the die    mnr_quad_tb +test=start,                  passes
      write. Writes to the four quadrants               to all quadrants with equal latency.    mnr_quad_tb +test=workload
      land cycles apart, and a byte sent to             ARM only arms the sequencer, and the
      the next quadrant arrived in the wrong            start follows the next sync_in through
      slot.                                             equal register depth to all eight
                                                        tiles.
R4    The kit's RAM model ORs a write into    medium    A project simulation model              mnr_quad_tb +test=start (a second image   passes
      the old word and starts unknown. Zero             (sim/fakeram7_256x32.v) that            over the first),
      bits of the first schedule stayed                 overwrites the word and holds the read  scripts/reset_x/reset_x.py (no table bit
      unknown, and a second schedule merged             data while ce_in is low, used in all    unknown after a load)
      with the first.                                   simulations.
R5    Shifting drove pattern bits through     high      The power controller's flops and the    scripts/scan_shift/scan_shift.py, east    passes
      the clamp enable, east clock enable,              control stages stay off the chains and  on and east off
      east reset and power_off_ack. With                hold while scan_en is 1. The east
      VDD_SW off, the clamps opened onto the            clock gate passes the shift clock only
      unpowered rail and power_off_ack                  while the east half is powered.
      toggled. With it on, a set clamp held
      scan_out_east at zero and the flush
      failed.
R6    A power_off_request during the reload   high      power_off_ack means only clamped,       mnr_quad_tb +test=power,                  passes
      after power_good found power_off_ack              stopped and in reset, and falls when a  scripts/power_cycle/power_cycle.py
      still high. The board cut the rail,               restore starts the clock. A request,    (four-state netlist simulation through
      and the controller then released the              or power_good falling, at any point of  power-off and power-on)
      clamps onto it.                                   a restore starts a removal.
R7    A divider reset by the core domain      medium    The divider has no reset (R2). The AXI  mnr_quad_tb +test=reset,                  passes
      could stop clk_axi or leave it                    ready outputs are held low while the    scripts/reset_x/reset_x.py
      unknown. With awready high, the master            core domain is in reset.
      completed a write that nothing served
      and that never got a response.
S1    A restore needed a rising edge of       high      The controller resets to the removed    mnr_quad_tb +test=restore (restore by     passes
      power_good, and the east half could               state and restores on levels, with      levels), mnr_quad_tb +test=power
      stay off for good. Examples are                   power_good high and no request.
      power_good rising before the request
      falls, a removal withdrawn with the
      rail on, and rst_core_n pulsed alone.
S2    A common start during the east reload   high      The east column starts only after its   mnr_quad_tb +test=restore (start during   passes
      started the east tiles on partly                  reload and the release of the clamps.   a reload), mnr_quad_tb +test=power
      loaded tables and blocked the restore.            It joins the running west column at a   (east join)
                                                        step boundary, or starts with the next
                                                        common start.
S3    An automatic reload could load a        high      The RAM port is arbitrated and the      mnr_quad_tb +test=restore                 passes
      half-written schedule, or collide with            losing side waits. IMAGE_COMPLETE,      (IMAGE_COMPLETE, image accesses during
      an AXI access on the single port of               cleared at reset, is cleared by         a reload), mnr_quad_tb +test=control
      the image RAM.                                    software before an edit and set after   (loads against image accesses)
                                                        it. A reload waits for the bit, and an
                                                        edit waits for a running reload.
S4    A core reset alone let AXI transfers    high      The ready outputs go low first and the  mnr_quad_tb +test=reset                   passes
      into logic in reset and left accepted             core reset follows. A transfer
      transfers unanswered.                             accepted and then dropped by the core
                                                        gets SLVERR.
S5    Nothing stopped a running tile, so a    medium    STOP command, sent through equal        mnr_tile_tb +test=run_control,            passes
      second schedule could not be loaded.              register depth on the new tile input    mnr_quad_tb +test=control
                                                        sync_stop and taking effect at a step
                                                        boundary. LOAD is refused while a
                                                        selected tile runs.
====  ======================================  ========  ======================================  ========================================  ==============

The four-state power cycle of the routed netlists (scripts/power_cycle)
also covers R6, S1 and S2 at gate level: power_good back before the request
is lowered, a removal withdrawn with the rail on before and after
power_off_ack, rst_core_n alone in mid-traffic, and a common start during the
east reload. It passed on run 29 and fails, as it must, with a clamp removed
from a copy of the netlist.
