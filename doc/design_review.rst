==========================================
Longbill-TF track finder: design review
==========================================

1. Scope
========

The implementation plan was read against the statement of work by
readers who had no part in it. They worked concrete cases through the
plan and recomputed its budgets, and reported only faults that they could
show with a failing case. The plan was fixed before the RTL was written,
and the specification carries every fix below. A later reading of the
fixed plan gave the cases in section 3.

2. Findings on the plan
=======================

The table lists each finding with the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Item
     - Failing case
     - Severity
     - Fix or status
     - Covered by
   * - DR-1
     - Tracks on plane 1 bins 40 and 41, slot 0, got the same 7-bit identity and one was lost
     - high
     - Inner identity is {bin[6:0], slot}, 8 bits per inner plane
     - Bench run ``test=overflow``, tracks on bins 40 and 41, slot 0
   * - DR-2
     - Outer hits on both outer links in the same cycle were never paired
     - high
     - The two same-cycle arrivals are compared and set their bit
     - Bench runs ``test=overflow`` and ``test=workload``
   * - DR-3
     - A late end-of-frame held ``ready`` low until the next marker, so the link stayed a frame behind
     - high
     - ``ready`` stays low only for an end-of-frame before its marker
     - Bench run ``test=link_rules``
   * - DR-4
     - A cut change judged one frame with two cut sets
     - medium
     - The set in force when a frame opens is latched for it, and the lanes keep two
     - Bench run ``test=ring_update``
   * - DR-5
     - A gated idle lane stopped the next frame's SRAM writes
     - medium
     - The write-bus chain and port A are on the free-running clock
     - Bench run ``test=overflow``, one seed then a dense frame
   * - DR-6
     - A core reset alone left the core's cuts at reset values while the ring read back others
     - medium
     - The ring owns the cuts and sends them after either reset, from a holding register without reset
     - Bench runs ``test=core_reset``, ``test=ring_reset`` and ``test=reset_sweep``
   * - DR-7
     - Spares and utilization measured at the wrong stage
     - high
     - About 3.6% of spares inserted and measured on the routed design, utilization defined at the floorplan
     - ``make utilization`` and ``make spares`` (run r09: 51.9% at the floorplan, spares 3.68% of the placed cells with all 46 sites served). Routed in run r13: 63.01% beside 51.87% at the floorplan, spares 3.28% of the routed cells with all 46 sites served
   * - DR-8
     - Macro pin hold and enable setup understated
     - medium
     - Liberty figures at the expected slews, a delay cell budgeted on each data and address pin
     - Placed timing of the macro pins at slow and fast (run r03), and hold after the tree with repair at both corners (run r10, hold met with placement parasitics). Routed and extracted in run r13: hold at fast misses by up to 0.193 ns on lane 2's read addresses, behind a macro clock that arrived late, and the read data path keeps 0.009 ns at slow

3. Cases on the fixed plan
==========================

The cases below were found by reading the fixed plan. Each was entered
before its test existed, and each test was then run on the RTL.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Item
     - Failing case
     - Severity
     - Fix or status
     - Covered by
   * - R2-1
     - A core reset taken while one link still holds part of its frame left that link one frame behind for ever
     - high
     - After a core reset every link drains without stalling until the first accepted marker, at least 128 edges later, and all links start there with no end-of-frame owed
     - Bench run ``test=core_reset``, with link 2 holding 90 transfers at the reset
   * - R2-2
     - The 0.5 ns reserve for the close-pair rule covered only the decision stage, while the new gates go into the compare stage
     - medium
     - Per-plane match nets are kept as separate nets, and the compare stage is held to the same reserve
     - Placed timing of the arbiter's compare stage (run r03). A trial close-pair ECO on a routed database is not yet made, so the case stays open
   * - R2-3
     - A hit or end-of-frame on the marker's own edge had no defined frame
     - medium
     - Transfers sampled at the marker's edge belong to the frame that it ends, and an end-of-frame there is on time
     - Bench run ``test=link_rules``, hits and end-of-frames at edges -1, 0 and +1
