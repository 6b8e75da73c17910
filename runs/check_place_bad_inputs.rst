Placement gate on bad inputs
============================

The placement gate (``make gate``, ``flow/check_place.tcl``) holds the placed
cluster to its constraints, macros and supplies, one mode at a time. It was
run on the placed cluster and then on two bad inputs, to see it fail.

Clean cluster, both modes
-------------------------

The functional mode passed::

    check_place: reading constraints/pea_cluster.func.sdc
    pass check_setup finds no unconstrained endpoint, unclocked register, loop or bad generated clock
    pass 9 macros checked for placement, core and overlap
    pass every supply pin is on a supply net
    check_place: clean

The shift mode first failed with every register behind the cluster's
clock gate unclocked::

    FAIL check_setup reports 5648 lines
      Warning: There are 5647 unconstrained endpoints.

The cause is the kit's Liberty, not the constraints: the ICG cells put a
``when`` condition on the clock arc, and the timer then passes no rising
edge through a gate whose test enable is held at 1. The gate now reads a
copy of the sequential libraries, made at run time by
``flow/icg_liberty.py``, with those conditions dropped, and shift mode
passes like the functional mode.

Constraints that match nothing
------------------------------

A copy of the functional constraints with a false path from a port that
does not exist and a maximum delay to a pin that does not exist::

    FAIL constraint: [WARNING STA-0366] port 'no_such_port' not found.
    FAIL constraint: [WARNING STA-0471] no valid objects specified for -from.
    FAIL constraint: [WARNING STA-0363] pin 'no_such_inst/D' not found.
    FAIL constraint: [WARNING STA-0473] no valid objects specified for -to.

Overlapping macros
------------------

A copy of the placed DEF with PE1's context memory moved onto PE0's::

    FAIL macros pe\[0\].u_pe.u_context_memory.u_ram and pe\[1\].u_pe.u_context_memory.u_ram overlap
    check_place: 1 violations

Unconnected supply
------------------

A copy of the placed DEF whose VDD net no longer connects the cells'
supply pins::

      PHY_EDGE_ROW_0_Left_1230/VDD is not on a POWER net
    FAIL 17481 supply pins are not on a supply net
