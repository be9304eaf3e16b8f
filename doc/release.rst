Release 1.0
===========

Release 1.0 of tufa_aclr holds two revisions of one hard block on sky130hd. Rev A is the routed design of floorplan g after its closing ECO (run ce_c7p30). Rev B is rev A with the two stepping-B changes, each cut as a metal-only script on rev A's routed database with spare cells. Both were rebuilt by one ``make signoff`` in a clean checkout of ``8193f12`` (run clean_c7p30). The release is **not signed off**. Sign-off ends SIGNOFF OPEN for rev A and SIGNOFF FAIL for rev B, where the only failure is a pending row with nothing left to fail, and ``signoff run --release``, which allows nothing open, fails on both. The open items are listed below.

Contents
--------

.. list-table::
   :header-rows: 1

   * - Item
     - Rev A
     - Rev B
   * - Database and GDS
     - ``build/flow/final.odb``, ``final.gds``
     - ``build/eco/revb_layout/final.odb``, ``final.gds``
   * - Views (GDS, LEF, Liberty and SPEF at ss, tt and ff, netlist, SDC of each mode)
     - ``build/flow/views`` (``make views``)
     - ``build/eco/revb_layout/views`` (``make eco_revb_views``)
   * - Sign-off configuration
     - ``signoff/tufa_aclr.toml``
     - ``eco/tufa_aclr_revb.toml`` (the same locked limits, and a [frozen] table against rev A)
   * - Commit
     - ``8193f12``
     - ``8193f12``

None of these files is committed. They are rebuilt from the checkout.

Rebuilding
----------

``make signoff`` in a clean checkout, with ``build/`` linked to a folder outside it, runs the flow from synthesis to rev A's GDS and views, the project's own checks, rev A's sign-off run, then change 1 and change 2 on rev A's routed database, rev B's GDS, views, own checks and sign-off run. The flow runs at 8 threads and the stepping-B scripts at the thread count of ``ECO_THREADS``, which is the flow's 8 unless given on the command line.

How the release was built
-------------------------

The clean checkout lay in its own folder, with ``build/`` linked to a folder under ``/var/cache``, and ``make signoff`` ran pinned to 7 of the machine's cores at the flow's 8 threads. A working session here ends after eight hours, so the run went over three sessions. Each time make started again from the last stage that had written its database, and the stages before it were not run again. The checkout moved from ``5466f00`` to ``8193f12`` between sessions. The commits in between changed only run records, the pending rows, the closing ECO (which ran at ``8193f12``) and the stepping-B thread count, so every stage's inputs are those of ``8193f12``.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - Synthesis to detailed placement
     - 396 s
     - 36,627 cells after synthesis
   * - Clock tree, global route
     - 552 s, 900 s
     - overflow 168, as run gr_c7
   * - Detailed route
     - 10,585 s
     - 221 violations, 135 antenna nets, as run dr_c7
   * - route_more
     - 19,388 s
     - 82 violations, 14 antenna nets; ``10a_route_more.odb`` has the same md5 as run more_c7's
   * - Closing ECO with the diode step
     - 4,032 s
     - 5 violations, 15 antenna nets; ``10c_closing_eco.odb`` has the same md5 as run ce_c7p30's
   * - Finish, GDS, views
     - under 3 minutes
     - ``final.odb``, ``final.v`` and ``final.def`` have the same md5 as ce_c7p30's; the GDS files compare equal in KLayout, their headers differing only in the write time
   * - Change 1, change 2
     - 1,064 s, 3,509 s
     - 3 and 158 violations, 16 and 31 antenna nets, every instance as before
   * - Rev B's GDS, XOR, views
     - under 2 minutes
     - XOR of the ten front-end layers equal

Rev A's sign-off in that run ended SIGNOFF OPEN with 25 checks passed, open on routing, antenna, drc, lvs and electrical, as run signoff_c7p30. The own checks passed except the spare distance (one row point 81.7 um from a group). Rev B's sign-off ended SIGNOFF FAIL with 25 checks passed (run signoff_revb_clean). Its clocks check failed only because the pending row for rev B's clock slew had nothing left to fail, and that row was removed afterwards. Rev B's routing, antenna, drc, lvs and electrical were open. Its timed scan shift passed 8 of 8 chains at ss and ff, and the four-state run passed. ``signoff run --release`` on each configuration of that checkout gave the results in the run table (runs release_a_c7p30 and release_revb_c7p30).

Open
----

Every open item stands with its figure and cause in ``signoff/pending``, and the README's table gives each figure with its run. For rev A these are the router's 5 violations with the DRC (1) and LVS (4 shorts) misses they cause, the global route's overflow, 15 antenna nets, 308 slew pins at ss, the routed cell count and one row point beyond the spare distance. For rev B they are 158 router violations with 35 DRC violations and 10 LVS shorts, 31 antenna nets and 477 slew pins at ss, most of them where change 2's straight-guided nets cross the register block's square and SPEC_NOISE's face row at the die's south edge. Change 2's own proof ran on the previous rev A (run eco_change2_ce2: equiv and frozen 6 of 6), and both changes together pass equiv and frozen inside rev B's sign-off.

The previous record of release 1.0 was of the earlier rev A (run ce_hold) and was not built from one clean checkout. ``runs/eco_revb.rst`` keeps its figures.

Since release 1.0
-----------------

The main line has since added the route_fix stage after the closing ECO (``runs/route_fix.rst``). Rev A of the main line is therefore run rf_c7p30e, not ce_c7p30. It was built in a worktree from ce_c7p30's closing ECO at ``637af64``, whose ``route_fix.tcl`` differs from the main line's only in a placement fallback that its run never reached. The clean clone of release 1.0, brought to ``0ddba50``, then ran ``make signoff``: only route_fix and the stages after it ran, and its route_fix database equals rf_c7p30e's byte for byte (run clean_rfe, ``runs/south_band.rst``).

- Rev A (run signoff_rf_c7p30e2): SIGNOFF OPEN with 26 passed. LVS now matches and the router ends at 0 violations. Open are electrical (314 slew pins at ss), antenna (6 nets, five of them SRAM address pins), and DRC and routing (one piece of met1 under minimum area). ``signoff run --release`` fails on those rows (run release_a_rfe).
- Rev B on it (runs eco_revb_rfe, signoff_revb_rfe, own_revb_rfe): SIGNOFF OPEN with 26 passed. The front-end XOR is equal, and the timed scan shift and the four-state run pass. Open are routing (155 router violations, 63 shorts in sign-off), DRC (24), LVS (6 shorts, one of them joining VDD, VSS and net989), antenna (14 nets) and electrical (473 slew pins at ss). ``signoff run --release`` was not run on this rev B.
- Rev B with change 2's spares kept out of the band along the south edge (``4524d92``; runs revb2_trial, signoff_revb_band, signoff_revb_band2, own_revb_band): DRC passes, routing and LVS keep 3 and 2 shorts, antenna 20 nets and electrical 481 slew pins at ss. The front-end XOR is equal, and the timed scan shift and the four-state run pass. ``signoff run --release`` was not run on it.

Release 1.0's RTL, and every layout above, carries four defects that were mended later (``runs/rtl_defects.rst``): SRAM read data taken a cycle after the macro drives it, sample pairing that moved with START's edge, a missed first observation sample at OBS_DELAY 2, and a LOAD_TRACK delayed by an aborted align pass. Rev A is laid out again from synthesis on the mended RTL, and rev B follows from that route.

A new release record needs both revisions signed off.

