Second review: directed runs before and after the proxy changes
===============================================================

A second review of the plan, made by reading after RTL freeze, gave six cases
(design review, section Second review). Each got a directed bench run, and
the five that concern the base revision were run on the frozen RTL first. The
bench and its far-unit and USB-partner models were extended from the
specification for these runs, and every run was made in Verilator with the
bench's default seed.

Results on the frozen RTL
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - Run
     - Result
     - What it showed
   * - ``control_order``
     - fail
     - The host-side part passed: with no far slot the SETUP's DPH got NRDY,
       and its DATA frame crossed ahead of the STATUS. The device-side part
       failed: ``device 41 got the STATUS while its 3 OUT packets of endpoint
       0 waited behind its NRDY``. With packets parked the STATUS also
       arrived unchanged where it should have waited, a control read's
       request reached the device ahead of its SETUP, and at the host side
       ``host got the STALL of endpoint 2 ahead of the four IN packets queued
       for it``.
   * - ``reset_loss``
     - fail
     - After a core reset of the proxy, ``OUT ep 70/1: packet 7 acknowledged
       after the far side lost acknowledged data, before any STALL`` for
       packets 7 to 15, and the host never got a STALL. After a reset of the
       far unit, frames 4 to 14, acknowledged to the host, were lost. At the
       device side the halted endpoint's queued packets still reached the
       device, and the proxy advertised 3 free slots when idle.
   * - ``link_drop``
     - pass
     - The far unit took frame N and lost its ACK and frame N+1 as the link
       fell. The proxy resent from N+1 under the new epoch, and every packet
       arrived once, in order, both ways.
   * - ``credit_return``
     - pass
     - With the first ACK that returned the slots corrupted, the host got
       ERDY 304 pcs_clk cycles later, after the next periodic ACK. At the
       device side the ACK after the lost one followed within 219 cycles.
   * - ``prefetch_fair``
     - pass
     - Endpoint B was asked of the device 207 cycles after its request,
       after endpoint A had been read twenty times alone. Eight stranded
       prefetches filled 13 slots and never more than 14.

Diagnosis and fix
-----------------

The device side delivered every TP from the fiber at once, although data of
the same endpoint still waited in its context queue or in the parking queue.
Such a TP now waits in the parking queue behind that data and is matched
again when the context's queue is empty (commit ``1145a77``).

A core reset lost acknowledged data, and nothing reached the host. Endpoints
other than 0 are now halted on a reset of either unit, the START_ACK carries a
HALTED flag when its sender held contexts, the host side answers a halted
endpoint with STALL, and both units restart it on the host's SeqNum 0 after
the clear (``1145a77``). The same runs showed that endpoint 0 kept counting
across control transfers, so it now restarts on SeqNum 0 (``ce39b4d``), and
that a device's STALL reached a host waiting for ERDY twice, once forwarded
and once from the idle-cycle scan (``d579d70``).

The rules are in the Sounding-PRX interface document, sections TPs behind the
data of their endpoint and Halted endpoints.

Results after the fix
---------------------

All seventeen runs passed on the new RTL, the twelve from before and the five
new ones. The sign-off command takes at most twelve runs, so the five now run
as parts of four others: ``control_order`` and ``credit_return`` after
``flow_control``, ``prefetch_fair`` after ``prefetch``, ``link_drop`` after
``epoch`` and ``reset_loss`` after ``reset_core``. Each still runs alone by its
own name. The ``epoch`` run resets the far unit during OUT traffic, and the
host model now answers the STALL that follows by clearing the halt and
restarting the endpoint. ``reset_core`` passes with the far unit's HALTED
answer.

.. list-table:: Synthesis
   :header-rows: 1

   * - Figure
     - Frozen RTL
     - After the fix
   * - Cells
     - 39,514
     - 40,633
   * - Registers
     - 10,210
     - 10,294
   * - Worst slack, synthesis estimate
     - -1.50 ns
     - -1.58 ns

The far header credit taken twice
---------------------------------

A race listed since RTL freeze, found by reading, got a directed part of its
own, ``credit_race``, which runs after ``prefetch_fair`` in the ``prefetch``
run. The far unit's header queue is cut to two entries, and a forwarded IN
request is swept in 49 steps of one pcs_clk cycle across the end of a
prefetching payload. On the RTL before the fix, step 27 reached the case:

::

    credit_race step 27: prefetch and request asked 5 pcs cycles apart with one far header credit
    BENCH FAIL prefetch 727825300 ns: credit_race step 27: the proxy asked the devices for 3 packets while the far unit had 2 free header entries
    BENCH FAIL prefetch 751825300 ns: credit_race step 27: endpoint 2 sent packet 27 after being asked, and it was neither forwarded nor answered, so its device waits

Both asks read the counts of the cycle before. A request matched in the
cycle of a commit's ask is now asked only if those counts leave room for two,
and otherwise waits as a pending request for the idle-cycle scan.

What was not covered
--------------------

The case 1 runs hold OUT data with the device's NRDY, not with a slow ACK.
``reset_loss`` keeps the proxy's frames unacknowledged by dropping frames and
withholding ACKs, not with a long fiber. The bench takes an extra STALL on an
endpoint after a halt as an answer. Two weaknesses of the restart on SeqNum 0
were found by reasoning and are listed in the interface document, section
Known limitations. The ITP case of the final revision was not run, because
that revision is not built.
