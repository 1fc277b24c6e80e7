Layout of the netlist after the second review
=============================================

The proxy changes of the second review (run record Second review: directed
runs before and after the proxy changes) grew the synthesized netlist from
39,514 to 40,377 cells. The committed flow placed and routed it in the frozen
outline with no change to the floorplan. A run from synthesis to GDS takes
about four minutes here, so each fix below was judged on a whole routed
layout.

Shift-mode recovery from pcs_rst_n
----------------------------------

The first layout (run base4a, RTL ``c6ae143``, sign-off ``new-lt``) passed
every logic, layout and timing check but one:

::

    fail recovery/shift/slow_1p08V_125C: -0.10194 ns (at least 0), pcs_rst_n to
    u_usb_tx.u_fifo.rd_bin[3]$_DFFE_PP0P_/RESET_B; 14 of 2377 endpoints miss

In shift mode ``pcs_rst_n`` reaches the lane registers through the bypassed
synchronizers under its 8 ns bound. The path ran from the north pin through
45 buffers, most of them ``sg13g2_buf_1`` and ``buf_2`` left by the
functional repairs, to the west column (7.78 ns). The flow's own timing of
the same path read +0.095 ns. Sign-off times the slow corner with 1.12 times
the extracted wire capacitance, and this path is almost all wire, while the
ECO repaired only functional setup and did not look at shift mode at all.

The ECO now repairs shift-mode setup with a margin of 0.35 ns after the
functional repair, then repairs functional setup and hold again, because both
resets pass the same gates ahead of each crossing FIFO (``9d228bc``). The
next layout (base4b, sign-off ``new-slack2``) passed slack at every corner in
both modes.

.. list-table::
   :header-rows: 1

   * - Figure (slow corner)
     - base4a
     - base4b
   * - Recovery, shift, ``pcs_rst_n``
     - -0.102 ns, 14 endpoints
     - met
   * - Setup, shift, worst
     - -0.102 ns
     - +0.150 ns
   * - Hold, fast corner
     - +0.073 ns
     - +0.073 ns

SRAM read clocks after extraction
---------------------------------

Run base4 (the committed flow at ``15b0c8a`` into ``build/base``) went
through the whole sign-off command, out folder ``base4-whole``. It passed 28
checks and failed ``design`` with ``bench/runs: 17 runs (at most 12)``,
because the review had added five bench runs. They now run as parts of four
existing runs (``97f5ec0``).

The project's clock report on the same layout found five SRAM read clocks
behind their capture registers, although the route stage had balanced every
one into its window on the global routes:

::

    clock_report: FAIL u_buf_u2f.g_bank[2].u_bank.u_macro: A_CLK at 2.076 ns leads 64
    capture registers by -0.170 to -0.154 ns (0 to 0.2 allowed)

The extracted wires moved the leads by up to 0.22 ns from the estimate, and
the ECO only took down leads that had become too large. It now also brings
lagging clocks back (``7ec2017``). A pin behind a delay cell of the route
stage gets the slowest faster cell that leads again, or loses the cell, and a
pin without one moves up its branch. A pin that then leads too much gets the
delay cell, or none, that lands nearest the window with 0.02 ns in hand.

Run base5 (the flow at ``7ec2017``) brought every lagging clock back, but its
whole sign-off run (``base5-whole``) failed electrical at every corner in both
modes:

::

    fail fanout/func/slow_1p08V_125C: 1 pins over; worst clkbuf_6_10__f_core_clk/X 9 (at most 8)

f2u bank 1's clock pin had moved up to a leaf that already drove eight pins.
The route stage climbs past a net that is full, and the ECO now does the same
(``84cc959``). In run base6 that pin went two levels up, behind a delay cell,
and electrical passed (sign-off ``base6-elec``).

.. list-table:: SRAM clock lead over the capture registers, extracted
   :header-rows: 1

   * - SRAM
     - base4
     - base5
     - base6
   * - f2u bank 1
     - -0.014 to 0.048 ns
     - 0.142 to 0.204 ns
     - 0.046 to 0.108 ns
   * - f2u header queue
     - -0.034 to -0.027 ns
     - 0.137 to 0.143 ns
     - 0.137 to 0.143 ns
   * - u2f bank 0
     - -0.068 to -0.050 ns
     - 0.044 to 0.062 ns
     - 0.044 to 0.062 ns
   * - u2f bank 2
     - -0.170 to -0.154 ns
     - 0.052 to 0.069 ns
     - 0.052 to 0.069 ns
   * - u2f bank 3
     - -0.000 to 0.047 ns
     - -0.000 to 0.047 ns
     - -0.000 to 0.047 ns
   * - Other five
     - inside the window
     - inside the window
     - inside the window

In base6 u2f bank 3 still lagged by less than 0.5 ps. Run base6 is the
committed flow at ``84cc959``.

Run base7 took the same flow from a new synthesis, after the proxy fix for
the far header credit race (run record Second review: directed runs before
and after the proxy changes). Its ECO took out the delay cells of two
lagging clocks and gave three that led too much a delay cell, and the
project's clock report then found every SRAM inside the window, leading by
0.019 to 0.153 ns. Slack and electrical
passed (sign-off ``base7-quick``, hold +0.075 ns).
