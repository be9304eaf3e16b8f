Release 1.0
===========

Release 1.0 of tufa_aclr holds two revisions of one hard block on sky130hd. Rev A is the routed design of floorplan g with the closing ECO. Rev B is rev A with the two stepping-B changes, each cut as a metal-only script on rev A's routed database with spare cells. The release is **not signed off**. Sign-off ends SIGNOFF OPEN for rev A (run signoff_ce) and SIGNOFF OPEN for rev B (run signoff_revb_ce), and ``signoff run --release``, which allows nothing open, fails on both. The open items are listed below.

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
   * - Commit of the flow and scripts
     - ``d2a3397`` to the detailed route, ``c022d9f`` for route_more, ``ba977cd`` for the closing ECO
     - ````4ea5b39`` for change 1 and ``b660cdd`` for change 2, on rev A's database of run ce_hold``

None of these files is committed. They are rebuilt from the checkout.

Rebuilding
----------

``make signoff`` in a clean checkout, with ``build/`` linked to a folder outside it, runs the flow from synthesis to rev A's GDS and views, the project's own checks, rev A's sign-off run, then change 1 and change 2 on rev A's routed database, rev B's GDS, views, own checks and sign-off run. The flow runs at 8 threads and the stepping-B scripts at the thread count of ``ECO_THREADS``, which is the flow's 8 unless given on the command line. Measured stage times at 8 threads: synthesis to the global route about 30 minutes (1,748 s), the detailed route 6,942 s, route_more 5,305 s, the closing ECO 2,497 s, change 1 3,146 s and change 2 on change 1's output 5,909 s. A whole rebuild therefore takes about eight hours, longer than one working session here.

How the release was built
-------------------------

The release was not rebuilt by one ``make signoff`` from a clean checkout, for the time above. Rev A's database comes from the stages run one after another in one build folder: runs gr_c2 and dr_c2 with the flow at ``d2a3397``, the route_more stage of ``c022d9f`` (run more_c2), and the closing ECO of ``ba977cd`` with fill and GDS (run ce_hold). Rev A's sign-off (run signoff_ce, with ``--record``), views and own checks (run own_ce) ran on that database. Change 1 (run eco_change1_ce) and then change 2 on its output (run eco_revb_ce) ran on it with ``make eco_revb_layout`` at 8 threads, followed by rev B's GDS, the front-end XOR, its views, its sign-off (run signoff_revb_ce) and its own checks. ``signoff run --release`` on both configurations ends SIGNOFF FAIL, as the release bars allow nothing open: rev A with 24 checks passed (run release_a_ce) and rev B with 25 (run release_revb_ce), each failing routing, antenna, drc, lvs, clocks and electrical, the checks that stand open in ``signoff/pending``.

Open
----

Every open item stands with its figure and cause in ``signoff/pending``, and the README's table gives each figure with its run. For rev A these are the router violations (17) with the DRC (2) and LVS (9 shorts) misses at the register block's square, the global route's overflow, 133 antenna nets, 2,514 slew pins at ss, clock slew on the status leaf, the routed cell count, four dout pins captured beyond 60 um and one row point beyond the spare distance. For rev B they are its 316 router violations with 50 DRC violations and 15 LVS shorts, 140 antenna nets and 2,728 slew pins at ss, most of them where change 2's straight-guided nets cross the register block's square and SPEC_NOISE's face row, and the status leaf's clock slew, which rev B keeps from rev A. Change 2 is proved on its own on this route too (run eco_change2_ce2: equiv and frozen 6 of 6, 340 router violations), and both changes together inside rev B (equiv and frozen).

Since this record
-----------------

The main line's rev A has since moved to the seventh route of floorplan g (runs more_c7 and ce_c7, sign-off run signoff_c7, ``runs/route_attempt7.rst``). Release 1.0 as recorded above is of the previous rev A (run ce_hold) and the rev B built on it, and its files are rebuilt only from the commits named above. Rev B has not yet been built on the seventh route, and release 1.0 will be recorded again once both revisions of the main line have their sign-off runs.
