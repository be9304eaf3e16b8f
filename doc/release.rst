Release 1.0
===========

Release 1.0 of tufa_aclr holds two revisions of one hard block on sky130hd. Rev A is the routed design of floorplan g. Rev B is rev A with the two stepping-B changes, each cut as a metal-only script on rev A's routed database with spare cells. The release is **not signed off**: sign-off ends SIGNOFF OPEN for rev A and rev B, and `signoff run --release`, which allows nothing open, fails on both. The open rows are listed below.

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
     - RELEASE_COMMIT
     - RELEASE_COMMIT

None of these files is committed. They are rebuilt from the checkout.

Rebuilding
----------

``make signoff`` in a clean checkout, with ``build/`` linked to a folder outside it, runs the flow from synthesis to rev A's GDS and views, the project's own checks, rev A's sign-off run, then change 1 and change 2 on rev A's routed database, rev B's GDS, views, own checks and sign-off run. The flow runs at 8 threads and the stepping-B scripts at the thread count of ``ECO_THREADS``. Synthesis to the global route takes about 30 minutes, the detailed route about two hours, and the two stepping-B scripts about two hours more.

How the release was built
-------------------------

RELEASE_BUILD

Open
----

RELEASE_OPEN
