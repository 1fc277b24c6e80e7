Design review
=============

The plan was reviewed before any design work by reviewers who had no part in
it and were given only the requirements and the plan. They worked concrete
cases through it, recomputed its budgets and reported the faults that they
could show. Every finding was fixed in the plan, and the table below keeps the
failing case, the fix and the test or run that covers it. Bench runs are named
as in the testbench, and every one of them passes on the current RTL. The two
protocol models are the message model (``model/long_link.m``) and the
pipeline model (``model/context_pipeline.m``).

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The long link had no flow control. A device that answers NRDY holds
       all sixteen far slots, so packet 17 finds no slot and go-back-N refuses
       it and every frame behind it, header-only frames of other endpoints
       included. Each round resends up to 16 KiB, the header queue fills in
       about 5 us, LCRD stops and the host forces Recovery.
     - High
     - The long link is credit based. ACK frames carry free slot and header
       counts, a data frame is sent only with a far slot, header-only frames
       never wait behind data, two slots are kept for traffic that is not
       prefetched, and the proxy answers NRDY and later ERDY when it has no
       far credit. The device's NRDY and ERDY of an OUT endpoint cross the
       fiber, and the host side takes no packet of an endpoint that the far
       device holds.
     - Message model (deadlock, and no in-sequence frame that the receiver
       has no room for). Bench run ``flow_control``, part
       ``held_endpoint``, in which one endpoint is held by NRDY while a
       control transfer and a second endpoint go ahead.
   * - 2
     - Sequence numbers were committed before the payload's outcome was
       known. DPH 5 is matched and forwarded at once, its CRC-32 fails about
       238 cycles later, and DPH 6 is then matched against sequence 6,
       accepted and delivered ahead of the resent packet 5.
     - High
     - Each context keeps an expected and an accepted sequence number. A
       commit port sets the expected number back on a failed, aborted or
       refused payload, and the cut-through fiber frame ends with an abort
       marker.
     - Pipeline model. Bench run ``back_to_back``, with a payload CRC error
       and an aborted payload in mid-burst, each followed at once by the next
       header. Bench run ``usb_errors`` for the counters of the same cases.
   * - 3
     - Prefetch could take every slot. With 16 contexts prefetching one
       packet each, all 16 slots of the f2u buffer are full and a control
       read from the host has nowhere to land. At ``EP_CONTEXTS`` = 24 there
       are more prefetching endpoints than slots.
     - High
     - Prefetch draws on a pool of fourteen slots and two are kept back. A
       context that holds no slot is served before one that holds some.
     - Bench run ``prefetch``, with every context prefetching while a
       control read is made. The far unit holds at most fourteen prefetched
       packets, a device that answers NRDY keeps its asked packet in the
       prefetch check, and the control read completes. The message model leaves
       prefetch out.
   * - 4
     - The 8-cycle header bound had no cycle for the shared match port. Five
       stages and three wire stages used all eight cycles, so a u2f header
       that lost round-robin arbitration to an f2u header in the same cycle
       took nine.
     - High
     - The u2f stream has fixed priority at the match port, there are at
       most two wire stages (each 1.2 mm leg is about 0.7 ns of buffered
       wire), and one cycle is kept for arbitration.
     - Bench run ``latency``, with f2u frames moved across each measured
       header so that some f2u headers reach the match port in its cycle. It
       fails above 8 core cycles and measures 7 over all samples, and 5 with
       an idle fiber transmitter. Pipeline model (u2f priority, and an f2u
       header that waits for one u2f header at most).
   * - 5
     - A reset at one end left the fiber sequence numbers out of step. Unit
       A is reset while frames 25 to 39 are unacknowledged and restarts at
       sequence 0. Once it has sent frame 35, a stale ACK 35 from the far
       unit frees frames 0 to 35, none of which were accepted. The USB
       partner is likewise left with old header sequence numbers and
       credits.
     - High
     - Link-start frames open a new epoch after any reset or rise of
       ``fib_link_up``, frames and ACKs of an older epoch are dropped, and
       after a core reset the USB link asks the LTSSM for Recovery so that
       sequence numbers and credits are advertised again.
     - Message model with a reset of either end and a rise of
       ``fib_link_up``. Bench runs ``reset_core``, ``reset_pcs``, ``recovery``
       and ``epoch``, and ``fiber_errors`` for a fiber link that drops and
       comes back without a reset.
   * - 6
     - An AHB access in the first cycle after ``core_rst_n`` was lost. With
       HRESETn released through a two-flop synchronizer, the slave is still
       in reset when it samples the first address phase, HREADYOUT is high
       as AHB-Lite requires during reset, and the write completes OKAY
       without effect.
     - High
     - ``core_rst_n`` is released synchronously by the chip and used
       directly, with recovery and removal timed. The slave decodes the
       address phase from the pins into its registered HREADYOUT and HRDATA.
     - Bench run ``reset_core``, with a write and a read in the first cycles
       after ``core_rst_n`` rises. Recovery and removal slack in sign-off.
   * - 7
     - The ITP delta was stamped one or two registers ahead of the pin. The
       delta counter advances 0.48 units a cycle, so reading it two
       registers early is off by up to 0.96 units plus the counter's phase,
       which is over one unit for 23 of the 25 phases. An ITP held past the
       next boundary by a retry or Recovery was also stamped against the
       wrong boundary.
     - Medium
     - The counter is read ahead by the fixed latency to the pin, and every
       transmission, a retry included, is stamped against the latest
       boundary (second review, case S3).
     - The final revision's ITP run, at both ends of the interval, with a
       retry and a Recovery. It comes with the final revision's testbench
       patches, and the base testbench has no ITP run.
   * - 8
     - SRAM input hold was understated as 0.85 ns. Data and mask pins need up
       to 1.05 ns at the slow corner at real slews, and an early SRAM clock
       on its own branch buys only about 0.18 ns once OCV is counted. That
       left about 0.5 ns to add on some 760 nets, in rows already full of
       capture registers.
     - Medium
     - SRAM inputs are launched from falling-edge registers in the wrapper,
       the mask pins are tied high, and the SRAM clocks are balanced with
       their capture registers with a lead of at most 0.2 ns.
     - Hold at the slow and fast corners in sign-off. The count of hold
       buffers at SRAM pins is not yet in a run record.
   * - 9
     - The north centre gap was overloaded. All 108 north pins, about 86 AHB
       port registers and both clock roots were put in a 60 um gap whose
       placeable area is about 7,650 um2, which would be 85% full before
       routing.
     - Medium
     - The AHB pins sit above the west column with the slave's pin logic
       beside them, the scan pins above the east column, and only clocks and
       resets in the gap.
     - Floorplan check in CI (pin sides and their part of each edge), and
       global-route overflow at the first placement.
   * - 10
     - The header queue's read time was quoted from the bank. The 512x32
       two-port queue's clock-to-output is 6.56 to 6.86 ns at the slow
       corner, not 6.42 to 6.56 ns, so its read path keeps about 1.3 ns
       rather than 1.5 ns.
     - Low
     - Figures corrected, with the capture register at the pin as planned.
     - Slow-corner setup in sign-off.

Second review
-------------

A second review, after RTL freeze, worked six more cases through the plan and
the requirements by reading. Three of them held and are listed below. The
first two were run as directed bench runs on the frozen RTL, where they
failed, and were then fixed in the specification and the RTL. The third
concerns the final revision, which is not built yet, so its rule went into
the specification and its case into the final revision's test plan.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A TP from the fiber overtook data of its own endpoint. At the device
       side the host's STATUS, or a control read's request, went to the
       device at once while OUT data of endpoint 0 still waited behind a
       device NRDY, and at the host side a device's STALL reached the host
       ahead of IN data queued before it. The case as written, a host-side
       STATUS crossing the fiber ahead of its SETUP, cannot happen, because
       a DPH is acknowledged locally only once it holds a far slot, and
       frames cross in the order in which they were forwarded.
     - High
     - A TP from the fiber waits in the parking queue while a context of its
       device and endpoint holds queued or parked data, and leaves once that
       context's queue is empty.
     - The ``control_order`` part of bench run ``flow_control``, both
       sides, with the data in the context queue alone and with packets
       parked.
   * - S2
     - A core reset lost acknowledged data without a word to the host. OUT
       packets that the host side had acknowledged were lost with its
       buffer, the host went on with the next SeqNum, and the device never
       saw the missing packets. The far unit kept its stale contexts, so the
       endpoint was left stuck once the host restarted it.
     - High
     - Endpoints other than 0 are halted on a reset of either unit. The far
       unit reports with a HALTED flag in its START_ACK that it held
       contexts, the host side answers a halted endpoint with STALL, and both
       units restart the endpoint on the host's SeqNum 0 after the clear.
       Endpoint 0 restarts on every SeqNum 0, as each SETUP starts over.
     - The ``reset_loss`` part of bench run ``reset_core``, with a reset of
       each unit, and bench run ``epoch``.
   * - S3
     - An ITP held past the next bus interval boundary by Recovery was
       stamped against its own interval. Held 200 us, its delta of 12,000
       units wraps in the 13-bit field to 3,808, 136.5 us too early. Any
       ITP held more than 11.5 us past the next boundary fails.
     - High
     - Every transmission is stamped against the latest boundary, with
       that boundary's index and the CRC-16 corrected for both fields.
     - Not built yet. The final revision's ITP run, with an ITP held by
       Recovery for 200 us, is in its test plan (the specification, section
       Final revision).

The other three cases did not hold for the plan, and the design was left as
it was. Each now has a directed bench run that passes on the frozen RTL.

* A drop of the fiber link without a reset neither loses nor duplicates a
  frame. The START_ACK carries the receiver's last accepted frame number, and
  the sender resends from the next one under the same numbers (the
  ``link_drop`` part of bench run ``epoch``).
* Far credits are not returned in ACKs to new frames alone. The receiver also
  sends an ACK at least every 256 core cycles, so a freed slot reaches the
  sender even when the first ACK that carries it is lost (the
  ``credit_return`` part of bench run ``flow_control``).
* The prefetch pool cannot be taken by one endpoint. This build has 8
  contexts, a context prefetches at most one packet beyond its last
  forwarded request, a waiting request goes ahead of any prefetch, and two
  slots stay free after every prefetch (the ``prefetch_fair`` part of bench
  run ``prefetch``).

Third review
------------

A third review read the plan's section Final revision against the
requirements before the final revision's RTL was written. It reported five
faults, each with its failing case. All five were fixed in the plan and in
the interface document (section Isochronous Timestamp Packets). The covering
tests are parts of the final revision's testbench, which comes as a patch to
the base bench. The eight ITP parts pass on the final revision's RTL, and all
twelve runs with them take 27 s (run record Testbench of the ITP
regeneration). On the base RTL, which forwards the host's ITPs unchanged,
every ITP part fails.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - The regenerated index had no relation to the host's count. The plan
       had the device side drop the host's ITPs while the interface dropped
       them at the host side, so the device side never learned the host's
       count. With the host at interval 9,000 and the device side leaving
       pcs reset at 0, the camera saw ITPs numbered from 0, 1.125 s away from
       the host, and a pcs reset alone sent it back to 0. Loading the count
       once would not do either, because the two units' pcs_clk may be
       600 ppm apart, one interval in 1,667.
     - High
     - One rule in both documents: the host side forwards the host's ITPs,
       and the device side takes the index from each host ITP that arrives
       over the fiber, drops it, counts its own boundaries and gives the next
       boundary the host's index plus one. The index is kept across a pcs
       reset. The boundaries keep their own phase, and the repeats and skips
       that follow from that are listed as a known limitation.
     - Parts ``itp_index`` (run ``epoch``), ``itp_reset_pcs`` (run
       ``reset_pcs``), ``itp_reset_core`` (run ``reset_core``) and
       ``itp_role`` (run ``registers``).
   * - T2
     - The delta was read ahead to the pin and the index was not. The stamp
       is computed one pcs cycle before the start word is at
       ``usb_tx_data``, so a held ITP whose start word reaches the pin in
       cycle 0 of interval n + 1 was stamped in the last cycle of interval n
       as {n, 0}, 125 us early.
     - Medium
     - Index and delta are read one cycle ahead from the same count, so both
       belong to the start cycle. An ITP that starts in the boundary cycle is
       {n + 1, 0}, and one that starts in the cycle before is {n, 7,499}.
     - Part ``itp_release`` (run ``latency``), a held ITP released onto the
       boundary cycle and onto the cycle before, and part ``itp_interval``.
   * - T3
     - ITPs that waited across a boundary went out as duplicates and could
       fill the retry buffer, because the transmitter accepts headers while
       the link is down. With Recovery lasting 200 us, the ITPs of
       boundaries n and n + 1 both left as {n + 1, about 4,500}. With
       ``usb_u0`` low for 375 us or more, four ITPs filled the retry buffer
       and every other header waited behind them.
     - Low to medium
     - At most one ITP is pending, a boundary that finds one pending adds
       none, and no ITP is generated while the link is out of U0. The
       transmitter takes a pending ITP only in U0.
     - Part ``itp_recovery`` (run ``recovery``), with a Recovery of 200 us
       and ``usb_u0`` low for 400 us. Part ``itp_retry`` for a resend after
       LRTY.
   * - T4
     - The floorplan check held utilization to 50% plus or minus 3. Base7
       is at 50.7%, and 2,500 more instances of 27.2 um2 give about 53.8%,
       so the check would fail the final revision from about 1,830 added
       instances on.
     - Medium
     - The plan derives the final revision's utilization (53.8%, about 54%)
       under Final revision, and the final variant of the floorplan check
       takes 54% plus or minus 3.
     - Floorplan check of the final variant in CI, once the flow's final
       configuration exists.
   * - T5
     - An ITP run would have been the thirteenth bench run, over sign-off's
       limit of twelve.
     - Medium
     - The ITP cases are parts of the runs ``latency``, ``epoch``,
       ``recovery``, ``reset_core``, ``reset_pcs`` and ``registers``, each
       also runnable alone by its name.
     - ``design.json`` of the final revision keeps twelve runs, which the
       sign-off bench check counts.

Review of the restart flag
--------------------------

A restart flag on fiber frames was proposed to mend the stale restart at the
device side (the specification's Known limitations). The plan's section on
it was reviewed against the requirements before anything was built, and the
review found the faults below, so the flag was not built.

.. list-table::
   :header-rows: 1
   :widths: 6 44 10 40

   * - Case
     - Failing case
     - Severity
     - Outcome
   * - F1
     - The restart DATA frame is lost to a CRC error and replayed by
       go-back-N from the header queue, which holds no flag. The device side
       stays halted and drops it and every later packet of the endpoint,
       which the host side has already acknowledged to the host. A fiber
       link drop resends it the same way.
     - High
     - Not built. A change that holds keeps the flag in the header queue
       entry.
   * - F2
     - The restart DPH's payload fails its CRC, or the DPH finds no far
       credit and is answered NRDY. The host resends DPH 0, but the host-side
       context is no longer halted, so the resent frame carries no flag and
       is dropped at the device side.
     - High
     - Not built. A change that holds needs a restart-owed bit in each
       host-side context.
   * - F3
     - A restart TP ACK, or a restart DATA frame that finds the context
       queue full, waits in the device side's parking queue, whose entries
       hold no flag, and leaves without it. The endpoint stays halted, and
       its later frames fill the parking queue.
     - High
     - Not built. A change that holds keeps the flag in each parking entry
       and decides halted before the park.
   * - F4
     - The host still holds one packet credit when the STALL is matched, so
       a DPH 0 that it sent before it saw the STALL can be taken as the
       restart and sent with the flag and old data.
     - Medium
     - Not built. A change that holds sets the stalled mark only once the
       host's LGOOD for the STALL has arrived.

The reviewed cases that held: a STALL that crosses frames with SeqNum 0 (the
proposal's own case), a far reset and a START_ACK with HALTED, a restart frame
behind a full fiber transmitter, two restarts in a row, endpoint 0 with its
SETUP, and the use of bit 5, which no frame kind uses today.

Fourth review
-------------

Release 1.1 moved the header fields to the USB 3 specification's positions
and sent the link to Recovery on the specification's timers and on an LGOOD
or LCRD out of order. The changed sections of this specification and of the
plan were read before the RTL was changed, hunting for faults across the two
changes and the rules that they meet. The review ran no bench or model, and
the USB 3 specification's own text was not at hand, so the rules behind
cases 4, 5 and 12 rest on secondary sources. It reported fourteen cases.
Those built are covered by the parts named, which failed first and pass on
the 1.1 RTL of both revisions (run records Header fields at the USB 3
specification's positions and Link timers and faults). The others are in
the specification's Known limitations.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A control write's SETUP and its first data packet both have SeqNum 0
       and wait together in the device side's queue. The device's TP ACK
       with SeqNum 1 for the SETUP freed every packet one to sixteen below
       it, the data packet too, which the host side had already
       acknowledged, and the STATUS then waited behind the next packet for
       good.
     - High
     - A device's TP ACK for a SETUP at the head of the queue frees only
       the SETUP and sends the next packet. The device's NumP = 0 in that
       ACK is not honoured, as before.
     - Part ``control_write_setup`` in run ``flow_control``
   * - R2
     - A control endpoint carries Dir = 0 in its IN stage. After the
       device's NRDY to a control read, its ERDY took the OUT rule and asked
       nothing, so the read never ended, while the host side answered the
       host's retries with NRDY and ERDY in a loop.
     - High
     - At the device side an NRDY to an asked endpoint-0 context keeps the
       request pending, and the ERDY asks again. At the host side the idle
       scan sends an owed ERDY only to a context with no pending request.
     - Part ``control_read_nrdy`` in run ``flow_control``
   * - R3
     - A control read that the host abandons leaves its IN packet on the
       fiber. It joins the queue that the next SETUP restarted, and is
       delivered as the next read's data, or, with SeqNum other than 0,
       blocks every later STATUS answer. Prefetch on endpoint 0 adds such
       packets.
     - High
     - Endpoint 0 is never prefetched. Dropping a stale packet is not built
       and is listed in Known limitations.
     - Part ``control_write_setup`` (the control read asks once)
   * - R4
     - The Delayed bit of the link control word stays 0 on headers resent
       after LRTY or a restart and on host ITPs that the base revision
       forwards across the fiber, where the specification sets it.
     - Medium
     - Not built, listed in Known limitations.
     - None
   * - R5
     - The block sends no keepalive link command, so a partner that goes to
       Recovery after about 1 ms with nothing received does so on every
       idle millisecond.
     - Medium
     - Not built, listed in Known limitations. No header is lost, because
       every restart follows Link restart.
     - None
   * - R6
     - A DPH with DataLength above 1,024 was accepted. It took a slot and
       far credits, started a DATA frame, could write bytes 1,025 to 1,028
       into the next slot, and its retry came back forever.
     - Medium
     - Refused at the match: no slot, no DATA frame, a TP ACK with Retry = 1
       at the host side, counted in ``PAYLOAD_ABORTS``.
     - Part ``header_fields`` in run ``usb_errors`` (the neighbouring
       packets' bytes and the fiber counters are checked)
   * - R7
     - A unit of release 1.0 and one of release 1.1 on one fiber read each
       other's headers at the wrong positions, without notice.
     - Medium
     - Both units of a link must be of the same release (Frame format,
       Known limitations). No version field was added.
     - None
   * - R8
     - DPHs that the host side rebuilds from its queue cleared EOB/LPF,
       which an isochronous IN endpoint sets on the last packet of its
       service interval.
     - Medium
     - EOB/LPF is kept in the queue and parking entries and written back.
     - Part ``header_fields``
   * - R9
     - A DATA frame with DataLength above 1,024 that ends with END is
       discarded and NAKed, so go-back-N replays it for good.
     - Low
     - Left as specified. Only a faulty far unit or one of another release
       sends such a frame.
     - Part ``header_fields`` (one such frame, then its good replay)
   * - R10
     - A Recovery request on its way through the crossing when the LTSSM
       entered Recovery on its own could reach the pin after the restart and
       cause a second Recovery.
     - Low
     - A link fault's request shows only in U0 and is withdrawn when the
       link leaves U0 before it is answered.
     - Part ``link_timeouts`` in run ``recovery`` (Polling and short
       Recoveries 4 to 20 cycles after a fault)
   * - R11
     - The block's LGOOD turnaround, on which the partner's
       PENDING_HP_TIMER depends, had no bound.
     - Low
     - At most 320 pcs_clk cycles (Link rules).
     - Every run prints its worst turnaround and fails above the bound
   * - R12
     - A good header with an unexpected sequence number is answered with
       LBAD, where the specification asks for Recovery.
     - Low
     - Not built, listed in Known limitations.
     - None
   * - R13
     - Open cases of the Setup flag: a zero-length DPH has no slot to keep
       it, a SETUP to a halted control endpoint other than 0 is answered
       STALL, and a SETUP is delivered behind an abandoned control write's
       queued packets.
     - Low
     - The flags are kept in the queue and parking entries, so a
       zero-length DPH keeps them. The other two are listed in Known
       limitations.
     - No part sends a flagged zero-length DPH
   * - R14
     - While the block holds LCRDs back, the partner's CREDIT_HP_TIMER
       takes the link through Recovery every 5 ms, and no bench part shows
       that no header is lost then.
     - Low
     - Listed in Known limitations.
     - None

Fifth review
------------

Release 1.2 adds spare cells to the base layers and then sets the link
control word's Delayed bit in metal alone. The plan's section Spare cells
and the interface's rule for the Delayed bit were read before either was
built, hunting for faults across the two and the rules that they meet. The
review ran no layout and no bench. It mirrored the CRC-5 in a short script,
ran the spare placement rule on release 1.1's base layout, and read release
1.1's netlist. It reported seven cases. The checks named below failed first
where a case was a fault of the design (cases S1 and S2 in the bench runs of
the run record on the Delayed bit's bench, S6 on its own bad input).

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - In the base revision the retry buffer takes headers ahead of their
       credits. With two credits, headers 0 to 3 enter, 0 and 1 are sent,
       and Recovery comes before any LGOOD. The advertisement sets
       ``sent_ptr`` back to 0, so all four go again as new headers, and
       nothing left in the RTL tells 0 and 1, which must carry the bit, from
       2 and 3, which must not.
     - High
     - The base keeps how far the headers had been sent in a 3-bit register
       (``resend_end``) until ``sent_ptr`` is back there, also across later
       Recoveries. In the metal ECO it takes three spare flops with their
       load muxes, and the base's ECO takes 37 spares of ten clusters, each
       at most 265 um from the places that it joins (run record Delayed bit in
       spare cells on both revisions). The final revision takes a header into the
       retry buffer only as it starts to send it, so it needs no register.
     - Part ``link_restart`` in run ``recovery`` (six headers, the fourth
       rejected, Recovery before the LBAD)
   * - S2
     - The rule counted a header as sent when the transmitter took it, up to
       about 110 pcs_clk cycles before it leaves. A header taken just before
       Recovery is dropped by the lane and first appears after the restart
       with the bit set, so a bench written from the pins would fail there.
     - Medium
     - The interface states the outcome at the pins. After LRTY the bit is
       set in exactly the headers seen before. After Recovery a header seen
       for the first time may carry it, up to the first one without it.
     - The USB partner's check of every header's bit and CRC-5, in runs
       ``usb_errors``, ``recovery`` and ``back_to_back``
   * - S3
     - The spares take 1.00 point of utilization. Release 1.1's base cells
       alone were 52.6%, so the base with spares would sit at 53.6%, over
       the floorplan check's bound of 53%, and reaching the edge exactly
       leaves no margin for placement's spread.
     - Medium
     - Area recovery (run record Area recovery of the base layout) and the
       chains ordered by the clock trees brought the base's own cells to
       51.9% and the base with spares to 52.9%. The review asked for at most
       51.6%, which was not reached, so 0.1 point is left inside the band.
     - Floorplan check on the finished layout of run base13
   * - S4
     - A metal-only change can't add an antenna diode. A new Metal2 run
       onto a spare's input of 226 um or more (a mux input) breaks the
       kit's antenna ratio.
     - Low
     - Each cluster holds an ``sg13g2_antennanp`` on its tie-low net, which
       an ECO moves onto a long new wire.
     - Sign-off's antenna check on both ECO layouts
   * - S5
     - The east column is the densest region but got the fewest clusters
       per area, because its lattice count of 306.8 / 130 rounded down to 2.
     - Low
     - Each region's pitch follows its density, and lattice counts are
       rounded up (the east column now has 3 x 12).
     - Floorplan check, spare counts
   * - S6
     - A lattice point that finds no place was skipped without a message,
       and the floorplan check passed any count above zero.
     - Low
     - The stage reports every such point, leaves the spine out by name,
       and the floorplan check compares the count of each region with the
       plan's table.
     - ``tests/cases/check_floorplan/block_lattice.py`` in
       ``make test-checks``
   * - S7
     - ``hdr_lcw[9]`` is a kept register with its D tied low, and its output
       already reaches the transmit path. Area recovery could take such
       constant registers out, and the fix would then need a spare flop in
       front of the link's output register.
     - Low
     - Constant registers stay kept. Both ECOs use ``hdr_lcw[9]`` as the
       bit's register.
     - Equivalence of both ECO layouts with the patched RTL's synthesis

Sixth review
------------

Release 1.3 mends eighteen faults of release 1.2 at the pins (USB 3 link
command codes and check-code bit orders, port configuration LMPs, the order
and timing of link commands, SKP words in a core reset, and the proxy and
long-link faults that hung endpoints or lost rate). The review came after the
mends were built and their bench parts passed, and read only the
requirements, the plan and the interface document with the changes marked.
It worked cases through the new rules and their meeting points with the
resets, Recovery, session restarts, replay, the one-cycle match, the header
forwarding bound, line rate and the USB 3 timers, and reported ten cases.
Cases R1 to R4 concern this release's own changes.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - After ClearFeature(ENDPOINT_HALT) on a bulk OUT endpoint whose old
       packets still wait at the device side (two queued, two parked), the
       host's DATA 0 is parked behind them before it is matched, so the
       restart never happens. The device's ERDY resends old packet 4 to a
       device that expects 0, and the parked packets clear the restart mark
       when they are matched. The endpoint hangs.
     - High
     - The mark now waits for the first cycle with no match, frees the slots
       of the context's queued packets, marks its parked packets stale and
       clears its NRDY, request, prefetch and asked flags, so DATA 0 restarts
       the context. The idle-cycle scan skips the cycle of the mark.
     - Part ``sequence_reset`` in run ``prefetch`` (OUT endpoint 2, eight
       packets, NRDY on packet 4)
   * - R2
     - The device's owed ERDY after the status stage of a ClearFeature is
       matched at the device side, which clears the restart mark and
       resends the old head packet, and it crosses and clears the host
       side's mark too. The host's DPH 0 is then answered Retry with the old
       SeqNum. An IN endpoint fails the same way.
     - High
     - Only a header that can restart the context clears its mark: a DPH or
       TP ACK from the host at the host side, DATA or a forwarded TP ACK at
       the device side. A device's ERDY on a marked context asks and resends
       nothing.
     - Part ``sequence_reset``, the device's owed ERDY at the device side and
       the far device's ERDY at the host side
   * - R3
     - A zero-length DATA frame that is replayed after a NAK or the replay
       time-out waits for a payload report that comes only once, and ends
       with EDB after 256 cycles, so a packet that the host saw
       acknowledged is lost. Replaying it always with END would deliver a
       bad one.
     - High
     - The case does not occur as written: a zero-length frame waits only
       while its outcome is due, and both marks are cleared once it has been
       sent, so a replay waits for nothing. Working it through found a
       narrower fault with the same result. With two bad zero-length packets
       back to back, the second frame's own queue write, which carries no
       abort mark, landed after the rewrite with the mark, so its replay
       ended with END. The stage now carries the mark with it.
     - Part ``payload_wait`` in run ``usb_errors`` (two bad zero-length
       packets after a stopped fiber transmitter, both frames lost once, and
       three zero-length frames lost once)
   * - R4
     - An ERDY that the host side gives to a timed-out IN request reserves
       the room of one packet until the context's next DPH, which an IN
       context never gets, so the room is lost until a core reset, and
       other DPHs get NRDY while it waits.
     - Medium
     - Every TP ACK from the host now ends the reservation. A timed-out IN
       context still waits in the idle-cycle scan for room that it does not
       need, and other DPHs get NRDY meanwhile (interface, Known
       limitations).
     - End of part ``answer_turns`` in run ``prefetch``
   * - R5
     - A device's TP ACK with NumP 0 holds the next packet at the device
       side, but only NRDY and ERDY cross, so the host side goes on taking
       packets for that endpoint until every far slot is full.
     - Medium
     - The device side forwards the device's TP ACK of an OUT endpoint
       other than 0, and at the host side one with NumP 0 holds the
       endpoint as an NRDY does. The OUT endpoints other than 0 share 14
       far slots, and every context that holds none keeps one of them, so
       held endpoints, however many, leave a slot to each other endpoint
       and two to endpoint 0 (interface, Far slots of an OUT endpoint).
     - Parts ``held_out``, ``two_held``, ``three_held`` and ``held_many`` in
       run ``flow_control``
   * - R6
     - Two sections gave different rules for a device-side ERDY on an OUT
       endpoint (ask nothing and set ``request_pending``, or resend the
       head packet).
     - Medium
     - The sentence in Answers that wait for room now covers an ERDY for an
       IN context or a context with a pending request, as the RTL checks.
     - Reading
   * - R7
     - The terms of the 320-cycle LGOOD bound add up to 322 cycles when the
       LCRDs that follow each LGOOD are counted ahead of the last LGOOD.
     - Medium
     - Open: the bound's derivation is not redone. The bench's worst case
       is 292 cycles over eight rounds of random traffic in release 1.4
       (300 in release 1.3), and 298 over the twelve runs.
     - Part ``lgood_bound`` (measured, not derived)
   * - R8
     - A data packet now starts only with the crossing FIFO empty, which
       costs 7 to 9 pcs_clk cycles a packet on back-to-back f2u packets.
     - Medium
     - The transmitter now takes a data packet once the crossing FIFO holds
       nothing but link commands, so the LGOOD and LCRD between packets go
       out while its header crosses, and the lane starts it once the FIFO
       behind it is full, or after 20 cycles. Only link commands that the
       LGOOD bound counts already can lie ahead of it, and its start still
       waits at most 20 cycles, so the bound's terms are unchanged.
     - Part ``out_rate`` in run ``back_to_back`` (48 OUT packets of 1,024
       bytes for four endpoints at the device side): 294.3 pcs_clk cycles a
       packet before, 282.2 after. Part ``lgood_bound``: worst LGOOD 300
       cycles before, 292 after
   * - R9
     - A write of ``ROLE`` after the link initialization leaves the device
       side without its Port Configuration, and its partner leaves
       SuperSpeed after tPortConfiguration.
     - Medium
     - Open: the interface says that ``ROLE`` must be written before the
       link initialization.
     - None
   * - R10
     - "Waits" was defined in two ways (u2f headers and Answers that wait
       for room).
     - Low
     - Answers that wait for room defines it once, from the flags that the
       scan reads, and the other sections refer to it.
     - Reading

The cases that held: the new CRC-5 and CRC-16 examples and the Delayed
bit's change of the CRC-5 recomputed, the LMP fields, the transmit
scrambler's two-cycle start, LGOODs ahead of an LBAD, SKP spacing in a core
reset, the copy window of 1 to 128 frames below the expected number, the
LINK_START spacing, the request timer's 36 to 71 us, TPs kept apart by
direction, and the context's 57 flops.
