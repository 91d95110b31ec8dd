CI time
=======

CI runs ``make test`` on a clean clone: the model and unit tests, the testbench, the sign-off of
the sources, the layout through routing with the early sign-off, the floorplan check and the
routed layout's sign-off, and both equivalence proofs. The run on a clean clone of commit
1d8080c passed in 44 min 21 s, with 150 min of CPU time, where the requirements aim at 30
minutes.

Where the time went
-------------------

That run ran every target after the one before it. Its log has no timestamps, so the times in the
first column come from the modification times of the files that each target wrote in that run's
build folder (to a few seconds), and those of the layout stages from the flow's own runtime
lines. The second column was measured on a clean clone of 4efba7d with an empty HOME, one target
at a time and pinned to 4 CPUs, on a machine that other runs were loading as well. The layout
stages and the sign-off runs that read the layout were not run for this record.

.. list-table::
   :header-rows: 1

   * - Target
     - CI run of 1d8080c
     - 4efba7d here, 4 CPUs
   * - set-up, ``model-test``
     - 12 s
     - 8 s
   * - ``unit``
     - 5 min 27 s
     - 5 min 32 s
   * - ``bench``
     - 4 min 10 s
     - 4 min 2 s
   * - ``signoff-sources``
     - 5 min 2 s
     - 13 min 28 s
   * - synthesis
     - 36 s
     - 41 s
   * - floorplan, placement
     - 49 s
     - not run
   * - ``early``, ``check-floorplan``
     - 1 min 39 s
     - not run
   * - clock tree, global and detailed route
     - 2 min 53 s
     - not run
   * - ECO
     - 10 min 23 s
     - not run
   * - finish and GDS, routed picture
     - 49 s
     - not run
   * - ``layout-checks``
     - 10 min 40 s
     - not run
   * - ``equiv-synth``
     - 1 min 25 s
     - 1 min 13 s
   * - ``equiv-final``
     - 10 s
     - not run

The layout chain from synthesis to the routed layout's sign-off took 26 min 13 s of the 44
minutes, and the ECO and that sign-off run took 21 minutes of it. The other targets took about 18
minutes and never ran beside the layout. The sign-off of the sources needs about 46 min of CPU
time (measured here), which it spread over about nine cores in the 5 minutes it took in CI.

Two pieces of work were done twice. ``equiv-synth`` ran synthesis again with the same script (49
s on 4 threads), only to write the inner stages that guide the proof, and both runs wrote the
same netlist. The testbench is also compiled twice, once with the internal rules bound in (the
unit test ``aisrx_rules``) and once without them (``make bench``). Each build spends about 3 min
20 s compiling one generated C++ file of 10.7 MB on one core, so its ``-j 4`` does not help.

Changes
-------

``.ci/run`` now calls ``make -j2 --output-sync=target test``, and the Makefile arranges the
targets of ``test`` in two lanes with one job slot each. The layout lane starts at once, runs on
the flow's 8 threads and ends with the routed layout's sign-off, the routed picture and the
second proof. The other lane runs the model tests, the unit tests, the early sign-off and the
floorplan check, the sign-off of the sources, the testbench and the first proof, one after
another, on up to 4 threads each. The sign-off of the sources falls in the ECO, which leaves most
cores idle. Make stops at the first failed target in either lane, once the job running in the
other lane has ended, and CI fails. Each job's output is printed whole when the job ends.

The second synthesis was not removed. Letting the flow's synthesis run the staged script and
``equiv-synth`` copy its stages gave the same netlist byte for byte (SHA-256 ``9b21ee5c...``)
from the plain script on 8 threads, from the separate staged run on 4, from the flow's synthesis
with the stages and in the CI run of 1d8080c, and the 27 stage files equal those of the separate
run. It was left out of this release because it changes an input of every layout stage, so the
release layout would have had to be rebuilt for about 50 s of CI time. The testbench is still
compiled twice.

A parallel make lends its job slots to the makes that it starts. The flow's make runs with
``-j1``, because the flow's targets on one command line carry no order between them and would
otherwise run side by side whenever a slot is free. The make of each unit test runs with ``-j1``
too, and prints one ``-j1 forced in submake`` warning each. ``layout-checks`` waits for the
finished layout only, and the routed picture runs beside it.

Before and after
----------------

``.ci/run`` on a clean clone of commit d5e18dc (release 1.2), with an empty HOME, passed in
29 min 45 s (``make -j2 test: exit 0 after 1785 s``), with 149 min of CPU time, and its layout
gave the same final DEF as the release run (SHA-256 ``b09d3d58...``). Times come from the
files each target wrote.

.. list-table::
   :header-rows: 1

   * - Lane, targets
     - CI run of 1d8080c (release 1.1)
     - CI run of d5e18dc (release 1.2)
   * - layout, synthesis to the routed database
     - about 4 min 20 s
     - 4 min 1 s
   * - layout, ECO
     - 10 min 23 s
     - 14 min 47 s
   * - layout, finish and GDS, routed picture
     - 49 s
     - 59 s
   * - layout, ``layout-checks`` and ``equiv-final``
     - 10 min 50 s
     - 10 min 17 s, ``equiv-final`` beside it
   * - other lane, from model tests to ``equiv-synth``
     - about 18 min, after the layout
     - 17 min 26 s, beside the layout
   * - whole run
     - 44 min 21 s
     - 29 min 45 s

The ECO of the release 1.2 layout takes as long on its own (14 min 33 s in the release run):
its first pass reworked 57 nets over the limits and 28 slow stages, and each pass extracts the
whole layout at two corners. With the release 1.1 ECO time the run would have ended near 25
minutes, as projected.

Tests of the lanes
------------------

The lanes ran as ``make -j2 --output-sync=target test`` on clean clones of 4efba7d with these
changes and with the synthesis stages shared, pinned to 4 CPUs. Stand-ins that wait for the stage times above took the place of the
layout stages, ``early``, ``check-floorplan``, ``layout-checks`` and ``equiv-final``. Synthesis and
every other target ran for real.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - all passing
     - exit 0 after 26 min 29 s, the other lane done at 25 min 46 s
   * - a model test made to fail
     - exit 2 after 1 s, before synthesis started
   * - the same, through ``.ci/run``
     - exit 2 after 50 s, once the running synthesis had ended
   * - the placement stand-in made to fail
     - exit 2 after 5 min 54 s, once the running unit tests had ended, nothing started after it

In the passing run the other lane took its real times (``unit`` 5 min 52 s, the sign-off of the
sources 12 min 57 s on 4 CPUs, ``equiv-synth`` 30 s), and its jobs never overlapped. The
sign-off of the sources reported the same items as before (design 14, bench 18, coverage 3,
mutants 2).

Not checked
-----------

The sign-off of the sources was not timed alone with the cores it has in CI. The ECO took
14 min 47 s in CI and 14 min 33 s alone, so the other lane slowed it by little. The testbench is
still compiled twice, and synthesis runs twice (once for the layout, once for the proof's
stages).

Release 1.3
-----------

Release 1.3 put the capture cancel into CI: the unit tests and the sign-off of the sources
(``lock,design,bench``) on the patched copy in the other lane, and in the layout lane the ECO on
the routed layout, the sign-off's ``routing``, ``slack`` and ``frozen`` checks on the ECO's layout
and both equivalence proofs against the patched RTL. ``.ci/run`` on a clean clone of commit
d70047d, with an empty HOME, passed in 45 min 49 s (``make -j2 test: exit 0 after 2749 s``) on a
machine where the netlist runs of release 1.3 were going on beside it. Its layouts gave the same
final DEFs as the release runs: ``b09d3d58...`` for release 1.2 and ``6b445701...`` for the ECO.
Times come from the files each target wrote.

.. list-table::
   :header-rows: 1

   * - Lane, targets
     - CI run of d5e18dc (release 1.2)
     - CI run of d70047d (release 1.3)
   * - layout, synthesis to the routed database
     - 4 min 1 s
     - 5 min 12 s
   * - layout, routed repair (the flow's ECO stage)
     - 14 min 47 s
     - 15 min 50 s
   * - layout, finish and GDS
     - 59 s
     - 41 s
   * - layout, ``layout-checks`` and ``equiv-final``
     - 10 min 17 s
     - 12 min 1 s
   * - layout, capture cancel ECO (synthesis of the patched RTL, ECO, finish and GDS)
     - \-
     - 1 min 24 s, beside ``layout-checks``
   * - layout, ``eco-layout-checks`` (routing 619 s, slack 427 s, frozen 229 s) and ``eco-equiv``
     - \-
     - 12 min 5 s
   * - other lane, ``eco-unit`` and ``eco-sources`` after the bench
     - \-
     - 12 min 30 s

The capture cancel added about 12 minutes to each lane, and CI now takes 46 minutes against the
aim of 30. The ECO's sign-off subset is the longest part, its ``routing`` check above all. It
stays in CI because the ECO reroutes nets beside untouched ones, and the whole sign-off of the
ECO runs only in ``make signoff``.

The ECO script then gained its timing of the changed cones, which extracts the ECO's layout once
more. ``.ci/run`` on a clean clone of commit 0904631, with that script, passed in 44 min 4 s
(``make -j2 test: exit 0 after 2644 s``) with the machine otherwise idle, and rebuilt the same
two final DEFs.


The ECO then moved to routing among held wiring (four steps in place of one, the routing in a
scratch layout and the wiring replayed). ``.ci/run`` on a clean clone of commit d278ba1, with an
empty HOME and the machine otherwise idle, passed in 40 min 44 s (``make -j2 test: exit 0 after
2444 s``), with the ECO's routing, slack and frozen checks passing on its layout, and rebuilt both
final DEFs byte for byte (``b09d3d58...`` and ``b35874bb...``). CI stays above the aim of 30
minutes.

Three job slots
---------------

In the run of d278ba1 the layout lane ran the release 1.2 layout checks (10 min 21 s) and only
then the capture cancel ECO and its own checks (about 12 min), although both need only the
finished release 1.2 layout and write to folders of their own. ``make -j3`` with the order
between the two subsets taken out (commit 9408ee2) lets a third job slot run the ECO and its
checks beside the release 1.2 checks; the other lane keeps its one slot, and the synthesis of the
patched RTL now runs in the third slot at the start, beside the release synthesis.

``.ci/run`` on a clean clone of commit 9408ee2, with an empty HOME and the machine otherwise idle,
passed in 34 min 11 s (``make -j3 test: exit 0 after 2051 s``) and rebuilt both final DEFs byte
for byte (``b09d3d58...`` and ``b35874bb...``). Memory in use, sampled every 15 s, peaked at
33.5 GB of 47 while both sign-off subsets and the other lane's ``eco-sources`` ran together.
Times come from the files each target wrote, counted from the start of the run.

.. list-table::
   :header-rows: 1

   * - Targets
     - CI run of d278ba1 (two slots)
     - CI run of 9408ee2 (three slots)
   * - layout, synthesis to the routed database
     - 4 min 3 s (sum of the stage times in the log)
     - 5 min 10 s
   * - layout, routed repair (the flow's ECO stage)
     - 13 min 41 s
     - 15 min 16 s
   * - layout, finish and GDS
     - 29 s
     - 40 s, done at 21 min 6 s
   * - release 1.2 layout checks (``layout-checks``)
     - 10 min 21 s
     - 9 min 49 s, done at 30 min 55 s
   * - capture cancel ECO, finish and GDS
     - 2 min 59 s, after the release 1.2 checks
     - 3 min 19 s, beside them, done at 24 min 25 s
   * - ``eco-layout-checks``
     - about 8 min 40 s
     - 8 min 32 s, done at 32 min 57 s
   * - ``eco-equiv``, end of the run
     - 40 min 44 s
     - 34 min 11 s
   * - other lane, from model tests to ``eco-sources``
     - not taken
     - done at 28 min 3 s

The layout lane still sets the time: 21 minutes to the finished release 1.2 layout, of which the
routed repair takes 15 and cannot change without changing the signed-off layout of release 1.2.
CI stays 4 minutes above the aim of 30. The ECO stage stays in CI, with its equivalence proof and
the sign-off's ``routing``, ``slack`` and ``frozen`` checks on its layout.

Proofs in the other lane's slot
-------------------------------

In the run of 9408ee2 the capture cancel ECO's equivalence proof waited for the ECO's layout
checks and ended the run 1 min 14 s after them, although the other lane's slot had been free for
five minutes. The proofs read only the netlists, so both now follow the other lane in its slot
(commit 4f0bc71), beside the two sign-off subsets.

``.ci/run`` on a clean clone of commit 4f0bc71, with an empty HOME and the machine otherwise
idle, passed in 31 min 35 s (``make -j3 test: exit 0 after 1895 s``) and rebuilt both final DEFs
byte for byte (``b09d3d58...`` and ``b35874bb...``). Memory in use peaked at 34.2 GB of 47.
Times come from the files each target wrote, counted from the start of the run.

.. list-table::
   :header-rows: 1

   * - Targets
     - CI run of 9408ee2
     - CI run of 4f0bc71
   * - release 1.2 final DEF written (synthesis, layout, routed repair of 14 min 29 s)
     - 21 min 6 s
     - 18 min 48 s
   * - capture cancel ECO, finish and GDS
     - done at 24 min 25 s
     - done at 22 min 18 s
   * - other lane, from model tests to ``eco-sources``
     - done at 28 min 3 s
     - done at 26 min 38 s
   * - ``equiv-synth`` and ``equiv-final``
     - beside the layout
     - done at 28 min 4 s
   * - ``eco-equiv``
     - 32 min 57 s to 34 min 11 s
     - done at 29 min 31 s
   * - release 1.2 layout checks (``layout-checks``)
     - done at 30 min 55 s
     - done at 29 min 40 s
   * - ``eco-layout-checks``, end of the run
     - done at 32 min 57 s
     - done at 31 min 33 s

Both proofs passed as before. The change removes the 1 min 14 s that the ECO's proof took after
the ECO's layout checks. The rest of the 2 min 36 s gained is not the change's: the release 1.2
layout was written 2 min 18 s earlier on this run (the routed repair took 14 min 29 s against
15 min 16 s), while the ECO's layout checks took 43 s longer (9 min 15 s against 8 min 32 s, with
``routing`` the longest of the three at 550 s). Those checks now end the run, and CI stays about
a minute and a half above the aim of 30 minutes.

The last CI run of this arrangement, on a clean clone of commit 391c287 (the recommended
band-select taps and their unit test added, which put one more unit test into each lane), passed
in 36 min 44 s (``make -j3 test: exit 0 after 2204 s``) with the same two final DEFs and a memory
peak of 34.3 GB. Nothing else ran on the machine, yet every stage was slower than in the run of
4f0bc71: synthesis to the routed database took 5 min 41 s against 4 min 16 s, the routed repair
17 min 0 s against 14 min 29 s, and the ECO's layout checks 10 min 7 s against 9 min 15 s. The
new unit test adds about 10 s. CI time on this machine therefore varies by about five minutes
from run to run, and the aim of 30 minutes was met in neither run.

.. list-table::
   :header-rows: 1

   * - Targets, done at
     - CI run of 4f0bc71
     - CI run of 391c287
   * - release 1.2 final DEF
     - 18 min 48 s
     - 22 min 45 s
   * - capture cancel ECO, finish and GDS
     - 22 min 18 s
     - 26 min 35 s
   * - other lane, to ``eco-sources``
     - 26 min 38 s
     - 31 min 2 s
   * - ``eco-equiv``
     - 29 min 31 s
     - 34 min 9 s
   * - ``layout-checks``
     - 29 min 40 s
     - 34 min 31 s
   * - ``eco-layout-checks``, end of the run
     - 31 min 33 s
     - 36 min 42 s

CI on a clean clone of commit 32d8702, which adds the bench run ``test=bandtaps`` (one more run in
the bench, in both sign-offs of the sources and in both internal-rule unit tests, about 1.3 s of
simulation each), passed in 39 min 24 s (``make -j3 test: exit 0 after 2364 s``) with an empty
HOME, nothing else running, the same two final DEFs and a memory peak of 34.7 GB. Synthesis to the
routed database took 5 min 17 s and the routed repair 18 min 8 s, the longest so far, against
14 min 29 s and 17 min 0 s in the two runs above. The new run accounts for seconds of the
difference, and the routed repair, whose time varies from run to run, for the rest.

CI on a clean clone of commit a8c2d6f (a new machine; the commits since 32d8702 change documents
and records and add a model study that no target runs) passed in 49 min 3 s (``make -j3 test:
exit 0 after 2943 s``) with an empty HOME, nothing else running and the same two final DEFs
(``b09d3d58...``, ``b35874bb...``). Synthesis to the routed database took 7 min 15 s and the
routed repair 22 min 28 s, against 5 min 17 s and 18 min 8 s on 32d8702; run h13 on the same
machine shortly before took 22 min 39 s for the routed repair, so this machine is slower on the
layout chain, and the repair's time still sets the total. Memory was not logged in this run.
