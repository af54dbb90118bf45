Runs
====

Every run is made by ``make`` from the commit named, at 4 threads. Timing is
at the slow corner (SS, 0.63 V, 100 C) in func mode with 5% OCV and the
specification's uncertainty. Area is standard cells and macros.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
     - record
   * - r01
     - 33dae0d
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 11,930
     - :doc:`r01_first_synthesis`
   * - r02
     - 33dae0d
     - placement, ideal clocks
     - 0 (worst +113)
     - 0
     - not timed
     - 0 (trial route)
     - not run
     - 12,205
     - :doc:`r02_trial_placement`
   * - r03
     - de2e653
     - IR analysis on r02
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 12,205
     - :doc:`r03_ir_placed`
   * - r04
     - de2e653
     - global route
     - -4.8
     - -11.0
     - +2.3 (FF)
     - 0
     - not run
     - 13,473
     - :doc:`r04_scan_cts_groute`
   * - r05
     - 345dbd0
     - detailed route, GDS
     - -38.8
     - -106.1
     - -9.0 (FF)
     - 0
     - 0 (router)
     - 13,473
     - :doc:`r05_route`
   * - r06
     - 345dbd0
     - full sign-off run on r05
     - -38.8
     - -106.1
     - -3.4 (SS)
     - 0
     - 0 (router), DRC pass
     - 13,473
     - :doc:`r06_signoff_r05`
   * - r07
     - 063755f to ade9f1a
     - ``make signoff`` from a clean checkout, GDS and full sign-off
     - 0 (worst +7.7)
     - 0
     - -3.4 (FF)
     - 0
     - 0 (router), DRC pass
     - 13,743
     - :doc:`r07_make_signoff`
   * - r08
     - 73c0921
     - estimated against extracted parasitics on the r07 route database
     - -29.7 (extracted, before the ECO)
     - -46.6
     - -11.0 (FF)
     - 0
     - n/a
     - 13,734
     - :doc:`r08_correlation`
   * - r09
     - 0065830
     - incremental ECO routing on the r07 route database (trials)
     - -29.7 (before the repair)
     - -46.6
     - -11.0 (FF)
     - 0
     - DRT-1231, not completed
     - 13,734
     - :doc:`r09_eco_incremental`
   * - r10
     - 73c0921 to 7241dd9
     - ``make signoff`` from a clean checkout, GDS and full sign-off (release 1.0)
     - 0 (worst +23.4)
     - 0
     - -3.6 (FF)
     - 0
     - 0 (router), DRC pass, 2 open nets
     - 13,531
     - :doc:`r10_release`
   * - r11
     - cf9ec00
     - ``make signoff`` from a clean checkout, stopped in routing; ECO trial on the r10 route database
     - +32.8 at global route; ECO trial +14.8
     - 0
     - ECO trial -11.7 (FF)
     - 0
     - not reached
     - n/a
     - :doc:`r11_chain_ends`
   * - r12
     - fba3c51, ECO at 29a8c79
     - ``make signoff`` from a clean checkout to routing, ECO round 1; round 2 stopped, database completed by hand
     - 0 (worst +1.1)
     - 0
     - +6.6 (FF)
     - 0
     - 0 (router), DRC pass, no open net
     - 13,476
     - :doc:`r12_clean_route`
   * - r13
     - 75e83fc
     - ``make signoff`` from a clean checkout, ended by a machine restart in the ECO's round 1
     - +35.6 at global route
     - 0
     - +14.9 at global route
     - 0
     - not reached
     - n/a
     - :doc:`r14_clean_signoff`
   * - r14
     - 75e83fc
     - ``make signoff`` from a clean checkout, GDS, full sign-off and the project's checks, in one run
     - 0 (worst +16.1)
     - 0
     - +8.7 (FF)
     - 0
     - 0 (router), DRC pass, no open net
     - 13,587
     - :doc:`r14_clean_signoff`
   * - r15
     - 75e83fc
     - a second build through global route, compared stage by stage with r14
     - +36.7 at global route
     - 0
     - +15.0 at global route
     - 0
     - not reached
     - n/a
     - :doc:`r15_repeat`
   * - r16
     - 5851bc4
     - ``make signoff`` from a clean checkout with spare cells and the held-net ECO; SIGNOFF PASS, two project checks failed on a fault of their own, fixed in c2c6189
     - 0 (worst +20.5)
     - 0
     - +12.9 (FF)
     - 0
     - 0 (router), DRC pass, no open net
     - 13,683
     - :doc:`r16_release`
   * - r17
     - 5851bc4
     - second clean build; same digests as r16 through global route, route ended by running out of memory
     - +31.5 at global route
     - 0
     - +10.3 at global route
     - 0
     - not reached
     - n/a
     - :doc:`r16_release`
   * - r18
     - dec8d82
     - third clean build of the r16 flow; same digests as r16 through detailed route, stopped there to free memory
     - n/a
     - n/a
     - n/a
     - 0
     - 0 (router)
     - n/a
     - :doc:`r19_release`
   * - r19, r20
     - 2856002
     - release 1.1: two clean ``make signoff`` with the port-window and slew changes; SIGNOFF PASS in both, same digest at every stage
     - 0 (worst +21.0)
     - 0
     - +13.0 (FF)
     - 0
     - 0 (router), DRC pass, no open net
     - 13,732
     - :doc:`r19_release`
   * - r21, r22
     - 7ae5735
     - two clean ``make signoff`` with every clock gate judged again pass by pass; same digest through detailed route, port windows after detailed route 22.0 (SS) and 16.2 ps (FF); the ECO's held route failed in round 1 and fell back to the route from guides, and both builds were stopped before sign-off
     - +9.2 after detailed route
     - 0
     - +2.5 (FF) after detailed route
     - 0
     - 0 (router) after detailed route; not reached after the ECO
     - 13,782 at global route
     - :doc:`r21_trial`
   * - r23, r24
     - b7e26e9, resumed at 134deb4; r23 again at e71737a
     - release 1.2: two clean ``make signoff`` with the mended RTL; same digest through detailed route and the same first ECO round (held route in eight passes); both stopped in the ECO's second round on a fault of the ECO script; r23, resumed, stopped in round 2's held route, whose script never released a bracketed held net (mended at 91e0fdf; a trial then routed the round clean, and measured hold at -31.3 ps and a 91.2 ps clock pin behind the ECO's own clock splits); r24, resumed at 91e0fdf, stopped in round 1; three trials of the tree stage, the third committed at fde9942 (worst clock pin 58.7 ps at global route, against 91.3)
     - -8.1 after detailed route, +9.9 after ECO round 1
     - -17.4 after detailed route, 0 after ECO round 1
     - +5.9 (FF) after detailed route, -38.8 after ECO round 1
     - 0
     - 0 (router) after detailed route and after ECO round 1; sign-off not reached
     - 13,779 at global route
     - :doc:`r23_release`
   * - r25
     - 36efa5d
     - release 1.2: ``make signoff`` with the tree stage of fde9942, in a folder whose stages through global route r26 repeated; the ECO's clock split would not route (an M4 short against a VSS via stack), its route from guides left hold at -28.0 ps, and the ECO kept the detailed route; SIGNOFF PASS with ``--record`` (28) and ``--release`` (29), hold +3.6 ps at FF
     - 0 (worst +15.7)
     - 0
     - +3.6 (FF)
     - 0
     - 0 (router), DRC pass, no open net
     - 13,773 at global route
     - :doc:`r25_release`
   * - r26
     - 36efa5d to the route, 62b77dd from the ECO
     - release 1.2: fresh clone, same digest as r25 for every stage through global route, r25's detailed route, then the ECO without clock split (two rounds of 57 and 5 cells, the third found nothing to repair); SIGNOFF PASS with ``--record`` and ``--release``
     - 0 (worst +16.0)
     - 0
     - +13.1 (FF)
     - 0
     - 0 (router), DRC pass, no open net
     - 13,773 at global route
     - :doc:`r25_release`
   * - r27
     - 447d413 (flow of 62b77dd)
     - detailed route, ECO and finish again from r26's global route, at 12 threads: same digest as r26 at every stage; no sign-off run
     - as r26
     - 0
     - as r26
     - 0
     - 0 (router)
     - 13,773 at global route
     - :doc:`r25_release`
