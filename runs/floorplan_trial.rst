Floorplan trial (DR-7)
======================

The block is laid out as three unrotated SRAM columns 60 um apart. The west
column holds ``u_cap_ref`` (MX) above ``u_cap_obs`` (R0) with a band of about
470 um between them, so both read ports face the band. The middle column
holds ``u_spec_res``, ``u_spec_ref`` and ``u_spec_noise``, with the end macros
about 27 um from the die edges and their dout1 faces turned outward
(``u_spec_noise`` is MX). The east column holds ``u_twiddle`` and ``u_window``
above a square keep-out of a fifth of the die height in the southeast corner.
Every macro top edge sits 0.8 um above a multiple of 6.9 um, the global-route
tile.

The outline is computed in ``flow/scripts/floorplan.tcl`` from a cell-area
figure (``CELL_AREA``) so that cells fill 45% of the core less the SRAMs and
the keep-out, at an aspect ratio of 1.5. The trial was run on the real
netlist with ``CELL_AREA=970000``, which is the synthesized cell area plus
5% for repair.

Synthesis
---------

Synthesis used the mapping that the sky130 notes recommend for speed
(``ABC_AREA = 1``, no adder map, ``SYNTH_ARGS = -noabc``) and kept the module
hierarchy. It gave far more cells than the plan expected:

.. list-table::
   :header-rows: 1

   * - Mapping
     - Cells
     - Cell area (um2)
   * - ABC_AREA = 1, no adder map, -noabc (used)
     - 174,963
     - 924,490
   * - stock ORFS mapping (for comparison only)
     - 63,741
     - 664,655
   * - plan
     -
     - 520,000

The 32 instances of ``pipelined_multiplier`` take about 600,000 um2 and
130,000 cells of the first row. The cell count is over the 76,000 that the
sign-off limits name, with either mapping, so the datapath or the mapping has
to change before the plan's outline can hold. The outline grew to
2484.92 x 1656.48 um (4.12 mm2) to keep 45%.

Floorplan and grid
------------------

The macro positions the floorplan stage chose on this outline:

.. list-table::
   :header-rows: 1

   * - Instance
     - x (um)
     - y (um)
     - Orientation
   * - u_cap_obs
     - 503.420
     - 177.660
     - R0
   * - u_cap_ref
     - 503.420
     - 1060.860
     - MX
   * - u_spec_res
     - 1246.520
     - 1212.660
     - R0
   * - u_spec_ref
     - 1246.520
     - 626.160
     - R0
   * - u_spec_noise
     - 1246.520
     - 32.760
     - MX
   * - u_twiddle
     - 1989.620
     - 1231.700
     - R0
   * - u_window
     - 1989.620
     - 776.300
     - R0

The east column stands 10 um inside the core edge. Flush against it, its east
pins had only the 5.5 um core margin to the die edge, and the router reported
them hard to reach. The rows beside it are narrower than 14 um and are
removed. The middle column first sat 25.9 um above the south edge (the 6.9 um
snap rounded down), and global routing stopped with ``GRT-0229`` (an edge usage
of 65535 inside ``u_spec_noise``). The end macros now round away from the
edges. The five channels of 100 um or less between SRAMs carry soft placement
blockages. On the stand-in netlist used while the RTL was written, global
routing overflowed by 2752 without them and by 394 with them, most of it where
nets cross the channel mouths.

Placement and repair
--------------------

Placement ran on the real netlist with ``constraints/func.sdc`` and ideal
clocks, with both corners loaded (slow ss_100C_1v60, fast ff_n40C_1v95, the
SRAMs' typical view in both).

.. list-table::
   :header-rows: 1

   * - Step
     - Slow WNS (ns)
     - Slow TNS (ns)
     - Slow hold (ns)
     - Fast hold (ns)
   * - after global placement
     - -27.747
     - -14543.934
     - 0.041
     - -0.062
   * - after repair_design
     - -2.258
     - -16.355
     - 0.200
     - -0.059
   * - after repair_timing
     - 0.065
     - 0.000
     - 0.381
     - 0.043

Global placement ran without timing-driven mode. With it, the placer's
rebuffering was still running after 25 minutes, while the plain placement took
69 s and the repair stage 338 s.

``scripts/check_floorplan.py`` on the placed database gave::

    macros: 7 placed in 3 columns
    keep-out: 331.30 x 331.30 um checked
    pins: 197 signal pins checked
    utilization: 178677 cells, 994347 um2 over 2160743 um2 = 46.02%
    FAIL utilization 46.02% is outside 45.0 +- 1.0 points

The repaired cell area is 2.5% above the figure the outline was sized for. An
earlier run of the same flow, before the middle column moved, measured 45.97%
and passed. ``CELL_AREA=994000`` should bring the next run to 45%. To see the
check fail on a bad pin, it was run with ``--move-pin 'ref_i[0]'``, which
moves the pin to the east edge in memory::

    FAIL pin ref_i[0]: on the east edge at (2484.85, 828.48) um, planned north edge between 503.42 and 1186.52 um
    check_floorplan: 1 failures

Global route
------------

Global routing of the placed real netlist used met1 to met4 with adjustments
of 0.45, 0.35, 0.1 and 0.1. The first pass left overflow, and the run was
stopped after 14 of its 100 congestion iterations (about 35 s each) at the end
of the time set for this trial. The overflow figure and its location are not
known yet, so the requirement of a global route without overflow is not met.
The next step is to let the stage finish, read ``build/flow/reports/congestion.rpt``
and, if the overflow sits at the channel mouths again, widen the soft
blockages or lower the met1 and met2 adjustments.

The picture shows the placed block (cell outlines, SRAM obstructions and the
hatched keep-out).

.. image:: floorplan_trial.png


Power grid
----------

The grid has met1 rails, met4 straps (1.6 um at 27.14 um) and met5 straps
(1.6 um at 27.2 um) that run over the SRAMs and drop onto the met4 sides of
their supply rings. The block is fed only at the west and east ends of the
met5 straps. For a total current I spread evenly, a strap of sheet resistance
Rs, width w and pitch p across a die W wide and H high drops about
I x Rs x (p/w) x (W/H) / 8 at its middle. With 200 mW at 1.8 V (seven SRAMs at
8 mW and the logic), 0.0285 ohm/sq on met5 and p/w = 17, this is about 10 mV,
against the 54 mV that 3% allows. The met4 straps and met1 rails span only
27 um between feeds and add microvolts. The drop has not been run in
sign-off yet.
