Bench checks of four documented behaviours
==========================================

The specification and the interface description state four behaviours that no bench check exercised: a capture whose observation leads by more than OBS_DELAY, ABORT and LOAD_TRACK in one write while the engine processes, START and LOAD_TRACK in one write while idle, and the edge from which START arms the trigger. Each now has a check at the end of an existing run, so the bench keeps its eleven runs.

Checks
------

| Check | Run | What it compares |
|---|---|---|
| Observation lead 11 and 13 at OBS_DELAY 10 | ``both_resets`` | a full measurement paired from r0 + 13 ends within 12,500 cycles (11,336) and gives the synthetic ACLR; two captures cut by ABORT hold CAP_REF from r0 and CAP_OBS from r0 + 11 and r0 + 13 |
| ABORT with LOAD_TRACK while processing | ``completion`` | written 300, 1,200 and 2,400 cycles after a pair trigger: STATUS 0, TRACK_* keep the earlier load, and still do after a later complete pass without updates |
| START with LOAD_TRACK while idle | ``completion`` | TRACK_* read the small case's INIT values right after the response, and the small case then matches the model, tracking results included |
| Arming edge | ``both_resets`` | a one-edge trigger swept round START's write, then round the 513th edge after the response |

The arming edge
---------------

The specification said the trigger is armed from the 515th core_clk edge after START's command edge, and that a trigger before that falls in the clear and is dropped. That figure came from a probe of the sequencer's own edges. The command edge is not visible at the ports, so the first version of the check took it from the first trigger that START's clear counts (F, five edges after the write's acceptance and one after BVALID) and expected a trigger at F + 513 to be dropped and one at F + 515 to be taken. It failed on the RTL with every seed tried (10, 21, 22, 23):

::

  arming edge: triggers from -3 to 12 edges after START's acceptance, counted from 5, BVALID after 4
  arming edge: with F = 5, triggers dropped up to F + 511 and taken from F + 512
  ERROR cycle 305111: arming edge: triggers round the 515th edge after START's command edge: F = 5: a trigger at F + 513 was taken ...

The trigger reaches the sequencer through its port register, so a trigger sampled on the first edges after the command edge is seen only once START has acted, and no edge at the ports fits both sentences. The RTL was left as it is, and the specification (Measurement) now counts the edges at the trigger port from START's write response: a trigger sampled on the response edge or earlier is ignored, triggers from the next edge on are dropped, and the first taken is sampled on the 513th edge after the response. The check now requires exactly these edges.

Bad inputs
----------

Each check was run on a scratch copy of the RTL with one behaviour broken (copies not kept in the tree).

| Copy | Change | Result |
|---|---|---|
| capture waits for the exact count | ``obs_first`` only at lead 0 | lead check fails: no end within 12,500 cycles, CAP_OBS[0] wrong |
| ABORT loads | LOAD_TRACK also acts with ABORT while processing | TRACK_GAIN_I read 0x14000 for 0xd000 |
| START drops the load | LOAD_TRACK ignored with START | fails right after the response and against the model |
| clear one address short | the clear sweep starts at address 2 | arming check fails, first taken at F + 511 |
| arming two edges late | CLEAR to ARMED two edges later | arming check fails, first taken at F + 514 |

Runs
----

Function sign-off with the new checks (run func_tb2 at ``b36bab3``, ``signoff run --only lock,design,bench,coverage,mutants -j 7`` on cores 8 to 14): every item passes, 98.71% of lines and 98.17% of branches, mutants 96.7% of all and 80.0% in control, survivors 24, 91, 93, 96 and 110 as before. The two new runs' checks add 1.4 s (``both_resets``) and 0.9 s (``completion``) of simulation.

The stepping-B bench patches apply with line offsets only.

Not checked
-----------

- The arming check times the response from the bench's own AXI master, with the reg_clk phase that the bench uses. Another phase of the write against core_clk was not tried.
- What a trigger on START's internal command edge does is not stated, and the ports cannot show it.
