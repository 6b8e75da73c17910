Cluster electrical fixes, trial
===============================

The cluster's first whole sign-off failed ``electrical`` on the slew of
``scan_en`` (0.48 ns at SS against 0.32 at 42 scan enables) and on 42
input ports with no buffer, and ``drc`` on 15 V1.S.3 markers. A trial
put three changes into the flow together:

* ``buffer_ports -inputs`` after global placement, so that every input
  that switches meets a buffer first;
* a repair pass with the case analysis of ``scan_en`` and ``scan_mode``
  lifted, after stitching and again on the global routes, so that the scan
  enable gets a tree built for slew, then the constraints read again;
* an M2 end cap of 10 nm on the grid's V1 arrays, against the deck's
  corner rule between V1 cuts without end caps.

The scan swap, placement, stitching and the clock tree ran as before, and
the global route was no worse (worst setup -339.6 ps against -349.2 ps
after repair). Detailed routing did not close::

    [INFO DRT-0199]   Number of violations = 21.
    [ERROR RCX-0577] 37 faults of the layout; no parasitics are kept.

and the final stage read -129.4 ps of setup (TNS -1,417 ps) and -9.2 ps of
hold. The extraction's faults are metal of one net touching another, which
points at the new end caps on the supply vias rather than at the buffers.
The trial was not adopted: the flow went back to the committed stages, and
the three changes are to be taken again one at a time, the end caps last.
Both electrical faults and the V1 markers stay open.
