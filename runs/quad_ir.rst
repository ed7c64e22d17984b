.. ===========================================================================
.. quad_ir.rst   Run record: static IR of the quadrant's grid
.. ===========================================================================

==================================
Run record: quadrant static IR
==================================

scripts/ir_maps on the global-routed quadrant of run 21 put the worst VDD
drop at 3.01% of 0.7 V at peak power, against the quadrant's share of 2.0%,
with VDD_SW at 2.25%. The worst nodes lay on the M1 and M2 rails between
the image RAMs in the south band. To find where the drop arises, the grid
was rebuilt in variants on one placed database of the quadrant (run 21's
placement, its grid ripped up and built again by pdngen) and the script
was run on each. Placement power is lower than global-route power, so these
figures stand below run 21's.

The worst drop of each layer on the first variant showed where it comes
from:

::

  M1  16.32 mV at (198.99, 31.05)      between image RAMs 1 and 2
  M5  13.68 mV
  M8  13.64 mV
  M9  12.56 mV at (187.00, 0.39)       south edge, between bumps

Three quarters of the drop was already present on M9, which carried the
current from the bumps to the south band, and the rest was below M8 at the
RAMs, which reached M8 through 16 single-cut via stacks each. The variants
and their worst VDD drop at peak follow.

==================================================  ==========  ==========
Grid variant                                        VDD         VDD_SW
==================================================  ==========  ==========
Run 21's grid                                       2.40%       -
M6 and M7 straps over the RAMs, M5 at 1 um pitch    2.33%       -
and M9 straps every 5 um (1.5 um wide)              1.95%       -
and the bump array of the sign-off feed points      1.74%       1.57%
==================================================  ==========  ==========

The IR script had placed its bump array centred on the die, while the
sign-off configuration's feed points (scripts/bumps/bump_sources.tcl) start
at (25, 25) um. Both now use the latter, which puts a bump row over the
south band, and each sign-off bump feeds every M9 strap of its net under its
16 um pad rather than the nearest one. Widening M8 to 2 um was tried as
well, but pdngen then left the row gap between tile rows 1 and 2 without a
VSS connection (PDN-0179), so M8 keeps 1.6 um at a 10 um pitch.

The figures above are estimates on placement power with the timer's default
activity; the routed quadrant's figures are in runs/runs.rst and the README.

Maps of the routed quadrant (run 32)
------------------------------------

``python3 scripts/ir_maps/ir_maps.py`` on run 32's final database, after its
sign-off run, at 1.25 times the peak of the workload (clusters held to their
views' 30 mW each, tiles at the tile sign-off's 11.5 mW), gives the worst
node of each rail below. The tile's own drop is added to the quadrant's worst
node, which is conservative. Run 31 read the same to within 0.03 points.

================  ==============  =======  ==========
Rail              1.25 x peak     Limit    At peak
================  ==============  =======  ==========
VDD               1.94%           2.5%     1.55%
VDD with tile     2.33%           3%       1.86%
VDD_SW            1.69%           2.5%     1.35%
VDD_SW with tile  2.08%           3%       1.66%
VSS               1.22%           2.5%     0.98%
VSS with tile     1.61%           3%       1.29%
================  ==============  =======  ==========

On VDD the worst node is on the M1 rails of top cells in the channel east of
the west tiles, at the row gap between W1 and W2 (138.0, 208.7 um); over the
clusters the drop is highest in a band across each one's middle, between
bump rows. The worst VDD_SW node is at u_cluster_east3's M7 supply pins
(417.5, 606.3 um), and the worst VSS node at u_cluster_east1's (412.5,
287.3 um). Sign-off's own static analysis of the same database, at peak,
gives VDD 1.75%, VDD_SW 1.73% and VSS 1.57% (runs/signoff_mnr_quad.txt).
Both rest on the typical-only views of the clusters and the RAM and are
estimates.

Maps of run 36
--------------

The same script on run 36's final database reads the rails below. The
pictures in runs/ (ir_VDD.png, ir_VDD_SW.png and ir_VSS.png) are now run
36's, and run 32's figures above stand for the earlier layout.

================  ==============  =======  ==========
Rail              1.25 x peak     Limit    At peak
================  ==============  =======  ==========
VDD               12.84%          2.5%     10.28%
VDD with tile     13.23%          3%       10.59%
VDD_SW            1.69%           2.5%     1.35%
VDD_SW with tile  2.08%           3%       1.66%
VSS               1.22%           2.5%     0.98%
VSS with tile     1.61%           3%       1.29%
================  ==============  =======  ==========

VDD fails in the three row gaps between the west tiles, where the config
register sets of W1 to W3 stand since run 33 (runs/quad_closure.rst); W0's
set in the south band stays within the limit. A gap's rails are fed only from the channels at
its ends, and the drop along it peaks under the sets' clock buffers.
Sign-off reads 2.61% at peak for VDD at the same place (VDD_SW 1.73%, VSS
1.57%). Run 35 read the same to within 0.05 points.

Maps of run 39
--------------

Since run 37 the config register sets of W1 to W3 stand in the middle
cluster column's row gaps instead of their own (runs/quad_closure.rst).
The same script on run 39's final database reads the rails below, and the
pictures in runs/ (ir_VDD.png, ir_VDD_SW.png and ir_VSS.png) are now run
39's.

================  ==============  =======  ==========
Rail              1.25 x peak     Limit    At peak
================  ==============  =======  ==========
VDD               1.68%           2.5%     1.34%
VDD with tile     2.06%           3%       1.65%
VDD_SW            1.69%           2.5%     1.35%
VDD_SW with tile  2.08%           3%       1.66%
VSS               1.28%           2.5%     1.02%
VSS with tile     1.66%           3%       1.33%
================  ==============  =======  ==========

Every rail is within its limit. The worst VDD node is now on
u_cluster_middle2's M7 supply pins (252.5, 446.8 um), 9.39 mV at peak; the
worst VDD_SW node is on u_cluster_east3's (417.5, 606.3 um), and the worst
VSS node on the M1 rails between the image RAMs (215.6, 15.1 um). The west
row gaps no longer hold the worst node. Both rest on the typical-only views
of the clusters and the RAM and are estimates.

Run 40 moved two buffers of scan nets between the channels beside W2
(runs/quad_closure.rst); the script reads the same figures on its final
database, and the pictures in runs/ are run 40's.

Run 43 (``make signoff`` from a clean checkout of commit bd1022a, the
database of release 1.0) reads, with ``python3 scripts/ir_maps/ir_maps.py``
at 1.25 times peak:

================  ==============  =======  ==========
Rail              1.25 x peak     Limit    At peak
================  ==============  =======  ==========
mnr_tile own      0.387%          0.5%     0.310%
VDD               1.676%          2.5%     1.341%
VDD with tile     2.063%          3%       1.651%
VDD_SW            1.688%          2.5%     1.350%
VDD_SW with tile  2.075%          3%       1.660%
VSS               1.251%          2.5%     1.001%
VSS with tile     1.638%          3%       1.311%
================  ==============  =======  ==========

Powers at 1.25 times peak: VDD 313.5 mW, VDD_SW 166.0 mW, VSS 479.5 mW. The
pictures runs/ir_VDD.png, runs/ir_VDD_SW.png and runs/ir_VSS.png are now run
43's. Sign-off's own static drop on run 43 (at peak, its 102, 72 and 190
feed points): VDD 1.755%, VDD_SW 1.729%, VSS 1.571%, against 2.0% each.
