Whole sign-off of the routed tile
=================================

``signoff run signoff/tile.toml`` ran in full on the routed tile of
``first_route`` (RTL of d652255, flow of ce157a8) with the bench of 7191e36,
which added the tile's own bench and tests for the surviving mutants. It took
8 min 40 s and ended::

    PASS  slack        30 of 30 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    PASS  ir           2 of 2 items passed
    PASS  record       25 of 25 items passed
    SIGNOFF PASS tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

The first whole run on the same database failed structure, parasitics, power
and ir; ``first_route.rst`` gives the causes and fixes. The run between them
failed the bench-based checks only because the bench was being changed.

The IR check judged the throughput window of the workload, the one that
``[power]`` names. The transit window has not been judged at this level, so
the specification's rule of one window per phase is still open (the pending
row ``ir-transit-window``).
