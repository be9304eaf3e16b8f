Floorplan trial (DR-7)
======================

The block is laid out as three unrotated SRAM columns 60 um apart on a die
of 2277.0 x 1517.76 um, sized by ``flow/scripts/floorplan.tcl`` from
``CELL_AREA=683000``. The west column holds ``u_cap_ref`` (MX) above
``u_cap_obs`` (R0) with the capture band between them, the middle column
holds the three spectra with the end macros about 27 um from the core
edges, and the east column holds ``u_twiddle`` and ``u_window`` above the
keep-out. Macro positions are unchanged from the previous trial:

.. list-table::
   :header-rows: 1

   * - Instance
     - x (um)
     - y (um)
     - Orientation
   * - u_cap_obs
     - 295.500
     - 108.660
     - R0
   * - u_cap_ref
     - 295.500
     - 991.860
     - MX
   * - u_spec_res
     - 1038.600
     - 1067.760
     - R0
   * - u_spec_ref
     - 1038.600
     - 550.260
     - R0
   * - u_spec_noise
     - 1038.600
     - 32.760
     - MX
   * - u_twiddle
     - 1781.700
     - 1086.800
     - R0
   * - u_window
     - 1781.700
     - 631.400
     - R0

The netlist was synthesized again for this run, because the memory-port
RTL had changed since the previous one (104,797 cells after synthesis).

Global route failure
--------------------

The previous run placed and repaired cleanly, but global routing stopped in
its third congestion iteration::

    [INFO GRT-0102] Start extra iteration 3/100
    [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (42, 20) usage=65535 limit=2200

The message gives the gcell as (x, y), which is 289.8 to 296.7 um by 138.0
to 144.9 um at the west face of ``u_cap_obs``, next to its ``csb0`` and
``clk0`` pins. A usage of 65535 is a negative count wrapping in the
router, not real usage. The same database stopped at the same place on a
second run in 31 s. The crash is a router fault, but it is reached only
because the first pass left a large overflow for the iterations to repair.
The first pass, run alone with ``-allow_congestion``, gave::

    met1    239364   184604   77.12%   14 /  2 / 24659
    met2    247058   172534   69.84%    1 /  8 / 40342
    met3    271098   133507   49.25%    8 /  1 / 10040
    met4    179774    48528   26.99%    1 /  5 /  6709
    Total   937294   539173   57.52%   24 / 16 / 81750

Most of that overflow lies over the SRAMs. They block met1 to met4, so it
marks routes that have no legal path. The worst case is the middle column. It spans the core
height except for two channels of 101 um and two end gaps of 27 um, and
every route between the west and east halves has to pass through them. We
counted the nets whose pins lie on both sides of a vertical line (the
demand) against the horizontal tracks left open on that line after the
layer adjustments (about 2.4 per um on met1 and met3):

.. list-table::
   :header-rows: 1

   * - Line
     - Nets across, before
     - Nets across, after
     - Tracks
   * - x = 1200 um (middle column)
     - 851
     - 753
     - about 680
   * - x = 1380 um (middle column)
     - 892
     - 604
     - about 680
   * - x = 1600 um (middle column)
     - 912
     - 634
     - about 680
   * - x = 900 um (west column)
     - 1076
     - 1117
     - about 1740

Before the fix, 552 of the 892 nets at x = 1380 um ran between cells in the
middle column's own channels. The soft blockages covered channels of up to
100 um only. The die grew beyond the plan's, so the middle channels became
101 um and filled with logic at the same density as the rest (92,000 um2).

Fix
---

``floorplan.tcl`` now puts soft blockages over every channel between two
SRAMs of up to twice the macro channel (120 um), and over the two end gaps
of the middle column. The middle column then carries only routes. The
capture strips at the ends of the west column keep their logic. The free
rows shrink, so the cells need 61% of what is left (``GPL-1004``), and
``global_place.tcl`` now places at a density of 0.65 instead of 0.55.

On the new placement the first pass gave::

    met1    239360   174723   73.00%    7 /  2 / 14499
    met2    247058   158644   64.21%    1 / 10 / 26218
    met3    271098   144766   53.40%    7 /  1 /  6109
    met4    179774    60077   33.42%    0 /  6 /  8563
    Total   937290   538210   57.42%   15 / 19 / 55389

That is 32% less overflow than before. The congestion iterations now run
past the third one without the crash, but the overflow has not yet been
cleared. The routing demand across the middle column still comes close to
its tracks. At x = 1200 um, 159 nets run from the west half to the east
half (65 of them in the align unit, whose gradient multipliers and tracking
accumulators are placed east of the column, beside the register block).
Another 368 run from the west into the column, to the spectra's pins and to
repair buffers, which the soft blockages still let into the channels. A
global placement at a density of 0.72 did not pull the align logic west. Region adjustments over the channels
(``set_global_routing_region_adjustment``) gave nonsense resources in this
OpenROAD version and were dropped.

Placement and repair
--------------------

Both runs used ``constraints/func.sdc`` with ideal clocks at both corners
(slow ss_100C_1v60, fast ff_n40C_1v95).

.. list-table::
   :header-rows: 1

   * - Run
     - Slow WNS (ns)
     - Slow TNS (ns)
     - Slow hold (ns)
     - Fast hold (ns)
     - First-pass overflow
   * - before (density 0.55, five soft blockages)
     - -0.107
     - -0.315
     - 0.259
     - 0.047
     - 81,750
   * - after (density 0.65, nine soft blockages)
     - -0.114
     - -0.299
     - 0.283
     - 0.045
     - 55,389

The stages took 152 s (synthesis), 12 s (floorplan), 7 s (grid), 3 s (taps),
2 s (scan), 52 s (global placement) and 249 s (detailed placement with
repair). The first global-route pass takes about 10 s, and each congestion
iteration 10 to 30 s on four threads.

``scripts/check_floorplan.py`` on the placed database gave::

    macros: 7 placed in 3 columns
    keep-out: 303.55 x 303.55 um checked
    pins: 197 signal pins checked
    utilization: 108350 cells, 689332 um2 over 1521565 um2 = 45.30%
    check_floorplan: passed

The picture is drawn by ``flow/scripts/floorplan_image.py`` from the placed
database and the congestion report of the 60-iteration global route below. Grey is
the standard-cell density in 8 um tiles, blue the SRAMs, orange hatching the
soft blockages over the channels, red hatching the keep-out, and solid red
the gcells that the router reported with overflow. The report lists at most
10,000 gcells in each direction, so the red is a sample.

Global route run to its end
---------------------------

The placed database of the second row (density 0.65, nine soft blockages) was routed once more with the congestion iterations capped at 40 and ``-allow_congestion``, so that the router ends and reports (``build/gr_full``, 7 threads, 18 minutes). It ended with overflow on every layer, most of it on met1 and met2:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   met1            239360        212484           88.77%             9 /  2 / 19678
   met2            247058        220103           89.09%             2 / 10 / 18380
   met3            271098        177080           65.32%             7 /  1 / 4457
   met4            179774         70926           39.45%             1 /  5 / 1556
   Total           937290        680593           72.61%            19 / 18 / 44071

   after global route
   slow: setup wns -3.346 ns, tns -641.448 ns, hold wns 0.306 ns
   fast: setup wns 3.405 ns, tns 0.000 ns, hold wns 0.054 ns

The demand on met1 and met2 was close to their derated capacity over the whole block, and the layer adjustments of 0.45 and 0.35 took away a third or more of both layers.

Routes over the SRAMs
---------------------

The congestion report of that run shows where the overflow sits. Of the
28,632 overflow it lists, 25,212 lie in gcells whose capacity is 0, which
are the gcells over the SRAMs. The report names 888 nets there, half of
them over more than 19 gcells. They kept a route across a macro because
the channels and strips around it had no track left for a detour. The rest
sits in those detours: the strips under ``u_cap_obs`` and ``u_spec_noise`` and above ``u_cap_ref``, the
60 um channels beside the middle column, the channel between ``u_spec_ref``
and ``u_spec_noise``, and the 10 um strip east of the east column. The band
and the west channel, where the align multipliers are densest, show almost
none, so the pin density of the multipliers is not what fails.

The crossing nets come from modules that the placer split across a macro.
It weighs wirelength only and does not see that an SRAM blocks met1 to met4.
In the first pass, 71 of the 141 nets routed more than 40 um inside
``u_cap_ref`` belong to ``u_transform``, whose cells lie partly in the north
strip and partly in the band. Over ``u_cap_obs`` they belong to the memory
ports and the align unit, and across the middle column to the reduce unit,
the memory ports and the align unit.

Layer adjustments
-----------------

A first pass on the placed database at several adjustments (met1 to met4)
showed how much of the overflow is capacity:

.. list-table::
   :header-rows: 1

   * - Adjustments
     - First-pass overflow
     - met1
     - met2
   * - 0.45, 0.35, 0.1, 0.1
     - 55,389
     - 14,499
     - 26,218
   * - 0.2, 0.2, 0.1, 0.1
     - 39,725
     - 8,518
     - 24,147
   * - 0.1, 0.1, 0.05, 0.05
     - 35,752
     - 6,759
     - 23,640
   * - 0, 0, 0, 0
     - 29,244
     - 4,491
     - 21,623

Even without any adjustment, 20,211 of the 22,302 overflow listed lies over
the SRAMs, which the first pass routes as straight patterns. The first pass
measures those crossings, and the congestion iterations show whether they
find a detour. ``route_layers.tcl`` now sets 0.2 on met1 and met2 and 0.05
on met3 and met4, which is the platform's own 0.2 for the two lower layers
and leaves met3 and met4 almost whole, because they were the least used
(65% and 39% at the end of the run above, against 89% on met1 and met2). The placement is unchanged, so the timing after detailed
placement in the table above still holds (slow WNS -0.114 ns).

Full global routes of the same placed database, with ``-allow_congestion``
and the iterations capped (3 to 7 threads):

.. list-table::
   :header-rows: 1

   * - Adjustments
     - Iterations
     - Overflow
     - met1
     - met2
     - met3
     - met4
   * - 0.45, 0.35, 0.1, 0.1
     - 40
     - 44,071
     - 19,678
     - 18,380
     - 4,457
     - 1,556
   * - 0.2, 0.2, 0.05, 0.05
     - 20
     - 58,970
     - 25,593
     - 26,171
     - 4,613
     - 2,593
   * - 0.2, 0.2, 0.05, 0.05
     - 30
     - 24,110
     - 10,533
     - 11,514
     - 1,477
     - 586
   * - 0.2, 0.2, 0.05, 0.05
     - 60
     - 23,404
     - 9,913
     - 11,398
     - 1,554
     - 539
   * - 0.1, 0.1, 0, 0
     - 30
     - 16,372
     - 6,837
     - 8,334
     - 875
     - 326

The run at the adopted adjustments ended with::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    met1            361331        285289           78.96%             9 /  1 / 9913
    met2            308719        247690           80.23%             2 / 19 / 11398
    met3            273654        136961           50.05%             6 /  1 / 1554
    met4            179774         46731           25.99%             1 /  5 / 539
    Total          1123478        716671           63.79%            18 / 26 / 23404
    [WARNING GRT-0115] Global routing finished with congestion.

Overflow halved, but from the 30th iteration to the 60th it stayed near
24,000, and most of it (21,969 of the 24,102 listed) still lies over the
SRAMs. Taking the adjustments down to 0.1 and 0 lowered it to 16,372, still
far from zero. We kept 0.2 and 0.05, because so little margin on met1 and
met2 would leave the crowding to detailed routing, and the lighter
adjustments alone will not clear the overflow.

Placement probes
----------------

Three changes were tried on global placement alone and judged by the first
pass at the new adjustments. They started from the scan stage's database as
it stood then, which has scan flops, so they compare only with each other:

.. list-table::
   :header-rows: 1

   * - Global placement
     - First-pass overflow
   * - density 0.65 as before
     - 59,986
   * - ``-routability_driven`` (cells inflated by 28%)
     - 74,679
   * - partial blockages (30%) over the north and south strips of the west column
     - 73,292
   * - the align unit kept in a region over the west half
     - 177,723

None helped. Routability-driven mode inflates cells where the estimate is
crowded, but the crowding here is over the SRAMs, where there are no cells.
The partial blockages pushed logic from the strips into the band, which
probably raised the crossings elsewhere. The placer treats a region as a fence, so the other
cells were packed at 0.88 into the rest of the die. CUGR (``-use_cugr``) on
the placed database raised its count of nets with overflow in each of its
three stages and was dropped.

.. image:: floorplan_trial.png

Open items
----------

Global routing without overflow is not reached, so the requirement is not
met. The best run ends at 23,404, most of it in routes over the SRAMs.
Clearing it needs a placement that keeps each module's connected cells on
one side of every SRAM, for example regions for the transform and reduce
units and the memory ports sized to the free rows around them. The align
unit alone has 437,800 um2 of cells (64% of the cell area), more than the
band between the west SRAMs holds, so it cannot be kept in one place. If no
such placement fits, the channels of the plan or the position of the
register block change, and the design review of the plan is repeated.

The flow's ``global_route`` stage still runs up to 100 iterations without
``-allow_congestion``, so it fails while overflow remains. Detailed routing
with the lighter adjustments has not been run, so its run time and DRC are
unknown. The clock tree has not been built, and timing after global routing
was not read for the new runs. ``scripts/check_floorplan.py`` was run
directly on the placed database and passed. ``make check_floorplan`` was
not, because it would first place the block again: the global-placement
database in the build folder is newer than the placed one.

Power grid
----------

The grid has met1 rails, met4 straps (1.6 um at 27.14 um) and met5 straps
(1.6 um at 27.2 um) that cross the die and drop onto the SRAM rings. The
block is fed at the west and east ends of its 55 VDD and 55 VSS met5
straps, at x = 0.8 and 2276.2 um. A short VDD strap of the macro grid at
y = 11.9 um does not reach the edges and has no feed. The drop has not
been run in sign-off yet.
