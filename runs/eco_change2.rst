Stepping-B change 2 and the front-end XOR
=========================================

Change 2 adds bit 4 of REDUCE_STATUS, clamp_seen (specification, Stepping B). The interface description said that REDUCE_STATUS is read-only and cleared by START, while the change asks for a bit that clears like the other sticky bits. We decided that bit 4 is sticky over START, clears by write-1-to-clear like the EVENTS bits, and that a set wins over a clear on the same core edge.

The bench has room for twelve runs and change 1 takes the twelfth, so the change-2 checks went into the existing limits run, which already runs the clamp case. The set condition is reduce's own clamp (noise sum over residual sum, lower or upper channel), not an OR of bits 1 to 3: the clamp case's empty upper range reads upper_zero without clamping.

.. list-table::
   :header-rows: 1

   * - Run
     - Outcome
   * - ``make eco_change2_bench``
     - design 14 of 14, bench 15 of 15
   * - ``make eco_change2_faults``, rev A
     - bench 13 of 15: ``clamp REDUCE_STATUS (0058) read 0000000d, expected 0000001d``
   * - same, start_clears
     - bench 14 of 15: ``after START: REDUCE_STATUS (0058) read 00000000, expected 00000010``
   * - same, write_zero_clears
     - bench 14 of 15: ``after writes that clear nothing: REDUCE_STATUS read 0000000d, expected 0000001d``
   * - same, not_sticky
     - bench 14 of 15: ``small REDUCE_STATUS (0058) read 00000001, expected 00000011``
   * - ``make eco_change2_same_edge``
     - passes on the patch; the clear_wins patch fails on the same-edge case
   * - ``make eco_revb_bench``
     - both changes on one copy: design 14 of 14, bench 16 of 16

The change needs four flops, not one. The clamp strobes come from behind reduce's clock gate and end long before the results, so ``clamp_pending`` holds them on the free core clock, ``reduce_status_clamp_seen`` is the sticky bit, ``reduce_status_level[4]`` (tied low in rev A) carries it to the read data, and ``reduce_status_clear`` on reg_clk carries the clear. A write to REDUCE_STATUS now goes to the core as a command. On floorplan g the change takes 52 spare gates.

The layout script first ran only without routing (``ECO_ROUTE=0``), on a placed database of floorplan b with a clock tree, where it found exactly two free flops on the status leaf and built the patch in 3 s. Its proof against the patched RTL's synthesis failed on seven registers of the write path (state[5], state[6], command_wait, s_axil_bvalid, s_axil_bresp, s_axil_rdata[4]). On floorplan g's netlist the state is binary, and the script now decodes it and the address exactly. Both proofs pass there (``runs/eco_trial_g.rst``). The routed ECO and rev B's sign-off have not run.

The front-end XOR (``eco/xor_front_end.py``) compares nwell, dnwell, diff, tap, poly, licon1, npc, nsdm, psdm and hvtp of the flat top cells, one layer per worker on three. On the first pass's 200 MB GDS it passes against itself in 23 s and fails against a copy with one nand2_1 moved three sites (8 of 10 layers differ) in 31 s; ``make revb_xor_selftest`` runs both and a missing file.
