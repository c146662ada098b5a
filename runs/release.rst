Release runs
============

Release 1.2
-----------

Release 1.2 is commit 6d7fc78. Its release run was ``make signoff
SIGNOFF_FLAGS=--release`` in a clean clone of that commit beside the project's
locked limits, with an empty build folder and an empty home folder (``env -i``
with only ``PATH``, ``HOME``, ``PYTHON_EXE``, ``FLOW_HOME``,
``QT_QPA_PLATFORM`` and ``TMPDIR`` set). It rebuilt synthesis, both layouts,
every own check and the hand-off views of both sets, and ran both whole
sign-off runs side by side with the release bars. A rehearsal of ``.ci/run``
ran beside it on the same machine, and while both were running the kernel
stopped the ECO run for want of memory, part way through its checks. The
closure run completed, and the run exited with the error of the ECO run after
62 minutes 42 seconds. In the same build, ``make signoff-eco
SIGNOFF_FLAGS=--release SIGNOFF_JOBS=7`` then ran the ECO's own mutant run,
its whole sign-off run with the release bars and its path trace again, on the
machine alone, followed by the hand-off figures of both sets, which end
``make signoff``. It exited 0 after 48 minutes 40 seconds.

.. code-block:: text

   SIGNOFF PASS eboli_seam: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS eboli_seam_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Nothing was open: ``signoff/pending`` does not exist, and ``lock`` and
``record`` passed in both runs, the latter against the figures of the recording
runs at commit 6c3a969. The DEFs of R14 and E14 have the SHA-256 8954a04963dd
and a1f46a2b7c28, the same as in the recording runs. Every own check passed:
the routed clock reports (R14 300.4 to 344.9 ps and 44.5 ps of skew, E14 301.8
to 346.7 ps and 44.9 ps), the constant and unread-logic check (0 and 0 on
both), scan shift through all 16 chains and the four-state reset run on both
netlists, the SLVT share (8.1% and 8.5%), the supply sources, the equivalence
of both routed netlists with their RTL, the hand-off check (13 of 13 on each
set), ``make tall``, ``make tall-bank1`` and ``make tall-bank1-bad``, ``make
reg-reset-bad``, the commit-order probe, the array-bound proofs and their
failing copies, and the ECO's own mutant run (33 of 44 caught, every survivor
examined) and path trace (1,532 nets, worst setup 6.9 ps at SS, worst hold
6.5 ps at FF).

Every figure of both reports (report.json) equals the recording run's, so
every figure of the README's table holds and the README needed no change of
figures. The hand-off views of the release run are equal byte for byte to
those of the recording run, with the manifests 3515ff35fcb8 (closure) and
75ed58c6a4dc (ECO) by SHA-256.

On the same commit, ``.ci/run`` passed in 37 minutes with an empty build and
home folder, and rebuilt both DEFs with the same SHA-256.


Release 1.1
-----------

Release 1.1 is commit 4c25688. Its release run was ``make signoff
SIGNOFF_FLAGS=--release`` in a clean clone of that commit beside the project's
locked limits, with an empty build folder and an empty home folder (``env -i``
with only ``PATH``, ``HOME``, ``PYTHON_EXE``, ``QT_QPA_PLATFORM`` and
``TMPDIR`` set). It rebuilt synthesis, both layouts, every own check, the
hand-off views of both sets and their figures, and ran both whole sign-off runs
side by side with the release bars. It exited 0 after 58 minutes 14 seconds.

.. code-block:: text

   SIGNOFF PASS eboli_seam: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS eboli_seam_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Nothing was open: ``signoff/pending`` does not exist, and ``lock`` and
``record`` passed in both runs, the latter against the figures of the recording
runs at commit e44ddc3. The DEFs of R11 and E11 have the SHA-256 d09ddef9060f
and 559a5b90cbd6, the same as in the recording runs. Every own check passed:
the routed clock reports (R11 298.5 to 342.4 ps and 43.8 ps of skew, E11 299.4
to 343.5 ps and 44.1 ps), the constant and unread-logic check (0 and 0 on
both), scan shift through all 16 chains and the four-state reset run on both
netlists, the SLVT share (12.6% and 12.9%), the supply sources, the
equivalence of both routed netlists with their RTL, the hand-off check (13 of
13 on each set), ``make tall``, the commit-order probe, the array-bound proofs
(ten tasks) and their failing copies, and the ECO's own mutant run (33 of 44
caught, every survivor examined) and path trace (1,406 nets, worst setup 9.1 ps
at SS, worst hold 10.2 ps at FF).

The README's table was compared figure by figure with the two reports of the
release run (report.json). Every figure of both reports equals the recording
run's to the last digit that ``runs/signoff.csv`` keeps, so every printed
figure of the table holds, and the README needed no change of figures.

.. list-table::
   :header-rows: 1

   * - Figure
     - README, R11
     - release run, R11
     - README, E11
     - release run, E11
   * - throughput, Mpixel/s
     - 604.5
     - 604.5
     - 604.5
     - 604.5
   * - cells at synthesis
     - 84784
     - 84784
     - 84906
     - 84906
   * - die area, um2
     - 62955
     - 62955.19
     - 62955
     - 62955.19
   * - setup slack SS, ps
     - 18.1
     - 18.119
     - 18.2
     - 18.200
   * - hold slack FF, ps
     - 1.4
     - 1.378
     - 4.3
     - 4.288
   * - line and branch coverage, %
     - 99.8, 99.5
     - 99.80, 99.47
     - 99.8, 99.5
     - 99.80, 99.49
   * - mutants caught, all and control, %
     - 29 of 30, 17 of 20
     - 96.7, 85.0
     - 29 of 30, 17 of 20
     - 96.7, 85.0
   * - static drop, worst rail
     - 1.28% (8.96 mV)
     - 1.280% (8.963 mV)
     - 1.28% (8.96 mV)
     - 1.280% (8.963 mV)
   * - power and leakage, mW
     - 138.8, 4.98
     - 138.785, 4.977
     - 139.0, 4.98
     - 138.984, 4.983
   * - stock DRC markers
     - 105007
     - 105007
     - 105848
     - 105848
   * - placed cells
     - 96450
     - 96450
     - 97238
     - 97238
   * - clock skew and slew, sign-off measure, ps
     - 38.4, 34.4
     - 38.41, 34.41
     - 39.1, 34.4
     - 39.14, 34.41

The own-check figures of the table (clock reports, SLVT share, scan chains,
ECO report) are those printed above and equal the README's. On the same
commit, ``.ci/run`` passed in 33 minutes 58 seconds with an empty build and
home folder, and rebuilt both DEFs with the same SHA-256.

The hand-off views of the release run, by SHA-256 (first twelve digits). The
GDS is the only view that differs from the recording run's, since the merge
has written no time into the file since commit c662ab0; every other view is
equal byte for byte to the recording run's.

.. list-table::
   :header-rows: 1

   * - View
     - closure (R11)
     - ECO (E11)
   * - ``manifest.sha256``
     - c2f5cc3cdcc4
     - 13a8f1acf173
   * - ``eboli_seam.lef``
     - 777261823a91
     - 777261823a91
   * - ``eboli_seam.v``
     - 5da794028c47
     - 5a57b2abedad
   * - ``eboli_seam.gds``
     - 3329fa496d77
     - 6777c65e3ceb
   * - ``eboli_seam_SS.lib``
     - ac1930ddb972
     - 5bfa691face6
   * - ``eboli_seam_SS.spef``
     - 2ed34c96d865
     - 0f4b08a22729
   * - ``eboli_seam_TT.lib``
     - bbdbd58727df
     - 3c6d1a3b0118
   * - ``eboli_seam_TT.spef``
     - e6b7513d2372
     - 7cb086630176
   * - ``eboli_seam_FF.lib``
     - 396d68ecbac0
     - 57123123709b
   * - ``eboli_seam_FF.spef``
     - a2234f0112dc
     - 8bf75f66f74b
   * - ``func.sdc``
     - 8f1b70b1f2e8
     - 8f1b70b1f2e8
   * - ``shift.sdc``
     - f5c6b5adcc6e
     - f5c6b5adcc6e

Release 1.0
-----------

Release 1.0 is commit bab3225 (the repository holds no tag for it). Its release
run was ``make signoff SIGNOFF_FLAGS=--release`` in a clean clone of that
commit beside the project's locked limits, with an empty build folder and an
empty home folder (``env -i`` with only ``PATH``, ``HOME``, ``PYTHON_EXE``,
``QT_QPA_PLATFORM`` and ``TMPDIR`` set). It rebuilt synthesis, both layouts,
every own check, the hand-off views of both sets and their figures, and ran
both whole sign-off runs side by side with the release bars. It exited 0 after
57 minutes 25 seconds.

.. code-block:: text

   SIGNOFF PASS eboli_seam: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS eboli_seam_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Nothing was open: ``signoff/pending`` does not exist, and ``lock`` and
``record`` passed in both runs, the latter against the figures of the recording
runs at commit 59ed2fa. The DEFs of R8 and E10 have the SHA-256 50437135d8da
and ef8cc68a7d22, the same as in the recording runs. Every own check passed:
the routed clock reports (R8 294.4 to 339.9 ps and 45.5 ps of skew, E10 295.8 to
341.6 ps and 45.8 ps), the constant and unread-logic check (0 and 0 on both),
scan shift through all 16 chains and the four-state reset run on both netlists,
the SLVT share (6.9% and 7.3%), the supply sources, the equivalence of both
routed netlists with their RTL, the hand-off check (13 of 13 on each set),
``make tall``, the commit-order probe and the ECO's own mutant run (33 of 44
caught, every survivor examined) and path trace (1,485 nets, worst setup
21.4 ps at SS, worst hold 7.1 ps at FF). The figures of ``make
handoff-figures`` equal those of the recording run line for line; of the views
only the GDS copies differ, in 1,578 bytes from byte 18 on, which fits the time
stamps that GDS records carry but was not checked further.

The README's table was compared figure by figure with the two reports of the
release run. The largest difference, 0.69% on the hold slack of E10 (5.86 ps
against the 5.9 ps printed), comes from rounding, and lies within sign-off's
record tolerance of 2%, so the README needed no change.

.. list-table::
   :header-rows: 1

   * - Figure
     - README, R8
     - release run, R8
     - README, E10
     - release run, E10
     - largest difference
   * - throughput, Mpixel/s
     - 604.5
     - 604.5
     - 604.5
     - 604.5
     - 0.00%
   * - cells at synthesis
     - 84784
     - 84784
     - 84906
     - 84906
     - 0.00%
   * - die area, um2
     - 62955
     - 62955
     - 62955
     - 62955
     - 0.00%
   * - setup slack SS, ps
     - 32.1
     - 32.1
     - 31.1
     - 31.1
     - 0.10%
   * - hold slack FF, ps
     - 8.3
     - 8.3
     - 5.9
     - 5.9
     - 0.69%
   * - line coverage, %
     - 99.8
     - 99.8
     - 99.8
     - 99.8
     - 0.00%
   * - branch coverage, %
     - 99.5
     - 99.5
     - 99.5
     - 99.5
     - 0.03%
   * - mutants caught, all, %
     - 96.7
     - 96.7
     - 96.7
     - 96.7
     - 0.03%
   * - mutants caught, control, %
     - 85.0
     - 85.0
     - 85.0
     - 85.0
     - 0.00%
   * - static drop, worst rail, %
     - 1.28
     - 1.28
     - 1.28
     - 1.28
     - 0.18%
   * - static drop, worst rail, mV
     - 8.98
     - 8.98
     - 8.98
     - 8.98
     - 0.04%
   * - power, mW
     - 139.3
     - 139.3
     - 139.5
     - 139.5
     - 0.01%
   * - memory power, mW
     - 89.6
     - 89.6
     - 89.6
     - 89.6
     - 0.03%
   * - clock power, mW
     - 8.6
     - 8.6
     - 8.6
     - 8.6
     - 0.35%
   * - stock DRC markers
     - 105145
     - 105145
     - 105868
     - 105868
     - 0.00%
   * - placed cells
     - 104922
     - 104922
     - 105685
     - 105685
     - 0.00%
   * - clock skew, sign-off measure, ps
     - 32.7
     - 32.7
     - 32.0
     - 32.0
     - 0.08%
   * - clock slew, ps
     - 34.5
     - 34.5
     - 34.5
     - 34.5
     - 0.10%

The own-check figures of the table (clock reports, SLVT share, scan chains,
ECO report) are those printed above and equal the README's. The CI command,
``.ci/run``, was not run on the release commit itself. On commit fe9faa5,
which adds this record, it passed in 30 minutes 37 seconds with an empty build
and home folder, and rebuilt both DEFs with the same SHA-256.
