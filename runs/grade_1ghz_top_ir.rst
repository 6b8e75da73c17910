The grade top's static drop at the cluster pins
===============================================

The first ``make signoff GRADE=1ghz`` failed the top's ``ir`` check on
both rails, with the top's grid still that of 900 MHz::

    fail drop/VDD: 2.05 % (at most 2), at u_cluster7
    fail drop/VSS: 2.13 % (at most 2), at u_cluster0

The clusters draw 61.7 mW each in the grade against 55.6 mW at 900 MHz,
so the drop rose by about the same 11% (900 MHz: 1.73% and 1.84%). Every
cluster missed VSS on the even copies (14.4 to 14.9 mV, under a VSS pad)
and VDD on cluster 7 (14.35 mV); the odd copies read about 2 mV less on
VSS and the even ones 2 mV less on VDD.

Where the drop is
-----------------

As in the 900 MHz top (run record "VSS drop of the top at the cluster
pins"), the solver draws each cluster's current into every M5 pin at the
pin's middle, at y = 84.78 um or 84.94 um. The segment currents of the
first run (``ir/VSS.current.csv`` and ``ir/VDD.current.csv``) show each
pin's path up to M8. The V5 arrays are two bars, 24 nm by the M6 strap's
width, so their resistance falls with the strap's width.

* VDD. The VDD strap of the M6 pair covers both pin middles, and the VDD
  strap of M8 lies over it. Most of the VDD drop is in M6 from the pin to
  the middle of the cluster grid's M7 strap, 0.368 um east, carrying up to
  6.5 mA at cluster 7, since with 0.192 um between the M7 straps the VDD
  pin lies almost wholly outside its own strap.
* VSS. Each pin reaches the VSS straps of M6 at y = 84.444 and 85.3 um
  through 0.34 to 0.52 um of M5 (3.9 ohm/um at 0.12 um), 3.5 to 4.5 mA
  each, and then runs 0.64 um up M7 to the VSS strap of M8.

The rails share every layer at the pin middle, so each change below was
judged on both.

Variants
--------

Each variant was a power grid stage of the grade's top with the changed
settings, solved for both rails by the solver that the sign-off command
runs, with the cluster power, resistances and bump feed points of the
first run. On the unchanged grid it gave the sign-off's figures (2.05%
and 2.13%, cluster 0's VSS pin at 14.89 mV against 14.91 mV at sign-off,
the difference being the top's own cells). These are estimates on the
power grid stage, the worst node over the whole top:

.. list-table::
   :header-rows: 1

   * - Change from the first run's grid
     - VDD (%)
     - VSS (%)
   * - None
     - 2.05
     - 2.13
   * - M6 pairs 0.2 um up (VSS strap touching the pin middles from below), second VSS strap at 85.5 um
     - 2.36
     - 1.87
   * - The same, M8 pairs 2.02 um up
     - 2.34
     - 1.84
   * - Second VSS strap at 85.212 um (0.096 um from the VDD strap)
     - 2.05
     - 2.81
   * - Cluster M7 straps 0.05 um west
     - 1.79
     - 2.13
   * - Cluster M7 straps 0.05 um east
     - 2.07
     - 2.13
   * - Cluster M7 straps 0.072 um apart, each over its own pin (A)
     - 1.79
     - 2.13
   * - A, M8 pairs 0.72 um down
     - 2.01
     - 2.00
   * - A, M8 pairs 0.32 um down
     - 1.89
     - 2.06
   * - A, M8 pairs 0.92 um down
     - 1.99
     - 1.96
   * - A, M6 pairs 0.16 um wide
     - 3.06
     - 2.62
   * - A, M6 pairs 0.544 um wide
     - 1.86
     - 2.25
   * - A, M8 0.92 um down, second VSS strap 0.544 um wide at 85.428 um
     - 1.99
     - 1.82
   * - A, M8 0.32 um down, second VSS strap 0.544 um wide (built)
     - 1.89
     - 1.89
   * - A, M8 0.12 um down, second VSS strap 0.544 um wide
     - 1.82
     - 1.94

Moving the pair off the pin middles or narrowing it cost more in the V5
bars than it saved in M5. Putting each pin under its own M7 strap took the
M6 run out of VDD's path, and the wide second VSS strap gives the VSS pins
longer V5 bars. The M8 pair then sets the split between the rails: its
1.0 um gap must fall somewhere between the VDD strap of M6 and the second
VSS strap, and 0.32 um down from the first run leaves both rails at
1.89%.

Fix
---

``flow/pea_top/settings_1ghz.tcl`` sets the three changes for the grade
alone (cluster M7 straps 0.072 um apart at an offset of 4.312 um, second
VSS strap 0.544 um wide at 85.428 um, M8 offset 3.2 um), and
``flow/pea_top/pdn.tcl`` takes the second strap's width from a setting
that keeps 900 MHz's 0.288 um. The deck asks 32 nm between M7 shapes and
1.0 um between long M8 shapes, so the new spacings stand.

Per cluster on the power grid stage, in mV:

.. list-table::
   :header-rows: 1

   * - Cluster
     - VDD before
     - VDD after
     - VSS before
     - VSS after
   * - 0
     - 11.49
     - 9.83
     - 14.89
     - 13.24
   * - 1
     - 13.52
     - 12.24
     - 12.58
     - 11.17
   * - 2
     - 11.63
     - 10.04
     - 14.36
     - 12.72
   * - 3
     - 13.57
     - 12.29
     - 12.58
     - 11.12
   * - 7
     - 14.33
     - 13.20
     - 12.47
     - 11.05

Results
-------

The clean run of commit 80eaeb1 (runs/make_signoff.rst, "Clean runs at
80eaeb1") laid the grade's top out on this grid. Its B0 top's sign-off
run read the drop that the power grid stage had given::

    PASS  ir           2 of 2 items passed, 2466 s
    drop/VDD: 1.8876 % (at most 2), 13.2 mV at u_cluster7 (765.056, 84.851)
    drop/VSS: 1.893 % (at most 2), 13.3 mV at u_cluster0 (52.848, 84.834)

The A0 top's run, made again by its own target after the first attempt
was killed for lack of memory, read 1.8874% on VDD and 1.8929% on VSS
at the same nodes.

Each cluster counted with the 61.68 mW of its own run. With the
cluster's 0.316%, the sum of both levels is 2.209% (limit 3%).
