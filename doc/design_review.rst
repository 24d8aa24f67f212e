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

===== ====================================== ======== ====================================== ==================================
Item  Failing case                           Severity Fix                                    Covered by
===== ====================================== ======== ====================================== ==================================
DR-1  Tracks on plane 1 bins 40 and 41,      high     Inner identity is {bin[6:0], slot},    Bench run ``test=review``, case
      slot 0, got the same 7-bit identity            8 bits per inner plane                 on adjacent bins
      and one was lost
DR-2  Outer hits on both outer links in the  high     The two same-cycle arrivals are        Bench run ``test=review`` and the
      same cycle were never paired                   compared and set their bit             sustained workload
DR-3  A late end-of-frame held ``ready`` low high     ``ready`` stays low only for an        Bench run ``test=markers``
      until the next marker, so the link             end-of-frame before its marker
      stayed a frame behind
DR-4  A cut change judged one frame with     medium   The set in force when a frame opens    Bench run ``test=ring``
      two cut sets                                   is latched for it, lanes keep two
DR-5  A gated idle lane stopped the next     medium   Write-bus delay registers and port A   Bench run ``test=review``, sparse
      frame's SRAM writes                            on the free-running clock              then dense frame
DR-6  A core reset alone left the core's     medium   The ring owns the cuts and sends them  Bench run ``test=resets``
      cuts at reset values while the ring            after either reset, from a holding
      read back others                               register without reset
DR-7  Spares and utilization measured at     high     Spares about 3.6% inserted and         Project scripts on the floorplan
      the wrong stage                                measured on the routed design,         and the routed database (not yet
                                                     utilization defined at the floorplan   run on a routed database)
DR-8  Macro pin hold and enable setup        medium   Liberty figures at the expected slews, Placed timing of the macro pins at
      understated                                    a delay cell budgeted on each data     slow and fast (routed reports not
                                                     and address pin                        yet made)
===== ====================================== ======== ====================================== ==================================

3. Cases on the fixed plan
==========================

The cases below were found by reading the fixed plan. None was run
before it was entered here.

===== ====================================== ======== ====================================== ==================================
Item  Failing case                           Severity Fix or status                          Covered by
===== ====================================== ======== ====================================== ==================================
R2-1  A core reset taken while one link      high     After a core reset every link drains   Bench run ``test=resets``, reset
      still holds part of its frame left             without stalling until the first       with one link behind
      that link one frame behind for ever            accepted marker, at least 128 edges
                                                     later, and all links start there with
                                                     no end-of-frame owed
R2-2  The 0.5 ns reserve for the close-pair  medium   Per-plane match nets are kept as       Placed timing of the arbiter's
      rule covered only the decision stage,          separate nets, and the compare stage   compare stage. A trial close-pair
      while the new gates go into the                is held to the same reserve            ECO on a routed database is not
      compare stage                                                                         yet made
R2-3  A hit or end-of-frame on the marker's  medium   Transfers sampled at the marker's      Bench run ``test=markers``, hits
      own edge had no defined frame                  edge belong to the frame that it       and end-of-frames at edges -1, 0
                                                     ends, and an end-of-frame there is     and +1
                                                     on time
===== ====================================== ======== ====================================== ==================================
