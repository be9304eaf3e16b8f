Register pairing in the rtl check
=================================

Sign-off's rtl check pairs every register of the netlist with one of the RTL, by name first and then by behaviour, and proves their next states equal. On the placed netlist of ``bd53d93`` it failed with 201 RTL and 138 netlist registers left without a partner, and s_axil_awready and csb0 of u_window and u_twiddle differed through them. Most of those registers had kept their names. A pair whose inputs come from an unpaired register can differ in the proof, and the check then tries the whole vector as a recoded state machine, so a few registers that synthesis had really changed took every register near them along.

We reproduced the check on the synthesized database (``1_synth.odb`` gives the same 201 and 138 as the placed one), found what synthesis did from a Yosys log of the flow's own passes, and removed the causes one at a time.

Causes
------

.. list-table::
   :header-rows: 1

   * - Class
     - Where
     - Cause
     - Fix
   * - State machines recoded
     - u_registers.state, u_reduce.phase and post_phase, u_log2.phase
     - fsm_recode made them one-hot (3 bits to 7 in u_registers). The flow runs ``fsm`` in its first ``synth`` pass, which takes no SYNTH_ARGS.
     - fsm_encoding "none" on every wire, set in the flow's canonicalize hook
   * - Registers moved behind case tables
     - u_registers (register decode), u_log2, u_decibel
     - The reader's proc_rom and memory_bmux2rom made ROMs of constant case statements, and memory_dff then took the address register into the ROM, which comes out as an unnamed data register after the table (u_registers._3712_, u_log2._1222_ and others).
     - The reader leaves its processes (``--no-proc``), and the hook runs ``proc -norom`` and ``bmuxmap``
   * - Equal registers merged
     - s_axil_awready and s_axil_wready, measurement_start and accumulate_clear_start, port0_enable[1:0], slot_write, spectrum_p0_en, buffer_p0_en, align_cap_obs_p*_en, transform_buffer_select, low_bound_negated[0], one bit of port1_address
     - opt_merge keeps one of two registers with the same inputs
     - keep on every flip-flop, set in the hook
   * - Sign copies removed
     - u_farrow.order_2.row_1[17:16] and row_2[17] (coefficient[34], [35] and [17])
     - Row 1 fits in 16 bits and row 2 in 17, so the top register bits are copies of the sign, and synthesis drops them
     - RTL: the rows are stored at 16 and 17 bits and extended behind the registers

The rest followed from these: the obs_taken and ref_taken counters, skid_count, the configuration words and the farrow multipliers paired again once their inputs did. The constant upper bits of the configuration words are still removed by synthesis, and the check accepts them as constants.

Results
-------

.. code-block:: text

   PASS  rtl          6 of 6 items passed, 75 s
           note: compared only with scan_en = 0, test_mode = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more

That is the placed database made from the new netlist (``make detail_place``, scratch configuration with ``odb`` set to ``7_detail_place.odb``). On the same configuration size, structure, equiv and crossings pass, and ``--only design`` and ``--only bench`` pass on the project's configuration (14 of 14 and 15 of 15 items).

.. list-table::
   :header-rows: 1

   * - Netlist
     - rtl check
     - Cells (sign-off size)
     - Cells (synthesis report)
   * - ``bd53d93``
     - 201 and 138 without a partner
     - 36,651
     - 36,658
   * - FSM coding kept
     - 262 and 172 without a partner
     - not run
     - 36,790
   * - and no case ROMs, registers kept
     - 3 RTL registers without a partner
     - not run
     - 36,697
   * - and the Farrow rows narrowed
     - pass
     - 36,627
     - 36,634
   * - the same without keep
     - pass (on ``1_synth.odb``)
     - 36,511
     - 36,518

Keeping every register costs 116 cells. The check passes without it too, but then a dozen merged registers rest on its pairing by behaviour, so we keep the registers. At detailed placement the netlist has 41,486 cells, and the slow corner reads +0.014 ns with ideal clocks (+0.072 ns for ``bd53d93`` in the same flow).

Not run: the check on a final database, which does not exist yet, and the coverage and mutant checks after the Farrow change.
