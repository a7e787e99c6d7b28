Floorplan check on a moved pin
==============================

This run shows that ``scripts/check_floorplan.tcl`` fails on a bad database. A copy of the placed database of
run 002 was made in a scratch folder, and the pin of ``sc_in_data[0]`` was moved from the west edge to the north
edge on M5, with these commands in an OpenROAD session:

::

    read_db build/flow/place.odb
    set bterm [[ord::get_db_block] findBTerm {sc_in_data[0]}]
    odb::dbBPin_destroy [lindex [$bterm getBPins] 0]
    place_pin -pin_name {sc_in_data[0]} -layer M5 -location {60 292.29} -pin_size {0.024 0.24}
    write_db /tmp/badpin/place.odb

The synthesis report was copied beside it, and the check was run as ``make check-floorplan`` runs it. It exits
with status 1 and names the pin:

::

    check_floorplan: FAIL sc_in_data[0] is on the north edge in M5, not the west edge in M4/M6
    check_floorplan: FAIL 1 pins misplaced
    check_floorplan: FAIL (2)

The same check passes on the unchanged database. The other rules (SRAM orientation and band, halos, layers,
scan share and chains) were not broken on purpose.
