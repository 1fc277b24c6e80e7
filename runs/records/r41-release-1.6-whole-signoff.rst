Whole sign-off runs of release 1.6
==================================

Both revisions were laid out again from the RTL of release 1.6 and signed off
with ``signoff run ... --record``, which wrote their figures into
``runs/signoff.csv``. The signed-off layouts, 16-base3 and 16-final1, were
built from the sources and flow of commit ``25486e6``. One change to the flow
came out of the base runs before them.

::

    signoff 1.6d: prx-base (block, ihp-sg13g2)
    PASS  electrical   19 of 19 items passed
    PASS  slack        42 of 42 items passed
    PASS  bench        16 of 16 items passed
            note: the runs took 44 s in all; over 40 s makes gatesim and mutants slow
    PASS  mutants      2 of 2 items passed
    SIGNOFF PASS prx-base: 30 passed; not applicable: rebuilt, levels, faults, record

    signoff 1.6d: prx-final (block, ihp-sg13g2)
    PASS  slack        42 of 42 items passed
    PASS  bench        16 of 16 items passed
            note: the runs took 67 s in all; over 40 s makes gatesim and mutants slow
    PASS  goals        4 of 4 items passed
    SIGNOFF PASS prx-final: 30 passed; not applicable: rebuilt, levels, faults, record

The project's own checks passed on both layouts: four-state start-up on RTL
and netlist, scan shift through every chain (8 chains of 1,421 to 1,422
registers in the base, 1,454 to 1,455 in the final revision), the clock
report (SRAM read clock leads of 0.034 to 0.191 ns and 0.012 to 0.126 ns)
and the last transmit stage. The floorplan check reported the utilization of
both revisions as open and passed the rest:

::

    check: OPEN utilization   60.5% against 50 +- 3%, 59.5% without spares
    check: OPEN utilization   61.1% against 54 +- 3%, 60.1% without spares   (final)

The runs before these
---------------------

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - Run
     - Outcome
     - Cause and fix
   * - 16-base1
     - ``signoff run --only slack,electrical``: slack passed, electrical
       FAIL ``capacitance/func/slow_1p08V_125C: 1 pins over; worst
       max_cap32413/X 367.9 fF (at most 300)``, the same at the typical
       corner and in shift mode
     - An sg13g2_buf_1 that the ECO's first repair put on a scan hop from the
       USB transmit lane to a fiber receive FIFO row, on global routes. The
       placement is denser than in release 1.5 (60.5% against 55.3%), the
       legalization moved the buffer, and the detailed route ran longer. The
       flow's own report at the ECO showed the pin at 0.37 pF and nothing
       stopped on it. The ECO now repairs slew and load again on its own
       extraction, up to two rounds, and a pin still over its limit fails
       the stage.
   * - 16-base2
     - The ECO stage stopped: ``sram clocks: u_buf_f2u.g_bank\[1\]
       -0.002 to 0.041 ns, OUTSIDE``
     - The first version of that repair ran after the SRAM clock rounds, and
       its rerouting moved a bank's lead below 0. It now runs ahead of the
       rounds, and the load check follows them. 16-base3 needed one round
       (``1 pins over``, then none) and kept every lead inside its window.

The final revision's first layout, 16-final1, had no pin over its limit. Its
ECO ran again with the new step, found none over, and wrote the same
database, so the layout was not built again.

Figures
-------

.. list-table:: Release 1.5 against release 1.6 (sign-off's figures; worst register from its timing reports)
   :header-rows: 1
   :widths: 28 14 14 14 14

   * - Figure
     - 15-base4
     - 16-base3
     - 15-final2
     - 16-final1
   * - core_clk setup, worst register (ns)
     - +0.115
     - +0.228
     - +0.202
     - +0.161
   * - pcs_clk setup (ns)
     - +1.612
     - +1.862
     - +1.283
     - +1.902
   * - Hold, data paths (ns)
     - +0.104
     - +0.113
     - +0.112
     - +0.104
   * - Removal, ``core_rst_n`` (ns)
     - +0.341
     - +0.255
     - +0.023
     - +0.096
   * - Synthesized cells
     - 47,020
     - 52,106
     - 48,287
     - 54,421
   * - Placed cells less fill and spares
     - 58,250
     - 67,157
     - 59,337
     - 67,256
   * - Utilization with spares
     - 55.3%
     - 60.5%
     - 56.2%
     - 61.1%
   * - Power, workload, typical (mW)
     - 38.02
     - 41.83
     - 39.39
     - 43.77
   * - Static IR drop
     - 0.046%
     - 0.072%
     - 0.059%
     - 0.100%
   * - ITP delta error (units)
     - not in the base
     - not in the base
     - 0.92
     - 0.92
   * - Bench in sign-off's simulation (s)
     - 40
     - 44
     - 55
     - 67

The base's worst core_clk path is now the descriptor map's parser, from the
register of the bytes left to the next descriptor into a table entry
(``u_proxy.u_map.remain[0]`` to ``u_proxy.u_map.entry_interface[24][4]``),
through the chain of up to four descriptor starts in a word. The parser takes
its word from a register of its own, so the chain starts at a flop and not
at the packet buffer's read data. The final revision's worst path is the
fiber transmitter's state into its FIFO (``u_fib_tx.state[1]`` to
``u_fib_tx.u_fifo.g_row[2].row_data[50]``). The final revision's removal of
``core_rst_n`` into the ITP timer's synchronizer in shift mode is +0.096 ns,
behind the ECO's delay cells as before, and its recovery +0.611 ns.

The descriptor map adds about 500 registers and 4,500 synthesized cells, and
the timing repair of its paths a further part of the 8,900 placed cells by
which each revision grew. That is most of the 5.2 points of utilization in
the base and 4.9 in the final revision, and of the power's rise of about
10%. A slimmer map was weighed and not made in this release: a synthesis of
the map alone gave 3,286 cells, and 2,694 with interface numbers of 4 bits.
A single write port and the descriptor types picked by position were
estimated at a few hundred cells more, so the whole would give back about
one point of utilization, which leaves both revisions over their bands.

The bench's twelve runs took 44 s in the base and 67 s in the final
revision, over the 40 s that sign-off asks for, since the parts of the three
mends add runs on long fibers.

The mutants that survive are the two of the earlier releases, with their
arguments in the run records of releases 1.3 and 1.4:
``u_fib_tx.slot_busy[2]`` stuck at 0 and
``u_regs.g_counter[2].u_counter.saturated`` stuck at 0. One mutant was
drawn in the descriptor map in both runs, bit 14 of its wTotalLength register
stuck at 1, and sign-off set it aside as proved equivalent. By reading it is
not: a total of 16,384 bytes or more keeps the map unknown after a whole
read, so a SetInterface would mark loosely, which the ``interface_out``
parts would show. Why the proof found it equivalent was not looked into.

Release run
-----------

``make signoff`` in a fresh clone of the tag ``v1.6`` (commit ``f6a997a``,
whose sources and flow are those of ``25486e6``) ran in 65 minutes (run
rel16), with the build folder under ``/var/cache``:

::

    build-base         passed
    run-base           passed         SIGNOFF PASS prx-base: 30 passed; not applicable: lock, rebuilt, levels, faults
    checks-base        passed         4 passed, 0 failed
    floorplan-base     passed         check: 0 failed, 1 open as signoff/pending lists
    build-final        passed
    run-final          passed         SIGNOFF PASS prx-final: 30 passed; not applicable: lock, rebuilt, levels, faults
    checks-final       passed         4 passed, 0 failed
    floorplan-final    passed         check: 0 failed, 1 open as signoff/pending lists
    last-tx            passed         last_tx_stage: PASS
    make signoff: 0 of 9 steps failed

The record check passed on both revisions (18 and 20 figures against
``runs/signoff.csv``), and both final DEFs are byte for byte those of
16-base3 and 16-final1 (SHA-256 ``9b97bbe5...`` and ``ae09d4ec...``).
