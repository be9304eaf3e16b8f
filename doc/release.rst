Release 1.0
===========

Release 1.0 of tufa_aclr holds two revisions of one hard block on sky130hd. Rev A is the routed design of floorplan g. Rev B is rev A with the two stepping-B changes, each cut as a metal-only script on rev A's routed database with spare cells. The release is **not signed off**. Sign-off ends SIGNOFF OPEN for rev A, ``signoff run --release``, which allows nothing open, fails on it, and rev B has not been judged on rev A's current route. The open items are listed below.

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
     - ``d2a3397`` to the detailed route, ``c022d9f`` for route_more
     - not built on the current rev A

None of these files is committed. They are rebuilt from the checkout.

Rebuilding
----------

``make signoff`` in a clean checkout, with ``build/`` linked to a folder outside it, runs the flow from synthesis to rev A's GDS and views, the project's own checks, rev A's sign-off run, then change 1 and change 2 on rev A's routed database, rev B's GDS, views, own checks and sign-off run. The flow runs at 8 threads and the stepping-B scripts at the thread count of ``ECO_THREADS``. Synthesis to the global route takes about 30 minutes, the detailed route about two hours, and the two stepping-B scripts about two hours more.

How the release was built
-------------------------

The release was not rebuilt by one ``make signoff`` from a clean checkout. Rev A's database comes from the stages run one after another in one build folder (runs gr_c2 and dr_c2 with the flow at ``d2a3397``, then the route_more stage of ``c022d9f``, run more_c2). Sign-off judged rev A's database before and after the route_more stage (runs signoff_c2 and signoff_c2m, with ``--record`` on the latter). Rev B was started on the database before that stage and had not finished routing at the end of the session, so rev B has no GDS, views or sign-off from the current rev A, and release 1.0 is not complete. ``signoff run --release`` on rev A (before the route_more stage) ended SIGNOFF FAIL with routing, antenna, drc, lvs, slack, clocks and electrical failed, as the release bars allow nothing open.

Open
----

Every open item stands with its figure and cause in ``signoff/pending``, and the README's table gives each figure with its run. For rev A these are the router violations (31) with the DRC (4) and LVS (11 shorts) misses at the register block's square, the global route's overflow, 133 antenna nets, 2,539 slew pins at ss, shift-mode hold at the core reset synchronizer, clock slew at 19 spare flops, the routed cell count, four dout pins captured beyond 60 um and one row point beyond the spare distance. For rev B they are its route on rev A's current database and then its GDS, views, XOR and sign-off. Change 2 adds router violations at SPEC_NOISE's face row (328 against 186 when it ran alone on the route before the route_more stage).
