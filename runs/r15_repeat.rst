r15: why two builds of one commit differed
==========================================

Two clean builds of the flow of commit 75e83fc (r14, and a later build of
71251ec, whose flow files are the same) ended with different databases. The
later build gave +36.7 ps of setup and +15.0 ps of hold at global route
against r14's +35.6 and +14.9, 23 cells changed by the first ECO round
against 78, and +31.9 ps of setup at sign-off against +16.1. r15 finds the
first stage whose result differs and its cause.

Method
------

A fresh clone of 75e83fc was built with ``make global_route`` in a new build
folder, at the Makefile's thread counts. Each stage's database was written
as DEF and compared with the DEF of r14's database of the same stage. Where
a stage differed, it was run again alone from r14's input to that stage.

.. list-table::
   :header-rows: 1

   * - stage
     - against r14
   * - synthesis (netlist)
     - same
   * - floorplan, pdn, place, scan (DEF)
     - same
   * - cts (DEF)
     - one line differs: ``rank_data[941]_reg`` is ``FN`` here and ``N`` in r14
   * - global route
     - differs: +36.7 ps setup and +15.0 ps hold after three repair rounds,
       the figures of the later build of 71251ec; r14 gave +35.6 and +14.9
       after two

The cts logs are the same line for line up to the mirroring step at the end
of the stage::

    r14:   [INFO DPL-0020] Mirrored 14123 instances   HPWL after 344010.9 u
    r15:   [INFO DPL-0020] Mirrored 14124 instances   HPWL after 344011.2 u

Cause
-----

The cts stage was run again from r14's ``scan.odb`` with the same flow files
in four ways. The mirroring result follows the number of CPUs that the
process may use, not the thread count or ``OMP_NUM_THREADS``:

.. list-table::
   :header-rows: 1

   * - cts run from r14's scan.odb
     - CPUs visible
     - mirrored
   * - default
     - 15
     - 14124
   * - ``OMP_NUM_THREADS=4``
     - 15
     - 14124
   * - ``taskset -c 0-7``
     - 8
     - 14123 (r14's)
   * - r15's own build
     - 15
     - 14124

``optimize_mirroring`` on a database read from disk, with nothing run
before it in the session, gave one result (1653 instances mirrored on r14's
``scan.odb``, the same DEF) with 1, 3, 8 and 15 CPUs visible. At the end of
the tree stage it runs after the clock tree, buffer insertion, timing repair
and legalisation in one session, and one cell whose mirroring gains nothing
either way was decided differently. That is an order among equal gains that
follows where the objects were allocated, which changes with the number of
CPUs.

Global route is the same from the same input: run again from r14's own
``cts.odb`` on this machine with 15 CPUs visible, it wrote a DEF equal to
r14's and gave r14's +35.6 and +14.9 ps.

Fix
---

Mirroring runs on a database read from disk. It is taken out of the end of
the place, scan and cts stages. The scan stage mirrors first, on
``place.odb`` as read, and global route mirrors first, on ``cts.odb`` as
read. Each stage now records the digest of its result (the netlist, or the
database written as DEF) in ``digests/``, and
``scripts/compare_builds.sh`` compares two build folders stage by stage and
names the first stage that differs.

The ECO's measure and sign-off's
--------------------------------

In the later build of 71251ec the ECO's figures of the database it kept
(+11.4 ps setup, +5.4 ps hold) differed from sign-off's (+31.9, +8.3). On
r14's round 1 database (``eco_1.odb``, filled and finished in a scratch
folder), ``signoff run --only timing`` gave 3.29 ps of setup and 7.295 ps of
hold, and the ECO had measured 3.290 and 7.295 on the same database, so the
two agree on r14's rounds. That build's databases were not available here,
so why they parted there was not found. The release builds record both
figures for the database that the ECO keeps.
