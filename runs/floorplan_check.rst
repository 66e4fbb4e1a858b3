Floorplan check of the compact outline
======================================

The compact outline fixes the die at 4.60e6 to 4.686e6 um2 and 1.4 to 1.6 to 1, so that the chip can tile sixteen
engines. ``flow/check_floorplan.py`` (``make check-floorplan``, part of ``make test`` through ``ci-flow``) now holds
the outline to that and no longer to the starting utilization of 44%, which it only reports. The other floorplan and
scan targets are checked as before:

==========================  ===========================================================================================
item                        target
==========================  ===========================================================================================
die area                    the ``die_area_um2`` goal of ``signoff/flint_hse_compact.limits.toml`` (4.60e6 to
                            4.686e6 um2), the same goal that sign-off checks
die aspect                  width over height 1.4 to 1.6
outline against settings    ``CORE_SIZE`` and ``CORE_MARGIN`` give exactly the outline's die and core
placed die                  equal to the outline's
macros                      fixed, halo of 40 um or more, top edge 0.8 um above the 6.9 um grid, a halo from the core
                            edge and two from each other, no cell inside a keep-out, stack orientation and port 1
                            sides, soft blockages over the channels
pins                        ``hit_`` west, ``trk_`` east, the rest south, on met1 to met4, and no signal wire off them
scan                        8 chains, chain 7 on ``pclk``, lengths within 10% per clock, ``scan_en`` tree of its own
==========================  ===========================================================================================

``make check-floorplan-cases`` runs the same check on two bad outlines in ``tests/cases/`` and passes only when the
check fails each on its die line: ``outline_aspect.json`` (2769.20 by 1678.24 um, aspect 1.650, area in the goal) and
``outline_area.json`` (2668.46 by 1778.88 um, 4,746,870 um2 at 1.500). It takes about 6 s and runs in ``ci-flow``
after the check itself.

Runs
----

The check ran at commit 5132e2c on the trial placement of the likely outline (core 2698.82 by 1697.28 um,
``CORE_MARGIN`` 10), with its ``2_1_outline.json``, ``2_2_scan.def`` and ``3_3_place.def`` copied into the build
folder. That trial was built with ``CORE_SIZE`` set to that core, given on the command line, because the
committed settings still hold 2672.60 by 1713.60 um.

=========================================  ================================================  ====  =====
run                                        result                                            exit  time
=========================================  ================================================  ====  =====
check before the change (commit 09df734)   fails utilization 55.98% (target 44%) and core    1
                                           aspect 1.590 (target 1.5)
``check-floorplan``, trial ``CORE_SIZE``   pass, die 2719.06 by 1719.04 um, 4,674,173 um2,   0     3.2 s
                                           aspect 1.582, utilization 55.98% reported
``check-floorplan``, committed settings    fails, settings give a die of 2692.84 by          1     3.3 s
                                           1735.36 um
``check-floorplan-cases``                  both outlines fail on their die line, so the      0     6.2 s
                                           target passes
=========================================  ================================================  ====  =====

The bad outlines fail with these lines::

    FAIL die aspect is 1.650, goal 1.4 to 1.6
    FAIL die area is 4746870 um2, goal 4600000 to 4686000 um2

Both also fail on the settings and the placed die, which still belong to the trial, and the narrower core of
``outline_aspect.json`` puts three macros 3.7 um from its edge.

Supply sources
--------------

The ``[power]`` sources of ``signoff/flint_hse_compact.toml`` still stood on the met5 straps of the old die (x = 12
and 2946 um, up to y = 1901.28 um). ``flow/power_sources.py`` now writes them from the level's PDN DEF: every second
met5 strap of each net from the lowest, fed at both ends at the centre of the strap's end square. ``make
power-sources`` fails when the block between the markers differs from the build's grid, and ``make
power-sources-write`` rewrites it.

It ran at commit 9f8c31e on the trial's ``2_5_pdn.def``. Each net has 31 straps there at a pitch of 54.4 um from
x = 10.12 to 2708.94 um, which gives 16 fed straps and 32 points per net at x = 11.72 and 2707.34 um. A separate
reading of the DEF's ``SPECIALNETS`` (the met5 wires as rectangles, by net) put each of the 64 points on exactly one
met5 strap, of its own net. A copy of the configuration with one point moved to x = 12.0 um failed ``make
power-sources`` with the difference, and the configuration as it was before, without the markers, failed with
``has no single generated block``.

Open points
-----------

The check and the sources have run only on the trial placement, not on a build of the level from its committed
settings. Once the outline is fixed in ``flow/settings.mk``, the level's own ``check-floorplan`` and
``power-sources`` must be run, and the block rewritten if the grid moved. ``make signoff`` now also runs the tree check
on the final database, the floorplan check and ``power-sources``. No final database of the compact outline exists
yet, so the tree check on it has not run; we saw only that ``tree-check-final`` fails when the database is missing.
Neither ``make test`` nor ``make signoff`` was run as a whole.
