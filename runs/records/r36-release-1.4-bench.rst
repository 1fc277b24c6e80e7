Bench of release 1.4
====================

Release 1.3 was run against the interface document, the plan, the
requirements and the USB 3 specification at the pins of both revisions, and
three faults of the RTL came out of it: a held OUT endpoint could still stop
the others on a long fiber or with a TP ACK NumP 0, a restart mark could free
the slot of a packet whose DPH was already on its way, and data packets left
the USB port five cycles a packet slower than release 1.2. Release 1.4 mends
the three in the base and in the final revision's patches, and adds a bench
check for each that fails on release 1.3 (tag ``v1.3``, commit ``d4f950d``)
and passes after the mend.

Figures come from the unoptimized bench build (``BENCH_OPT=-O0``) on a
machine that ran several builds and runs at once, so run times are a rough
guide. Simulated times and cycle counts are exact.

Faults, checks and figures
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 22 20 30 28

   * - Fault
     - Check (part, run)
     - On release 1.3
     - After the mend
   * - The host side took OUT data of every endpoint on the shared far slot
       credit, so an endpoint that its device held took every far slot a
       round trip before its NRDY came back, and a TP ACK NumP 0 never
       crossed
     - ``held_out`` (``flow_control``), host side: fibers of 2,000, 2,300
       and 2,600 words with NRDY (packets of 1,024, 512 and 200 bytes), and
       of 40 and 240 words with NumP 0; a SETUP without data stage and a
       100-byte packet of endpoint 2 while endpoint 1 is held
     - ``held endpoint 1 took 15 far slots, more than 14``; ``the SETUP and
       the packet of endpoint 2 did not cross in 3000 cycles while endpoint
       1 was held``; with NumP 0 on 40 words, ``did not cross in 1040
       cycles``
     - 14 packets taken before the hold at every long fiber; SETUP and
       endpoint 2 across 2,321, 2,492 and 2,716 pcs_clk cycles after the
       first NRDY (bounds 3,000 to 3,600), 361 and 433 with NumP 0; the
       held packets follow once and in order after the ERDY
   * - The device side forwarded no TP ACK of an OUT endpoint, and the
       first mend forwarded only those that sent no queued packet
     - ``ack_nump_zero`` (``flow_control``), device side: every TP ACK
       of the device must cross in order
     - ``0 of the device's 3 TP ACKs crossed``; on the first mend ``2 of
       the device's 3 TP ACKs crossed, 1 dropped``
     - All three cross
   * - A standard request's mark freed the slot of a queued packet whose DPH
       waited behind another packet, and the far unit's next DATA frame was
       written into it before it was read
     - ``mark_slot_device`` (``flow_control``), the sequence of E, G, X and
       Y as endpoints 1 to 4; ``mark_slot_host`` the same for an IN packet
       that the host side sends while the mark of ClearFeature for IN
       endpoint 1 comes
     - ``the DPH of packet 0 on stream 5a1 carried the payload of packet 0
       on stream 5a4, which took its slot after the mark``, and on the
       host side ``stream db1 ... stream db4``, each with a good CRC-32
     - Both DPHs leave with their own payload, and the packet of endpoint
       4 reaches the device whole once the slot is free
   * - A data packet waited for the crossing FIFO to drain and for the
       crossing before its 20-cycle start
     - ``out_rate`` (``back_to_back``), device side: 48 OUT packets of
       1,024 bytes for four endpoints back to back, the device answering
       each at once
     - ``out_rate: 294.3 pcs cycles a 1,024-byte packet at usb_tx_data,
       line rate is 289``
     - 282.2 in both revisions (release 1.2 gave 288.9 on the same input)

The parts ran at clock periods of 8.0 to 9.5 ns for the restart mark (same
outcome each time). The restart-mark parts fail on release 1.3 only because
the unit's regular ACK frame lands while the packet of endpoint 3 is at the
pins, so a change of the ACK frame's timing could let them pass on faulty
RTL.

Mends
-----

Each OUT endpoint other than 0 now counts its far slots at the host side,
from a far SeqNum that the device's forwarded TP ACKs move up, and takes at
most 14 (interface, Far slots of an OUT endpoint). A forwarded TP ACK with
NumP 0 holds the endpoint as the far device's NRDY does. A bench probe sent
a TP ACK outside the far SeqNum window with NumP 1 during an NRDY hold: it
ended the hold and the host sent four more packets, so such an ACK now
changes nothing.

The proxy keeps a free of an f2u slot pending while a DPH answer still names
the slot, in the answer queue or in the done queue until its LGOOD (interface,
Where requests meet, f2u slot release). The packet buffer holds a free for
the rest of the read.

The USB transmitter takes a data packet once the crossing FIFO holds nothing
but link commands, and the lane starts it once the FIFO behind it is full as
its read side sees it, or after 20 cycles. A trial with the lane's change
alone gave 289.1 cycles a packet, because the LGOOD, the LCRD and the
crossing were still paid in turn before each packet.

Figures before and after
------------------------

.. list-table:: Bench figures (base; the final revision gives the same unless noted)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.3
     - Release 1.4
   * - ``out_rate``, pcs_clk cycles a packet
     - 294.3
     - 282.2
   * - Worst LGOOD turnaround, ``lgood_bound`` alone
     - 300
     - 292
   * - Worst LGOOD turnaround over the twelve runs
     - 301
     - 298
   * - ``line_rate`` IN short and long fiber (listed miss)
     - 293, 330 (final 292, 330)
     - 293, 330 (final 292, 330)
   * - ``line_rate`` OUT short and long fiber (listed miss)
     - 314, 314
     - 301, 306 (final 300, 306)
   * - ``flow_control`` run time
     - 12 s
     - 31 to 39 s

The typical LGOOD turnaround rose. A data packet no longer waits for the
LGOOD ahead of it to drain, so when the partner sends a second header just
after the unit has taken a data packet, that LGOOD waits behind the whole
packet. The worst LGOOD per run went from 38 to 298 cycles in ``workload``,
38 to 292 in ``recovery``, 39 to 291 in ``reset_pcs``, 36 to 163 in
``reset_core`` and 41 to 167 in ``fiber_errors``, all under the bound of 320.

The bench's far unit now acts as a far unit of release 1.4: it sends the
device's TP ACK for each OUT packet that its device takes, can hold a stream
with NRDY or with NumP 0, and checks each TP ACK that the unit forwards at
the device side. Four existing parts changed with it, each for a reason given
in its commit: ``long_payload`` no longer sends those ACKs by hand,
``sequence_reset`` releases the packets that ClearFeature freed without ACKs,
and ``credit_return`` and ``control_order`` fill the last two far slots with
a second endpoint, since one endpoint now stops at 14.

The ``reset_skp`` part failed once in the final revision's ``reset_core``
run, ``SKP words 151 words apart in a core reset``. A probe printed the SKP
words 153 cycles apart, at 385 and 538 cycles after the reset. The part
released the reset from inside its counting loop and missed a word while it
waited for the core clock edge, so the part was mended, not the RTL.

Not checked
-----------

* Two endpoints held at once, which can still take all sixteen far slots
  (interface, Known limitations).
* A stream of one OUT endpoint at the host side on a fiber beyond 30 us
  under the 14-slot limit. ``line_rate`` runs OUT at a 32 us round trip
  with the bench's far unit and gives 306 cycles a packet.
* The gap-free payload after a start on a full FIFO rests on the core's
  supply of 1.84 times the line rate. Only the partner's payload checks
  would show a gap, and none did.
* The held free of the restart mark relies on the USB transmitter starting
  the payload's read before that DPH's LGOOD can arrive, which it does
  today. No part would catch a change of that order.
* Any ``EP_CONTEXTS`` other than 8.
* A data packet can now be taken with up to eight link commands still in
  the crossing FIFO ahead of it. The argument that these are LGOODs and
  LCRDs that the 320-cycle bound already counts was not worked through with
  the LCRDs among them, which the bound's derivation leaves out as well
  (design review, R7). The bound rests on the bench's worst of 298 cycles.
