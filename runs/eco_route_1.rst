eco_route_1: the ECO round's detailed route on incremental and on new guides
============================================================================

The first slow ECO round on rebuild_21's lane and routed base top (f7c9594),
at 4 threads unless noted, as ``make top-eco TOP_ECO_FROM=base
TOP_VARIANT=ecotestN TOP_ECO_CORNER=slow`` in a work tree whose
``top_eco.tcl`` differed only in how the round routes. Every trial made the
same edits as rebuild_21's round: two port registers on leaves of their
own, eleven sizing rounds, 45 repeaters, three cells resized by setup
repair.

In rebuild_21 and rebuild_19 the round's detailed route ran for two hours
without converging. The flow's own detailed route of the same top, on a
fresh global route, ends clean in about ten minutes. We tried where the
difference comes from.

===========  ===================================  ==========================================
trial        route                                detailed route (violations by iteration)
===========  ===================================  ==========================================
rebuild_21   incremental global route of the      13,185, 3,264, 2,400 ... 417 (17th),
             204 changed nets, other wires kept   2,350 (18th), stopped after 2 h 5 min
ecotest1     incremental global route, every      7,632 at iteration 0, stopped
             signal wire destroyed
ecotest2     as ecotest1, 8 threads               7,536, 2,999, 2,676, 1,645, 1,469, 1,328,
                                                  stopped
ecotest4     as ecotest1, database written and    7,632 at iteration 0, stopped
             routed in a new session
ecotest3     every signal wire destroyed, new     3,595, 499, 425, 21, 21, 0 in 8 min 50 s
             global route (``GLOBAL_ROUTE_ARGS``)
base         the flow's route of the same top     3,439, 542, 442, 49, 0 in 9 min 50 s
===========  ===================================  ==========================================

Destroying the kept wires halves the start, and a new session changes
nothing, so the guides decide: the incremental global route reads the
guides back from the database (122,138 guides, against 114,329 in the
flow's route and 119,202 from a new global route), and the detailed route
on them starts at about twice the violations of a fresh route and converges
slowly. The flow's own repair after global route met the same thing
earlier and routes the whole design again after each repair for that
reason (``post_global_route.tcl``).

Fix: every ECO round destroys every signal wire and routes the whole design
again, a new global route with the flow's arguments, then the detailed
route. The new global route took 1 min 35 s in the flow and had no
overflow in ecotest3.

Not measured here: ecotest3 stopped on an edited script after its detailed
route, so its timing is not read. Each round now routes every net again,
so its parasitics are new everywhere, not only at the changed nets; the
rounds after it and the final report measure the result.
