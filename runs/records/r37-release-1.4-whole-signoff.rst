Whole sign-off runs of release 1.4
==================================

Both revisions were laid out again from the RTL of release 1.4 with the
flow of release 1.3, unchanged, and signed off with ``signoff run ...
--record``, which wrote their figures into ``runs/signoff.csv``. The layouts
were built once, from commit ``e3eb2bd`` for the RTL. Later commits change
the bench and the final revision's bench patch only, and a rebuild of the
final revision from them gave the same netlist and DEF (sha256 checked), so
runs 14-base2 and 14-final1 stand for tag ``v1.4`` (commit ``56724e0``).

::

    signoff 1.6d: prx-base (block, ihp-sg13g2)
    PASS  slack        42 of 42 items passed
    PASS  bench        16 of 16 items passed
            note: the runs took 57 s in all; over 40 s makes gatesim and mutants slow
    PASS  mutants      2 of 2 items passed
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS prx-base: 30 passed; not applicable: rebuilt, levels, faults, record

    signoff 1.6d: prx-final (block, ihp-sg13g2)
    PASS  slack        42 of 42 items passed
    PASS  bench        16 of 16 items passed
            note: the runs took 92 s in all; over 40 s makes gatesim and mutants slow
    PASS  goals        4 of 4 items passed
    SIGNOFF PASS prx-final: 30 passed; not applicable: rebuilt, levels, faults, record

The project's own checks passed on both layouts: four-state start-up on RTL
and netlist, scan shift through every chain (8 chains of 1,353 to 1,354
registers in the base, 1,386 to 1,387 in the final revision), the clock
report and the last transmit stage. The floorplan check passed the final
revision and reported the base's utilization as open:

::

    check: OPEN utilization   54.8% against 50 +- 3%, 53.8% without spares
    check: PASS utilization   56.1% against 54 +- 3%, 55.1% without spares   (final)

The run before these
--------------------

14-base1, on the same base layout, failed bench, coverage, mutants and
gatesim on one bench run:

::

    FAIL  bench        15 of 16 items passed
            fail run/test=fiber_errors: BENCH FAIL fiber_errors 104182428 ns: FIB_REPLAYS 7, 5 rounds seen and 1 NAKs sent

Sign-off runs the bench with seed 1, and the project's ``make bench`` with
the simulator's default seed, under which the run passed. With seed 1 the
part that drops the fiber link cut a DATA frame of the unit (sequence 17)
on the line. The far unit forgot the cut frame, the new session's START_ACK
left it unacknowledged, and the unit resent it and counted a go-back-N
round, as Sessions and epochs give. The far unit, which counts a round when
a sequence number goes back, saw frame 17 as new. The bench now counts the
frames that a drop cuts and allows a round for each (commit ``2b2f4c5``).
Nothing in the RTL changed, so the layouts were kept. The twelve runs of
both revisions were then run with seed 1 before sign-off, and all passed.

Figures
-------

.. list-table:: Release 1.3 against release 1.4 (sign-off's figures; worst register from its timing reports)
   :header-rows: 1
   :widths: 28 14 14 14 14

   * - Figure
     - 13-base10
     - 14-base2
     - 13-final6
     - 14-final1
   * - core_clk setup, worst register (ns)
     - +0.355
     - +0.255
     - +0.098
     - +0.233
   * - pcs_clk setup (ns)
     - +2.429
     - +2.871
     - +1.656
     - +1.866
   * - Hold, data paths (ns)
     - +0.105
     - +0.108
     - +0.108
     - +0.113
   * - Removal, ``core_rst_n`` (ns)
     - not reported
     - +0.587
     - +0.025
     - +0.029
   * - Synthesized cells
     - 45,388
     - 46,565
     - 46,501
     - 47,484
   * - Placed cells less fill and spares
     - 56,493
     - 57,692
     - 57,469
     - 58,960
   * - Utilization with spares
     - 54.2%
     - 54.8%
     - 55.2%
     - 56.1%
   * - Power, workload, typical (mW)
     - 37.29
     - 38.12
     - 40.22
     - 40.15
   * - Static IR drop
     - 0.062%
     - 0.064%
     - 0.062%
     - 0.054%
   * - ITP delta error (units)
     - not in the base
     - not in the base
     - 0.76
     - 0.92
   * - ``out_rate`` (pcs_clk cycles)
     - no such part
     - 282.2
     - no such part
     - 282.2

The base's worst core_clk path is the match path, from a USB header field
into a context's expected SeqNum (``u_usb_rx.u_link.hdr_dw12[8]`` to
``u_proxy.g_context[7].u_context.expected_reg[3]``). The final revision's worst path runs into
a parking queue entry (``u_proxy.g_park[7].entry[4]``). Both keep more
than 0.2 ns. The final revision's smallest margin is again the removal of
``core_rst_n`` into the ITP timer's synchronizer in shift mode, +0.029 ns at
the fast corner. The spread of pcs_clk at the base's symbol port registers
rose from 0.073 to 0.161 ns, within the 0.5 ns that sign-off allows.

The ITP delta error rose from 0.76 to 0.92 units, under the goal of 1. It is
the largest over the eight ITPs of the bench's runs. The cause of the rise
was not traced, and no run was made to find the worst case.

Mutants
-------

Both revisions caught 28 of 30 mutants and 20 of 20 control mutants. The two
survivors are those of earlier releases, ``u_fib_tx.slot_busy[2]`` stuck at 0
(``rtl/fib_tx.v``) and ``saturated`` of a counter stuck at 0
(``rtl/ahb_counter.v``), with the arguments of the earlier records. The
survivor of release 1.3 in ``lane_clear`` (``rtl/usb_tx_link.v``) was not
among the mutants drawn this time, and no test for it was added.

Release run
-----------

``make signoff`` ran in a fresh clone of the tag ``v1.4`` (run rel14) in
52.0 minutes, and all nine steps passed. Both revisions ended in SIGNOFF
PASS with the record check passing against ``runs/signoff.csv`` (18 and 20
figures), and both DEFs came out byte for byte those of 14-base2 and
14-final1 (sha256 ``40b1735d...`` and ``0c64984a...``).

::

    build-base         passed
    run-base           passed         SIGNOFF PASS prx-base: 30 passed; not applicable: lock, rebuilt, levels, faults
    checks-base        passed         4 passed, 0 failed
    floorplan-base     passed         check: 0 failed, 1 open as signoff/pending lists
    build-final        passed
    run-final          passed         SIGNOFF PASS prx-final: 30 passed; not applicable: lock, rebuilt, levels, faults
    checks-final       passed         4 passed, 0 failed
    floorplan-final    passed         check: 0 failed
    last-tx            passed         last_tx_stage: PASS
    make signoff: 0 of 9 steps failed

The lock check is not applicable in the clone, which has no copy of the
locked limits beside it, as in earlier release runs.

Not checked
-----------

* The bench's figures rest on the bench's far unit, a model, and on its
  USB partners. No run of two units of the RTL was made for this release.
* The LGOOD bound of 320 cycles is measured (worst 298 over the twelve
  runs), not derived with the LCRDs between LGOODs (design review, R7).
* DRC ran the kit's main rules without the extra rules and without density,
  as in earlier releases.
