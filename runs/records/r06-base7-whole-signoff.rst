Whole sign-off runs on the base layout after the second review
==============================================================

Four whole runs of the sign-off command were made on the base layout after
the second review's proxy changes, one at a time with eight jobs and
``--record``. Each took 27 to 33 minutes, most of it in the kit's DRC and LVS
decks (main rules, ``extra_rules = false``) and the mutant runs.

.. list-table::
   :header-rows: 1
   :widths: 12 14 18 56

   * - Run
     - Commit
     - Verdict
     - What failed, and what followed
   * - base4
     - ``15b0c8a``
     - FAIL, 28 passed
     - ``design``: ``bench/runs: 17 runs (at most 12)``. The five review runs
       became parts of four existing runs (``97f5ec0``).
   * - base5
     - ``fba11fe``
     - FAIL, 28 passed
     - ``electrical``: ``fanout ... worst clkbuf_6_10__f_core_clk/X 9 (at
       most 8)`` at every corner in both modes, after the ECO moved an SRAM
       clock pin up its branch. The ECO now climbs to a net with room
       (``84cc959``, run record Layout of the netlist after the second
       review).
   * - base6
     - ``84cc959``
     - SIGNOFF PASS, 29 passed
     - Nothing. The bench part ``credit_race`` was added afterwards and
       failed on this RTL, which led to the proxy fix of ``719bfe7``.
   * - base7
     - ``382d659``
     - SIGNOFF PASS, 29 passed
     - Nothing. This is the layout that ``make`` builds from the committed
       files, and its figures are in ``runs/signoff.csv``.

In every run ``frozen``, ``rebuilt``, ``levels`` and ``faults`` had nothing to
judge, and ``record`` wrote its figures instead of comparing them.

.. list-table:: Figures of run base7 (out folder ``base7-whole``)
   :header-rows: 1

   * - Figure
     - Value
   * - Setup, func, slow corner
     - met. Worst register +0.711 ns (``u_fib_rx.queue_read`` into the
       fiber transmit FIFO's rows), recovery +0.656 ns; chain 0's head
       lockup latch meets at 0.000 ns by time borrowing
   * - Setup, func, ``pcs_clk``, slow corner
     - +2.674 ns
   * - Setup, shift, slow corner
     - +3.747 ns
   * - Hold, fast corner, both modes
     - +0.075 ns
   * - Symbol port registers from their mean, func
     - 0.078 ns (``pcs_clk``), 0.144 ns (``core_clk`` ports)
   * - Power on the workload run, typical corner
     - 35.25 mW (clock 9.82 mW)
   * - Static IR drop, worst rail
     - 0.061% (0.73 mV)
   * - Placed cells, standard-cell area, utilization
     - 53,614, 1,099,753 um2, 50.7% of the core less the SRAMs
   * - Synthesized cells (sign-off's count), registers
     - 40,391, 10,294
   * - Wire length
     - 4.36 m, no router violation, no DRC marker
   * - Bench figures
     - payload 256 pcs_clk cycles, header latency 7 core cycles
   * - Coverage
     - 99.04% of lines (2,165 of 2,186), 96.96% of branches (956 of 986)
   * - Mutants
     - 27 of 30 caught over all modules, 17 of 20 in control logic

Six mutants survived, the same number as at RTL freeze. Five are the
survivors of the run record on coverage and mutants or their kind (the fiber
transmitter's slot bookkeeping and payload wait, a counter's saturation, the
buffer's slot allocation and a context's write enable). The new one, survivor
27, holds ``read_stalled`` at 0 in the halted branch for a u2f header. It can
change nothing: at the host side that branch handles only DPHs and TP ACKs,
and a TP ACK sets the stalled mark in any case, while at the device side the
stalled mark is never set. No test can catch it, so no test was added for
it.

The project's own checks on the same layout passed: the scan shift through
all eight chains (1,286 to 1,287 registers each), the four-state start-up
simulation on the RTL and on the final netlist, and the clock report, in
which every SRAM read clock leads its capture registers by 0.019 to 0.153 ns.

Not checked here: the kit's extra DRC rules, which the configuration leaves
out as a release of a block over 10,000 cells does.
