Bench of release 1.6
====================

Release 1.5 left four faults in the proxy. Three OUT endpoints held by their
devices at once took all sixteen far slots, so control transfers and the
other endpoints waited for the devices' ERDYs. After the far unit's reset the
lost packets of a halted context stayed in the far slot sum, and other
endpoints got fewer slots. A SetInterface restarted an IN endpoint of another
interface when a request with SeqNum 0 crossed it, and did not restart an OUT
endpoint of the selected interface whose numbering had reached 0 by chance.
Release 1.6 mends all four in the RTL of both revisions, and the final
revision's patches are made again on the mended base with context lines only.

Figures come from Verilator builds on a machine that ran layouts at the same
time, so run times are a rough guide. Cycle counts are exact.

Faults, checks and figures
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 22 22 28 28

   * - Fault
     - Check (part, run)
     - On release 1.5
     - After the mend
   * - Three OUT endpoints held at once took 14 + 1 + 1 far slots, and a
       SETUP and a packet of a fourth endpoint were answered NRDY until the
       devices' ERDYs
     - ``three_held`` and ``held_many`` (``flow_control``): host side,
       fibers of 2,000 to 2,600 words, three and six held endpoints;
       ``three_held_pair`` (two units, 2,000 and 2,234 words)
     - ``took 14 1 1 packets, 16 together``, more than the 9 that eight
       contexts leave, and the SETUP, endpoint 2 and the STATUS not across
       in their bounds; with six held 14, 1, 1, 0, 0 and 0 against 12; on
       two units ``took 14, 1 and 1 slots``
     - Held endpoints took 7, 1 and 1 slots (9, the rule's bound with eight
       contexts), and with six held 7 + 5 x 1 (12, the bound); the SETUP
       across in 2,041 to 2,641 cycles, endpoint 2 in 2,082 to 2,683, the
       STATUS answered in 4,123 to 5,325; on two units the SETUP in 2,092 and
       2,325, B in 2,146 and 2,381; every held endpoint delivers 24 of 24 in
       order after the ERDYs
   * - After the far unit's reset, a halted endpoint's 11 lost packets stayed
       in the far slot sum, and a second endpoint got NRDY at its 7th packet
     - ``far_reset_slots`` (``reset_core``): the far device acknowledges 5
       of endpoint 1's packets and keeps the rest, then (a) the far unit is
       reset without ACK frames, or (b) the host clears the endpoint's halt
       with ClearFeature(ENDPOINT_HALT). REPLAY_TIMEOUT is 6,000 on a fiber
       of 500 words, since without ACK frames a replay of five full frames
       outlasts 1,000 cycles and no new frame would leave
     - ``packet 3 of endpoint 2 answered NRDY with at most 3 of its packets
       unacknowledged``, with 7 contexts holding no far slot (6 in case (b))
     - 16 of 16 packets of the second endpoint taken with 0 NRDY in both
       cases (4,683 and 4,685 cycles)
   * - A SetInterface restarted IN endpoint 15 of interface 0 on a request
       with SeqNum 0 that had crossed, so the device was asked for packet 0
       again without Retry
     - ``interface_in`` (``prefetch``, device side and host side);
       ``interface_in_pair`` (two units, 600, 1,263 and 1,500 words). Each
       first reads the configuration descriptor through the unit(s) and
       selects configuration 1
     - ``asked the device again for X's packet 0 with 7e000004_00010f81
       (SeqNum 0, NumP 1, Retry 0)``, and the host stalled at 36 to 41 of 48
       packets; the host-side parts passed
     - The device asked 0 times again; the host read 48 of 48 packets, none
       twice
   * - A SetInterface did not restart OUT endpoint 12 of the selected
       interface, whose old packets 30 and 31 waited at the device side
       after its NRDY
     - ``interface_out`` (``prefetch``, device side with and without the
       device's ERDY, host side); ``interface_out_pair`` (40 and 340 words)
     - 0 of 3 new packets reached a device that sends no ERDY; with the
       ERDY the device got the old packet 30 (``82000008_02060c1e``) where
       the new packet 0 was due
     - The device took the new packets 0, 1 and 2 in 691 to 992 cycles, the
       first DPH after the request with SeqNum 0; the host saw 0 NRDY

Mends
-----

At the host side the OUT endpoints other than 0 share 14 of the 16 far
slots, and every context that holds none, free ones included, keeps one of
them for its first packet (interface, Far slots of an OUT endpoint). A first
packet needs the sum of unacknowledged packets with the ERDYs' room at most
13, a further one that sum plus the idle contexts at most 13. Held endpoints,
however many, therefore never take the slot of an idle context or the two of
endpoint 0. The price is the lone stream's slots, 14 less the idle contexts,
which is 7 when the stream's context is the only one in use with eight
contexts. A context that becomes one of endpoint 0 or of an IN endpoint
gives up its reserve, so a held endpoint can get an ERDY before the device's
NRDY has crossed, which ``held_out``, ``two_held`` and ``two_held_pair`` now
allow until the NRDY is back.

A halted context counts none of its packets, since the far unit's reset or
the STALL ended them, and the mark of ClearFeature or SetConfiguration sets
the far SeqNum to expected, since the far unit frees those packets at its own
mark.

Each unit reads the device's configuration descriptor as it passes and keeps
an endpoint-to-interface map (``rtl/descriptor_map.v``, interface,
Descriptor map). With a map of the selected configuration, SetInterface
marks the interface's contexts as ClearFeature does and no other. Without one
it keeps release 1.5's loose mark. The parser was first run alone in a
throwaway simulation against 400 generated descriptors, with class
descriptors of 2 to 20 bytes between the interfaces and endpoints, and every
map matched. A copy with the position of a field that spills into the next
word forced wrong failed 49 of 200.

Figures before and after
------------------------

.. list-table:: Two-unit OUT stream, pcs_clk cycles a 1,024-byte packet at the device's port
   :header-rows: 1
   :widths: 16 12 12 12 12 12 12 12

   * - Round trip
     - 0.1 us
     - 8 us
     - 12 us
     - 16 us
     - 20 us
     - 28 us
     - 32 us
   * - Release 1.5
     - 302.4
     - 302.0
     -
     -
     - 301.7
     - 309.5
     - 347.4
   * - Release 1.6
     - 302.3
     - 301.9
     - 330.2
     - 387.9
     - 467.2
     - 592.1
     - 662.1

The 1.6 row also has 302.3 at 4 us, 304.0 at 10 us, 544.0 at 24 us and
627.1 at 30 us. The IN stream is unchanged (300.6, 300.6, 300.4, 317.4,
334.7 and 352.1 at 0.1, 8, 20, 28, 30 and 32 us). The single-unit
``line_rate`` part gives the base IN 293 and 330 and OUT 301 and 306, as in
release 1.5, since its far unit model answers each packet at once.

The interface document listed a bulk OUT figure of 809 cycles at 32 us from a
probe of release 1.3. That was the USB partner looping on refused packets,
which release 1.5's ``rewind_queued`` option removed from the two-unit bench
(record Bench of release 1.5). The item is gone, and the documents give the
figures above.

Bench changes
-------------

* The far unit model gains ``hold_credit``: the device takes and
  acknowledges every packet but no slot comes back, which ``credit_return``
  and ``control_order`` now use to run the far slot credit out, since OUT
  endpoints alone no longer fill it.
* The USB partner answers GET_DESCRIPTOR(CONFIGURATION) with a descriptor
  that the part gives, as a device.
* The SetInterface parts join ``prefetch``, and the two-unit runs gain
  ``three_held_pair``, ``interface_in_pair`` and ``interface_out_pair``.
* ``out_rate_pair`` holds the OUT stream to the figures above, rounded up.

All twelve bench runs pass on the base RTL (flow_control 52 s, recovery 51 s
and prefetch 37 s of wall time, each alone on a loaded machine), and the
two-unit runs ``two_held_pair``, ``three_held_pair``, ``set_interface_pair``,
``interface_in_pair`` and ``interface_out_pair`` pass on the base RTL.

Not checked
-----------

* The two-unit runs on the final revision. In the other simulator (``make
  pair-sim``) ``two_held_pair``, ``three_held_pair``, ``interface_in_pair``
  and ``interface_out_pair`` end in BENCH PASS on every fiber of their lists.
  The harness first read them as failures, because the simulator now ends a
  run with a count of warnings not shown (six uses ahead of a declaration,
  three of them in the proxy's descriptor map wiring), and it now leaves the
  simulator's own lines out. The rate runs and ``set_interface_pair`` were
  not run there in this release.
* Any ``EP_CONTEXTS`` other than 8. A lone OUT stream gets 15 less
  ``EP_CONTEXTS`` far slots, one from 14 contexts up, and above 15 the idle
  contexts outnumber the fourteen slots (interface, Known limitations), so
  ``held_many`` would fail at such a build.
* The ``control transfer stopped at step N`` check of ``three_held_pair``,
  which comes from ``two_held_pair``, was never seen to fail. Every other
  new check failed once, on release 1.5 or on a throwaway copy of the bench
  with a fault put in.
* With no ACK frames a replay round that outlasts REPLAY_TIMEOUT keeps the
  sender from any new frame. Found while writing ``far_reset_slots`` and
  not looked into further.
* A configuration descriptor read that a bad payload or a link restart cuts,
  which leaves the map unknown by design. No part makes it.
* Two weaknesses of the bench, found while the SetInterface parts were
  written and left as they are: the single-unit bench's idle check waits
  only 700 cycles, so on a fiber above about 700 words it reads a free-slot
  count that is not yet up to date (the new parts wait two fiber delays
  first), and the USB partner as a device takes a request that goes back in
  an IN endpoint's numbering for one 31 packets ahead unless its new strict
  option is set.
