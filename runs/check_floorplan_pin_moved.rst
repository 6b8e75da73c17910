Floorplan check on a moved pin
==============================

To see the floorplan check fail, we took the placed cluster's DEF and moved
one pin, ``le_out_data[0]``, from the east edge (M4, 95.622 um by 18.54 um)
to the south edge (M5, 90.012 um by 0.12 um), then ran the check on that
copy::

    make check CHECK_DEF=build/pea_cluster/place_pin_moved.def

It reported the pin on the wrong edge and layer, and the west pin that lost
its partner across the channel, and make stopped with an error (exit 2)::

    pass utilization 42.3% placed, 52.8% expected routed (growth 1.25)
    pass keep-outs checked around 9 memories
    pass pin strips at most 31.7% full
    pass orientation of 9 memories
    FAIL port le_out_data[0] is on the south edge on M5, not the east edge on M4
    FAIL 1 west pins without an east partner at the same height
    pass scan flops 2611 of 2611 (100.0%)
    pass B0 room beside 4 write-enable registers
    pass routing layers up to M5, 36 supply pins
    check_floorplan: 2 violations

On the unchanged DEF every rule holds. The moved-pin DEF was written by hand
for this run and is not kept. The check does not yet look at scan chains,
since they are stitched after this stage; chain lengths join it then.
