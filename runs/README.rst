Runs
====

``runs.csv`` is the table of the runs that decided something, from the first
synthesis to the release run of both revisions. Each row gives the stage that the run
reached, the worst setup slack and its total on core_clk, the worst setup
slack on pcs_clk, the worst hold slack, the global-route overflow, the DRC
count, the standard-cell area, the cell count and the utilization as the plan
defines it (standard-cell area over the core less the SRAMs). Slack figures
come from the sign-off command's timing on extracted parasitics where the
stage says sign-off, and from the layout flow's own estimate otherwise. An
empty field was not measured in that run.

``targets.csv`` gives every target of the specification with the base and
final figures of the current release side by side, each with its run and
commit, and the figures of the earlier releases beside them. It is written
from the README's table by ``scripts/targets_csv.py`` with the runs and commit
of the release, for example ``python3 scripts/targets_csv.py 16-base3 COMMIT
16-final1 COMMIT``.

The records in ``records/`` give, for each run that changed the design or the
flow, the failing paths or report lines, the diagnosis, the fix and the
figures before and after. ``r01`` to ``r03`` cover synthesis, the first whole
sign-off run and the bench's coverage and mutants, ``r04`` the whole run on
the frozen base layout, ``r05`` the second review's directed bench runs,
``r06`` the whole run on the base layout after it, ``r07`` the probes,
bench runs and synthesis of the proxy's data-path fixes, ``r08`` the bench
parts for the data-path faults and the surviving mutants, ``r09``
the bench runs of the USB link restart, ``r10`` the final revision's ITP
testbench, ``r11`` the protocol model of the USB link restart, ``r12`` the
second round of data-path fixes, ``r13`` the ITP patches on the base with the
link restart, and ``r14`` and ``r15`` the whole sign-off runs on the re-closed
base (base9) and on the final revision (final1), ``r16`` the bench part for
the final revision's surviving mutant, ``r17`` the release run of
``make signoff`` from a clean clone, ``r18`` the listed miss on long
payloads for an endpoint without a context and its diagnosis, ``r19`` the
frozen reference of release 1.0 and the ECO's rounds on the SRAM read clocks,
``r20`` the shift-mode recovery from ``pcs_rst_n`` and its reset tree, ``r21``
the header fields at the USB 3 specification's positions, ``r22`` the USB
link's timers and faults, ``r23`` the fix of the long payloads, the held
free in the packet buffer, ``r24`` the whole sign-off runs of release 1.1,
``r25`` its release run of ``make signoff``, ``r26`` the spare cells, ``r27`` the area recovery of
the base layout for release 1.2, with the core reset's branch to the crossing
FIFOs on its planned tree, ``r28`` the frame CRC paths of the fiber
transmitter, ``r29`` the ECO's SRAM read clock step, which now fails
the stage when a clock ends outside its window or over its slew bound, and
``r30`` the bench of the Delayed bit's patches on both revisions, ``r31`` the
whole sign-off runs of release 1.2 and ``r32`` its release run of ``make
signoff``, ``r33`` the bench of release 1.3's mends, ``r34`` the SRAM read
clocks on its layouts and ``r35`` its whole sign-off runs, ``r36`` and
``r37`` the bench and the whole sign-off runs of release 1.4, ``r38`` and
``r39`` those of release 1.5, and ``r40`` and ``r41`` those of release 1.6. From release 1.3 on the runs are named with the
release as a prefix, for example 13-base10 and 13-final6. The ``phys`` records cover
the layout runs, and the ``metal`` records the metal-only ECO stage. The pictures are the placed and
finished layouts of runs
base1, base3 (the frozen base layout) and base7 (the base layout after the
second review), and ``base_units.png`` and ``final_units.png`` show the placed
cells of runs base12 and final13 (release 1.1) coloured by unit beside their
routing. ``base13_units.png`` and ``final14_units.png`` show the base layers of
release 1.2 the same way, which the metal-only ECO of each revision keeps cell
for cell, and ``13-base10_units.png`` and ``13-final6_units.png``,
``14-base2_units.png`` and ``14-final1_units.png``, and the pictures of the
signed-off runs of releases 1.5 and 1.6 the layouts of releases 1.3 to 1.6. The spare
cells have no colour of their own.
