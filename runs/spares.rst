Spare groups on floorplan g
===========================

``make check_spares`` failed twice on the detail-placed database of floorplan g at ``846a455``: spares were 3.31% of the standard-cell area against the requirements' 2.5 to 3%, and one point of SPEC_NOISE's read-face row was 95.3 um from a group.

.. code-block:: text

   share: 13603 um2 of spares in 410486 um2 of standard cells = 3.31%
   distance: 128 groups, 126913 row samples at 2.0 um, largest 95.3 um at (1444.3, 20.4)

The grid in the central block was not the cause. Of the 128 groups, 81 were added for the channels and face rows, each at the centre of the uncovered samples around the worst one, which put them 80 to 90 um apart along a face row where a reach of 72 um allows 144 um. The distance failure came from legalization. Group g011 was placed at (1499.3, 17.7), but the repair buffers filled the face row and detailed placement moved its flop, mux and delay cell 140 to 150 um east, so the centre of the group moved 41.8 um.

Cause and fix
-------------

We now cover the channels and face rows from the edge of what is already covered. The uncovered sample nearest to a group is taken, and the new group goes to the sample point within 72 um of it that covers the most uncovered samples, avoiding points on face registers where it can. That gives 73 groups instead of 81, about 144 um apart along the face rows, with one group serving both faces of a channel. Each spare cell goes to the free site nearest to its point, clear of taps, face registers and other spares, so a group now sits within a few microns of its point. The distance is then measured again from the centre of each group, and a gap over 76 um gets one more group (one on floorplan g). The delay cell (dlygate4sd3_1) left the group, because neither stepping-B change uses one and with it the share would stay at 3.0%. That made the share pass.

Outside the face rows the spares are FIRM. A first version held them FIRM in the face rows too. The spare check then passed (2.88%, 77.4 um), but capture flops were pushed away from their SRAM pins. 20 of 448 dout pins were captured more than 60 um away (SPEC_REF dout0[13] at 171.6 um), against 2 before. Repair also sized two FIRM spare flops up to sdfxtp_4 where they stood, onto a tap, and detailed placement stopped with DPL-0033, so every spare flop now keeps room for sdfxtp_4. The face-row spares are PLACED again, and legalization still moves some of them along a full face row. One point of SPEC_NOISE's read-face row is 93.4 um from a group, so the check still fails on distance.

.. code-block:: text

   share: 11753 um2 of spares in 408657 um2 of standard cells = 2.88%
   distance: 121 groups, 126913 row samples at 2.0 um, largest 93.4 um at (1500.3, 20.4)
   FAIL row point (1500.3, 20.4) is 93.4 um from the nearest spare group, over 80.0 um

.. list-table::
   :header-rows: 1

   * - Run
     - Groups
     - Spare area
     - Share
     - Largest distance
     - dout pins over 60 um
   * - before (``846a455``)
     - 128
     - 13,603 um²
     - 3.31%
     - 95.3 um
     - 2 (76.3 um)
   * - face-row spares FIRM
     - 121
     - 11,753 um²
     - 2.88%
     - 77.4 um
     - 20 (171.6 um)
   * - face-row spares PLACED (committed)
     - 121
     - 11,753 um²
     - 2.88%
     - 93.4 um
     - 3 (76.3 um)

Stepping B
----------

There are five align groups and six register-block groups (four and six before), with the same added cells. Change 1 (``eco/change1/layout.tcl`` with ``ECO_ROUTE=0``) ran on the face-row-FIRM detail-placed database and took 23 gates and 2 flops on align's gated clock, all from groups g045, g046, g052 and g053. On ``8_clock_tree.odb`` it stops with FLW-0082, because the tree's copies of align's clock gate are not buffers to the script, and the change-2 trial stops with FLW-0099, because synthesis now keeps the register block's three-bit state code. Neither stop involves the spares. For change 2 we counted free spares by query instead. Within 150 um of the points that change 2 uses there are 4 to 7 nand3_1, 4 to 7 nor3_1, 12 to 22 nand2_2, 10 to 17 inv_2 and 4 to 7 mux2_2 (5 to 6 nand3_1 before). Four core_clk flops of register-block groups lie within 150 um of the reduce status registers, where 2 are needed, and 3 reg_clk flops lie within 150 um of command_wait. The change-2 script itself has not run on these spares.

Not checked: the routed database, the clock tree's hold on the spare flops, and sign-off's own spare check on final.odb.
