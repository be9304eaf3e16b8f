Stepping-B layout scripts on floorplan g
========================================

Both layout scripts were run without their routing steps (``ECO_ROUTE=0``) on floorplan g's placed database with the clock tree (``build/flow/8_clock_tree.odb``, 51,011 instances), and each output was proved against its patched RTL put through the flow's own synthesis. No routed rev A database exists yet.

Cause and fix
-------------

Neither script ran on this netlist. The clock tree now clones each unit's clock gate, so ``product_update_enable[2]`` hangs on ``u_align_clock_gate/u_cell_9`` and change 1 stopped with FLW-0082. Change 1 now takes a gate as align's when it is an sdlclkp whose enable and clock reach the same nets as ``u_align_clock_gate/u_cell`` through buffers, and it checks the spare flops the same way.

Synthesis now keeps the register block's binary state coding and plain address registers, so change 2 stopped with FLW-0099 where it looked for a one-hot state. Synthesis no longer moves address registers behind case tables, so neither this netlist nor the patched synthesis has an address-decode register, and the script reads the 14 address registers. The script still finds each state's code by evaluating the next-state logic (idle 0, write_accept 1, read_accept 2, command 3, write_response 5). It now decodes states exactly on all three bits, because equiv compares every register's next state for any register values, not only for the reachable ones. A REDUCE_STATUS write forces state[1] high and state[2] low, the bits on which COMMAND and WRITE_RESPONSE differ.

The register-block groups hold one NAND3 and one NOR3 each, and the first version ran out of NOR3 gates within 150 um (FLW-0095 at 178 um). The address decode now takes the zero bits in pairs with NOR2 gates and folds in the state bit that both accept states share, which leaves four NOR3 and four NAND3 gates near the register block. For a negative run, the bit that loads ``reduce_status_clear`` is set in one line (``set clear_bit 4``).

Results
-------

.. list-table::
   :header-rows: 1

   * - Script
     - Before
     - After
   * - change 1
     - FLW-0082, align's gate cloned
     - 25 spares, 73 pin changes, 45 nets
   * - change 2
     - FLW-0099, state has 3 bits
     - 56 spares, 175 pin changes, 107 nets

``make eco_change1_trial_proof`` and ``make eco_change2_trial_proof`` ran the scripts, the proofs and the wrong copies::

    change 1   PASS  frozen       6 of 6 items passed, 17 s
               PASS  equiv        6 of 6 items passed, 18 s
    bit 8      FAIL  equiv        5 of 6 items passed, 36 s
               fail registers: 1 of 6494 registers' next states differ from the synthesised netlist: u_align.product_update_enable[2]
    change 2   PASS  frozen       6 of 6 items passed, 14 s
               PASS  equiv        6 of 6 items passed, 16 s
    bit 3      FAIL  equiv        5 of 6 items passed, 51 s
               fail registers: 1 of 6495 registers' next states differ from the synthesised netlist: u_registers.s_axil_rdata[4]

In the change-2 wrong copy the clear loads from bit 3 of the write. The register count falls by three, and the failure is reported at the read data that the wrong bit reaches. Run again on its own output, the change-2 script stops with ``FLW-0101 1 free spare flops on the status leaf core_clk_hanger_status_net, 2 needed``.

.. list-table::
   :header-rows: 1

   * - Script
     - Spares by master
     - Farthest
   * - change 1
     - 6 xnor2_1, 6 xor2_1, 3 inv_2, 3 nand2_2, 2 nand3_1, 2 nor3_1, 1 nor2_2, 2 sdfxtp_1
     - 176.6 um from its register (xor2_1 of g040 for ``subtract_obs_q[14]``)
   * - change 2
     - 16 nand2_2, 10 inv_2, 9 nand3_1, 8 nor2_2, 6 nor3_1, 3 mux2_2, 4 sdfxtp_1
     - 127.9 um from its point (nor2_2 of g020)

Floorplan g holds 16 XOR and XNOR spares in four groups. Two of them (g058, g060) are next to the subtraction registers and two (g040, g052) are 160 to 180 um away, so four compares of change 1 sit about 170 um from their registers. Change 2 found three free flops on the status leaf and took two. Change 2 run on change 1's output took the same 56 spares.

Not run or not checked
----------------------

The routing steps of both scripts (incremental global route, wires of the touched nets destroyed, detailed route, antenna report, open-net check) run only with ``ECO_ROUTE=1`` on a routed database and were read but not run. Neither the timing of the new paths, a gate-level simulation of the ECO netlists, a proof of both changes on one database, nor the front-end XOR was run.

Change 1 on rev A's route
-------------------------

Once rev A had a routed database (run dr_g16), ``make eco_change1_layout`` ran change 1 with its routing steps on ``build/flow/final.odb`` at 4 threads (run eco_change1_g16). The incremental global route stopped at first with GRT-0232 (congestion too high), because rev A's own route keeps its global-route overflow. The script now routes with ``-allow_congestion`` there, as the flow does, and change 2's script got the same line. The second run took 25 spares (23 gates and 2 flops), changed 73 pins and released 45 nets, found all 101,386 instances with their master, location and orientation as before, and routed every touched net:

.. code-block:: text

   check: 101386 instances, every master, location and orientation as before
   route: 180 violations, 490 antenna nets, 0 touched nets open
   layout took 3606 s

The router's 16 passes left 180 violations, against rev A's 223, and the antenna count is rev A's. ``make eco_change1_proof`` then passed equiv (6 of 6) and frozen (6 of 6) against the patched RTL's synthesis, and the copy with bit 8 in place of bit 9 failed equiv on ``u_align.product_update_enable[2]``, as it must. Change 2 on top of it, rev B's GDS, its sign-off and the front-end XOR did not run in this session.
