r09: incremental ECO routing on the r07 database
=================================================

The r07 ECO repaired timing on the first route's extracted wires and then
routed the whole block again from its guides, because an incremental route
had stopped with DRT-1231 on a pin of a net that the ECO had not touched.
These trials ran the new ECO scripts (``flow/eco.tcl``, ``flow/eco_route.tcl``)
on a copy of the r07 route database, outside make, at 6 and 8 router
threads, to find the cause and to see whether the stage can route only the
nets that the repair changed.

Round 1 of the repair, on the r07 route SPEF:

.. code-block:: text

   round 1, before: setup worst -29.7 ps (slow), hold worst -11.0 ps (fast), slew and capacitance violations 178, clock nets to buffer 4
   round 1: new, resized or moved cells 138, their nets 272, wires cleared 10

Most of those nets had already lost their wires in the incremental global
route, so only 10 were cleared by the script.

Cause of DRT-1231
-----------------

Pin access run on its own in the same session gives every signal pin a
preferred access point (``pin_access``, 0 pins without one, on the route
database and after the repair). The router raises DRT-1231 later, while it
sets up a worker: it keeps only the access points that lie inside the
worker's route box, and fails when none is left for a pin that the worker
must connect. The pin named in every trial, ``rank_data[981]_reg/SI``
(SDFHx1, R0, at 7.398, 100.980 um), has its M2 shape from x = 7.859 to
7.988 um and its one preferred access point at x = 7.893 um. The router's
workers in the first iteration are 7 global-routing cells wide (3.99 um), so
a worker boundary runs at x = 7.980 um, across the pin. The pin's old wire
(net ``net15103`` from ``hold15105``) meets the pin on M2 from x = 7.965 um
eastward, on the far side of that boundary from the access point. In a
route from guides this cannot happen, since every new wire ends at an access
point. The scan swap and the orientation play no part: the pin is an
ordinary SI pin in R0, and pin access runs after the swap in every stage.

.. code-block:: text

   [ERROR DRT-1231] Pin rank_data\[981\]_reg/SI does not have access point
   Error: eco_route.tcl, 40 DRT-1231

The pin of the third-iteration failure, ``rank_data[1849]_reg/D`` (R0, at
172.422, 27.000 um), shows the same geometry: its shape runs from x =
172.706 to 172.858 um, its one access point is at 172.737 um, and a
global-routing cell boundary, on which the later iterations' workers end,
runs at 172.710 um, across the pin.

A scan of the repaired database found 7,653 nets with a pin that crosses a
first-iteration worker boundary while its preferred access points lie on one
side of it, ``net15103`` among them. The later iterations shift the
workers, so nearly any pin can meet a boundary there.

Trials
------

.. list-table::
   :header-rows: 1

   * - trial
     - nets routed anew
     - result
   * - changed nets only (8 threads)
     - 230 without wires
     - DRT-1231 on ``rank_data[981]_reg/SI`` at the end of the first
       iteration (about 9 minutes), 877 router violations then
   * - as above, and the failing instance's 4 nets cleared (8 threads)
     - 234
     - first iteration passed in 17 minutes, stopped by hand in the second
   * - ``flow/eco.sh`` path, first try (6 threads)
     - changed nets
     - DRT-1231 on the same pin after 13 minutes
   * - second try, that instance's 5 nets cleared (6 threads)
     - changed nets and 5
     - first iteration 19 minutes (2,615 violations), second 1,144
       violations, then DRT-1231 on ``rank_data[1849]_reg/D`` in the third
       iteration, after 53 minutes

The incremental route was no faster than a route from guides either: its
first iteration alone took 17 to 19 minutes, and the router worked on every
region of the block. The ECO stage therefore routes every net again from
its guides by default, which ran clean in r07 in about 75 minutes, and
keeps the incremental route with up to three tries as ``ECO_ROUTE=incremental``.
Because the global-route stage now leaves its own margins (runs/r08), the
ECO's repair is small, and a route from guides of the same placement keeps
close to the wires it repaired on. Whether that holds is shown by the
extraction that the stage reads after routing.

Not done: clearing every net with a pin across any worker boundary before
routing (nearly all nets, given the shifting workers), and a fix in the
router itself.
