Trial ECO of stepping-B change 1
================================

Change 1 holds the gain and delay accumulators on any sample whose
observation I or Q lies within 1/64 of full scale. It is written as an RTL
patch on a copy of rev A (``eco/change1/rtl.patch``, ``make
eco_change1_rtl``) and as a layout script on rev A's database that uses
spare cells only (``eco/change1/layout.tcl``, ``make eco_change1_layout``).

Bench
-----

The patched copy adds the run ``clip_hold``. Each of its four pair captures
clips exactly one isolated observation sample (+32256 at sample 200, -32260
at 300, -32768 at 1 and +32764 at 510, neighbours within 8 samples below
half scale), and two probes one code short of the limit must not hold. The
bench compares the tracking registers with the patched model after each
capture, and on a mismatch names the held samples that would explain what
it read. The case generator refuses a case in which a wrong hold (none, a
neighbour within 16 samples, or one extra sample) gives the same registers.

.. list-table::
   :header-rows: 1

   * - RTL under test
     - clip_hold
   * - patched copy
     - passes: ``pair capture 0: gain 0000cbf3 00005063 delay 0065cd0e, sample 200 held``
   * - rev A
     - fails: ``... the model gives this with held samples: none``
   * - wrong patch, enable gated one stage late
     - fails: ``... held samples: 202``
   * - wrong patch, two samples held
     - fails: ``... held samples: 199+200``
   * - wrong patch, symmetric limit
     - fails: ``... held samples: 200+420``

All twelve bench runs pass on the patched copy (``make eco_change1_bench``),
and ``make eco_change1_faults`` requires the four failures. The fullscale
case clips 231 components, so its expected results change under rev B
(ACLR 0x542 and 0x514 against 0x495 and 0x490); every other case is
byte-identical.

Layout
------

The change takes 23 gates and 2 flops from four spare groups next to the
subtraction stage (g070, g091, g092, g093): XNOR and XOR compares of bits 9
to 14 against the sign bit, NOR3 and NAND3 trees, the two spare flops as
``clipped_stage[0]`` and ``[1]`` on align's gated clock, and an inverter and
NOR2 in front of the D pin of ``product_update_enable[2]``. It changes 73
pins and touches 44 nets, 23 of them new. The script records every
instance's master, location, orientation and status and stops if any
differs::

    check: 132965 instances, every master, location and orientation as before

A copy with one spare moved by a site stopped with ``1 instances differ from
the start database``. The two flops keep their scan connections.

Proof
-----

The ECO database is proved against the patched RTL put through the flow's
own synthesis, with sign-off's ``equiv`` and ``frozen`` checks
(``eco/change1/tufa_aclr_change1_layout.toml``, ``make eco_change1_proof``)::

    PASS  equiv  6 of 6 items passed
    PASS  frozen  6 of 6

With bit 8 in place of bit 9 the proof fails on exactly the changed
register::

    FAIL  equiv  5 of 6 items passed
    fail registers: 1 of 7461 registers' next states differ from the synthesised netlist: u_align.product_update_enable[2]

These runs used the detail-placed database (``build/flow/7_detail_place.odb``)
with the tie nets renamed in a scratch copy, because the spare tie cells and
their nets then shared a name and Yosys refused the netlist. The flow now
names the nets ``spare_gNNN_tie_lo``.

Not run on the placed trial: timing of the new paths (the longest hop, g070
to g092, is about 200 um), a gate-level simulation of the ECO netlist, and
the front-end XOR against rev A.

On the routed database
----------------------

``ECO_ROUTE=0 make eco_change1_proof`` ran the same script on
``build/flow/final.odb`` of the first full pass (``runs/first_pass.rst``)::

    check: 278700 instances, every master, location and orientation as before
    PASS  equiv        6 of 6 items passed, 66 s
    PASS  frozen       6 of 6 items passed, 126 s
    FAIL  equiv        5 of 6 items passed, 80 s      (the wrong-bit copy)

The pin changes and the proof hold on the routed database, fill and decaps
included. The metal part (incremental global route, wires of the touched
nets destroyed, detailed route) was not run there: that database still has
276,077 router violations, and one router pass over it takes 45 minutes, so
the ECO's own routing result would say nothing until the base route is
clean.
